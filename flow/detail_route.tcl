# Detailed routing on the global-route guides
source [file join [file dirname [info script]] setup.tcl]
set clock_tree_built 1
load_stage 10_global_route

set_thread_count $route_threads
detailed_route -output_drc $flow_out/reports/11_detail_route_drc.rpt -output_maze $flow_out/reports/11_detail_route_maze.log \
    -droute_end_iter 64 -verbose 1

check_antennas -report_file $flow_out/reports/11_detail_route_antenna.txt
save_stage 11_detail_route

extract_routed_parasitics
report_stage 11_detail_route
