# Scan stitching by location after global placement
source [file join [file dirname [info script]] setup.tcl]
load_stage 05_global_place

set block [ord::get_db_block]

# Clock domain of a flop: follow its clock net back through clock gates and buffers to a port
proc clock_port {net} {
    set key [$net getName]
    if {![info exists ::clock_ports($key)]} { set ::clock_ports($key) [trace_clock $net] }
    return $::clock_ports($key)
}

proc trace_clock {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Bus bits keep the escape before their brackets in the database
proc port_net {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set bterm [$::block findBTerm $candidate]
        if {$bterm ne "NULL"} { return [$bterm getNet] }
    }
    error "no port $name"
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

# The flop that a synchronizer's first stage feeds, directly or through the gate of a synchronous
# reset. Synthesis may name it after the module's output rather than second_stage.
proc next_stage {inst} {
    set nets [list [[$inst findITerm Q] getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set further {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[[$load getMaster] getName] eq $::scan_flop} {
                    if {[[$iterm getMTerm] getName] eq "D"} { return $load }
                    continue
                }
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend further [$output getNet] }
                }
            }
        }
        set nets $further
    }
    error "[$inst getName] feeds no second stage"
}

# Flops by domain. A synchronizer's first stage travels with its second stage, so that no chain
# ends on it and its output feeds nothing but the next stage.
set units {}
set paired {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop} continue
    if {[regexp $synchronizer_first_stage [$inst getName]]} {
        set next [next_stage $inst]
        dict set paired [$next getName] 1
        set members [list $inst $next]
    } else {
        set members [list $inst]
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port eq ""} { error "no clock port found for [$inst getName]" }
    dict lappend units $port $members
}
dict for {port list} $units {
    dict set units $port [lmap members $list {
        if {[llength $members] == 1 && [dict exists $paired [[lindex $members 0] getName]]} continue
        set members
    }]
}

# Chains of one domain: strips of equal flop count from west to east, each running north in its
# west half and back south in its east half, so that both ends lie near the south pins
proc order_chains {list count} {
    set sorted [lsort -integer -index 0 [lmap members $list {
        concat [location [lindex $members 0]] [list $members]
    }]]
    set total 0
    foreach entry $sorted { incr total [llength [lindex $entry 2]] }
    set chains {}
    set strip {}
    set filled 0
    foreach entry $sorted {
        lappend strip $entry
        incr filled [llength [lindex $entry 2]]
        if {$filled >= $total * ([llength $chains] + 1) / $count && [llength $chains] < $count - 1} {
            lappend chains $strip
            set strip {}
        }
    }
    lappend chains $strip
    set ordered {}
    foreach strip $chains {
        set half [expr {[llength $strip] / 2}]
        set north [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
        set south [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
        set flops {}
        foreach entry [concat $north $south] { lappend flops {*}[lindex $entry 2] }
        lappend ordered $flops
    }
    return $ordered
}

# Stitch: scan_in to the first SCD, each Q to the next SCD, the last Q to scan_out. The RTL ties
# scan_out low, so its driver is rewired or replaced by a buffer.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set chain 0
set report [open $flow_out/reports/scan_chains.txt w]
puts $report [format "%-6s %-8s %7s  %s" chain clock flops "first / last"]
foreach {clock count} $scan_chains {
    if {![dict exists $units $clock]} { error "no flops on $clock" }
    foreach flops [order_chains [dict get $units $clock] $count] {
        set previous [port_net "scan_in\[$chain\]"]
        foreach inst $flops {
            set shift_in [$inst findITerm SCD]
            $shift_in disconnect
            $shift_in connect $previous
            set previous [[$inst findITerm Q] getNet]
        }
        set output [port_net "scan_out\[$chain\]"]
        set driver ""
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver ne "" && [[[$driver getInst] getMaster] getName] eq "sg13g2_buf_1"} {
            set input [[$driver getInst] findITerm A]
            $input disconnect
            $input connect $previous
        } else {
            if {$driver ne ""} { $driver disconnect }
            set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
            [$buffer findITerm A] connect $previous
            [$buffer findITerm X] connect $output
            $buffer setLocation {*}[location [lindex $flops end]]
            $buffer setPlacementStatus PLACED
        }
        puts $report [format "%-6d %-8s %7d  %s / %s" $chain $clock [llength $flops] \
            [[lindex $flops 0] getName] [[lindex $flops end] getName]]
        incr chain
    }
}
close $report
puts [exec cat $flow_out/reports/scan_chains.txt]

# Ties left without a load
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
    }
}
global_connect

save_stage 06_scan_chains
