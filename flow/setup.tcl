# Kit, corners and stage databases, sourced by every OpenROAD stage

set flow_out $::env(FLOW_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

set_thread_count 8

# Views of a macro: the kit's own. The platform's copy of the 256x64 Liberty gives its outputs a
# maximum capacitance of 6.4e-14 pF, which stops repair_design (RSZ-0169).
proc macro_view {kind name suffix} {
    foreach folder [list $::sram_ref $::platform] {
        set path $folder/$kind/$name$suffix
        if {[file exists $path]} { return $path }
    }
    error "no $kind view of $name"
}

# Corners
set corners {
    slow    {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typical {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
    fast    {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
# A session of one corner, as sign-off times them
if {[info exists ::env(FLOW_CORNER)]} {
    set corners [dict filter $corners key $::env(FLOW_CORNER)]
    if {![dict size $corners]} { error "no corner $::env(FLOW_CORNER)" }
}
define_corners {*}[dict keys $corners]
dict for {corner views} $corners {
    lassign $views cell_view macro_corner
    read_liberty -corner $corner $platform/lib/$cell_view.lib
    foreach macro $sram_masters {
        read_liberty -corner $corner [macro_view lib $macro _$macro_corner.lib]
    }
}

# Physical views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $sram_masters {
    read_lef [macro_view lef $macro .lef]
}

# Stage databases
proc stage_path {stage} {
    return $::flow_out/$stage.odb
}

proc load_stage {stage} {
    read_db [stage_path $stage]
    read_flow_constraints
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing_layers -signal $::signal_layers -clock $::clock_layers
    }
}

proc save_stage {stage} {
    write_db [stage_path $stage]
}

# The flow times the functional mode with the test controls free
set flow_test_free 1
proc read_flow_constraints {} {
    read_sdc $::flow_sdc
    source $::platform/setRC.tcl

    # The platform's layer values, with the corrections from settings.tcl
    set text [exec cat $::platform/setRC.tcl]
    set layer_rc [dict create]
    foreach {- layer resistance capacitance} [regexp -all -inline -line \
            {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $text] {
        dict set layer_rc $layer [list $resistance $capacitance]
    }
    dict for {layer capacitance} $::estimate_layer_capacitance {
        dict set layer_rc $layer [list [lindex [dict get $layer_rc $layer] 0] $capacitance]
    }

    # Estimates take each corner's capacitance scale, as the extraction read back does. With the
    # platform's values alone, global route read setup 0.8 ns better than the routed block (run 12).
    foreach corner [dict keys $::corners] {
        set scale [dict get $::rc_corner_scale $corner]
        dict for {layer rc} $layer_rc {
            lassign $rc resistance capacitance
            set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
        foreach via $::estimate_vias {
            set_layer_rc -corner $corner -via $via -resistance $::estimate_via_resistance
        }
        foreach {- kind resistance capacitance} [regexp -all -inline -line \
                {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $text] {
            set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
        # Clock wires on the clock layers: the mean of their resistance and capacitance
        set resistance 0.0
        set capacitance 0.0
        foreach layer $::clock_wire_layers {
            if {![dict exists $layer_rc $layer]} { error "no RC for clock layer $layer" }
            lassign [dict get $layer_rc $layer] r c
            set resistance [expr {$resistance + $r / [llength $::clock_wire_layers]}]
            set capacitance [expr {$capacitance + $c / [llength $::clock_wire_layers]}]
        }
        set_wire_rc -corner $corner -clock -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
}

# Parasitics of the routed design, from the platform's extraction rules. The timer goes on with
# the last estimate, or with no wires at all, until the extraction is read back as SPEF, so each
# corner reads its own copy, with the capacitance scaled to that corner's RC as sign-off does.
proc extract_routed_parasitics {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
    file mkdir $::flow_out/scratch
    set spef $::flow_out/scratch/extracted_[pid].spef
    write_spef $spef
    foreach corner [dict keys $::corners] {
        set scale [dict get $::rc_corner_scale $corner]
        exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef > $spef.$corner
        read_spef -corner $corner $spef.$corner
        file delete $spef.$corner
    }
    file delete $spef
}

# Stage summary: slack at each corner, area and utilization
proc report_stage {stage} {
    set report [open $::flow_out/reports/$stage.txt w]
    foreach corner [dict keys $::corners] {
        puts $report [format "%-8s setup wns %8.3f tns %10.3f  hold wns %8.3f" $corner \
            [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min]]
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
            set cells [expr {$cells + $area}]
        }
    }
    set core [expr {[[$block getCoreArea] area] / double($dbu * $dbu)}]
    puts $report [format "cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilization %.1f%%" \
        $cells $macros $core [expr {100.0 * ($cells + $macros) / $core}]]
    close $report
    puts [exec cat $::flow_out/reports/$stage.txt]
}
