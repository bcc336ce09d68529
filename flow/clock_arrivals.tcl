# Clock arrivals of one corner, in a session of its own. The clock tree stage, the balance stage
# and the ECO start it once for slow and once for fast: with three corners loaded, a pin's arrival
# is the slow corner's, so the fast corner's tree can only be read in a session that loads it
# alone, as sign-off does.
#
# Environment:
#   FLOW_CORNER      the corner
#   ARRIVAL_DB       the database to read
#   ARRIVAL_SPEF     its parasitics; with ARRIVAL_SPEF_SCALE=1 an extraction at the typical scale,
#                    whose capacitance is scaled to the corner here, else an estimate written for
#                    this corner, read as it is
#   ARRIVAL_SRAMS    the number of SRAMs whose clock pins must be found (0 before they are hung)
#   ARRIVAL_OUT      the file written
#
# Each line of ARRIVAL_OUT is KIND INSTANCE/PIN ARRIVAL, where KIND is
#   R  a clk register's clock pin (SRAMs left out)
#   P  the same, for a register on a path from or to a port (sign-off's port-register limit)
#   S  an SRAM clock pin
#   T  any other pin of the clk tree: the inputs and outputs of its buffers, gates and delay cells
#   C  a cfg_clk register's clock pin, Q for one on a port path
source [file join [file dirname [info script]] setup.tcl]
set clock_tree_built 1
# The test controls held as sign-off holds them in the functional mode, so that the reset bypass
# of scan test puts no register on a port path
set flow_test_free 0
read_db $::env(ARRIVAL_DB)
read_flow_constraints
set corner $::env(FLOW_CORNER)
set spef $::env(ARRIVAL_SPEF)
if {[info exists ::env(ARRIVAL_SPEF_SCALE)] && $::env(ARRIVAL_SPEF_SCALE)} {
    exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT [dict get $rc_corner_scale $corner] PF/" $spef > $::env(ARRIVAL_OUT).spef
    read_spef $::env(ARRIVAL_OUT).spef
    file delete $::env(ARRIVAL_OUT).spef
} else {
    read_spef $spef
}

set block [ord::get_db_block]
proc key {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
proc sta_pin {iterm} {
    return [get_pins [key $iterm]]
}
proc arrival {iterm} {
    return [get_property [sta_pin $iterm] arrival_max_rise]
}

# Registers on port paths: those that a data input port reaches, and those that reach an output
# port (the clocks and the scan controls left out)
set port_registers [dict create]
set inputs {}
foreach port [get_ports -filter "direction==input"] {
    if {![regexp {^(clk|cfg_clk|scan_.*)$} [get_full_name $port]]} { lappend inputs $port }
}
set outputs {}
foreach port [get_ports -filter "direction==output"] {
    if {![regexp {^scan_} [get_full_name $port]]} { lappend outputs $port }
}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} continue
    dict set port_registers [get_full_name [get_cells -of_objects $start]] 1
}
puts "registers on port paths: [dict size $port_registers]"

set out [open $::env(ARRIVAL_OUT).part w]
set counts [dict create R 0 P 0 S 0 C 0 Q 0]
foreach {root register_kind port_kind} {clk R P cfg_clk C Q} {
    # Breadth first from the port, through every cell with one clock output
    set queue [list [$block findNet $root]]
    set seen [dict create $root 1]
    set srams [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                if {$root eq "clk"} { puts $out "T [key $iterm] [arrival $iterm]" }
                continue
            }
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock]} {
                puts $out "S [key $iterm] [arrival $iterm]"
                dict incr counts S
                dict set srams [$inst getName] 1
                continue
            }
            if {[get_property [sta_pin $iterm] is_register_clock]} {
                set cell_name [get_full_name [get_cells -of_objects [sta_pin $iterm]]]
                set kind [expr {[dict exists $port_registers $cell_name] ? $port_kind : $register_kind}]
                puts $out "$kind [key $iterm] [arrival $iterm]"
                dict incr counts $kind
                continue
            }
            if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} $master]} continue
            if {$root eq "clk"} { puts $out "T [key $iterm] [arrival $iterm]" }
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set next [$output getNet]
                if {[dict exists $seen [$next getName]]} continue
                dict set seen [$next getName] 1
                lappend queue $next
            }
        }
    }
    if {$root eq "clk"} { set sram_count [dict size $srams] }
}
close $out
if {![dict get $counts R] || ![dict get $counts P] || ![dict get $counts C] || ![dict get $counts Q]
        || $sram_count != $::env(ARRIVAL_SRAMS)} {
    error "clock arrivals at $corner: $counts, clock pins on $sram_count SRAMs ($::env(ARRIVAL_SRAMS) expected)"
}
file rename -force $::env(ARRIVAL_OUT).part $::env(ARRIVAL_OUT)
puts "clock arrivals at $corner: $counts, clock pins on $sram_count SRAMs"
