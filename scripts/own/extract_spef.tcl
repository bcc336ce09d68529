# Parasitics of a routed database at the typical corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_db $::env(EXTRACT_DATABASE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
