# Stand-alone SDC of one mode (FLOW_MODE) for the hand-off views, and its check (FLOW_VIEW_CHECK)
source [file join [file dirname [info script]] setup.tcl]
set mode $::env(FLOW_MODE)
set views [expr {[info exists ::env(FLOW_VIEWS)] ? $::env(FLOW_VIEWS) : "build/views"}]
set sdc $views/drfm_$mode.sdc
set reference $flow_out/reports/views_$mode.txt
set checking [expr {[info exists ::env(FLOW_VIEW_CHECK)] && $::env(FLOW_VIEW_CHECK)}]
file mkdir $views $flow_out/reports $flow_out/scratch

# Constraint counts from the session's own write_sdc, and slack at each corner
set constraint_commands {
    create_clock create_generated_clock set_propagated_clock set_clock_uncertainty set_clock_latency
    set_input_delay set_output_delay set_false_path set_max_delay set_min_delay set_multicycle_path
    set_case_analysis set_driving_cell set_load set_timing_derate set_max_fanout
}
proc sdc_figures {} {
    set scratch $::flow_out/scratch/sdc_[pid].sdc
    write_sdc -no_timestamp $scratch
    set file [open $scratch]
    set lines [split [read $file] \n]
    close $file
    file delete $scratch
    set figures {}
    foreach command $::constraint_commands {
        dict set figures $command [llength [lsearch -all -regexp $lines "^$command\\M"]]
    }
    foreach clock [all_clocks] {
        dict set figures "period [get_full_name $clock]" [get_property $clock period]
    }
    foreach corner [dict keys $::corners] {
        dict set figures "setup wns $corner" [format %.4f [worst_slack -corner $corner -max]]
        dict set figures "setup tns $corner" [format %.4f [total_negative_slack -corner $corner -max]]
        dict set figures "hold wns $corner" [format %.4f [worst_slack -corner $corner -min]]
    }
    return $figures
}

if {!$checking} {
    # The mode's constraints on the routed tree, written with the helper's reference pins
    # resolved. With every corner loaded, the helper picks the register nearest the mean
    # arrival at all of them at once.
    read_db [stage_path $::env(FLOW_VIEW_STAGE)]
    extract_routed_parasitics
    set ::clock_tree_built 1
    set ::flow_test_free 0
    read_sdc constraints/drfm_$mode.sdc
    write_sdc -no_timestamp $sdc

    # write_sdc gives its values in the session's units (the kit's Liberty, ns and pF) without
    # naming them, and a reader with other units would scale every load.
    set file [open $sdc]
    set text [read $file]
    close $file
    set file [open $sdc w]
    puts -nonewline $file [string map {"current_design drfm\n" "current_design drfm\nset_units -time ns -capacitance pF\n"} $text]
    close $file

    foreach clock {clk cfg_clk} {
        foreach corner [dict keys $corners] {
            puts [format "arrival %s %s %s: mean %.3f ns" $mode $clock $corner [mean_clock_arrival $clock $corner]]
        }
    }
    set file [open $reference w]
    dict for {key value} [sdc_figures] { puts $file "$key\t$value" }
    close $file
    puts [exec cat $reference]
} else {
    # Check: a fresh session on the views alone
    set failures 0
    proc verdict {condition text} {
        set ok [uplevel 1 [list expr $condition]]
        puts "[expr {$ok ? {PASS} : {FAIL}}] $text"
        if {!$ok} { incr ::failures }
    }

    set file [open $sdc]
    set text [read $file]
    close $file
    set outside [regexp -all -line -inline {^\s*(source|include|read_sdc|exec|open|load|package)\M.*$} $text]
    verdict {![llength $outside]} "$sdc sources or reads nothing: [lrange $outside 0 1]"
    set paths [regexp -all -inline {(?:^|[\s\{\"\[])(/[A-Za-z_.][^\s\}\"\]]*)} $text]
    verdict {![llength $paths]} "$sdc names no absolute path: [lrange $paths 1 1]"

    # Abstract
    read_lef $views/drfm.lef
    set master [[ord::get_db] findMaster drfm]
    verdict {$master ne "NULL"} "$views/drfm.lef reads back with macro drfm"
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    foreach net {VDD VSS} {
        set offset [expr {$net eq "VSS" ? $tap_stripe_width + $tap_stripe_spacing : 0.0}]
        set expected {}
        for {set tap 0} {$tap < $tap_stripes} {incr tap} {
            lappend expected [format %.2f [expr {$core_margin_x + (2 * $tap + 1) * $core_width / (2.0 * $tap_stripes) + $offset}]]
        }
        set found {}
        set terminal [$master findMTerm $net]
        if {$terminal ne "NULL"} {
            foreach pin [$terminal getMPins] {
                foreach box [$pin getGeometry] {
                    if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
                    lappend found [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
                }
            }
        }
        verdict {[lsort -real $found] eq $expected} "$net pins on TopMetal1 centred at x = [lsort -real $found] um (expected $expected)"
    }
    set top_layers {}
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL"} { lappend top_layers [[$box getTechLayer] getName] }
    }
    verdict {"TopMetal2" ni $top_layers} "no obstruction on TopMetal2 (obstructed: [lsort -unique $top_layers])"

    # Netlist and parasitics
    read_verilog $views/drfm.v
    link_design drfm
    set lef_pins [llength [lsearch -all -inline -not -regexp [lmap terminal [$master getMTerms] {$terminal getName}] {^(VDD|VSS)$}]]
    set ports [llength [get_ports *]]
    verdict {$lef_pins == $ports} "$lef_pins signal pins in the abstract, $ports ports in the netlist"
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $views/drfm_$corner.spef
    }
    read_sdc $sdc

    # Figures against those of the session that wrote the SDC
    set file [open $reference]
    set expected {}
    foreach line [split [string trim [read $file]] \n] {
        lassign [split $line \t] key value
        dict set expected $key $value
    }
    close $file
    set figures [sdc_figures]
    dict for {key value} $expected {
        set now missing
        if {[dict exists $figures $key]} { set now [dict get $figures $key] }
        if {[string is double -strict $value] && [string is double -strict $now]} {
            set same [expr {abs($now - $value) < ([string match "* tns *" $key] ? 0.005 : 0.0005)}]
        } else {
            set same [expr {$now eq $value}]
        }
        verdict $same "$key: $now read back, $value written"
    }

    # Timing models, with their clock insertion delay
    foreach corner [dict keys $corners] {
        set library $views/drfm_$corner.lib
        read_liberty -corner $corner $library
        set missing [lmap port [get_ports *] {
            set name [get_full_name $port]
            if {[llength [get_lib_pins -quiet drfm_$corner/drfm/$name]]} continue
            set name
        }]
        verdict {![llength $missing]} "$library reads back, [llength [get_ports *]] ports, [llength $missing] missing [lrange $missing 0 3]"
        set file [open $library]
        set text [read $file]
        close $file
        foreach clock {clk cfg_clk} {
            set values {}
            regexp "pin\\(\"$clock\"\\) \{(.*?)\n    \}" $text -> body
            foreach side {min max} {
                if {[info exists body] && [regexp "${side}_clock_tree_path;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" $body -> rise]} {
                    lappend values $rise
                }
            }
            unset -nocomplain body
            verdict {[llength $values] == 2} "$library: $clock clock tree path min and max [join $values { and }] ns"
        }
    }

    if {$failures} {
        error "views check $mode: $failures failed"
    }
    puts "views check $mode: all passed"
}
