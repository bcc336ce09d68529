# Liberty view of the ECO'd block at one corner (FLOW_CORNER), without input drivers
source [file join [file dirname [info script]] setup.tcl]
set corner $::env(FLOW_CORNER)
read_db [stage_path 15_eco]
set ::clock_tree_built 1
set ::flow_test_free 0
set ::timing_view 1
read_sdc constraints/drfm_func.sdc
source $platform/setRC.tcl
extract_routed_parasitics

write_timing_model -library_name drfm_$corner -cell_name drfm build/views/drfm_$corner.lib
