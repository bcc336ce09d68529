# Detailed placement and the placed-design reports
source [file join [file dirname [info script]] setup.tcl]
load_stage 07_repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 08_detail_place
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
    -format full_clock_expanded > $flow_out/reports/08_detail_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_out/reports/08_detail_place_electrical.txt

save_stage 08_detail_place
