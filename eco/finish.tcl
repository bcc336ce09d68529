# ECO database from the spliced DEF: fill, supplies, netlist, parasitics and timing
source [file join [file dirname [info script]] .. flow setup.tcl]
set clock_tree_built 1
set eco_out $::env(ECO_OUT)
set stage 16_release
read_def $eco_out/spliced.def
read_flow_constraints

# A DEF holds no supply rules, so they are given again as the power grid stage gave them
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}

filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $eco_out/reports/${stage}_antenna.txt

save_stage $stage
write_def $eco_out/$stage.def
write_verilog $eco_out/$stage.v

extract_routed_parasitics
report_stage $stage
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    > $eco_out/reports/${stage}_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack > $eco_out/reports/${stage}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_out/reports/${stage}_electrical.txt

# The paths through the new cells
set new_pins [get_pins -quiet -of_objects [get_cells -quiet {eco_cell_* eco_buffer_* *dac_clip* run_delay*}]]
report_checks -path_delay max -corner slow -through $new_pins -group_path_count 5 -fields {slew cap fanout} \
    > $eco_out/reports/${stage}_new_paths.txt
report_checks -path_delay min -corner fast -through $new_pins -group_path_count 5 \
    >> $eco_out/reports/${stage}_new_paths.txt
