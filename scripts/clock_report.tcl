# Clock tree skew at the register leaves and SRAM clock offset, one corner a session
set database [expr {[info exists ::env(CLOCK_REPORT_DATABASE)] ? $::env(CLOCK_REPORT_DATABASE) : "build/flow/15_eco.odb"}]
set corner_names {slow typical fast}
set sram_window {-0.7 -0.3}

if {![info exists ::env(FLOW_CORNER)]} {
    set failed 0
    foreach corner $corner_names {
        set status [catch {exec env FLOW_CORNER=$corner CLOCK_REPORT_DATABASE=$database \
            openroad -exit -no_init [info script] 2>@1} output]
        foreach line [split $output \n] {
            if {[regexp {^(PASS|FAIL|FIGURE) } $line]} { puts $line }
        }
        if {$status} { set failed 1 }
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
    puts [format "FIGURE skew %s %s: %.3f ns over %d register clock pins (arrival %.3f to %.3f ns, mean %.3f, %s)" \
        $corner $clock [expr {[lindex $sorted end] - [lindex $sorted 0]}] [llength $leaves] \
        [lindex $sorted 0] [lindex $sorted end] $mean $parasitics]

    # The SRAM clock pins lead the mean register arrival by about 0.5 ns at the slow corner, where
    # the macros' hold is derived. The other corners scale with the cell delays and are only shown.
    lassign $sram_window earliest latest
    dict for {sram arrivals} $srams {
        set offset [expr {[::tcl::mathfunc::max {*}$arrivals] - $mean}]
        if {$corner ne "slow"} {
            puts [format "FIGURE sram_offset %s %s: %+.3f ns" $corner $sram $offset]
            continue
        }
        set verdict [expr {$offset >= $earliest && $offset <= $latest ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} { incr failures }
        puts [format "%s sram_offset %s %s: %+.3f ns (window %.1f to %.1f)" $verdict $corner $sram $offset $earliest $latest]
    }
}
if {$corner eq "slow" && [llength [get_cells -filter "ref_name=~RM_IHPSG13*"]] != 10} {
    puts "FAIL srams $corner: [llength [get_cells -filter "ref_name=~RM_IHPSG13*"]] SRAMs found, 10 expected"
    incr failures
}
exit [expr {$failures ? 1 : 0}]
