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
file mkdir $flow_out/scratch
set spef $flow_out/scratch/${output}_input.spef
exec env EXTRACT_STAGE=$input EXTRACT_SPEF=$spef openroad -exit -no_init -threads 8 \
    [file join [file dirname [info script]] extract.tcl] > $flow_out/logs/${output}_extract.log 2>@1
foreach corner [dict keys $corners] {
    exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT [dict get $rc_corner_scale $corner] PF/" $spef > $spef.$corner
    read_spef -corner $corner $spef.$corner
    file delete $spef.$corner
}
file delete $spef

set block [ord::get_db_block]

# The kit's fanout limit; a driver-side buffer goes after an output pin whose edge is at least
# eco_driver_slew at slow and whose slack is at most eco_driver_slack
set eco_max_fanout 8
set eco_driver_slew 1.0
set eco_driver_slack 0.2
set eco_driver_buffer sg13g2_buf_8
# The SRAM clock lead that the ECO aims at, at slow. The scenario tables' clocks come out later
# at fast than the corner ratio predicts (run 16: -0.26 ns at slow gave -0.03 at fast), so the
# aim sits 0.05 ns deeper into the window than its centre; both corners' windows then hold.
set eco_sram_lead 0.55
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

proc sram_clocks_outside {} {
    set mean [mean_register_arrival]
    set outside 0
    foreach buffer [get_cells sram_clock_buffer_*] {
        if {abs([sram_offset $buffer $mean] + $::eco_sram_lead) > $::sram_clock_tolerance} { incr outside }
    }
    return $outside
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
set sram_outside [sram_clocks_outside]
puts [format "before ECO: setup %.3f ns, hold %.3f ns, %d electrical, %d fanout, %d SRAM clocks outside their window, %d antenna nets, %d ports without a buffer" \
    $setup_slack $hold_slack $violations $fanout_count $sram_outside $antennas $port_buffers]
set mean [mean_register_arrival]
foreach buffer [get_cells sram_clock_buffer_*] {
    puts [format "before ECO: %-22s offset %+.3f ns (mean register arrival %.3f ns)" [get_full_name $buffer] [sram_offset $buffer $mean] $mean]
}

if {$setup_slack >= 0 && $hold_slack >= 0 && !$violations && !$fanout_count && !$sram_outside && !$antennas && !$port_buffers} {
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

    # SRAM clocks, on extracted arrivals at slow. A clock ahead of its window gets delay buffers
    # beside its clock buffer, each worth about clock_gate_step, on a net that is short by
    # construction. A clock behind it has its buffer sized up, and is moved once to an earlier
    # tree net within reach; the next round reads the routed result and takes the move back if it
    # ended farther from the lead.
    set mean [mean_register_arrival]
    set tree_outputs [get_pins -of_objects [get_nets -quiet {clknet_* clock_leaf_net* clock_gate_delay_net*}] -filter "direction==output"]
    set sram_delays 0
    set sram_moves 0
    set sram_back 0
    foreach buffer [get_cells sram_clock_buffer_*] {
        set db_buffer [sta::sta_to_db_inst $buffer]
        set offset [sram_offset $buffer $mean]
        set error [expr {$offset + $eco_sram_lead}]
        set db_input [$db_buffer findITerm A]
        set moved_from [odb::dbStringProperty_find $db_buffer eco_moved_from]
        if {$moved_from ne "NULL" && [odb::dbStringProperty_find $db_buffer eco_judged] eq "NULL"} {
            lassign [$moved_from getValue] old_net_name old_offset
            odb::dbStringProperty_create $db_buffer eco_judged 1
            if {abs($error) > abs($old_offset + $eco_sram_lead)} {
                lappend extra_touched [$db_input getNet]
                $db_input disconnect
                $db_input connect [$block findNet $old_net_name]
                incr sram_back
                puts [format "ECO: %s offset %+.3f ns after its move, back to %s (%+.3f)" [get_full_name $buffer] \
                    $offset $old_net_name $old_offset]
                continue
            }
            puts [format "ECO: %s offset %+.3f ns after its move from %s (%+.3f), kept" [get_full_name $buffer] \
                $offset $old_net_name $old_offset]
        }
        if {abs($error) <= $sram_clock_tolerance} continue
        if {$error < 0} {
            set steps [expr {max(1, int(round(-$error / $clock_gate_step)))}]
            for {set step 0} {$step < $steps} {incr step} {
                set input [get_pins -of_objects $buffer -filter "lib_pin_name==A"]
                insert_buffer -buffer_cell $clock_gate_buffer -load_pins $input -location [location $buffer] \
                    -buffer_name ${prefix}_sram_clock_delay -net_name ${prefix}_sram_clock_delay_net
                incr sram_delays
            }
            puts [format "ECO: %s offset %+.3f ns, %d delay buffers" [get_full_name $buffer] $offset $steps]
            continue
        }
        # A late clock's buffer goes one size up in any case, which keeps its wires
        set larger [next_size $buffer]
        if {$larger ne ""} { replace_cell $buffer $larger }
        set sizing [expr {$larger eq "" ? "at its largest size" : "one size up"}]
        if {$moved_from ne "NULL"} {
            puts [format "ECO: %s offset %+.3f ns, moved before, stays, %s" [get_full_name $buffer] $offset $sizing]
            continue
        }
        # The wire to a candidate is taken to scale with distance from the present one
        set input [get_pins -of_objects $buffer -filter "lib_pin_name==A"]
        set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction==output"]
        lassign [location $buffer] x y
        lassign [location [get_cells -of_objects $driver]] dx dy
        set distance [expr {max(1.0, abs($dx - $x) + abs($dy - $y))}]
        set wire [expr {[get_property $input arrival_max_rise] - [get_property $driver arrival_max_rise]}]
        set after_driver [expr {$offset + $mean - [get_property $input arrival_max_rise]}]
        set target [expr {$mean - $eco_sram_lead}]
        set best ""
        set best_cost [expr {abs($error) - $sram_clock_tolerance}]
        foreach candidate $tree_outputs {
            set net [get_nets -of_objects $candidate]
            if {[llength [get_pins -of_objects $net -filter "direction==input"]] >= $clock_cluster_size} continue
            lassign [location [get_cells -of_objects $candidate]] cx cy
            set reach [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$reach > $sram_clock_reach} continue
            set estimate [expr {[get_property $candidate arrival_max_rise] + $wire * $reach / $distance + $after_driver}]
            set cost [expr {abs($estimate - $target)}]
            if {$cost < $best_cost} {
                set best $net
                set best_cost $cost
                set best_estimate $estimate
            }
        }
        if {$best eq ""} {
            puts [format "ECO: %s offset %+.3f ns, no earlier tree net within reach, %s" [get_full_name $buffer] $offset $sizing]
            continue
        }
        odb::dbStringProperty_create $db_buffer eco_moved_from [list [[$db_input getNet] getName] $offset]
        lappend extra_touched [$db_input getNet]
        $db_input disconnect
        $db_input connect [$block findNet [get_full_name $best]]
        incr sram_moves
        puts [format "ECO: %s offset %+.3f ns, moved to %s (estimate %+.3f), %s" [get_full_name $buffer] $offset \
            [get_full_name $best] [expr {$best_estimate - $mean}] $sizing]
    }
    puts "ECO: $sram_delays SRAM clock delay buffers, $sram_moves SRAM clock buffers moved, $sram_back moves taken back"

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

# What the round leaves, on its own extraction
set mean [mean_register_arrival]
foreach buffer [get_cells sram_clock_buffer_*] {
    puts [format "after ECO: %-22s offset %+.3f ns (mean register arrival %.3f ns)" [get_full_name $buffer] [sram_offset $buffer $mean] $mean]
}
puts [format "after ECO: %d electrical, %d fanout, %d SRAM clocks outside their window" \
    [electrical_violations $flow_out/reports/${output}_electrical_after.txt] \
    [llength [fanout_drivers]] [sram_clocks_outside]]
