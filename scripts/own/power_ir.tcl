# Gate-level power of one activity file at the typical corner, and optionally the static drop
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set database $::env(POWER_DATABASE)
set activity $::env(POWER_ACTIVITY)
set scope $::env(POWER_SCOPE)

# Typical corner
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $sram_lib/${macro}_typ_1p20V_25C.lib
}
read_db $database
set block [ord::get_db_block]

# Functional mode, propagated clocks once a tree is built
if {$::env(POWER_CLOCK_TREE)} { set ::clock_tree_built 1 }
read_sdc $::env(POWER_SDC)

# Parasitics
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    puts "POWER parasitics extracted $::env(POWER_SPEF)"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "POWER parasitics estimated from placement"
}

# Activity
if {[string match *.saif $activity]} {
    read_saif -scope $scope $activity
} else {
    read_vcd -scope $scope $activity
}
report_activity_annotation
report_power -digits 6

# Static drop. Each rail is fed over its block pins, the full-height TopMetal1 tap stripes under the
# chip's TopMetal2 straps; given points replace the pins by small squares there.
if {![info exists ::env(IR_DIR)] || $::env(IR_DIR) eq ""} { exit }
set size [expr {int($::env(IR_PIN_UM) * [$block getDbUnitsPerMicron])}]
foreach {net_name layer_name x y} $::env(IR_SOURCES) {
    set net [$block findNet $net_name]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set bterm [lindex [$net getBTerms] 0]
    if {![info exists cleared($net_name)]} {
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set cleared($net_name) 1
    }
    set centre_x [expr {int(round($x * [$block getDbUnitsPerMicron]))}]
    set centre_y [expr {int(round($y * [$block getDbUnitsPerMicron]))}]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$centre_x - $size / 2}] [expr {$centre_y - $size / 2}] \
        [expr {$centre_x + $size / 2}] [expr {$centre_y + $size / 2}]
    $bpin setPlacementStatus FIRM
    puts "IR source $net_name $layer_name $x $y"
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts [format "IR pin %s %s %.3f %.3f %.3f %.3f" $net_name [[$box getTechLayer] getName] \
                    [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}] \
                    [expr {[$box xMax] / double([$block getDbUnitsPerMicron])}] [expr {[$box yMax] / double([$block getDbUnitsPerMicron])}]]
            }
        }
    }
    if {[$net getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net $net_name -voltage $::env(IR_VOLTS)
    }
    analyze_power_grid -net $net_name -voltage_file $::env(IR_DIR)/$net_name.voltage.csv
}

# Outlines for the maps
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
puts [format "IR core %.3f %.3f %.3f %.3f" [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts [format "IR macro %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
