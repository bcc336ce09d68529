# Clock tree, SRAM clocks ahead of the registers, then setup and hold repair at slow and fast
source [file join [file dirname [info script]] setup.tcl]
load_stage 08_detail_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins leave the tree for now
# The tree builder would balance them with the register leaves. They are hung on the register
# tree after it is built, at a point about half a nanosecond ahead of the leaves.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![string match *CLK [[$iterm getMTerm] getName]]} continue
        if {[$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getName] ne "clk"} { error "[$inst getName] clock pin not on clk" }
        dict lappend sram_clock_pins [$inst getName] $iterm
        $iterm disconnect
    }
}
puts "SRAM clock pins taken off the tree: [llength [concat {*}[dict values $sram_clock_pins]]]"

# Tree
# The plan (specification, clock tree): an H-tree from the root buffer at the clk pin, repeaters
# at most clock_buffer_distance apart, leaf buffers of buf_4 over clusters of at most 8 registers
# within 60 um (Liberty's fanout limit of 8 binds the clock nets too). The builder sizes from
# clock_buffers; the level sizing below then takes each level to the smallest size that keeps its
# slew aim. No dummy loads: in release 1.0 the builder's 368 dummy loads drew 1.7 mW and drove
# nothing. The builder's obstruction-aware routing is off: it bent the H-tree round the SRAMs and
# left the registers in the lanes between the delay lines later than the rest (on placement
# estimates at slow and fast, a spread of 0.785 and 0.508 ns with it, 0.676 and 0.445 without);
# the tree's buffers are legalized out of the SRAMs by the detailed placement that follows.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -sink_clustering_buffer $clock_leaf_buffer \
    -distance_between_buffers $clock_buffer_distance -apply_ndr none -dont_use_dummy_load -no_obstruction_aware
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Leaf buffers for sinks on upper tree nets
# The builder leaves some registers on a net that also drives the next level's buffers. In run 12
# 45 did, up to 0.4 ns ahead of the other leaves, and four of them (table_write_data[13] on a
# buf_16 net of 1.4 mm) broke the clock slew limit. Each such group gets a buffer of its own
# beside it. The loads are taken from the timer by net, so no instance name is parsed.
set leaf_buffers 0
foreach net [get_nets -quiet clknet_*] {
    set branch_loads 0
    set sinks {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[get_property $pin is_register_clock]} {
            lappend sinks $pin
        } elseif {$master eq $clock_gate_cell} {
            incr branch_loads
        } elseif {[string match sg13g2_buf* $master]} {
            # the builder's dummy loads are buffers that drive nothing
            set output [[[sta::sta_to_db_pin $pin] getInst] findITerm X]
            if {[$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} { incr branch_loads }
        }
    }
    if {!$branch_loads || ![llength $sinks]} continue
    set x 0.0
    set y 0.0
    foreach pin $sinks {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] sink_x sink_y
        set x [expr {$x + $sink_x / double($dbu) / [llength $sinks]}]
        set y [expr {$y + $sink_y / double($dbu) / [llength $sinks]}]
    }
    insert_buffer -buffer_cell $clock_leaf_buffer -load_pins $sinks -location [list $x $y] \
        -buffer_name clock_leaf_$leaf_buffers -net_name clock_leaf_net
    incr leaf_buffers [llength $sinks]
}
puts "register clock pins moved from upper tree nets to leaf buffers: $leaf_buffers"
if {[llength [get_nets -quiet clknet_*]] == 0} { error "no clock tree nets named clknet_*" }
estimate_parasitics -placement

source $flow_dir/clock_lib.tcl
source $flow_dir/repair_lib.tcl

proc clock_output {inst} {
    set master [[$inst getMaster] getName]
    return [$inst findITerm [expr {$master eq $::clock_gate_cell ? "GCLK" : "X"}]]
}
proc is_tree_cell {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf* $master] || $master eq $::clock_gate_cell}]
}

# Levels: every tree cell of clk and cfg_clk with its depth from the port, and whether its net
# drives registers (a leaf) or further tree cells (upper). Clock gates count as a level.
proc tree_levels {} {
    set levels {}
    foreach root {clk cfg_clk} {
        set queue [list [list [[ord::get_db_block] findNet $root] 0]]
        while {[llength $queue]} {
            lassign [lindex $queue 0] net depth
            set queue [lrange $queue 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![is_tree_cell $inst]} continue
                set output [clock_output $inst]
                if {[$output getNet] eq "NULL"} continue
                set kind leaf
                foreach load [[$output getNet] getITerms] {
                    if {[$load isInputSignal] && [is_tree_cell [$load getInst]]} { set kind upper }
                }
                lappend levels [list $inst $depth $kind]
                lappend queue [list [$output getNet] [expr {$depth + 1}]]
            }
        }
    }
    return $levels
}

