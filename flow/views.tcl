# Hand-off views of the ECO'd block: abstract, netlist, parasitics per corner, constraints, GDS
source [file join [file dirname [info script]] setup.tcl]
set views build/views
read_db [stage_path 15_eco]

write_abstract_lef -bloat_occupied_layers $views/drfm.lef
write_verilog $views/drfm.v
file copy -force $flow_out/15_eco.gds $views/drfm.gds
foreach sdc [glob constraints/*.sdc] {
    file copy -force $sdc $views/[file tail $sdc]
}

# Parasitics for each corner. The platform's extraction rules hold one process corner, so the
# corners differ by the capacitance scale that the flow's timing uses too.
extract_routed_parasitics
write_spef $views/drfm_typical.spef
foreach corner {slow fast} {
    exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT [dict get $rc_corner_scale $corner] PF/" $views/drfm_typical.spef \
        > $views/drfm_$corner.spef
}
