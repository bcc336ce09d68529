# Scripted ECO on the routed database: timing and electrical repair, incremental routing, fill
source [file join [file dirname [info script]] setup.tcl]
set clock_tree_built 1

# A further round starts from the last one: ECO_INPUT=13_eco ECO_OUTPUT=14_eco
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "12_final"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "13_eco"}]
load_stage $input
set block [ord::get_db_block]
# Names of the cells and nets that a round adds begin with a letter (eco13_...): run 17's views
# check stopped on a netlist net named 13_eco_..., which is no Verilog identifier
set prefix eco[lindex [split $output _] 0]

# Extracted parasitics, read back per corner as sign-off reads them. The extraction runs in a
# session of its own: run here, extract_parasitics reorders the database's wires, and the router
# then read non-orthogonal segments at the port pins (DRT-1010) and routed every net a second time
# over the old wires (580,955 markers in its first iteration; run 12).
# The last round, whose result goes to sign-off, reads every capacitance 2% high, so that its
# sizing leaves a margin for sign-off's own extraction: that read one pin of run 18's 15_eco at
# 300.2 fF against its limit of 300, where this flow's extraction had it within the limit. The
# earlier rounds read the extraction as it is. No round after the last judges a move, so it
# makes none.
set eco_last_round 15_eco
set eco_capacitance_margin [expr {$output eq $eco_last_round ? 1.02 : 1.0}]
file mkdir $flow_out/scratch
set spef $flow_out/scratch/${output}_input.spef
exec env EXTRACT_STAGE=$input EXTRACT_SPEF=$spef openroad -exit -no_init -threads 8 \
    [file join [file dirname [info script]] extract.tcl] > $flow_out/logs/${output}_extract.log 2>@1
foreach corner [dict keys $corners] {
    set scale [expr {[dict get $rc_corner_scale $corner] * $eco_capacitance_margin}]
    exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef > $spef.$corner
    read_spef -corner $corner $spef.$corner
    file delete $spef.$corner
}

# Clock arrivals at slow and at fast, each read in a session of its own on the same extraction
# (flow/clock_lib.tcl). With three corners loaded a pin's arrival is the slow corner's, and the
# fast corner's tree is what run 17's own clock report failed on (skew 0.368 ns against 0.349,
# three SRAM clocks late).
source $flow_dir/clock_lib.tcl
corner_arrivals ${output}_input $spef 10
set register_keys [dict filter $arrival_kinds script {name kind} { expr {$kind in {R P}} }]
file delete $spef

set block [ord::get_db_block]

# The kit's fanout limit; a driver-side buffer goes after an output pin whose edge is at least
# eco_driver_slew at slow and whose slack is at most eco_driver_slack
set eco_max_fanout 8
set eco_driver_slew 1.0
set eco_driver_slack 0.2
set eco_driver_buffer sg13g2_buf_8
# The clock figures are those of the clock tree and balance stages (clock_lib.tcl: the SRAM clock
# lead window and the register skew budget at slow, scaled at fast by the ratio of the mean
# register arrivals of the tree being built). The ECO acts on an SRAM clock that lies outside
# either window, and on the register leaves that lie beyond eco_skew_aim of the budget from the
# earliest leaf. Run 20 moved an SRAM clock that lay inside both windows, near an edge, and it
# ended outside them.
set eco_sram_margin 0.0
set eco_skew_aim 0.9
set eco_skew_fill 0.95
# An SRAM clock buffer may join a tree net whose nearest pin lies this far away (run 17's three
# late tables had their nearest suitable nets 176 to 285 um away)
set eco_sram_reach 300.0
set eco_moves_allowed [expr {$output ne $eco_last_round}]
set extra_touched {}

# Drivers of the nets with a pin over its capacitance or slew limit, at any corner
proc violating_drivers {} {
    set drivers {}
    set report $::flow_out/scratch/violators_[pid].txt
    report_check_types -max_slew -max_capacitance -violators > $report
    set text [exec cat $report]
    file delete $report
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)\s.*VIOLATED} $line -> name]} continue
        set pin [get_pins -quiet [list $name]]
        if {$pin eq ""} { set pin [get_pins -quiet [list [string map {[ \\[ ] \\]} $name]]] }
        if {$pin eq ""} { puts "ECO: no pin $name"; continue }
        if {[get_property $pin direction] ne "output"} {
            set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        }
        foreach driver $pin { dict set drivers [get_full_name [get_cells -of_objects $driver]] 1 }
    }
    return [dict keys $drivers]
}

# The next size of a cell's family, or "" at the largest
proc next_size {cell} {
    if {![regexp {^(sg13g2_\w+?)_(\d+)$} [get_property $cell ref_name] -> base size]} { return "" }
    set larger {}
    foreach lib_cell [get_lib_cells -quiet */${base}_*] {
        if {[regexp "^${base}_(\\d+)\$" [get_name $lib_cell] -> other] && $other > $size} { lappend larger $other }
    }
    if {![llength $larger]} { return "" }
    return [lindex [get_lib_cells */${base}_[lindex [lsort -integer $larger] 0]] 0]
}

