# Fill, supply connections and the final database, DEF and netlist
source [file join [file dirname [info script]] setup.tcl]
set clock_tree_built 1
load_stage 11_detail_route

# Plain fill only, the decap cells can break Metal1 spacing (M1.b)
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 12_final
write_def $flow_out/12_final.def
write_verilog $flow_out/12_final.v

extract_routed_parasitics
report_stage 12_final
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    > $flow_out/reports/12_final_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack \
    > $flow_out/reports/12_final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_out/reports/12_final_electrical.txt
