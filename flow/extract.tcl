# Extraction of a routed stage in a session of its own (EXTRACT_STAGE, EXTRACT_SPEF). extract_parasitics
# reorders the wires of the database it runs on, so a stage that goes on to route must not run it.
source [file join [file dirname [info script]] setup.tcl]
read_db [stage_path $::env(EXTRACT_STAGE)]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
