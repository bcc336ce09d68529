# Functional ECO on the signed-off database: new cones in, dead gates out, new cells placed,
# clock, scan enable and scan chain joined, and the nets to route listed

set eco_out $::env(ECO_OUT)
file mkdir $eco_out/reports
read_db $::env(ECO_BASE)
source $eco_out/edits.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set log [open $eco_out/reports/edit.txt w]

proc note {text} {
    puts $::log $text
    puts $text
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# Netlist names as the database keeps them, with brackets escaped
proc db_name {name} {
    return [string map {\[ \\[ \] \\]} $name]
}

# Nets whose connections change, by name
set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] 1
}

# New nets and cells
set new_nets [dict create]
proc new_net {name} {
    if {![dict exists $::new_nets $name]} {
        if {[$::block findNet [db_name $name]] ne "NULL"} { error "net $name exists in the base" }
        dict set ::new_nets $name [odb::dbNet_create $::block [db_name $name]]
    }
    return [dict get $::new_nets $name]
}

proc reference_net {reference} {
    lassign $reference kind name pin
    switch $kind {
        new { return [new_net $name] }
        port { return [base_pins [[$::block findBTerm [db_name $name]] getNet]] }
        pin {
            set inst [$::block findInst [db_name $name]]
            if {$inst eq "NULL"} { error "base cell $name not found" }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} { error "base pin $name/$pin has no net" }
            return [base_pins $net]
        }
    }
    error "unknown reference $reference"
}

# Pins of a base net before the edit, so that a net left as it was needs no routing
set base_pin_lists [dict create]
proc pin_list {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    return [lsort $pins]
}
proc base_pins {net} {
    if {![dict exists $::base_pin_lists [$net getName]]} { dict set ::base_pin_lists [$net getName] [pin_list $net] }
    return $net
}

set flop_master [$db findMaster sg13g2_sdfrbpq_1]
set added {}
foreach cell $eco_cells {
    lassign $cell name master
    lappend added [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
}
set flops {}
foreach flop $eco_flops {
    lassign $flop name clock
    if {$clock ne "clk"} { error "new register $name is clocked by $clock, not clk" }
    set inst [odb::dbInst_create $block $flop_master [db_name $name]]
    lappend flops $inst
    lappend added $inst
}
foreach connection $eco_connections {
    lassign $connection name pin reference
    set net [reference_net $reference]
    [[$block findInst [db_name $name]] findITerm $pin] connect $net
    touch $net
}

# Changed registers take their new next state
set orphans {}
foreach change $eco_rewired {
    lassign $change name pin reference
    set iterm [[$block findInst [db_name $name]] findITerm $pin]
    lappend orphans [$iterm getNet]
    $iterm disconnect
    set net [reference_net $reference]
    $iterm connect $net
    touch $net
}

# Sweep the gates left without a load
set swept {}
while {[llength $orphans]} {
    set net [lindex $orphans 0]
    set orphans [lrange $orphans 1 end]
    if {[llength [loads_of $net]] || [llength [$net getBTerms]]} {
        touch $net
        continue
    }
    set driver [driver_of $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            touch $net
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [lsearch -exact $orphans [$iterm getNet]] < 0} {
                lappend orphans [$iterm getNet]
            }
        }
        lappend swept [list [$inst getName] [$master getName]]
        odb::dbInst_destroy $inst
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
note "cells added: [llength $added], of them [llength $flops] registers"
note "cells swept: [llength $swept]"
foreach cell $swept { note "  swept [lindex $cell 0] ([lindex $cell 1])" }

# Placement. Each new register sits at the mean of the base pins of its own fan-in cone, and each
# new gate at the mean of its neighbours, the new registers' outputs left out: the clip output
# crosses the die and is buffered below.
set registers_out {}
foreach inst $flops { lappend registers_out [[$inst findITerm Q] getNet] }

# A cell's neighbours: the driver of each input and the loads of its output
proc neighbours {inst skip} {
    set list {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact $skip $net] >= 0} continue
        if {[$iterm isInputSignal]} {
            set driver [driver_of $net]
            if {$driver ne ""} { lappend list [$driver getInst] }
        } else {
            foreach load [loads_of $net] { lappend list [$load getInst] }
        }
    }
    return $list
}

proc median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set position [dict create]
set is_new [dict create]
foreach inst $added { dict set is_new $inst 1 }
foreach inst $added {
    set xs 0
    set ys 0
    set count 0
    foreach other [neighbours $inst $registers_out] {
        if {[dict exists $is_new $other]} continue
        lassign [center $other] x y
        incr xs $x
        incr ys $y
        incr count
    }
    dict set position $inst [expr {$count ? [list [expr {$xs / $count}] [expr {$ys / $count}]] : {0 0}}]
}

