# Scripted ECO on the routed database: timing and electrical repair, incremental routing, fill
source [file join [file dirname [info script]] setup.tcl]
set clock_tree_built 1

# A further round starts from the last one: ECO_INPUT=13_eco ECO_OUTPUT=14_eco
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "12_final"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "13_eco"}]
load_stage $input
set block [ord::get_db_block]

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

set sizing_only [expr {[info exists ::env(ECO_SIZING_ONLY)] && $::env(ECO_SIZING_ONLY)}]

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

proc size_up_violating_drivers {} {
    set total 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set count 0
        foreach name [violating_drivers] {
            set cell [get_cells [list $name]]
            if {![regexp {^(sg13g2_\w+?)_(\d+)$} [get_property $cell ref_name] -> base size]} continue
            set larger {}
            foreach lib_cell [get_lib_cells -quiet */${base}_*] {
                if {[regexp "^${base}_(\\d+)\$" [get_name $lib_cell] -> other] && $other > $size} { lappend larger $other }
            }
            if {![llength $larger]} continue
            set next [lindex [lsort -integer $larger] 0]
            replace_cell $cell [lindex [get_lib_cells */${base}_$next] 0]
            incr count
        }
        puts "ECO: sizing pass $pass, $count drivers one size up"
        incr total $count
        if {!$count} break
    }
    return $total
}

proc electrical_violations {} {
    set report $::flow_out/reports/${::output}_electrical_before.txt
    report_check_types -max_slew -max_capacitance -violators > $report
    return [llength [regexp -all -inline {VIOLATED} [exec cat $report]]]
}

# Sign-off times shift mode on its own, where the scan inputs keep their hold checks. The
# functional constraints false-path them, so here they get the shift mode's hold budget back.
unset_path_exceptions -hold -from [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0.0 [get_ports {scan_in[8]}]

# What is left to repair
set antenna_report $flow_out/reports/${output}_antenna_before.txt
set antennas [check_antennas -report_file $antenna_report]
set violations [electrical_violations]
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
puts [format "before ECO: setup %.3f ns, hold %.3f ns, %d electrical, %d antenna nets, %d ports without a buffer" \
    $setup_slack $hold_slack $violations $antennas $port_buffers]

if {$setup_slack >= 0 && $hold_slack >= 0 && !$violations && !$antennas && !$port_buffers} {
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

    if {$sizing_only} {
        # Sizing only (ECO_SIZING_ONLY=1). The repair judges a net that it adds with no wire, since
        # the extraction is the only parasitics loaded (EST-0027), so its new buffers came out of
        # routing with loads of up to 446 fF on a buf_1 (run 12). Sizing a driver keeps its net's
        # wire, so the extracted load stays true: each driver of a net over its capacitance or slew
        # limit goes up one size a pass, and the timing repair may only size and swap pins.
        size_up_violating_drivers
        repair_timing -setup -skip_last_gasp -skip_buffering -skip_gate_cloning -skip_buffer_removal
    } else {
        # Buffers only where a net breaks its limit. Setup is repaired by sizing and pin swaps, as
        # in the sizing round: with buffering allowed, the first round of run 12 went from -0.872
        # to -2.435 ns, since every buffer it added was judged with no wire. The next round
        # judges this round's buffers on their routed and extracted wires.
        repair_design -slew_margin 10 -cap_margin 10
        repair_timing -setup -skip_last_gasp -skip_buffering -skip_gate_cloning -skip_buffer_removal
    }
    repair_timing -hold -hold_margin $hold_margin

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
