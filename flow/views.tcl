# Hand-off views of the final stage (FLOW_VIEW_STAGE): abstract, netlist, GDS and parasitics per corner
source [file join [file dirname [info script]] setup.tcl]
set views [expr {[info exists ::env(FLOW_VIEWS)] ? $::env(FLOW_VIEWS) : "build/views"}]
file mkdir $views
read_db [stage_path $::env(FLOW_VIEW_STAGE)]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Abstract, netlist and layout
write_abstract_lef -bloat_occupied_layers $views/drfm.lef
write_verilog $views/drfm.v
exec cp --dereference $flow_out/$::env(FLOW_VIEW_STAGE).gds $views/drfm.gds

# Supply pins as the database has them, for the chip's straps
foreach net {VDD VSS} {
    set stripes {}
    foreach pin [[$block findBTerm $net] getBPins] {
        foreach box [$pin getBoxes] {
            lappend stripes [format "%s %.2f %.2f %.2f %.2f" [[$box getTechLayer] getName] \
                [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    foreach stripe [lsort -real -index 1 $stripes] {
        puts "supply pin $net $stripe"
    }
}

# Parasitics for each corner. The platform's extraction rules hold one process corner, so the
# corners differ by the capacitance scale that the flow's timing and sign-off use.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $views/drfm_typical.spef
foreach corner {slow fast} {
    exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT [dict get $rc_corner_scale $corner] PF/" $views/drfm_typical.spef \
        > $views/drfm_$corner.spef
}