proc size_up_violating_drivers {} {
    set total 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set count 0
        foreach name [violating_drivers] {
            set cell [get_cells [list $name]]
            set larger [next_size $cell]
            if {$larger eq ""} continue
            replace_cell $cell $larger
            incr count
        }
        puts "ECO: sizing pass $pass, $count drivers one size up"
        incr total $count
        if {!$count} break
    }
    return $total
}

proc electrical_violations {report} {
    report_check_types -max_slew -max_capacitance -violators > $report
    return [llength [regexp -all -inline {VIOLATED} [exec cat $report]]]
}

proc location {cell} {
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# A pin's own place: the loads of one SRAM share the instance's origin
proc pin_location {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} { return [location [get_cells -of_objects $pin]] }
    return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc is_clock_net {net} {
    return [expr {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"}]
}

# Fanout: the loads that count, antenna diodes left out
proc counted_loads {driver} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $::antenna_diode} continue
        lappend loads $pin
    }
    return $loads
}

# Drivers over the limit among those that the timer lists, which counts the diodes too
proc fanout_drivers {} {
    set drivers {}
    set report $::flow_out/scratch/fanout_[pid].txt
    report_check_types -max_fanout -violators > $report
    set text [exec cat $report]
    file delete $report
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)\s+\d+\s+\d+\s.*VIOLATED} $line -> name]} continue
        set pin [get_pins -quiet [list $name]]
        if {$pin eq ""} { set pin [get_pins -quiet [list [string map {[ \\[ ] \\]} $name]]] }
        if {$pin eq "" || [get_property $pin direction] ne "output"} { puts "ECO: no driver pin $name"; continue }
        set net [get_nets -of_objects $pin]
        set count [expr {[llength [counted_loads $pin]] + [llength [get_ports -quiet -of_objects $net]]}]
        if {$count > $::eco_max_fanout && ![is_clock_net $net]} { lappend drivers $pin }
    }
    return $drivers
}

# A driver over the fanout limit hands the loads around its farthest load to a new buffer at
# their centre, so that it keeps at most the limit, new buffer included. The wires to the loads
# that stay keep their routes.
proc split_fanout {driver} {
    set loads [counted_loads $driver]
    set count [llength $loads]
    lassign [pin_location $driver] dx dy
    set far ""
    foreach pin $loads {
        lassign [pin_location $pin] x y
        dict set places [get_full_name $pin] [list $x $y]
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$far eq "" || $distance > $far_distance} { set far [list $x $y]; set far_distance $distance }
    }
    set moved_count [expr {min($::eco_max_fanout, max($count - $::eco_max_fanout + 1, $count / 2))}]
    lassign $far fx fy
    set order {}
    dict for {name place} $places {
        lassign $place x y
        lappend order [list [expr {abs($x - $fx) + abs($y - $fy)}] $name]
    }
    set moved {}
    set cx 0.0
    set cy 0.0
    foreach item [lrange [lsort -real -index 0 $order] 0 [expr {$moved_count - 1}]] {
        set name [lindex $item 1]
        lappend moved [get_pins [list $name]]
        lassign [dict get $places $name] x y
        set cx [expr {$cx + $x / $moved_count}]
        set cy [expr {$cy + $y / $moved_count}]
    }
    set master [get_property [get_cells -of_objects $driver] ref_name]
    if {![string match sg13g2_buf_* $master]} { set master sg13g2_buf_4 }
    puts [format "ECO: fanout of %s (%d loads) split, %d loads to a %s at (%.1f, %.1f)" \
        [get_full_name $driver] $count $moved_count $master $cx $cy]
    insert_buffer -buffer_cell $master -load_pins $moved -location [list $cx $cy] \
        -buffer_name ${::prefix}_fanout_buffer -net_name ${::prefix}_fanout_net
}

# Clock arrivals: the mean of the register leaves of clk, and each SRAM clock buffer's offset from it
proc mean_register_arrival {} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_register_clock==1"] {
        if {[string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

proc sram_offset {buffer mean} {
    set latest ""
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $buffer -filter "lib_pin_name==X"]] -filter "direction==input"] {
        set arrival [get_property $pin arrival_max_rise]
        if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
    return [expr {$latest - $mean}]
}

