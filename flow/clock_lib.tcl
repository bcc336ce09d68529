# Clock arrivals at slow and at fast, each corner read in a session of its own (clock_arrivals.tcl),
# and the figures that the clock tree stage, the balance stage and the ECO judge them by.
#
# The specification's clock figures (clock tree section): the SRAM clock lead window and the
# register skew budget at slow, scaled at fast by the ratio of the two corners' mean register
# arrivals on the tree being built, as the project's clock report judges them; and sign-off's limit
# that a register on a port path stands within 0.5 ns of its clock's mean at every corner.
set clock_sram_window {-0.7 -0.3}
set clock_skew_budget 0.8
set clock_port_limit 0.5

# Reads the arrivals of the database in memory. PARASITICS is placement or global_routing, whose
# estimate is written for each corner, or the path of an extraction at the typical scale. Sets
# ::arrivals (corner -> pin -> ns), ::arrival_kinds (pin -> R P S T C Q) and ::clock_figures
# (corner -> {mean earliest latest count port_offset cfg_mean cfg_port_offset}).
proc corner_arrivals {tag parasitics srams} {
    set scratch $::flow_out/scratch
    file mkdir $scratch
    set db $scratch/${tag}_arrivals.odb
    write_db $db
    set spef_env {}
    if {$parasitics in {placement global_routing}} {
        estimate_parasitics -$parasitics -spef_file $scratch/${tag}_estimate.spef
    }
    set jobs {}
    foreach corner {slow fast} {
        set out $scratch/${tag}_arrivals_$corner.txt
        file delete $out
        if {$parasitics in {placement global_routing}} {
            set spef "ARRIVAL_SPEF=$scratch/${tag}_estimate_$corner.spef"
        } else {
            set spef "ARRIVAL_SPEF=$parasitics ARRIVAL_SPEF_SCALE=1"
        }
        lappend jobs "env FLOW_CORNER=$corner ARRIVAL_DB=$db $spef ARRIVAL_SRAMS=$srams ARRIVAL_OUT=$out\
            openroad -exit -no_init -threads 4 $::flow_dir/clock_arrivals.tcl > $::flow_out/logs/${tag}_arrivals_$corner.log 2>&1 &"
    }
    exec sh -c "[join $jobs \n]\nwait"
    set ::arrivals [dict create]
    set ::arrival_kinds [dict create]
    set ::clock_figures [dict create]
    foreach corner {slow fast} {
        set out $scratch/${tag}_arrivals_$corner.txt
        if {![file exists $out]} { error "no clock arrivals at $corner: see $::flow_out/logs/${tag}_arrivals_$corner.log" }
        set registers {}
        set ports {}
        set cfg {}
        set cfg_ports {}
        foreach line [split [string trim [exec cat $out]] \n] {
            # split, not list parsing, which would drop the backslashes of escaped names
            set fields [split $line " "]
            if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} { error "clock arrivals at $corner: unread line '$line'" }
            lassign $fields kind name value
            dict set ::arrivals $corner $name $value
            dict set ::arrival_kinds $name $kind
            switch $kind {
                R { lappend registers $value }
                P { lappend registers $value; lappend ports $value }
                C { lappend cfg $value }
                Q { lappend cfg $value; lappend cfg_ports $value }
            }
        }
        set sorted [lsort -real $registers]
        set mean [expr {[::tcl::mathop::+ {*}$registers] / [llength $registers]}]
        set cfg_mean [expr {[::tcl::mathop::+ {*}$cfg] / [llength $cfg]}]
        set port_offset 0.0
        foreach value $ports { set port_offset [expr {max($port_offset, abs($value - $mean))}] }
        set cfg_port_offset 0.0
        foreach value $cfg_ports { set cfg_port_offset [expr {max($cfg_port_offset, abs($value - $cfg_mean))}] }
        dict set ::clock_figures $corner [list $mean [lindex $sorted 0] [lindex $sorted end] [llength $registers] \
            $port_offset $cfg_mean $cfg_port_offset]
        file rename -force $out $::flow_out/reports/${tag}_arrivals_$corner.txt
        file delete $scratch/${tag}_estimate_$corner.spef
    }
    foreach corner {typical} { file delete $scratch/${tag}_estimate_$corner.spef }
    file delete $db
}

proc corner_arrival {corner name} {
    if {![dict exists $::arrivals $corner $name]} { error "no arrival at $corner for $name" }
    return [dict get $::arrivals $corner $name]
}
proc corner_mean {corner} {
    return [lindex [dict get $::clock_figures $corner] 0]
}
# Fast against slow, on the tree being built
proc clock_scale {corner} {
    if {$corner eq "slow"} { return 1.0 }
    return [expr {[corner_mean $corner] / [corner_mean slow]}]
}
proc sram_window {corner} {
    set scale [clock_scale $corner]
    lassign $::clock_sram_window earliest latest
    return [list [expr {$earliest * $scale}] [expr {$latest * $scale}]]
}
proc skew_budget {corner} {
    return [expr {$::clock_skew_budget * [clock_scale $corner]}]
}

