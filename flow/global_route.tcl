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
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $flow_out/reports/10_global_route_congestion_repaired.rpt
estimate_parasitics -global_routing

# A second round on the routed repair. The first judges its new and resized nets on placement
# estimates, and once routed some of them came out long and unbuffered (run 11: a 0.31 pF net of
# the register file's write decode, at 4 ns of slew).
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $flow_out/reports/10_global_route_congestion_second.rpt
estimate_parasitics -global_routing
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
