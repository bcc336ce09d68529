# Global route, timing repair on its parasitics, antenna repair
source [file join [file dirname [info script]] setup.tcl]
set clock_tree_built 1
load_stage 09_clock_tree

# Detailed routing is faster with Metal2 and Metal3 kept less crowded
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Metal3 keeps 40% in reserve rather than 50%. Global route ended one or two horizontal tracks
# short in 47 gcells at the scenario tables' west corners (x = 1,713 to 1,757 um, lanes 1 and 2),
# where the TopMetal1 stripe pair at x = 1,726 and 1,742 um drops a via stack onto every rail and
# halves the horizontal capacity in the band that all the lane's east-west traffic passes (run 12).
set_global_routing_layer_adjustment Metal3 0.4

# The overflow left after the default 50 iterations sat in one gcell on Metal5 (run 03)
global_route -verbose -congestion_iterations 100 -congestion_report_file $flow_out/reports/10_global_route_congestion.rpt
estimate_parasitics -global_routing
report_stage 10_global_route_before_repair

# Repair on global-route parasitics, then reroute the changed nets
proc repair_and_reroute {congestion_report} {
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -skip_last_gasp -repair_tns 100
    repair_timing -hold -hold_margin $::hold_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file $congestion_report
    estimate_parasitics -global_routing
}
global_route -start_incremental

# Clock balance on global-route parasitics
# The tree was balanced on placement estimates, which don't see its nets detour round the
# scenario tables. On run 12's routed tree the register leaves spread over 1.03 ns at slow, and
# six of the ten SRAM clocks had left their window, on tree nets of up to 2 mm for a 0.7 mm box.
# Leaf groups that arrive early get delay buffers ahead of their leaf driver, and each SRAM clock
# buffer moves to the nearby tree net that now gives it the lead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc arrival {pin} { return [get_property $pin arrival_max_rise] }

proc leaf_groups {} {
    set groups {}
    foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_register_clock==1"] {
        if {[string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        dict lappend groups [get_full_name [get_nets -of_objects $pin]] [arrival $pin]
    }
    return $groups
}

set groups [leaf_groups]
set arrivals [lsort -real [concat {*}[dict values $groups]]]
set latest [lindex $arrivals [expr {int(0.98 * ([llength $arrivals] - 1))}]]
set earliest_allowed [expr {$latest - $clock_leaf_spread}]
puts [format "register clock arrival %.3f to %.3f ns (98th percentile %.3f), leaves before %.3f ns are delayed" \
    [lindex $arrivals 0] [lindex $arrivals end] $latest $earliest_allowed]
set delay_buffers 0
dict for {net_name values} $groups {
    set mean [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}]
    if {$mean >= $earliest_allowed} continue
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net_name] -filter "direction==output"]]
    set master [get_property $driver ref_name]
    if {$master eq $clock_gate_cell} {
        set input [get_pins -of_objects $driver -filter "lib_pin_name==CLK"]
    } elseif {[string match sg13g2_buf* $master]} {
        set input [get_pins -of_objects $driver -filter "lib_pin_name==A"]
    } else {
        continue
    }
    lassign [[sta::sta_to_db_inst $driver] getLocation] x y
    set steps [expr {int(ceil(($earliest_allowed - $mean) / $clock_gate_step))}]
    for {set step 0} {$step < $steps} {incr step} {
        insert_buffer -buffer_cell $clock_gate_buffer -load_pins $input \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clock_leaf_delay -net_name clock_leaf_delay_net
        incr delay_buffers
    }
}
puts "delay buffers ahead of early leaf groups: $delay_buffers"
estimate_parasitics -global_routing
set arrivals [lsort -real [concat {*}[dict values [leaf_groups]]]]
set mean_arrival [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "register clock arrival after the delay buffers %.3f to %.3f ns, mean %.3f" \
    [lindex $arrivals 0] [lindex $arrivals end] $mean_arrival]

# SRAM clock buffers, on the tree net whose arrival plus the buffer's own delay comes closest to
# the target, among the nets within reach so that the new wire stays short
set target [expr {$mean_arrival - $sram_clock_lead}]
set tree_outputs [get_pins -of_objects [get_nets -quiet {clknet_* clock_leaf_net* clock_gate_delay_net*}] -filter "direction==output"]
foreach buffer [get_cells sram_clock_buffer_*] {
    set input [get_pins -of_objects $buffer -filter "lib_pin_name==A"]
    set output [get_pins -of_objects $buffer -filter "lib_pin_name==X"]
    set sram_pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"]
    set delay [expr {[arrival [lindex $sram_pin 0]] - [arrival $input]}]
    lassign [[sta::sta_to_db_inst $buffer] getLocation] x y
    set best ""
    foreach candidate $tree_outputs {
        set net [get_nets -of_objects $candidate]
        if {[llength [get_pins -of_objects $net -filter "direction==input"]] >= $clock_cluster_size} continue
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $candidate]] getLocation] cx cy
        set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
        if {$distance > $sram_clock_reach} continue
        set cost [expr {abs([arrival $candidate] + $delay - $target) + 0.001 * $distance}]
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    set before [expr {[arrival [lindex $sram_pin 0]] - $mean_arrival}]
    if {$best ne "" && [get_full_name $best] ne [get_full_name [get_nets -of_objects $input]]} {
        set db_input [sta::sta_to_db_pin $input]
        $db_input disconnect
        $db_input connect [$block findNet [get_full_name $best]]
    }
    puts [format "%-24s offset %+.3f ns, now on %s" [get_full_name $buffer] $before \
        [expr {$best eq "" ? "the same net (none within reach)" : [get_full_name $best]}]]
}
estimate_parasitics -global_routing

repair_and_reroute $flow_out/reports/10_global_route_congestion_repaired.rpt

# A second round on the routed repair. The first judges its new and resized nets on placement
# estimates, and once routed some of them came out long and unbuffered (run 11: a 0.31 pF net of
# the register file's write decode, at 4 ns of slew).
global_route -start_incremental
repair_and_reroute $flow_out/reports/10_global_route_congestion_second.rpt
report_stage 10_global_route_second_round

# Antennas, diodes placed by the repair itself
repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
check_placement -verbose

estimate_parasitics -global_routing
report_stage 10_global_route
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    > $flow_out/reports/10_global_route_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack \
    > $flow_out/reports/10_global_route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_out/reports/10_global_route_electrical.txt

save_stage 10_global_route
