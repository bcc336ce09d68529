# Clock tree skew at the register leaves and SRAM clock offset, one corner a session
set database [expr {[info exists ::env(CLOCK_REPORT_DATABASE)] ? $::env(CLOCK_REPORT_DATABASE) : "build/flow/15_eco.odb"}]
set corner_names {slow typical fast}
set sram_window {-0.7 -0.3}
set skew_budget 0.8

if {![info exists ::env(FLOW_CORNER)]} {
    set failed 0
    set slow_mean ""
    foreach corner $corner_names {
        set status [catch {exec env FLOW_CORNER=$corner CLOCK_REPORT_DATABASE=$database \
            CLOCK_REPORT_SLOW_MEAN=$slow_mean openroad -exit -no_init [info script] 2>@1} output]
        foreach line [split $output \n] {
            if {[regexp {^(PASS|FAIL|FIGURE) } $line]} { puts $line }
            regexp {^FIGURE skew slow clk: .* mean ([0-9.]+)} $line -> slow_mean
        }
        if {$status} { set failed 1 }
        if {$corner eq "slow" && $slow_mean eq ""} {
            puts "FAIL inputs: no mean register arrival at slow, so the fast corner has no window"
            set failed 1
        }
    }
    puts "clock report: [expr {$failed ? {failed} : {passed}}]"
    exit $failed
}

set corner $::env(FLOW_CORNER)
if {![file exists $database]} {
    puts "FAIL inputs $corner: no database $database"
    exit 1
}
if {![info exists ::env(FLOW_OUT)]} { set ::env(FLOW_OUT) [file dirname $database] }
source flow/setup.tcl
read_db $database
set ::clock_tree_built 1
set ::flow_test_free 0
read_sdc constraints/drfm_func.sdc
source $platform/setRC.tcl

# Sign-off's parasitics of this database when the flow kept them, else routed wires are extracted
# and placed ones estimated. The flow's extraction read the tree's skew at a third of sign-off's.
set block [ord::get_db_block]
set spef_folder [file rootname $database]_spef
set spef_names {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
set spef_hash $spef_folder/[file tail $database].sha256
if {[file exists $spef_hash] && [string trim [exec cat $spef_hash]] eq [lindex [exec sha256sum $database] 0]} {
    read_spef $spef_folder/[dict get $spef_names $corner].spef
    set parasitics sign-off
} elseif {[[$block findNet clk] getWire] ne "NULL"} {
    extract_routed_parasitics
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics placement
}

# Arrivals of the register leaves and of the SRAM clock pins
set failures 0
set means {}
foreach clock {clk cfg_clk} {
    set leaves {}
    set srams {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock==1"] {
        set arrival [get_property $pin arrival_max_rise]
        set cell [get_cells -of_objects $pin]
        if {[string match RM_IHPSG13* [get_property $cell ref_name]]} {
            dict lappend srams [get_full_name $cell] $arrival
        } else {
            lappend leaves $arrival
        }
    }
    if {![llength $leaves]} {
        puts "FAIL leaves $corner $clock: no register clock pin"
        incr failures
        continue
    }
    set sorted [lsort -real $leaves]
    set mean [expr {[::tcl::mathop::+ {*}$leaves] / [llength $leaves]}]
    set spread [expr {[lindex $sorted end] - [lindex $sorted 0]}]
    puts [format "FIGURE skew %s %s: %.3f ns over %d register clock pins (arrival %.3f to %.3f ns, mean %.3f, %s)" \
        $corner $clock $spread [llength $leaves] [lindex $sorted 0] [lindex $sorted end] $mean $parasitics]

    # The skew budget and the SRAM window are derived at slow (specification, floorplan and
    # margins). At fast both scale with the tree's insertion delay, the ratio of the two corners'
    # mean register arrival; typical is only shown.
    if {$clock ne "clk" || $corner eq "typical"} continue
    set scale 1.0
    if {$corner eq "fast"} {
        if {![info exists ::env(CLOCK_REPORT_SLOW_MEAN)] || ![string is double -strict $::env(CLOCK_REPORT_SLOW_MEAN)]} {
            puts "FAIL inputs $corner: no mean register arrival at slow to scale the budget and window"
            incr failures
            continue
        }
        set scale [expr {$mean / $::env(CLOCK_REPORT_SLOW_MEAN)}]
    }
    set budget [expr {$skew_budget * $scale}]
    set verdict [expr {$spread <= $budget ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "%s skew %s %s: %.3f ns (budget %.3f)" $verdict $corner $clock $spread $budget]

    lassign $sram_window earliest latest
    set earliest [expr {$earliest * $scale}]
    set latest [expr {$latest * $scale}]
    dict for {sram arrivals} $srams {
        set offset [expr {[::tcl::mathfunc::max {*}$arrivals] - $mean}]
        set verdict [expr {$offset >= $earliest && $offset <= $latest ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} { incr failures }
        puts [format "%s sram_offset %s %s: %+.3f ns (window %.3f to %.3f)" $verdict $corner $sram $offset $earliest $latest]
    }
}
if {$corner eq "slow" && [llength [get_cells -filter "ref_name=~RM_IHPSG13*"]] != 10} {
    puts "FAIL srams $corner: [llength [get_cells -filter "ref_name=~RM_IHPSG13*"]] SRAMs found, 10 expected"
    incr failures
}
exit [expr {$failures ? 1 : 0}]