# The registers' cones: base pins reached through new gates only
foreach inst $flops {
    set seen [dict create $inst 1]
    set front [list $inst]
    set points {}
    while {[llength $front]} {
        set current [lindex $front 0]
        set front [lrange $front 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
            set driver [driver_of [$iterm getNet]]
            if {$driver eq ""} continue
            set source [$driver getInst]
            if {[dict exists $seen $source]} continue
            dict set seen $source 1
            if {[dict exists $is_new $source] && [lsearch -exact $flops $source] < 0} {
                lappend front $source
            } elseif {![dict exists $is_new $source]} {
                lappend points [center $source]
            }
        }
    }
    if {![llength $points]} { error "register [$inst getName] has no base cell in its cone" }
    set xs 0
    set ys 0
    foreach point $points {
        incr xs [lindex $point 0]
        incr ys [lindex $point 1]
    }
    dict set position $inst [list [expr {$xs / [llength $points]}] [expr {$ys / [llength $points]}]]
}

# A gate that drives base registers alone sits beside them, so that the long wires are on its
# inputs, where the buffer trees of base nets reach. In run 26's third trial the lanes' RUN gates
# stayed near the RUN delay registers, and the gate of lane 4 drove 620 um of wire to its register.
set anchored [dict create]
foreach inst $added {
    if {[lsearch -exact $flops $inst] >= 0} continue
    set points {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [loads_of [$iterm getNet]] {
            set other [$load getInst]
            if {[dict exists $is_new $other] || ![[$other getMaster] isSequential]} {
                set points {}
                break
            }
            lappend points [center $other]
        }
    }
    if {![llength $points]} continue
    set xs 0
    set ys 0
    foreach point $points {
        incr xs [lindex $point 0]
        incr ys [lindex $point 1]
    }
    dict set position $inst [list [expr {$xs / [llength $points]}] [expr {$ys / [llength $points]}]]
    dict set anchored $inst 1
}
note "gates beside the base registers that they alone drive: [dict size $anchored]"

