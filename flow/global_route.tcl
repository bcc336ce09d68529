# Global route, timing repair on its parasitics, antenna repair
source [file join [file dirname [info script]] setup.tcl]
set clock_tree_built 1
load_stage 10_clock_balance

# Detailed routing is faster with Metal2 and Metal3 kept less crowded
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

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
repair_and_reroute $flow_out/reports/10_global_route_congestion_repaired.rpt

# A second round on the routed repair. The first judges its new and resized nets on placement
# estimates, and once routed some of them came out long and unbuffered (run 11: a 0.31 pF net of
# the register file's write decode, at 4 ns of slew).
global_route -start_incremental
repair_and_reroute $flow_out/reports/10_global_route_congestion_second.rpt
report_stage 10_global_route_second_round

# Rebuffer chains that the repair strings here stay: removing them stopped the session with
# signal 11 inside the router (grt::GlobalRouter::removeNet), both inside incremental routing and
# after it (run 20), so only the clock tree stage removes them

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
