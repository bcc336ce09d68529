# Hand-off views of the ECO'd block: abstract, netlist, parasitics per corner, constraints, GDS
source [file join [file dirname [info script]] setup.tcl]
set views build/views
read_db [stage_path 13_eco]

write_abstract_lef -bloat_occupied_layers $views/drfm.lef
write_verilog $views/drfm.v
file copy -force $flow_out/13_eco.gds $views/drfm.gds
foreach sdc [glob constraints/*.sdc] {
    file copy -force $sdc $views/[file tail $sdc]
}

# Parasitics for each corner. The platform's extraction rules hold one process corner, so the
# three files carry the same RC and differ by name only.
extract_routed_parasitics
foreach corner {slow typical fast} {
    write_spef $views/drfm_$corner.spef
}