# Weighted medians, new neighbours counted twice: a gate with one far base input then stays with
# its own cone, and the far input takes one long wire. With plain means, run 24's first trial
# strung the read-value cone 1.2 mm to the west and back and missed setup by 0.38 ns.
for {set round 0} {$round < 40} {incr round} {
    foreach inst $added {
        if {[lsearch -exact $flops $inst] >= 0 || [dict exists $anchored $inst]} continue
        set xs {}
        set ys {}
        foreach other [neighbours $inst $registers_out] {
            set weight [expr {[dict exists $is_new $other] ? 2 : 1}]
            lassign [expr {[dict exists $is_new $other] ? [dict get $position $other] : [center $other]}] x y
            for {set copy 0} {$copy < $weight} {incr copy} {
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} { dict set position $inst [list [median $xs] [median $ys]] }
    }
}

# Buffers on the clip path, about every 600 um along an L from the register to its loads
set buffer_master [$db findMaster sg13g2_buf_4]
set spacing [expr {600 * $dbu}]
foreach net $registers_out {
    set driver [driver_of $net]
    set loads [loads_of $net]
    set from [dict get $position [$driver getInst]]
    set xs 0
    set ys 0
    foreach iterm $loads {
        lassign [dict get $position [$iterm getInst]] x y
        incr xs $x
        incr ys $y
    }
    set to [list [expr {$xs / [llength $loads]}] [expr {$ys / [llength $loads]}]]
    set length [distance $from $to]
    set count [expr {int(ceil(double($length) / $spacing)) - 1}]
    # Loads spread over more than the spacing get one buffer beside the register, because a
    # register output can't drive such a net: in run 26's last trial the second RUN delay register
    # drove the five lanes' gates over 1.3 mm, 363 fF against the flip-flop's limit of 300 fF.
    set xs {}
    set ys {}
    foreach point [concat [list $from] [lmap iterm $loads {dict get $position [$iterm getInst]}]] {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set away [expr {double($length) / $dbu}]
    if {$count < 1 && $spread > $spacing} {
        set count 1
        set length 0
    }
    note "[$net getName]: [llength $loads] loads, [format %.0f $away] um away, spread over [format %.0f [expr {double($spread) / $dbu}]] um, $count buffers"
    if {$count < 1} continue
    foreach iterm $loads { $iterm disconnect }
    set previous $net
    set dx [expr {[lindex $to 0] - [lindex $from 0]}]
    set dy [expr {[lindex $to 1] - [lindex $from 1]}]
    for {set index 1} {$index <= $count} {incr index} {
        set along [expr {double($length) * $index / ($count + 1)}]
        if {$along <= abs($dx)} {
            set point [list [expr {int([lindex $from 0] + ($dx < 0 ? -$along : $along))}] [lindex $from 1]]
        } else {
            set rest [expr {$along - abs($dx)}]
            set point [list [lindex $to 0] [expr {int([lindex $from 1] + ($dy < 0 ? -$rest : $rest))}]]
        }
        # Numbered names, because a register's net name carries escaped brackets
        set name eco_buffer_[llength $added]
        set buffer [odb::dbInst_create $block $buffer_master $name]
        [$buffer findITerm A] connect $previous
        set previous [new_net ${name}_net]
        [$buffer findITerm X] connect $previous
        touch $previous
        dict set position $buffer $point
        dict set is_new $buffer 1
        lappend added $buffer
    }
    foreach iterm $loads { $iterm connect $previous }
}

# Legal sites near those points, by eco/legalize.tcl: no base cell moves, and no new cell's pin
# lies under base Metal2
remove_fillers
source [file join [file dirname [info script]] legalize.tcl]
set wire_shapes [legalize_setup $is_new]
note "placement: $wire_shapes wire and via shapes on Metal2 held clear of new cells' pins"
foreach inst $added {
    lassign [dict get $position $inst] x y
    set cost [legalize $inst $x $y]
    if {$cost > 50 * $dbu} { note "  [$inst getName] placed [format %.1f [expr {double($cost) / $dbu}]] um from its point" }
}
check_placement -verbose

# A new input on a base net that repair has buffered takes the nearest net of that buffer tree with
# room for one more load. Hung on the tree's root, the lanes' RUN and core reset inputs took wires of
# up to 1.2 mm on one gate and missed setup by 2.7 ns in run 26's first trial.
proc buffer_tree {net} {
    set nets {}
    set front [list $net]
    while {[llength $front]} {
        set current [lindex $front 0]
        set front [lrange $front 1 end]
        lappend nets $current
        foreach iterm [loads_of $current] {
            set inst [$iterm getInst]
            if {[dict exists $::is_new $inst] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set output [$inst findITerm X]
            if {[$output getNet] ne "NULL"} { lappend front [$output getNet] }
        }
    }
    return $nets
}

proc pin_center {net} {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[dict exists $::is_new [$iterm getInst]]} continue
        lassign [center [$iterm getInst]] x y
        incr xs $x
        incr ys $y
        incr count
    }
    if {!$count} { return "" }
    return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

set retapped 0
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {![dict exists $base_pin_lists [$net getName]]} continue
        set tree [buffer_tree $net]
        if {[llength $tree] < 2} continue
        set best ""
        foreach candidate $tree {
            if {$candidate ne $net && [llength [loads_of $candidate]] >= 8} continue
            set point [pin_center $candidate]
            if {$point eq ""} continue
            set d [distance $point [center $inst]]
            if {$best eq "" || $d < $best_distance} {
                set best $candidate
                set best_distance $d
            }
        }
        if {$best eq "" || $best eq $net} continue
        base_pins $best
        $iterm disconnect
        $iterm connect $best
        touch $best
        incr retapped
        note "[$inst getName]/[[$iterm getMTerm] getName]: [$net getName] -> [$best getName], [format %.0f [expr {double($best_distance) / $dbu}]] um"
    }
}
note "inputs moved to a nearer net of their buffer tree: $retapped"

# A base net whose pins are those of the base again keeps its wiring
foreach name [dict keys $base_pin_lists] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [pin_list $net] eq [dict get $base_pin_lists $name]} { dict unset touched $name }
}

# Clock: the nearest leaf of the ungated clk tree with room for one more sink. The walk from the
# port goes through buffers, inverters and delay cells and stops at clock gates.
proc tree_nets {port} {
    set nets {}
    set front [list [[$::block findBTerm $port] getNet]]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        lappend nets $net
        foreach iterm [loads_of $net] {
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] || [$master isBlock]} continue
            if {![regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend front [$output getNet] }
            }
        }
    }
    return $nets
}

