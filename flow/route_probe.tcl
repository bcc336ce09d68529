# Global route of the placed design as a probe of the floorplan: overflow by layer and region
source [file join [file dirname [info script]] setup.tcl]
load_stage 08_detail_place

# Detailed routing is faster with Metal2 and Metal3 kept less crowded
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set report $flow_out/reports/route_probe.txt
utl::teeFileBegin $report
global_route -verbose -allow_congestion -congestion_report_file $flow_out/reports/route_probe_congestion.rpt
estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts [format "%-5s setup wns %.3f tns %.3f hold wns %.3f (global route parasitics)" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
utl::teeFileEnd
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    > $flow_out/reports/route_probe_paths.txt