# Arrival of an odb pin at a corner, from the one-corner sessions
proc pin_key {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
# The least distance of the offsets from an edge of their windows, as a fraction of the width:
# 0.5 in the middle of both, negative outside either
proc window_margin {offsets} {
    set margin ""
    foreach corner {slow fast} {
        lassign [sram_window $corner] earliest latest
        set offset [dict get $offsets $corner]
        foreach distance [list [expr {$offset - $earliest}] [expr {$latest - $offset}]] {
            set fraction [expr {$distance / ($latest - $earliest)}]
            if {$margin eq "" || $fraction < $margin} { set margin $fraction }
        }
    }
    return $margin
}
# An SRAM clock buffer's SRAM pins and their offsets from the mean register arrival, per corner
proc sram_pins {db_buffer} {
    set pins {}
    foreach iterm [[[$db_buffer findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} { lappend pins $iterm }
    }
    return $pins
}
proc corner_sram_offsets {db_buffer} {
    set offsets {}
    foreach corner {slow fast} {
        set latest ""
        foreach iterm [sram_pins $db_buffer] {
            set arrival [corner_arrival $corner [pin_key $iterm]]
            if {$latest eq "" || $arrival > $latest} { set latest $arrival }
        }
        dict set offsets $corner [expr {$latest - [lindex [dict get $::clock_figures $corner] 0]}]
    }
    return $offsets
}
proc sram_clocks_near_edge {} {
    set count 0
    foreach buffer [get_cells sram_clock_buffer_*] {
        if {[window_margin [corner_sram_offsets [sta::sta_to_db_inst $buffer]]] < $::eco_sram_margin} { incr count }
    }
    return $count
}
proc register_spread_over {} {
    set count 0
    dict for {corner figures} $::clock_figures {
        lassign $figures mean earliest latest
        if {$latest - $earliest > $::eco_skew_aim * [skew_budget $corner]} { incr count }
    }
    return $count
}
# A tree net's driver and its input pins, as odb objects
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_diode} { lappend loads $iterm }
    }
    return $loads
}
proc iterm_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}


# Sign-off times shift mode on its own, where the scan inputs keep their hold checks. The
# functional constraints false-path them, so here they get the shift mode's hold budget back.
unset_path_exceptions -hold -from [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0.0 [get_ports {scan_in[8]}]

# What is left to repair
set antenna_report $flow_out/reports/${output}_antenna_before.txt
set antennas [check_antennas -report_file $antenna_report]
set violations [electrical_violations $flow_out/reports/${output}_electrical_before.txt]
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![regexp {^sg13g2_(buf|dlygate)} $master] && $master ne $antenna_diode} { incr port_buffers; break }
    }
}
set fanout_count [llength [fanout_drivers]]
set sram_outside [sram_clocks_near_edge]
set spread_over [register_spread_over]
dict for {corner figures} $clock_figures {
    lassign $figures mean earliest latest count
    puts [format "before ECO: clock at %s: %d register clock pins, arrival %.3f to %.3f ns, mean %.3f, spread %.3f (budget %.3f, aim %.3f)" \
        $corner $count $earliest $latest $mean [expr {$latest - $earliest}] [skew_budget $corner] [expr {$eco_skew_aim * [skew_budget $corner]}]]
}
foreach buffer [get_cells sram_clock_buffer_*] {
    set offsets [corner_sram_offsets [sta::sta_to_db_inst $buffer]]
    puts [format "before ECO: %-22s offset %+.3f ns at slow (window %.3f to %.3f), %+.3f at fast (%.3f to %.3f), margin %.2f" \
        [get_full_name $buffer] [dict get $offsets slow] {*}[sram_window slow] [dict get $offsets fast] {*}[sram_window fast] \
        [window_margin $offsets]]
}
puts [format "before ECO: setup %.3f ns, hold %.3f ns, %d electrical, %d fanout, %d SRAM clocks near or beyond a window's edge, %d corners with the register spread over its aim, %d antenna nets, %d ports without a buffer" \
    $setup_slack $hold_slack $violations $fanout_count $sram_outside $spread_over $antennas $port_buffers]

