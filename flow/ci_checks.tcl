# CI checks on the placed and stitched database: constraints, macros and supplies
source [file join [file dirname [info script]] setup.tcl]

set failures 0
proc verdict {item ok detail} {
    puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} { incr ::failures }
}

read_db [stage_path 06_scan_chains]

# The functional mode as sign-off reads it, test controls held. Constraints that match nothing
# show as warnings while the SDC is read.
set flow_test_free 0
sta::redirect_string_begin
read_flow_constraints
set messages [sta::redirect_string_end]
set unmatched [regexp -all -inline -line {^.*(not found|no .* matched|matches nothing).*$} $messages]
verdict constraints [expr {![llength $unmatched]}] [expr {[llength $unmatched] ? [join $unmatched "; "] : "every name in $flow_sdc matches"}]

# Unconstrained endpoints. check_setup also lists endpoints that only a set_max_delay bounds, such
# as the first SCD of each chain behind scan_in, so those are taken out again.
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
set messages [split [string trim [sta::redirect_string_end]] \n]
set open {}
set bounded 0
foreach line $messages {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} continue
    set pins [get_pins -quiet $name]
    if {![llength $pins]} { set pins [get_ports -quiet $name] }
    set ends [expr {[llength $pins] ? [find_timing_paths -to $pins -path_delay max] : {}}]
    if {[llength $ends] && [[lindex $ends 0] is_path_delay]} {
        incr bounded
    } else {
        lappend open $name
    }
}
verdict endpoints [expr {![llength $open]}] [expr {[llength $open] ? "[llength $open] open: [join [lrange $open 0 5] {; }]" : \
    "check_setup is clean, $bounded endpoints bounded by set_max_delay alone"}]

# Macros: fixed, inside the core, on the manufacturing grid, apart from each other
set block [ord::get_db_block]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set boxes {}
set problems {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend problems "$name is off the manufacturing grid" }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend problems "$name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
verdict macros [expr {![llength $problems] && [llength $boxes] / 2 == 2 * $channels}] \
    [expr {[llength $problems] ? [join $problems "; "] : "[expr {[llength $boxes] / 2}] macros legal"}]

# Supplies: every supply pin on VDD or VSS, and each net a connected grid
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} { lappend loose "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
# Cells are not on their rows before detailed placement, so the grid is checked as shapes
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend loose "$net grid: $message" }
}
verdict supplies [expr {![llength $loose]}] [expr {[llength $loose] ? "[llength $loose] open: [join [lrange $loose 0 4] {; }]" : "every supply pin on the grid"}]

if {$failures} {
    puts "ci checks: $failures failed"
    exit 1
}
puts "ci checks: all passed"