proc sink_center {net} {
    set xs 0
    set ys 0
    set loads [loads_of $net]
    foreach iterm $loads {
        lassign [center [$iterm getInst]] x y
        incr xs $x
        incr ys $y
    }
    return [list [expr {$xs / [llength $loads]}] [expr {$ys / [llength $loads]}]]
}

proc nearest_net {nets inst accept} {
    set best ""
    set best_distance 0
    foreach net $nets {
        if {![{*}$accept $net]} continue
        set d [distance [sink_center $net] [center $inst]]
        if {$best eq "" || $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best eq ""} { error "no net with room for [$inst getName]" }
    return [list $best [expr {double($best_distance) / $::dbu}]]
}

proc clock_leaf {net} {
    set loads [loads_of $net]
    if {![llength $loads] || [llength $loads] > 7} { return 0 }
    foreach iterm $loads {
        if {![[[$iterm getInst] getMaster] isSequential] || [[$iterm getMTerm] getName] ne "CLK"} { return 0 }
    }
    return 1
}

proc enable_leaf {net} {
    set loads [loads_of $net]
    if {![llength $loads] || [llength $loads] > 7} { return 0 }
    foreach iterm $loads {
        if {[[$iterm getMTerm] getName] eq "SCE"} { return 1 }
    }
    return 0
}

set clock_nets [tree_nets clk]
set enable_nets [tree_nets scan_en]
foreach inst $flops {
    lassign [nearest_net $clock_nets $inst clock_leaf] net away
    set sinks [llength [loads_of $net]]
    [$inst findITerm CLK] connect $net
    touch $net
    note "[$inst getName]: clock from [$net getName] ($sinks sinks before, [format %.1f $away] um to their center)"
    lassign [nearest_net $enable_nets $inst enable_leaf] net away
    set loads [llength [loads_of $net]]
    [$inst findITerm SCE] connect $net
    touch $net
    note "[$inst getName]: scan enable from [$net getName] ($loads loads before, [format %.1f $away] um)"
}

# Scan: each new register goes in behind the nearest chained register of a clk chain
proc scan_next {net} {
    foreach iterm [loads_of $net] {
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
        if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
            set output [[$iterm getInst] findITerm X]
            set next [scan_next [$output getNet]]
            if {$next ne ""} { return $next }
        }
    }
    return ""
}

proc trace_chains {} {
    set chains {}
    for {set index 0} {[$::block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
        set flops {}
        set inst [scan_next [[$::block findBTerm "scan_in\[$index\]"] getNet]]
        while {$inst ne ""} {
            lappend flops $inst
            set inst [scan_next [[$inst findITerm Q] getNet]]
        }
        lappend chains $flops
    }
    return $chains
}

set chains [trace_chains]
set clock_chains [lrange $chains 0 7]
foreach inst $flops {
    set best ""
    foreach flops_of_chain $clock_chains {
        foreach candidate [lrange $flops_of_chain 0 end-1] {
            if {[lsearch -exact $flops $candidate] >= 0} continue
            set d [distance [center $candidate] [center $inst]]
            if {$best eq "" || $d < $best_distance} {
                set best $candidate
                set best_distance $d
            }
        }
    }
    set next [scan_next [[$best findITerm Q] getNet]]
    set shift_in [$next findITerm SCD]
    set net [$shift_in getNet]
    $shift_in disconnect
    [$inst findITerm SCD] connect $net
    $shift_in connect [[$inst findITerm Q] getNet]
    touch $net
    note "[$inst getName]: scan between [$best getName] and [$next getName], [format %.1f [expr {double($best_distance) / $dbu}]] um"
    set clock_chains [lrange [trace_chains] 0 7]
}

# Chain report of this database, in the stitching report's form
set report [open $eco_out/reports/scan_chains.txt w]
puts $report [format "%-6s %-8s %7s  %s" chain clock flops "first / last"]
set index 0
foreach flops [trace_chains] {
    set clock [expr {$index < 8 ? "clk" : "cfg_clk"}]
    puts $report [format "%-6d %-8s %7d  %s / %s" $index $clock [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr index
}
close $report
note [exec cat $eco_out/reports/scan_chains.txt]

# Nets to route: the new ones and every base net whose pins changed
foreach name [dict keys $new_nets] { dict set touched $name 1 }
set list [open $eco_out/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] eq "NULL"} continue
    puts $list $name
}
close $list
set base_touched 0
foreach name [dict keys $touched] {
    if {![dict exists $new_nets $name]} { incr base_touched }
}
note "nets to route: [dict size $touched], of them $base_touched base nets"
close $log

global_connect
write_db $eco_out/edit.odb
write_def $eco_out/edit.def
