# Clock leaves and SRAM clocks balanced again on global-route parasitics
source [file join [file dirname [info script]] setup.tcl]
set clock_tree_built 1
load_stage 09_clock_tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The tree was balanced on placement estimates, which don't see its nets detour round the
# scenario tables. On run 12's routed tree the register leaves spread over 1.03 ns at slow, and
# six of the ten SRAM clocks had left their window, on tree nets of up to 2 mm for a 0.7 mm box.
# Global route shows the detours, so the balance is redone on its parasitics.
global_route -congestion_iterations 100
estimate_parasitics -global_routing
source $flow_dir/clock_lib.tcl

# Arrivals at slow and at fast, each corner in a session of its own, on global-route parasitics
corner_arrivals 10_routed global_routing 10
report_clock_figures 10_clock_balance_before

# Early leaf groups
set delay_buffers [delay_early_leaves balance]
global_connect
detailed_placement
puts "delay buffers ahead of early leaf groups: $delay_buffers"

global_route -congestion_iterations 100
estimate_parasitics -global_routing
corner_arrivals 10_delayed global_routing 10
report_clock_figures 10_clock_balance_delayed

# SRAM clock buffers
# An SRAM clock is judged by its place in both windows, the nearer edge's distance as a share of
# the window's width. One within sram_clock_margin of an edge moves to the tree net within reach
# whose arrival plus the buffer's own delay at each corner puts it deepest into both windows. The
# new wire is known only once routed, so a move that ends nearer an edge is taken back.
set tree_outputs {}
foreach iterm [free_tree_outputs [$block findNet clk]] {
    if {![dict exists $arrivals slow [pin_name $iterm]]} continue
    set loads 0
    foreach load [[$iterm getNet] getITerms] { if {[$load isInputSignal]} { incr loads } }
    if {$loads >= $clock_cluster_size} continue
    lappend tree_outputs $iterm
}
set moved {}
# In name order: a handle's text gives the object's address, so a list sorted by handles came in
# an order that changed with the environment's size, and so did the routed result
set sram_buffers {}
foreach inst [$block getInsts] {
    if {[string match sram_clock_buffer_* [$inst getName]]} { lappend sram_buffers [list [$inst getName] $inst] }
}
global_route -start_incremental
foreach buffer [lmap pair [lsort -dictionary -index 0 $sram_buffers] { lindex $pair 1 }] {
    set margin [sram_margin $buffer]
    set input [sram_branch_input $buffer]
    if {$margin >= $sram_clock_margin} {
        puts [format "%-24s margin %.2f, stays" [$buffer getName] $margin]
        continue
    }
    set delays [dict create]
    foreach corner {slow fast} {
        dict set delays $corner [expr {[sram_offset $buffer $corner] + [corner_mean $corner] - [corner_arrival $corner [pin_name $input]]}]
    }
    lassign [$buffer getLocation] x y
    set best ""
    foreach candidate $tree_outputs {
        lassign [[$candidate getInst] getLocation] cx cy
        set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
        if {$distance > $sram_clock_reach} continue
        set worst 0.0
        foreach corner {slow fast} {
            lassign [sram_window $corner] earliest latest
            set offset [expr {[corner_arrival $corner [pin_name $candidate]] + [dict get $delays $corner] - [corner_mean $corner]}]
            set worst [expr {max($worst, abs($offset - ($earliest + $latest) / 2.0) / ($latest - $earliest))}]
        }
        set cost [expr {$worst + 0.001 * $distance}]
        if {$best eq "" || $cost < $best_cost} {
            set best [$candidate getNet]
            set best_cost $cost
        }
    }
    if {$best eq "" || $best eq [$input getNet]} {
        puts [format "%-24s margin %.2f, no better net within reach" [$buffer getName] $margin]
        continue
    }
    lappend moved [list $buffer [$input getNet] $margin]
    $input disconnect
    $input connect $best
}
global_route -end_incremental
estimate_parasitics -global_routing
if {[llength $moved]} {
    corner_arrivals 10_moved global_routing 10
    set restored 0
    global_route -start_incremental
    foreach move $moved {
        lassign $move buffer old_net old_margin
        set input [sram_branch_input $buffer]
        set margin [sram_margin $buffer]
        if {$margin > $old_margin} {
            puts [format "%-24s margin %.2f, moved to %s (was %.2f)" [$buffer getName] $margin [[$input getNet] getName] $old_margin]
            continue
        }
        puts [format "%-24s margin %.2f on %s, back to %s (%.2f)" [$buffer getName] $margin \
            [[$input getNet] getName] [$old_net getName] $old_margin]
        $input disconnect
        $input connect $old_net
        incr restored
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts "SRAM clock buffers moved: [expr {[llength $moved] - $restored}], taken back: $restored"
}
corner_arrivals 10_clock_balance global_routing 10
report_clock_figures 10_clock_balance
report_stage 10_clock_balance

save_stage 10_clock_balance