if {$setup_slack >= 0 && $hold_slack >= 0 && !$violations && !$fanout_count && !$sram_outside && !$spread_over && !$antennas && !$port_buffers} {
    puts "ECO: nothing to repair, the database is saved unchanged"
} else {
    # Cells and connections before the edits
    proc connections {inst} {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        return [list [[$inst getMaster] getName] [$inst getLocation] $pins]
    }
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [connections $inst]
    }

    remove_fillers
    global_route -start_incremental

    # Clock leaves with a slow edge: the leaf buffer goes one size up, ahead of the timing repair.
    # Sign-off allows 150 ps at typical. With three corners loaded, slew_max read below the
    # slow corner's, so the bar is set a little under the limit.
    set clock_leaf_slew 0.14
    set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set resized {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock==1"] {
        if {[get_property $pin slew_max] < $clock_leaf_slew} continue
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
        set master [get_property $driver ref_name]
        set index [lsearch $sizes $master]
        if {$index < 0 || $index == [llength $sizes] - 1 || [get_full_name $driver] in $resized} continue
        replace_cell $driver [lindex [get_lib_cells */[lindex $sizes [expr {$index + 1}]]] 0]
        lappend resized [get_full_name $driver]
    }
    puts "ECO: [llength $resized] clock leaf buffers sized up"

    # A buffer at every switching port, as sign-off asks. A second round would stack another one.
    if {$port_buffers} {
        buffer_ports -inputs -outputs
    }

    # Every change below keeps the routed wire of the nets that it touches, or adds a net that is
    # short by construction, so the extraction read back still times it. The resizer's own
    # buffering judges a new net with no wire (EST-0027): in run 16 the first round's repair_design
    # added 51 buffers, saw setup met, and came out of routing at -1.862 ns from -1.038.

    # SRAM clocks, on the extracted arrivals at slow and at fast. Each is judged by its place in
    # both corners' windows. One ahead of them gets delay buffers beside its clock buffer, each
    # worth about clock_gate_step at slow. One behind them has its buffer sized up and is moved to
    # the tree net within reach that puts it deepest into both windows; the next round reads the
    # routed result, takes the move back, with the buffer's old size, if it left the clock nearer an
    # edge, and may move it once more if it stays outside. The last round makes no move, since no round would judge it.
    # The free tree only, reached from the port through plain buffers: a channel's gated branch
    # stops during BIST, which needs the SRAMs
    set tree_nets {}
    foreach iterm [free_tree_outputs [$block findNet clk]] { lappend tree_nets [$iterm getNet] }
    set added_loads [dict create]
    set sram_delays 0
    set sram_moves 0
    set sram_back 0
    # Moves of the last round first, so that no branch joins a net that one returns to
    set taken_back {}
    foreach buffer [get_cells sram_clock_buffer_*] {
        set db_buffer [sta::sta_to_db_inst $buffer]
        set move [odb::dbStringProperty_find $db_buffer eco_clock_move]
        if {$move eq "NULL"} continue
        lassign [$move getValue] old_net_name old_margin judged old_master
        if {$judged} continue
        $move setValue [list $old_net_name $old_margin 1 $old_master]
        set name [get_full_name $buffer]
        set db_input [sram_branch_input $db_buffer]
        set margin [window_margin [corner_sram_offsets $db_buffer]]
        if {$margin >= $old_margin} {
            puts [format "ECO: %s margin %.2f after its move from %s (%.2f), kept" $name $margin $old_net_name $old_margin]
            continue
        }
        lappend extra_touched [$db_input getNet]
        $db_input disconnect
        $db_input connect [$block findNet $old_net_name]
        dict incr added_loads $old_net_name
        if {$old_master ne "" && $old_master ne [[$db_buffer getMaster] getName]} {
            replace_cell $buffer [lindex [get_lib_cells */$old_master] 0]
        }
        lappend taken_back $name
        incr sram_back
        puts [format "ECO: %s margin %.2f after its move, back to %s (%.2f) as %s" $name $margin $old_net_name $old_margin $old_master]
    }
    foreach buffer [get_cells sram_clock_buffer_*] {
        set name [get_full_name $buffer]
        if {$name in $taken_back} continue
        set db_buffer [sta::sta_to_db_inst $buffer]
        # the head of the SRAM's branch: its delay chain, if it has one, moves with it
        set db_input [sram_branch_input $db_buffer]
        set offsets [corner_sram_offsets $db_buffer]
        set margin [window_margin $offsets]
        set move [odb::dbStringProperty_find $db_buffer eco_clock_move]
        if {$margin >= $eco_sram_margin} continue

        # Ahead of a window: delay buffers, if some number of them puts the clock deeper into both
        set best_steps 0
        set best_margin $margin
        for {set steps 1} {$steps <= 4} {incr steps} {
            set shifted {}
            foreach corner {slow fast} {
                set step [expr {$clock_gate_step * [clock_scale $corner]}]
                dict set shifted $corner [expr {[dict get $offsets $corner] + $steps * $step}]
            }
            set estimate [window_margin $shifted]
            if {$estimate > $best_margin + 0.05} {
                set best_steps $steps
                set best_margin $estimate
            }
        }
        if {$best_steps} {
            for {set step 0} {$step < $best_steps} {incr step} {
                set input [get_pins -of_objects $buffer -filter "lib_pin_name==A"]
                insert_buffer -buffer_cell $clock_gate_buffer -load_pins $input -location [location $buffer] \
                    -buffer_name ${prefix}_sram_clock_delay -net_name ${prefix}_sram_clock_delay_net
                incr sram_delays
            }
            puts [format "ECO: %s offsets %+.3f / %+.3f ns at slow / fast, margin %.2f, %d delay buffers (estimate %.2f)" \
                $name [dict get $offsets slow] [dict get $offsets fast] $margin $best_steps $best_margin]
            continue
        }

        # Behind a window: the buffer goes one size up in any case, which keeps its wires
        set master_before [[$db_buffer getMaster] getName]
        set larger [next_size $buffer]
        if {$larger ne ""} { replace_cell $buffer $larger }
        set sizing [expr {$larger eq "" ? "at its largest size" : "one size up"}]
        if {!$eco_moves_allowed} {
            puts [format "ECO: %s offsets %+.3f / %+.3f ns, margin %.2f, no move in the last round, %s" \
                $name [dict get $offsets slow] [dict get $offsets fast] $margin $sizing]
            continue
        }
        # A candidate's arrival is read at its pin nearest the buffer, and the new wire is taken
        # to cost what the present one costs per micron
        set driver [net_driver [$db_input getNet]]
        lassign [iterm_location $db_input] x y
        lassign [iterm_location $driver] dx dy
        set distance [expr {max(1.0, abs($dx - $x) + abs($dy - $y))}]
        foreach corner {slow fast} {
            set input_arrival [corner_arrival $corner [pin_key $db_input]]
            set wire($corner) [expr {max(0.0, $input_arrival - [corner_arrival $corner [pin_key $driver]]) / $distance}]
            set after($corner) [expr {[dict get $offsets $corner] + [lindex [dict get $clock_figures $corner] 0] - $input_arrival}]
        }
        set best ""
        # A net that another branch joined or returned to in this round is left out: the estimate
        # takes a net's own arrival as fixed, and in run 20 two long branches on one tap net slowed
        # its buffer by 0.135 ns at slow.
        foreach net $tree_nets {
            if {$net eq [$db_input getNet]} continue
            if {[dict exists $added_loads [$net getName]]} continue
            set loads [llength [net_loads $net]]
            if {$loads >= $clock_cluster_size} continue
            # the clk tree only: cfg_clk's nets have no arrival here
            set tree_driver [net_driver $net]
            if {$tree_driver eq "" || ![dict exists $arrivals slow [pin_key $tree_driver]]} continue
            set nearest ""
            foreach iterm [$net getITerms] {
                if {![dict exists $arrivals slow [pin_key $iterm]]} continue
                lassign [iterm_location $iterm] px py
                set reach [expr {abs($px - $x) + abs($py - $y)}]
                if {$nearest eq "" || $reach < $nearest} { set nearest $reach; set nearest_pin $iterm }
            }
            if {$nearest eq "" || $nearest > $eco_sram_reach} continue
            set estimate {}
            foreach corner {slow fast} {
                dict set estimate $corner [expr {[corner_arrival $corner [pin_key $nearest_pin]] + $wire($corner) * $nearest \
                    + $after($corner) - [lindex [dict get $clock_figures $corner] 0]}]
            }
            set estimate_margin [window_margin $estimate]
            if {$estimate_margin > $margin + 0.05 && ($best eq "" || $estimate_margin > $best_margin)} {
                set best $net
                set best_margin $estimate_margin
                set best_estimate $estimate
            }
        }
        if {$best eq ""} {
            puts [format "ECO: %s offsets %+.3f / %+.3f ns, margin %.2f, no tree net within reach does better, %s" \
                $name [dict get $offsets slow] [dict get $offsets fast] $margin $sizing]
            continue
        }
        set old_net [$db_input getNet]
        if {$move eq "NULL"} {
            odb::dbStringProperty_create $db_buffer eco_clock_move [list [$old_net getName] $margin 0 $master_before]
        } else {
            $move setValue [list [$old_net getName] $margin 0 $master_before]
        }
        lappend extra_touched $old_net
        $db_input disconnect
        $db_input connect $best
        dict incr added_loads [$best getName]
        incr sram_moves
        puts [format "ECO: %s offsets %+.3f / %+.3f ns, margin %.2f, moved to %s (estimate %+.3f / %+.3f, %.2f), %s" \
            $name [dict get $offsets slow] [dict get $offsets fast] $margin [$best getName] \
            [dict get $best_estimate slow] [dict get $best_estimate fast] $best_margin $sizing]
    }
    puts "ECO: $sram_delays SRAM clock delay buffers, $sram_moves SRAM clock buffers moved, $sram_back moves taken back"

    # Register leaves beyond the skew aim at either corner. In run 17 the latest leaves hung at
    # the end of the long trunk to the east tables, 19 buffers deep, and the ten latest leaf nets
    # held the fast spread over its budget. Such a leaf buffer is moved one level up the tree, past
    # the plain buffer that drives it; the next round takes the move back unless the leaves came
    # out earlier.
    set leaf_moves 0
    set leaf_back 0
    foreach inst [$block getInsts] {
        set move [odb::dbStringProperty_find $inst eco_leaf_move]
        if {$move eq "NULL"} continue
        lassign [$move getValue] old_net_name old_slow old_fast judged over_corners
        if {$judged} continue
        if {$over_corners eq ""} { set over_corners {slow fast} }
        $move setValue [list $old_net_name $old_slow $old_fast 1 $over_corners]
        set latest {}
        foreach corner {slow fast} {
            set value ""
            foreach iterm [net_loads [[$inst findITerm X] getNet]] {
                set key [pin_key $iterm]
                if {![dict exists $arrivals $corner $key]} continue
                set arrival [dict get $arrivals $corner $key]
                if {$value eq "" || $arrival > $value} { set value $arrival }
            }
            dict set latest $corner $value
        }
        if {[dict get $latest fast] eq "" || [dict get $latest slow] eq ""} {
            error "leaf [$inst getName]: no register arrival on its net"
        }
        # Kept only if the leaves came out earlier at every corner whose spread the move was for:
        # run 17's trial kept two moves that gained at slow and lost at fast, where the spread was
        set gained 1
        foreach corner $over_corners {
            set old [expr {$corner eq "fast" ? $old_fast : $old_slow}]
            if {[dict get $latest $corner] > $old - 0.005} { set gained 0 }
        }
        if {$gained} {
            puts [format "ECO: leaf %s at %.3f / %.3f ns after its move (%.3f / %.3f), kept" [$inst getName] \
                [dict get $latest slow] [dict get $latest fast] $old_slow $old_fast]
            continue
        }
        set db_input [$inst findITerm A]
        lappend extra_touched [$db_input getNet]
        $db_input disconnect
        $db_input connect [$block findNet $old_net_name]
        incr leaf_back
        puts [format "ECO: leaf %s at %.3f / %.3f ns after its move (%.3f / %.3f), back to %s" [$inst getName] \
            [dict get $latest slow] [dict get $latest fast] $old_slow $old_fast $old_net_name]
    }
    if {$spread_over && $eco_moves_allowed} {
        # The latest register arrival of each leaf net, per corner
        set leaf_latest [dict create]
        foreach key [dict keys $register_keys] {
            set iterm [$block findITerm $key]
            if {$iterm eq "NULL"} { error "no pin $key" }
            set net [$iterm getNet]
            foreach corner {slow fast} {
                set arrival [dict get $arrivals $corner $key]
                if {![dict exists $leaf_latest [$net getName] $corner] || $arrival > [dict get $leaf_latest [$net getName] $corner]} {
                    dict set leaf_latest [$net getName] $corner $arrival
                }
            }
        }
        set over {}
        set promoted [dict create]
        dict for {net_name latest} $leaf_latest {
            set excess ""
            set over_corners {}
            dict for {corner figures} $clock_figures {
                lassign $figures mean earliest
                set limit [expr {$earliest + $eco_skew_aim * [skew_budget $corner]}]
                set fraction [expr {([dict get $latest $corner] - $limit) / [skew_budget $corner]}]
                if {$fraction > 0} { lappend over_corners $corner }
                if {$fraction > 0 && ($excess eq "" || $fraction > $excess)} { set excess $fraction }
            }
            if {$excess ne ""} { lappend over [list $excess $net_name $over_corners] }
        }
        foreach item [lsort -real -decreasing -index 0 $over] {
            set net [$block findNet [lindex $item 1]]
            set driver [net_driver $net]
            if {$driver eq "" || ![regexp {^sg13g2_buf_\d+$} [[[$driver getInst] getMaster] getName]]} {
                puts "ECO: leaf net [$net getName] is driven by no plain buffer, left"
                continue
            }
            set leaf [$driver getInst]
            if {[odb::dbStringProperty_find $leaf eco_leaf_move] ne "NULL"} {
                puts "ECO: leaf [$leaf getName] was moved before, left"
                continue
            }
            set leaf_input [$leaf findITerm A]
            set upper [net_driver [$leaf_input getNet]]
            if {$upper eq "" || ![regexp {^sg13g2_buf_\d+$} [[[$upper getInst] getMaster] getName]]} {
                puts "ECO: leaf [$leaf getName] hangs below no plain buffer, left"
                continue
            }
            # The upper buffer keeps one load at least, or it would drive an empty net
            set upper_name [[$upper getInst] getName]
            set upper_left [expr {[llength [net_loads [$leaf_input getNet]]] - ([dict exists $promoted $upper_name] ? [dict get $promoted $upper_name] : 0)}]
            if {$upper_left <= 1} {
                puts "ECO: leaf [$leaf getName] is the last load of $upper_name, left"
                continue
            }
            set upper_input [[$upper getInst] findITerm A]
            set target [$upper_input getNet]
            if {$target eq "NULL"} continue
            set loads [llength [net_loads $target]]
            if {[dict exists $added_loads [$target getName]]} { incr loads [dict get $added_loads [$target getName]] }
            if {$loads >= $clock_cluster_size} {
                puts "ECO: leaf [$leaf getName]: [$target getName] has $loads loads already, left"
                continue
            }
            set latest [dict get $leaf_latest [$net getName]]
            set estimate {}
            foreach corner {slow fast} {
                set gain [expr {[corner_arrival $corner [pin_key $leaf_input]] - [corner_arrival $corner [pin_key $upper_input]]}]
                dict set estimate $corner [expr {[dict get $latest $corner] - $gain}]
            }
            odb::dbStringProperty_create $leaf eco_leaf_move \
                [list [[$leaf_input getNet] getName] [dict get $latest slow] [dict get $latest fast] 0 [lindex $item 2]]
            lappend extra_touched [$leaf_input getNet]
            $leaf_input disconnect
            $leaf_input connect $target
            dict incr added_loads [$target getName]
            dict incr promoted $upper_name
            incr leaf_moves
            puts [format "ECO: leaf %s (%.3f / %.3f ns at slow / fast) moved up to %s (estimate %.3f / %.3f)" [$leaf getName] \
                [dict get $latest slow] [dict get $latest fast] [$target getName] [dict get $estimate slow] [dict get $estimate fast]]
        }
    }
    puts "ECO: $leaf_moves clock leaves moved up the tree, $leaf_back moves taken back"

    # In the last round, once the late leaves have been moved and judged, register leaves far
    # ahead of the latest at a corner whose spread is over its budget's eco_skew_fill get delay
    # buffers beside their leaf buffer, as the SRAM clocks do, if no corner's latest leaf is then
    # passed and the paths that their registers launch keep the delay's worth of setup slack.
    # Delay buffers are cells and scale with the corners as the budget does, so the round can
    # place them without a round after it to judge them.
    set leaf_delays 0
    set spread_full {}
    dict for {corner figures} $clock_figures {
        lassign $figures mean earliest latest
        if {$latest - $earliest > $eco_skew_fill * [skew_budget $corner]} { lappend spread_full $corner }
    }
    if {[llength $spread_full] && !$eco_moves_allowed} {
        set leaf_early [dict create]
        foreach key [dict keys $register_keys] {
            set net [[$block findITerm $key] getNet]
            foreach corner {slow fast} {
                set arrival [dict get $arrivals $corner $key]
                foreach {which better} {early < late >} {
                    if {![dict exists $leaf_early [$net getName] $which $corner] || \
                        [expr "$arrival $better [dict get $leaf_early [$net getName] $which $corner]"]} {
                        dict set leaf_early [$net getName] $which $corner $arrival
                    }
                }
            }
        }
        dict for {net_name figures} $leaf_early {
            set steps 0
            foreach corner $spread_full {
                lassign [dict get $clock_figures $corner] mean earliest latest
                set step [expr {$clock_gate_step * [clock_scale $corner]}]
                set limit [expr {$latest - $eco_skew_fill * [skew_budget $corner]}]
                set deficit [expr {$limit - [dict get $figures early $corner]}]
                if {$deficit > 0} { set steps [expr {max($steps, int(ceil($deficit / $step)))}] }
            }
            if {!$steps || $steps > 2} {
                if {$steps} { puts "ECO: leaf net $net_name is $steps steps early, left" }
                continue
            }
            set net [$block findNet $net_name]
            set driver [net_driver $net]
            if {$driver eq "" || ![regexp {^sg13g2_buf_\d+$} [[[$driver getInst] getMaster] getName]]} continue
            set fits 1
            foreach corner {slow fast} {
                lassign [dict get $clock_figures $corner] mean earliest latest
                set step [expr {$clock_gate_step * [clock_scale $corner]}]
                if {[dict get $figures late $corner] + $steps * $step > $latest - 0.02} { set fits 0 }
            }
            set slack ""
            foreach iterm [net_loads $net] {
                foreach launch [[$iterm getInst] getITerms] {
                    if {![$launch isOutputSignal] || [$launch getNet] eq "NULL"} continue
                    set pin [get_pins -quiet [pin_key $launch]]
                    if {$pin eq ""} { error "no timer pin for [pin_key $launch]" }
                    set value [get_property $pin slack_max]
                    if {$value eq "INF" || ![string is double -strict $value]} continue
                    if {$slack eq "" || $value < $slack} { set slack $value }
                }
            }
            if {$slack ne "" && $slack < $steps * $clock_gate_step + 0.1} { set fits 0 }
            if {!$fits} {
                puts [format "ECO: leaf net %s early (%.3f / %.3f ns), a delay would pass the latest leaf or take setup slack (%s), left" \
                    $net_name [dict get $figures early slow] [dict get $figures early fast] $slack]
                continue
            }
            set leaf [$driver getInst]
            for {set step 0} {$step < $steps} {incr step} {
                set input [get_pins [pin_key [$leaf findITerm A]]]
                insert_buffer -buffer_cell $clock_gate_buffer -load_pins $input -location [location [get_cells [$leaf getName]]] \
                    -buffer_name ${prefix}_leaf_delay -net_name ${prefix}_leaf_delay_net
                incr leaf_delays
            }
            puts [format "ECO: leaf net %s early (%.3f / %.3f ns at slow / fast), %d delay buffers" \
                $net_name [dict get $figures early slow] [dict get $figures early fast] $steps]
        }
    }
    puts "ECO: $leaf_delays delay buffers ahead of early clock leaves"

    # Drivers of nets over their capacitance or slew limit go up a size; this keeps the wire. One
    # at its largest size gets a buffer beside its output pin, which then drives the routed wire.
    size_up_violating_drivers
    # The timer keeps each driver's reduced wire from the extraction until the next round reads
    # the new one, so a driver is buffered once a round.
    set handled {}
    set electrical_buffers 0
    foreach name [violating_drivers] {
        foreach pin [get_pins -of_objects [get_cells [list $name]] -filter "direction==output"] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || [is_clock_net $net]} continue
            dict set handled [get_full_name $pin] 1
            puts "ECO: electrical limit on [get_full_name $net] after [get_full_name $pin] ([get_property [get_cells [list $name]] ref_name]), a buffer beside it"
            insert_buffer -net $net -buffer_cell $eco_driver_buffer -location [pin_location $pin] \
                -buffer_name ${prefix}_electrical_buffer -net_name ${prefix}_electrical_net
            incr electrical_buffers
        }
    }
    puts "ECO: $electrical_buffers buffers beside drivers at their largest size"

    # Fanout over the limit is split
    set splits 0
    for {set pass 0} {$pass < 3} {incr pass} {
        set drivers [fanout_drivers]
        if {![llength $drivers]} break
        foreach driver $drivers {
            split_fanout $driver
            incr splits
        }
    }
    puts "ECO: $splits fanout splits"

    # A slow edge on a setup-critical net: a buffer beside the driver takes the routed wire, and the
    # driver sees only the buffer's input. A buffer that drives it is sized up instead. On a copy of
    # run 16's 15_eco, twelve of these took setup from -0.052 to +0.175 ns after routing.
    set driver_buffers 0
    set driver_sized 0
    foreach pin [get_pins -hierarchical * -filter "direction==output"] {
        if {[get_property $pin slew_max] < $eco_driver_slew} continue
        if {[get_property $pin slack_max] > $eco_driver_slack} continue
        if {[dict exists $handled [get_full_name $pin]]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [is_clock_net $net]} continue
        dict set handled [get_full_name $pin] 1
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        puts [format "ECO: slow edge on %s after %s (%s), slew %.3f ns, slack %.3f ns" [get_full_name $net] \
            [get_full_name $pin] $master [get_property $pin slew_max] [get_property $pin slack_max]]
        if {[regexp {^sg13g2_buf_(1|2|4)$} $master]} {
            replace_cell $cell [lindex [get_lib_cells */$eco_driver_buffer] 0]
            incr driver_sized
            continue
        }
        insert_buffer -net $net -buffer_cell $eco_driver_buffer -location [pin_location $pin] \
            -buffer_name ${prefix}_driver_buffer -net_name ${prefix}_driver_net
        incr driver_buffers
    }
    puts "ECO: $driver_buffers driver-side buffers, $driver_sized buffers sized up"

    # Setup by sizing and pin swaps only, hold by the resizer's hold buffers, which sit beside
    # their load
    repair_timing -setup -skip_last_gasp -skip_buffering -skip_gate_cloning -skip_buffer_removal
    repair_timing -hold -hold_margin $hold_margin

    # A trial of the edits alone (ECO_TRIAL=1) ends here, before anything is routed
    if {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL)} {
        report_stage ${output}_trial
        exit 0
    }

    # Antenna diodes beside each pin that sign-off's rule check flagged
    set diode_master [[ord::get_db] findMaster $antenna_diode]
    set diode_index 0
    set net ""
    set pin ""
    foreach line [split [exec cat $antenna_report] \n] {
        if {[regexp {^Net: (\S+)} $line -> net]} { set pin ""; continue }
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
        if {$pin eq "" || ![string match *VIOLATED* $line]} continue
        set iterm [$block findITerm [string map {\\ {}} $pin]]
        if {$iterm eq "NULL"} { set iterm [$block findITerm $pin] }
        if {$iterm ne "NULL"} {
            set diode [odb::dbInst_create $block $diode_master eco_antenna_$diode_index]
            incr diode_index
            lassign [[$iterm getInst] getLocation] x y
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect [$iterm getNet]
        }
        set pin ""
    }
    puts "ECO: $diode_index antenna diodes"
    global_connect

    # Only new and resized cells move
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # Wires of every net whose pins changed, moved or were resized are routed again
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [connections $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
        }
    }
    # Tree nets that an SRAM clock buffer left
    foreach net $extra_touched { dict set touched [$net getName] $net }
    # Port nets too: the router stopped on their old wires with DRT-1010 (a non-orthogonal segment
    # from the pin into the first row, on cfg_out_data[2], scan_out[0] and dac_i[7]; run 12).
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "ECO: [dict size $touched] nets to route again"
    global_route -end_incremental

    # Should the router still stop on a wire that it can't read, every signal wire goes and the
    # whole block is routed again on the guides, with the placement unchanged
    set_thread_count $route_threads
    if {[catch {detailed_route -output_drc $flow_out/reports/${output}_drc.rpt -droute_end_iter 64 -verbose 1} error]} {
        puts "ECO: detailed route stopped ($error), every signal net is routed again"
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND}} continue
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        detailed_route -output_drc $flow_out/reports/${output}_drc.rpt -droute_end_iter 64 -verbose 1
    }

    # Rerouted long nets break the antenna rules again: 15 nets before the first ECO route and 56
    # after it (run 07)
    for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
        repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
        detailed_route -output_drc $flow_out/reports/${output}_drc.rpt -droute_end_iter 64 -verbose 1
    }
    check_antennas -report_file $flow_out/reports/${output}_antenna.txt

    filler_placement $fill_cells
    global_connect
}

save_stage $output
write_def $flow_out/$output.def
write_verilog $flow_out/$output.v

extract_routed_parasitics
report_stage $output
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_out/reports/${output}_electrical.txt

# What the round leaves, on its own extraction; the clocks at slow only, since three corners are
# loaded (the next round, or the clock report, reads both corners)
set mean [mean_register_arrival]
foreach buffer [get_cells sram_clock_buffer_*] {
    puts [format "after ECO: %-22s offset %+.3f ns at slow (mean register arrival %.3f ns)" [get_full_name $buffer] [sram_offset $buffer $mean] $mean]
}
puts [format "after ECO: %d electrical, %d fanout" \
    [electrical_violations $flow_out/reports/${output}_electrical_after.txt] [llength [fanout_drivers]]]