proc load_slew {inst} {
    set worst 0.0
    set net [get_nets -of_objects [get_pins [pin_name [clock_output $inst]]]]
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        foreach property {slew_max_rise slew_max_fall} {
            set worst [expr {max($worst, [get_property $pin $property])}]
        }
    }
    return $worst
}

proc report_tree {when} {
    set counts [dict create]
    foreach level [tree_levels] {
        lassign $level inst depth kind
        dict incr counts "[format %2d $depth] $kind [[$inst getMaster] getName]"
    }
    set report [open $::flow_out/reports/09_clock_tree_levels_$when.txt w]
    foreach key [lsort [dict keys $counts]] {
        puts $report "level $key: [dict get $counts $key]"
    }
    close $report
    puts "tree levels $when:\n[exec cat $::flow_out/reports/09_clock_tree_levels_$when.txt]"
}
report_tree built

# Sizing by level
# The builder balances its H-tree for the buffers it chose, so a level is sized as a whole: from the
# deepest level up, every buffer of the level takes the next smaller size as long as all of the
# level's loads keep the level's slew aim at slow, so that branches of one level stay alike. Leaf
# levels start from buf_2, upper levels from buf_4; the root buffer at the pin stays.
proc level_slew {insts} {
    set worst 0.0
    foreach inst $insts { set worst [expr {max($worst, [load_slew $inst])}] }
    return $worst
}
proc size_tree {} {
    set groups [dict create]
    foreach level [tree_levels] {
        lassign $level inst depth kind
        set master [[$inst getMaster] getName]
        if {$master eq $::clock_gate_cell || $depth == 0} continue
        dict lappend groups [list $depth $kind $master] $inst
    }
    set changed 0
    foreach key [lsort -integer -decreasing -index 0 [dict keys $groups]] {
        lassign $key depth kind master
        set insts [dict get $groups $key]
        set sizes [expr {$kind eq "leaf" ? $::clock_leaf_sizes : $::clock_upper_sizes}]
        set aim [expr {$kind eq "leaf" ? $::clock_leaf_slew : $::clock_upper_slew}]
        set chosen $master
        foreach size [lrange $sizes 0 [expr {[lsearch $sizes $master] - 1}]] {
            foreach inst $insts { replace_cell [$inst getName] $size }
            if {[level_slew $insts] <= $aim} {
                set chosen $size
                break
            }
        }
        foreach inst $insts {
            if {[[$inst getMaster] getName] ne $chosen} { replace_cell [$inst getName] $chosen }
        }
        if {$chosen ne $master} {
            puts "level $depth $kind: [llength $insts] of $master to $chosen"
            incr changed [llength $insts]
        }
    }
    return $changed
}
puts "level sizing: [size_tree] buffers changed"

# A leaf whose loads see more than the leaf aim takes the next size up, alone: the clock slew
# limit at the register pins comes before the level's likeness
set upsized 0
foreach level [tree_levels] {
    lassign $level inst depth kind
    if {$kind ne "leaf" || $depth == 0 || [[$inst getMaster] getName] eq $clock_gate_cell} continue
    set sizes $clock_leaf_sizes
    set index [lsearch $sizes [[$inst getMaster] getName]]
    while {[load_slew $inst] > $clock_leaf_slew && $index < [llength $sizes] - 1} {
        replace_cell [$inst getName] [lindex $sizes [incr index]]
        incr upsized
    }
}
puts "leaf buffers sized up for the leaf slew aim: $upsized"
estimate_parasitics -placement
report_tree sized

# Register-tree buffers of the ungated clock, reached from the port through buffers only
proc tree_drivers {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
        if {[string match sram_clock_* [$inst getName]]} continue
        set output [$inst findITerm X]
        if {[$output getNet] eq "NULL"} continue
        lappend drivers $output
        lappend drivers {*}[tree_drivers [$output getNet]]
    }
    return $drivers
}

proc distance {iterm x y} {
    lassign [[$iterm getInst] getLocation] ix iy
    return [expr {(abs($ix - $x) + abs($iy - $y)) / double($::dbu)}]
}

# Registers behind a net, through buffers
proc branch_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match sg13g2_buf* [$master getName]]} {
            set output [[$iterm getInst] findITerm X]
            if {[$output getNet] ne "NULL"} { lappend sinks {*}[branch_sinks [$output getNet]] }
        } elseif {[$master isSequential] && [$master getName] ne $::clock_gate_cell && ![$master isBlock]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}
