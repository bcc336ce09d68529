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
set dbu [$block getDbUnitsPerMicron]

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

# Power of every drawing instance
if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ne ""} {
    set table [open $::env(POWER_INSTANCES).tmp w]
    puts $table "instance\tcell\tclock\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach inst [get_cells *] {
        set power [sta::instance_power $inst [sta::cmd_scene]]
        if {[lindex $power 3] == 0.0} continue
        set clock 0
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} { set clock 1 }
        }
        puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] $clock {*}$power] \t]
    }
    close $table
    file rename -force $::env(POWER_INSTANCES).tmp $::env(POWER_INSTANCES)
    puts "POWER instances $::env(POWER_INSTANCES)"
}

# Static drop. Each rail is fed over its block pins, the full-height TopMetal1 tap stripes under the
# chip's TopMetal2 straps; given points replace the pins by small squares there.
if {![info exists ::env(IR_DIR)] || $::env(IR_DIR) eq ""} { exit }

# The flow's set_layer_rc stores its wire estimates in the database's layers (Metal1 1.367 ohm/sq
# where the kit's LEF gives 0.135, 2 ohm per via cut where it gives 20), and the grid solver reads
# the layers. So the sheet and cut resistances are put back from the technology LEF first.
if {[info exists ::env(IR_TECH_LEF)] && $::env(IR_TECH_LEF) ne ""} {
    set tech [[ord::get_db] getTech]
    set layer_name ""
    set lef [open $::env(IR_TECH_LEF)]
    while {[gets $lef line] >= 0} {
        if {[regexp {^\s*#} $line]} continue
        if {[regexp {^LAYER\s+(\S+)} $line - name]} {
            set layer_name $name
        } elseif {[regexp {^(END|VIA|VIARULE|SITE|MACRO)\M} $line]} {
            set layer_name ""
        } elseif {$layer_name ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([\d.eE+-]+)\s*;} $line - ohms]} {
            set layer [$tech findLayer $layer_name]
            if {$layer ne "NULL"} {
                puts [format "IR resistance %s %s %.6g %.6g" $layer_name [$layer getType] [$layer getResistance] $ohms]
                $layer setResistance $ohms
            }
        }
    }
    close $lef
}

set size [expr {int($::env(IR_PIN_UM) * $dbu)}]
foreach {net_name layer_name x y} $::env(IR_SOURCES) {
    set net [$block findNet $net_name]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set bterm [lindex [$net getBTerms] 0]
    if {![info exists cleared($net_name)]} {
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set cleared($net_name) 1
    }
    set centre_x [expr {int(round($x * $dbu))}]
    set centre_y [expr {int(round($y * $dbu))}]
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
                    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                if {[[$via getBottomLayer] getName] ne "Metal1"} continue
                puts [format "IR tie %s %.3f %.3f" $net_name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            } elseif {[[$box getTechLayer] getName] eq "TopMetal1"} {
                puts [format "IR stripe %s %.3f %.3f %.3f %.3f" $net_name \
                    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            }
        }
    }
    if {[$net getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net $net_name -voltage $::env(IR_VOLTS)
    } else {
        set_pdnsim_net_voltage -net $net_name -voltage 0
    }
    analyze_power_grid -net $net_name -voltage_file $::env(IR_DIR)/$net_name.voltage.csv
}

# Outlines for the maps
set core [$block getCoreArea]
puts [format "IR core %.3f %.3f %.3f %.3f" [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts [format "IR macro %.3f %.3f %.3f %.3f %s" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [string map {\\ {}} [$inst getName]]]
}
