# Clock tree, SRAM clocks ahead of the registers, then setup and hold repair at slow and fast
source [file join [file dirname [info script]] setup.tcl]
load_stage 08_detail_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins leave the tree for now
# The tree builder would balance them with the register leaves. They are hung on the register
# tree after it is built, at a point about half a nanosecond ahead of the leaves.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![string match *CLK [[$iterm getMTerm] getName]]} continue
        if {[$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getName] ne "clk"} { error "[$inst getName] clock pin not on clk" }
        dict lappend sram_clock_pins [$inst getName] $iterm
        $iterm disconnect
    }
}
puts "SRAM clock pins taken off the tree: [llength [concat {*}[dict values $sram_clock_pins]]]"

# Tree
# Liberty's fanout limit of 8 binds the clock nets too, so leaf clusters hold 8 sinks at most
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaf buffers for sinks on upper tree nets
# The builder leaves some registers on a net that also drives the next level's buffers. In run 12
# 45 did, up to 0.4 ns ahead of the other leaves, and four of them (table_write_data[13] on a
# buf_16 net of 1.4 mm) broke the clock slew limit. Each such group gets a buffer of its own
# beside it. The loads are taken from the timer by net, so no instance name is parsed.
set leaf_buffers 0
foreach net [get_nets -quiet clknet_*] {
    set branch_loads 0
    set sinks {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[get_property $pin is_register_clock]} {
            lappend sinks $pin
        } elseif {$master eq $clock_gate_cell} {
            incr branch_loads
        } elseif {[string match sg13g2_buf* $master]} {
            # the builder's dummy loads are buffers that drive nothing
            set output [[[sta::sta_to_db_pin $pin] getInst] findITerm X]
            if {[$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} { incr branch_loads }
        }
    }
    if {!$branch_loads || ![llength $sinks]} continue
    set x 0.0
    set y 0.0
    foreach pin $sinks {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] sink_x sink_y
        set x [expr {$x + $sink_x / double($dbu) / [llength $sinks]}]
        set y [expr {$y + $sink_y / double($dbu) / [llength $sinks]}]
    }
    insert_buffer -buffer_cell $clock_leaf_buffer -load_pins $sinks -location [list $x $y] \
        -buffer_name clock_leaf_$leaf_buffers -net_name clock_leaf_net
    incr leaf_buffers [llength $sinks]
}
puts "register clock pins moved from upper tree nets to leaf buffers: $leaf_buffers"
if {[llength [get_nets -quiet clknet_*]] == 0} { error "no clock tree nets named clknet_*" }
estimate_parasitics -placement

# Register-tree buffers of the ungated clock, reached from the port through buffers only
proc tree_drivers {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm X]
        if {[$output getNet] eq "NULL"} continue
        lappend drivers $output
        lappend drivers {*}[tree_drivers [$output getNet]]
    }
    return $drivers
}
set tree_outputs [tree_drivers [$block findNet clk]]

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
    return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc mean_register_arrival {} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_register_clock==1"] {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}

proc distance {iterm x y} {
    lassign [[$iterm getInst] getLocation] ix iy
    return [expr {(abs($ix - $x) + abs($iy - $y)) / double($::dbu)}]
}

# Gated branches
# Each channel's clock gate starts a subtree of its own, which the tree builder doesn't balance
# against the free leaves, so the gated registers arrived about 0.35 ns early (run 11). Buffers
# ahead of each gate's clock input move its leaves up to the free leaves' mean arrival.
proc branch_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match sg13g2_buf* [$master getName]]} {
            set output [[$iterm getInst] findITerm X]
            if {[$output getNet] ne "NULL"} { lappend sinks {*}[branch_sinks [$output getNet]] }
        } elseif {[$master isSequential] && [$master getName] ne $::clock_gate_cell} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc mean_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms { set total [expr {$total + [arrival $iterm]}] }
    return [expr {$total / [llength $iterms]}]
}

set clock_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_cell} { lappend clock_gates $inst }
}
set free_sinks [branch_sinks [$block findNet clk]]
set free_mean [mean_arrival $free_sinks]
set gate_buffers 0
foreach gate $clock_gates {
    set sinks [branch_sinks [[$gate findITerm GCLK] getNet]]
    while {[mean_arrival $sinks] < $free_mean - $clock_gate_step / 2.0 && $gate_buffers < 10 * [llength $clock_gates]} {
        lassign [$gate getLocation] x y
        insert_buffer -buffer_cell $clock_gate_buffer -load_pins [pin_name [$gate findITerm CLK]] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clock_gate_delay_$gate_buffers -net_name clock_gate_delay_net
        incr gate_buffers
        estimate_parasitics -placement
    }
    puts [format "%-50s %4d leaves at %.3f ns, free leaves %.3f ns" [$gate getName] [llength $sinks] \
        [mean_arrival $sinks] $free_mean]
}
puts "buffers ahead of the clock gates: $gate_buffers"

# One buffer for each SRAM, below its pin edge, on the tree net whose arrival plus the buffer's
# own delay comes closest to the target. Each micron of distance counts as a picosecond.
set ::db [ord::get_db]
set target [expr {[mean_register_arrival] - $sram_clock_lead}]
puts [format "mean register arrival %.3f ns, SRAM clock target %.3f ns" [expr {$target + $sram_clock_lead}] $target]
set index 0
dict for {name iterms} $sram_clock_pins {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$box yMin] - round(($pin_edge_halo + 5.0) * $dbu)}]
    set net [odb::dbNet_create $block sram_clock_$index]
    set buffer [odb::dbInst_create $block [$::db findMaster $sram_clock_buffer] sram_clock_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    foreach iterm $iterms { $iterm connect $net }
    dict set sram_buffers $name $buffer
    incr index
}

proc hook_sram {buffer target delay} {
    lassign [$buffer getLocation] x y
    set best ""
    foreach output $::tree_outputs {
        set net [$output getNet]
        if {[llength [$net getITerms]] > $::clock_cluster_size} continue
        set cost [expr {abs([arrival $output] + $delay - $target) + 0.001 * [distance $output $x $y]}]
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $best
}

# First with an estimate of the buffer's delay, then with the delay each one showed
proc sram_pins {buffer} {
    set pins {}
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {[$iterm getInst] ne $buffer} { lappend pins $iterm }
    }
    return $pins
}

dict for {name buffer} $sram_buffers {
    hook_sram $buffer $target $sram_clock_buffer_delay
}
estimate_parasitics -placement
dict for {name buffer} $sram_buffers {
    set delay [expr {[arrival [lindex [sram_pins $buffer] 0]] - [arrival [$buffer findITerm A]]}]
    hook_sram $buffer $target $delay
}
estimate_parasitics -placement
dict for {name buffer} $sram_buffers {
    foreach iterm [sram_pins $buffer] {
        puts [format "%-60s %.3f ns" [pin_name $iterm] [arrival $iterm]]
    }
}

# Clock buffers switch every cycle and gather where the registers are densest, in the mixer
# clusters that the virus power map shows hottest, so the larger ones keep sites clear beside them
set_placement_padding -masters {sg13g2_buf_8 sg13g2_buf_16} -left 4 -right 4
detailed_placement

# Port budgets now count from the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_flow_constraints
estimate_parasitics -placement
report_stage 09_clock_tree_before_repair

# Setup and hold at slow and fast together
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 09_clock_tree
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    > $flow_out/reports/09_clock_tree_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack \
    > $flow_out/reports/09_clock_tree_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_out/reports/09_clock_tree_electrical.txt

save_stage 09_clock_tree
