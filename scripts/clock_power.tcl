# Clock group power at the typical corner, broken down by tree level, leaf and upper nets, delay
# buffers, clock gates, SRAM clock branches and the cfg_clk tree, with the tree's cells by size.
#
#   CLOCK_POWER_DATABASE  the database (default build/flow/15_eco.odb)
#   CLOCK_POWER_WIRES     routed: the flow's extraction (default for a routed database);
#                         global_routing: global route run here and its estimate (a pre-route figure);
#                         placement: the placement estimate
#   CLOCK_POWER_REPORT    the report written (default: next to the database, NAME_clock_power.txt)
#
# Every clock net toggles twice a period (the clock's own activity, as the timer propagates it
# through the tree and the clock gates), so the clock group needs no workload's activity: the
# gates are taken as open, as they are in the virus workload, where every channel runs. A cell's
# switching power is that of the net it drives: wire and load pins, the register clock pins among
# them. Sign-off's power check reports the same group on its own extraction.
set database [expr {[info exists ::env(CLOCK_POWER_DATABASE)] ? $::env(CLOCK_POWER_DATABASE) : "build/flow/15_eco.odb"}]
if {![file exists $database]} { error "no database $database" }
if {![info exists ::env(FLOW_OUT)]} { set ::env(FLOW_OUT) [file dirname $database] }
set ::env(FLOW_CORNER) typical
source flow/setup.tcl
read_db $database
set ::clock_tree_built 1
set ::flow_test_free 0
read_flow_constraints
set block [ord::get_db_block]
set routed [expr {[[$block findNet clk] getWire] ne "NULL"}]
set wires [expr {[info exists ::env(CLOCK_POWER_WIRES)] ? $::env(CLOCK_POWER_WIRES) : ($routed ? "routed" : "placement")}]
switch $wires {
    routed {
        if {!$routed} { error "$database is not routed" }
        extract_routed_parasitics
    }
    global_routing {
        foreach {layer adjustment} $layer_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        set_routing_layers -signal $signal_layers -clock $clock_layers
        global_route -congestion_iterations 100
        estimate_parasitics -global_routing
    }
    placement { estimate_parasitics -placement }
    default { error "unknown CLOCK_POWER_WIRES $wires" }
}
set report_path [expr {[info exists ::env(CLOCK_POWER_REPORT)] ? $::env(CLOCK_POWER_REPORT) : "[file rootname $database]_clock_power.txt"}]

proc is_tree_cell {inst} {
    set master [[$inst getMaster] getName]
    return [regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} $master]
}
proc clock_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Every tree cell with its clock, depth from the port and category
set cells {}
foreach root {clk cfg_clk} {
    set queue [list [list [$block findNet $root] 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net depth
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_tree_cell $inst]} continue
            set output [clock_output $inst]
            if {$output eq "" || [$output getNet] eq "NULL"} {
                # the tree builder's dummy loads, buffers that balance a net's load and drive nothing
                lappend cells [list $inst $root $depth "dummy loads"]
                continue
            }
            set registers 0
            set tree_loads 0
            set srams 0
            foreach load [[$output getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set master [[$load getInst] getMaster]
                if {[$master isBlock]} {
                    incr srams
                } elseif {[is_tree_cell [$load getInst]]} {
                    incr tree_loads
                } elseif {[$master isSequential]} {
                    incr registers
                }
            }
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            if {$root eq "cfg_clk"} {
                set category "cfg_clk tree"
            } elseif {$master eq $clock_gate_cell} {
                set category "channel clock gates"
            } elseif {[string match sram_clock_buffer_* $name] || $srams} {
                set category "SRAM clock buffers"
            } elseif {[regexp {^eco\d+_sram_clock_delay} $name]} {
                set category "SRAM clock delay buffers (ECO)"
            } elseif {[string match sram_clock_delay_* $name]} {
                set category "SRAM clock delay buffers"
            } elseif {[string match cts_leaf_delay_* $name]} {
                set category "leaf delay buffers (clock tree stage)"
            } elseif {[regexp {^(clock|balance)_leaf_delay_} $name]} {
                set category "leaf delay buffers (balance stage)"
            } elseif {[regexp {^eco\d+_leaf_delay} $name]} {
                set category "leaf delay buffers (ECO)"
            } elseif {[string match clock_gate_delay_* $name]} {
                set category "gate delay buffers"
            } elseif {$registers && !$tree_loads} {
                set category "leaf buffers"
            } elseif {$registers} {
                set category "mixed nets (registers and buffers)"
            } elseif {$depth == 0} {
                set category "root buffers"
            } else {
                set category "upper buffers"
            }
            lappend cells [list $inst $root $depth $category]
            lappend queue [list [$output getNet] [expr {$depth + 1}]]
        }
    }
}
if {![llength $cells]} { error "no clock tree cells found" }

set scene [sta::cmd_scene]
proc add {dictname key values} {
    upvar $dictname table
    if {![dict exists $table $key]} { dict set table $key {0 0.0 0.0 0.0} }
    lassign [dict get $table $key] count internal switching leakage
    lassign $values i s l
    dict set table $key [list [incr count] [expr {$internal + $i}] [expr {$switching + $s}] [expr {$leakage + $l}]]
}
set by_category [dict create]
set by_level [dict create]
set by_size [dict create]
set dbu [$block getDbUnitsPerMicron]
set area [dict create]
foreach cell $cells {
    lassign $cell inst root depth category
    set power [sta::instance_power [sta::find_instance [$inst getName]] $scene]
    if {[llength $power] < 3} { error "no power for [$inst getName]: $power" }
    add by_category $category $power
    add by_level "$root level [format %2d $depth]" $power
    set master [$inst getMaster]
    add by_size [$master getName] $power
    dict incr area [$master getName] [expr {[$master getWidth] * [$master getHeight]}]
}

set out [open $report_path w]
proc line {text} {
    puts $::out $text
    puts $text
}
line "clock group power, typical corner, [file tail $database], wires: $wires"
line [format "%-40s %6s %10s %10s %10s" "" cells "internal" "switching" "total mW"]
set total {0 0.0 0.0 0.0}
foreach {title table} [list category $by_category size $by_size level $by_level] {
    line "by $title"
    foreach key [lsort [dict keys $table]] {
        lassign [dict get $table $key] count internal switching leakage
        set text [format "  %-38s %6d %10.3f %10.3f %10.3f" $key $count [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
            [expr {($internal + $switching + $leakage) * 1e3}]]
        if {$title eq "size"} {
            append text [format "   area %9.0f um2" [expr {[dict get $area $key] / double($dbu * $dbu)}]]
        }
        line $text
        if {$title eq "category"} {
            lassign $total c i s l
            set total [list [expr {$c + $count}] [expr {$i + $internal}] [expr {$s + $switching}] [expr {$l + $leakage}]]
        }
    }
}
lassign $total count internal switching leakage
set sum [expr {($internal + $switching + $leakage) * 1e3}]
line [format "tree cells %d, internal %.3f mW, switching %.3f mW, total %.3f mW" $count [expr {$internal * 1e3}] [expr {$switching * 1e3}] $sum]
set tree_area 0.0
dict for {master value} $area { set tree_area [expr {$tree_area + $value / double($dbu * $dbu)}] }
line [format "tree cell area %.0f um2" $tree_area]
close $out
report_power