proc corner_mean_of {corner iterms} {
    set total 0.0
    foreach iterm $iterms { set total [expr {$total + [corner_arrival $corner [pin_name $iterm]]}] }
    return [expr {$total / [llength $iterms]}]
}

# Buffers that the builder put over an SRAM go to legal sites before anything is read
set_placement_padding -masters {sg13g2_buf_8 sg13g2_buf_16} -left 4 -right 4
detailed_placement
estimate_parasitics -placement

# Arrivals at slow and at fast, each corner in a session of its own, on placement estimates
corner_arrivals 09_sized placement 0
report_clock_figures 09_clock_tree_sized

# Late leaf groups
# The registers in the lanes between the delay lines, at the H-tree's western tips, come out late
# at both corners, and more so at fast than the cells' scaling explains, since their branches run
# long wires. A leaf group whose mean lies more than clock_promote_aim of the corner's skew budget
# after the mean, at either corner, has its leaf buffer moved one level up the tree, past the plain
# buffer that drives it, as long as that buffer keeps a load of its own and the net above has room.
# The move is kept if the group ends nearer the mean at the worse corner, else taken back.
proc tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
proc group_offset {names} {
    set worst 0.0
    foreach corner {slow fast} {
        lassign [group_figures $corner $names] group_mean
        set offset [expr {($group_mean - [corner_mean $corner]) / [skew_budget $corner]}]
        if {abs($offset) > abs($worst)} { set worst $offset }
    }
    return $worst
}
set promoted {}
dict for {net_name names} [leaf_groups] {
    set offset [group_offset $names]
    if {$offset <= $clock_promote_aim} continue
    set net [$block findNet $net_name]
    set leaf [[tree_driver $net] getInst]
    if {![string match sg13g2_buf* [[$leaf getMaster] getName]]} continue
    set leaf_input [$leaf findITerm A]
    set upper_output [tree_driver [$leaf_input getNet]]
    if {$upper_output eq ""} continue
    set upper [$upper_output getInst]
    if {![string match sg13g2_buf* [[$upper getMaster] getName]]} continue
    set upper_input [$upper findITerm A]
    set above [$upper_input getNet]
    if {[tree_driver $above] eq ""} continue
    set upper_loads 0
    foreach iterm [[$upper_output getNet] getITerms] { if {[$iterm isInputSignal]} { incr upper_loads } }
    set above_loads 0
    foreach iterm [$above getITerms] { if {[$iterm isInputSignal]} { incr above_loads } }
    if {$upper_loads < 2 || $above_loads >= $clock_cluster_size} continue
    lappend promoted [list $net_name $names $leaf_input [$leaf_input getNet] $offset]
    $leaf_input disconnect
    $leaf_input connect $above
}
estimate_parasitics -placement
corner_arrivals 09_promoted placement 0
set restored 0
foreach move $promoted {
    lassign $move net_name names leaf_input old_net old_offset
    set offset [group_offset $names]
    if {abs($offset) < abs($old_offset)} continue
    $leaf_input disconnect
    $leaf_input connect $old_net
    incr restored
}
puts "late leaf groups moved one level up: [expr {[llength $promoted] - $restored}], taken back: $restored"
if {$restored} {
    estimate_parasitics -placement
    corner_arrivals 09_promoted placement 0
}
report_clock_figures 09_clock_tree_promoted

