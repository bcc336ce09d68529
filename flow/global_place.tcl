# Global placement, timing driven, with the pins fixed by the floorplan
source [file join [file dirname [info script]] setup.tcl]
load_stage 04_power_grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read-capture registers under their SRAM pins
# The placer is free to pull a capture register toward the logic that reads it, and in run 12
# ten of the channel 0 table's went north of the macro, reached from the south pin edge by wires
# of up to 522 um round its end (A_DOUT[50] at 120.5 fF against the SRAM's 64). Each one is held
# just outside the pin-edge halo under its pin during global placement, so that the logic it
# feeds gathers there, and is released for legalization afterwards.
set held {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro_bottom [[$inst getBBox] yMin]
    foreach iterm [$inst getITerms] {
        if {![regexp {^[AB]_DOUT} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set pin_x [lindex [$iterm getAvgXY] 1]
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set register [$load getInst]
            if {![[$register getMaster] isSequential] || [$register getPlacementStatus] eq "FIRM"} continue
            set width [[$register getMaster] getWidth]
            $register setLocation [expr {$pin_x - $width / 2}] \
                [expr {$macro_bottom - round(($pin_edge_halo + $row_height) * $dbu)}]
            $register setPlacementStatus FIRM
            lappend held $register
        }
    }
}
puts "read-capture registers held under their pins: [llength $held]"

global_placement -density $placement_density -timing_driven -routability_driven -skip_io
foreach register $held { $register setPlacementStatus PLACED }

estimate_parasitics -placement
report_stage 05_global_place

save_stage 05_global_place
