# Earliest output change against the fast Liberty view's clock-to-output arc, for the chip's hold
# check at the block's outputs. Both count from an ideal edge at the clock pin, at the fast corner
# and the constraints' output load, on the final database with the hand-off SPEF of that corner.
set database [expr {[info exists ::env(OUTPUT_TIMING_DATABASE)] ? $::env(OUTPUT_TIMING_DATABASE) : "build/flow/15_eco.odb"}]
set view_folder [expr {[info exists ::env(OUTPUT_TIMING_VIEWS)] ? $::env(OUTPUT_TIMING_VIEWS) : "build/views"}]
set groups {
    "dac_i, dac_q, dac_valid" {dac_i[*] dac_q[*] dac_valid}
    "cfg_out_data"            {cfg_out_data[*]}
    "cfg_out_valid"           {cfg_out_valid}
    "cfg_in_ready"            {cfg_in_ready}
}
set load 0.015

set ::env(FLOW_CORNER) fast
foreach path [list $database $view_folder/drfm_fast.spef $view_folder/drfm_fast.lib] {
    if {![file exists $path]} {
        puts "FAIL inputs: no $path"
        exit 1
    }
}
if {![info exists ::env(FLOW_OUT)]} { set ::env(FLOW_OUT) [file dirname $database] }
source flow/setup.tcl
read_db $database
read_spef $view_folder/drfm_fast.spef
set ::clock_tree_built 1
set ::flow_test_free 0
read_sdc constraints/drfm_func.sdc
set_propagated_clock [all_clocks]

# The smallest value at the load of the view's cell_rise and cell_fall tables of each pin
proc interpolate {index values x} {
    if {[llength $values] == 1} { return [lindex $values 0] }
    if {[llength $index] != [llength $values]} { error "table of [llength $values] values on an index of [llength $index]" }
    for {set i 1} {$i < [llength $index]} {incr i} {
        if {$x <= [lindex $index $i] || $i == [llength $index] - 1} break
    }
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}
set arcs {}
set pin ""
set kind ""
set index ""
foreach line [split [exec cat $view_folder/drfm_fast.lib] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} { set kind ""; set edge ""; continue }
    if {[regexp {^\s*timing\(\)} $line]} { set kind ""; set edge ""; continue }
    if {[regexp {^\s*timing_type : (\w+);} $line -> edge]} continue
    if {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> kind]} {
        set index ""
        if {$edge ne "rising_edge"} { set kind "" }
        continue
    }
    if {$kind eq ""} continue
    if {[regexp {^\s*index_1\("([^"]+)"\)} $line -> text]} { set index [split [string map {" " ""} $text] ,]; continue }
    if {[regexp {^\s*values\("([^"]+)"\)} $line -> text]} {
        set value [interpolate $index [split [string map {" " ""} $text] ,] $load]
        if {![dict exists $arcs $pin] || $value < [dict get $arcs $pin]} { dict set arcs $pin $value }
        set kind ""
    }
}

set failures 0
foreach {label patterns} $groups {
    set ports [get_ports $patterns]
    if {![llength $ports]} {
        puts "FAIL $label: no port"
        incr failures
        continue
    }
    set arc ""
    set earliest ""
    foreach port $ports {
        set name [get_full_name $port]
        if {![dict exists $arcs $name]} {
            puts "FAIL $label: no clock-to-output arc for $name in the fast view"
            incr failures
            continue
        }
        set value [dict get $arcs $name]
        if {$arc eq "" || $value < $arc} { set arc $value }
        set path [find_timing_paths -path_delay min -to $port]
        if {$path eq ""} {
            puts "FAIL $label: no timed path to $name"
            incr failures
            continue
        }
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
    }
    if {$arc ne "" && $earliest ne ""} {
        puts [format "FIGURE output %s: fast view arc %.3f ns, earliest change %.3f ns" $label $arc $earliest]
    }
}
puts "output timing: [expr {$failures ? {failed} : {measured}}]"
exit [expr {$failures ? 1 : 0}]