# Gated branches
# Each channel's clock gate starts a subtree of its own, which the tree builder balances apart
# from the free leaves (run 11: the gated registers about 0.35 ns early). Delay buffers ahead of
# each gate's clock input move its leaves to the free leaves' mean. The count is the one that
# leaves the smaller offset at the worse corner, each corner's offset taken as a share of its
# scale; a buffer's delay at fast is reckoned at the slow step times the fast scale, and the
# second reading below corrects a gate by one buffer where that helps at both corners.
set clock_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_cell} { lappend clock_gates $inst }
}
set free_sinks [branch_sinks [$block findNet clk]]
proc gate_error {gate count_change step} {
    set sinks [branch_sinks [[$gate findITerm GCLK] getNet]]
    set worst 0.0
    foreach corner {slow fast} {
        set scale [clock_scale $corner]
        set offset [expr {[corner_mean_of $corner $sinks] + $count_change * $step * $scale - [corner_mean_of $corner $::free_sinks]}]
        set worst [expr {max($worst, abs($offset) / $scale)}]
    }
    return $worst
}
proc add_gate_buffers {gate count} {
    for {set i 0} {$i < $count} {incr i} {
        lassign [$gate getLocation] x y
        insert_buffer -buffer_cell $::clock_gate_buffer -load_pins [pin_name [$gate findITerm CLK]] \
            -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
            -buffer_name clock_gate_delay_$::gate_buffers -net_name clock_gate_delay_net
        incr ::gate_buffers
    }
}
proc remove_gate_buffer {gate} {
    set driver [[[$gate findITerm CLK] getNet] getITerms]
    foreach iterm $driver {
        if {[$iterm isOutputSignal] && [string match clock_gate_delay_* [[$iterm getInst] getName]]} {
            remove_buffers [[$iterm getInst] getName]
            return 1
        }
    }
    return 0
}
set gate_buffers 0
foreach gate $clock_gates {
    set best 0
    set best_error [gate_error $gate 0 $clock_gate_step]
    for {set count 1} {$count <= 10} {incr count} {
        set error [gate_error $gate $count $clock_gate_step]
        if {$error < $best_error} {
            set best $count
            set best_error $error
        }
    }
    add_gate_buffers $gate $best
    puts [format "%-50s %d delay buffers, expected offset %.3f ns at slow scale" [$gate getName] $best $best_error]
}
estimate_parasitics -placement

# SRAM clocks
# Each SRAM gets a branch of its own from the free tree: a buffer below its pin edge, in the
# 40 um halo where the pins face the lane's logic, drives its clock pins over a few microns of
# Metal2 and Metal3, so no clock wire crosses an SRAM, where only Metal5 is free. Ahead of it a
# chain of delay buffers (none or more, each about clock_gate_step at slow) reaches back to a
# free tree net within sram_clock_reach. Tree net and chain length are chosen together: the pair
# that puts the SRAM deepest into its lead window at both corners, each corner's offset from the
# window's middle taken as a share of its scale, with each 100 um of tap wire counted as 0.02 of
# that share. The registers in the lanes between the delay lines come out late (see the late leaf
# groups above), so a delay line's nearest nets are too late for its lead, and its branch reaches
# back to an earlier one and makes up the difference with delay cells, which scale with the
# corners as the tree's cells do.
set ::db [ord::get_db]
set index 0
dict for {name iterms} $sram_clock_pins {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$box yMin] - round(($pin_edge_halo + 5.0) * $dbu)}]
    set net [odb::dbNet_create $block sram_clock_$index]
    set buffer [odb::dbInst_create $block [$::db findMaster $sram_clock_buffer] sram_clock_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    foreach iterm $iterms { $iterm connect $net }
    dict set sram_buffers $name $buffer
    incr index
}
proc sram_pins {buffer} {
    set pins {}
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {[$iterm getInst] ne $buffer} { lappend pins $iterm }
    }
    return $pins
}
set sram_delays 0
proc set_sram_branch {buffer tap count tap_location} {
    set input [$buffer findITerm A]
    foreach cell [sram_chain $buffer] {
        set net [[$cell findITerm X] getNet]
        foreach iterm [$cell getITerms] { if {[$iterm getNet] ne "NULL"} { $iterm disconnect } }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
    }
    if {[$input getNet] ne "NULL"} { $input disconnect }
    lassign [$buffer getLocation] x y
    for {set step 0} {$step < $count} {incr step} {
        # a far tap's chain starts with a strong buffer beside the tap, which drives the long wire
        set head [expr {$tap_location ne "" && $step == $count - 1}]
        set master [expr {$head ? $::sram_clock_buffer : $::clock_gate_buffer}]
        set cell [odb::dbInst_create [ord::get_db_block] [$::db findMaster $master] sram_clock_delay_$::sram_delays]
        set net [odb::dbNet_create [ord::get_db_block] sram_clock_delay_net_$::sram_delays]
        $net setSigType CLOCK
        incr ::sram_delays
        if {$head} {
            $cell setLocation {*}$tap_location
        } else {
            $cell setLocation $x $y
        }
        $cell setPlacementStatus PLACED
        [$cell findITerm X] connect $net
        $input connect $net
        set input [$cell findITerm A]
    }
    $input connect $tap
}
# delays: corner -> the branch's delay from the tap to the latest SRAM pin without the chain.
# A tap farther than sram_clock_tap_distance gets a buffer beside it (counted as one step), so
# that the tree net sees one input rather than the long wire.
proc hook_sram {buffer delays} {
    lassign [$buffer getLocation] x y
    set current [[sram_branch_input $buffer] getNet]
    set best ""
    foreach output $::tree_outputs {
        # a net added since the last reading has no arrival yet
        if {![dict exists $::arrivals slow [pin_name $output]]} continue
        set net [$output getNet]
        set loads [llength [$net getITerms]]
        if {$net ne $current && $loads > $::clock_cluster_size} continue
        set distance [distance $output $x $y]
        if {$distance > $::sram_clock_reach} continue
        set far [expr {$distance > $::sram_clock_tap_distance}]
        for {set count $far} {$count <= $::sram_clock_chain} {incr count} {
            set worst 0.0
            foreach corner {slow fast} {
                set scale [clock_scale $corner]
                set target [expr {[corner_mean $corner] - $::sram_clock_lead * $scale}]
                set arrival [expr {[corner_arrival $corner [pin_name $output]] + [dict get $delays $corner] \
                    + $count * $::clock_gate_step * $scale}]
                set worst [expr {max($worst, abs($arrival - $target) / $scale)}]
            }
            set cost [expr {$worst + 0.0001 * $distance}]
            if {$best eq "" || $cost < $best_cost} {
                set best $net
                set best_count $count
                set best_cost $cost
                set best_location [expr {$far ? [[$output getInst] getLocation] : ""}]
            }
        }
    }
    if {$best eq ""} { error "no free tree net within $::sram_clock_reach um of [$buffer getName]" }
    set_sram_branch $buffer $best $best_count $best_location
    return $best_count
}
set tree_outputs [tree_drivers [$block findNet clk]]
dict for {name buffer} $sram_buffers {
    set delays [dict create]
    foreach corner {slow fast} { dict set delays $corner [expr {$sram_clock_buffer_delay * [clock_scale $corner]}] }
    hook_sram $buffer $delays
}
estimate_parasitics -placement