# One line a corner, and the verdict of each figure, into the log and a report
proc report_clock_figures {tag} {
    set report [open $::flow_out/reports/${tag}_clock.txt w]
    foreach corner {slow fast} {
        lassign [dict get $::clock_figures $corner] mean earliest latest count port_offset cfg_mean cfg_port_offset
        set line [format "%-5s clk registers %d: %.3f to %.3f ns, spread %.3f (budget %.3f), mean %.3f; port registers within %.3f of the mean (limit %.1f); cfg_clk mean %.3f, port registers within %.3f" \
            $corner $count $earliest $latest [expr {$latest - $earliest}] [skew_budget $corner] $mean \
            $port_offset $::clock_port_limit $cfg_mean $cfg_port_offset]
        puts $line
        puts $report $line
    }
    # an SRAM by its latest clock pin
    set srams [dict create]
    foreach name [dict keys [dict filter $::arrival_kinds value S]] {
        dict lappend srams [lindex [split $name /] 0] $name
    }
    foreach sram [lsort [dict keys $srams]] {
        set line "sram $sram"
        foreach corner {slow fast} {
            lassign [sram_window $corner] earliest latest
            set offset -1000.0
            foreach name [dict get $srams $sram] { set offset [expr {max($offset, [corner_arrival $corner $name] - [corner_mean $corner])}] }
            append line [format "  %s %+.3f (window %.3f to %.3f)%s" $corner $offset $earliest $latest \
                [expr {$offset < $earliest || $offset > $latest ? " OUTSIDE" : ""}]]
        }
        puts $line
        puts $report $line
    }
    close $report
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Register leaf groups of the clk tree: leaf net -> its register clock pins
proc leaf_groups {} {
    set groups [dict create]
    dict for {name kind} $::arrival_kinds {
        if {$kind ni {R P}} continue
        lassign [split $name /] inst_name pin
        set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin]
        dict lappend groups [[$iterm getNet] getName] $name
    }
    return $groups
}
proc group_figures {corner names} {
    set values {}
    foreach name $names { lappend values [corner_arrival $corner $name] }
    return [list [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}] [::tcl::mathfunc::max {*}$values]]
}

# A group whose mean arrival lies more than clock_leaf_aim of the corner's skew budget ahead of
# the latest leaf at either corner gets delay buffers ahead of its leaf driver: as many as the
# corner that needs more asks for, but never so many that its latest register passes the latest
# leaf at a corner. A buffer's delay is clock_gate_step at slow and that times the fast scale at
# fast. They are drawn in odb: the resizer's insert_buffer stopped the session with signal 8 once
# global route had run.
# Returns the number of buffers added, named PREFIX_leaf_delay_N.
proc delay_early_leaves {prefix} {
    set buffer_master [[ord::get_db] findMaster $::clock_gate_buffer]
    set block [ord::get_db_block]
    set added 0
    set groups [leaf_groups]
    dict for {net_name names} $groups {
        set steps 0
        set most 1000
        foreach corner {slow fast} {
            lassign [dict get $::clock_figures $corner] mean earliest latest
            set scale [clock_scale $corner]
            set step [expr {$::clock_gate_step * $scale}]
            lassign [group_figures $corner $names] group_mean group_latest
            set need [expr {$latest - $::clock_leaf_aim * [skew_budget $corner] - $group_mean}]
            if {$need > 0} { set steps [expr {max($steps, int(ceil($need / $step)))}] }
            set most [expr {min($most, int(floor(($latest - $group_latest) / $step)))}]
        }
        set steps [expr {min($steps, $most)}]
        if {$steps <= 0} continue
        set net [$block findNet $net_name]
        set input ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        set master [[$driver getMaster] getName]
        if {$master eq $::clock_gate_cell} {
            set input [$driver findITerm CLK]
        } elseif {[string match sg13g2_buf* $master]} {
            set input [$driver findITerm A]
        } else {
            continue
        }
        lassign [$driver getLocation] x y
        for {set step 0} {$step < $steps} {incr step} {
            set buffer [odb::dbInst_create $block $buffer_master ${prefix}_leaf_delay_$added]
            set delay_net [odb::dbNet_create $block ${prefix}_leaf_delay_net_$added]
            $delay_net setSigType CLOCK
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect [$input getNet]
            $input disconnect
            $input connect $delay_net
            [$buffer findITerm X] connect $delay_net
            set input [$buffer findITerm A]
            incr added
        }
    }
    return $added
}

proc sram_margin {buffer} {
    set worst 1.0
    foreach corner {slow fast} {
        lassign [sram_window $corner] earliest latest
        set offset [sram_offset $buffer $corner]
        set worst [expr {min($worst, min($offset - $earliest, $latest - $offset) / ($latest - $earliest))}]
    }
    return $worst
}
proc sram_loads {buffer} {
    set names {}
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend names [pin_name $iterm] }
    }
    return $names
}
proc sram_offset {buffer corner} {
    set latest -1000.0
    foreach name [sram_loads $buffer] { set latest [expr {max($latest, [corner_arrival $corner $name])}] }
    return [expr {$latest - [corner_mean $corner]}]
}

# Free tree nets (reached from the port through plain buffers, so never behind a channel's clock
# gate, which closes during BIST) with an arrival and room for one more load
proc free_tree_outputs {net} {
    set outputs {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
        if {[string match sram_clock_* [$inst getName]]} continue
        set output [$inst findITerm X]
        if {[$output getNet] eq "NULL"} continue
        lappend outputs $output {*}[free_tree_outputs [$output getNet]]
    }
    return $outputs
}

# The chain ahead of an SRAM clock buffer, from the buffer back to the tap
proc sram_chain {buffer} {
    set chain {}
    set input [$buffer findITerm A]
    while {[$input getNet] ne "NULL"} {
        set driver ""
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match *sram_clock_delay* [$driver getName]]} break
        lappend chain $driver
        set input [$driver findITerm A]
    }
    return $chain
}
# The input at the head of an SRAM's branch, which a move takes to another tree net
proc sram_branch_input {buffer} {
    set chain [sram_chain $buffer]
    return [[lindex [concat $buffer $chain] end] findITerm A]
}