# Second reading: each gate's count corrected by one where that helps, each SRAM hung again with
# the delay that its buffer showed at each corner
corner_arrivals 09_hung placement 10
report_clock_figures 09_clock_tree_hung
foreach gate $clock_gates {
    set error [gate_error $gate 0 $clock_gate_step]
    if {[gate_error $gate 1 $clock_gate_step] < $error} {
        add_gate_buffers $gate 1
        puts "[$gate getName]: one delay buffer more"
    } elseif {[gate_error $gate -1 $clock_gate_step] < $error && [remove_gate_buffer $gate]} {
        puts "[$gate getName]: one delay buffer fewer"
    }
}
set tree_outputs [tree_drivers [$block findNet clk]]
dict for {name buffer} $sram_buffers {
    # the branch's measured delay from the tap net, less its chain at the estimated step
    set chain [sram_chain $buffer]
    set head [expr {[llength $chain] ? [lindex $chain end] : $buffer}]
    set delays [dict create]
    foreach corner {slow fast} {
        set latest 0.0
        foreach iterm [sram_pins $buffer] { set latest [expr {max($latest, [corner_arrival $corner [pin_name $iterm]])}] }
        dict set delays $corner [expr {$latest - [corner_arrival $corner [pin_name [$head findITerm A]]] \
            - [llength $chain] * $clock_gate_step * [clock_scale $corner]}]
    }
    puts "[$buffer getName]: [hook_sram $buffer $delays] delay buffers"
}
puts "buffers ahead of the clock gates: $gate_buffers"
estimate_parasitics -placement

# Early leaf groups get delay buffers here already, on placement estimates, so that the balance
# stage only corrects what global route shows
corner_arrivals 09_balanced placement 10
report_clock_figures 09_clock_tree_balanced
puts "delay buffers ahead of early leaf groups: [delay_early_leaves cts]"

# Clock buffers switch every cycle and gather where the registers are densest, in the mixer
# clusters that the virus power map shows hottest, so the larger ones keep sites clear beside them
set_placement_padding -masters {sg13g2_buf_8 sg13g2_buf_16} -left 4 -right 4
detailed_placement

# Port budgets now count from the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_flow_constraints
estimate_parasitics -placement
report_stage 09_clock_tree_before_repair

# Setup and hold at slow and fast together
repair_timing -setup -skip_last_gasp
if {[remove_buffer_chains]} {
    estimate_parasitics -placement
    repair_timing -setup -skip_last_gasp
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 09_clock_tree
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    > $flow_out/reports/09_clock_tree_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack \
    > $flow_out/reports/09_clock_tree_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_out/reports/09_clock_tree_electrical.txt

corner_arrivals 09_clock_tree placement 10
report_clock_figures 09_clock_tree
report_tree final

save_stage 09_clock_tree
