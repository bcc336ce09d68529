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

proc arrival {pin} { return [get_property $pin arrival_max_rise] }

proc leaf_groups {} {
    set groups {}
    foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_register_clock==1"] {
        if {[string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        dict lappend groups [get_full_name [get_nets -of_objects $pin]] [arrival $pin]
    }
    return $groups
}

proc report_leaves {when} {
    set arrivals [lsort -real [concat {*}[dict values [leaf_groups]]]]
    set ::mean_arrival [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "register clock arrival %s: %.3f to %.3f ns, spread %.3f, mean %.3f" $when \
        [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] $::mean_arrival]
    return [lindex $arrivals end]
}

# Early leaf groups
# A group whose mean arrival is more than clock_leaf_spread ahead of the latest leaf gets buffers
# ahead of its leaf driver. They are drawn in odb: the resizer's insert_buffer stopped the
# session with signal 8 once global route had run.
set latest [report_leaves "before"]
set earliest_allowed [expr {$latest - $clock_leaf_spread}]
set buffer_master [[ord::get_db] findMaster $clock_gate_buffer]
set delay_buffers 0
dict for {net_name values} [leaf_groups] {
    set mean [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}]
    if {$mean >= $earliest_allowed} continue
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net_name] -filter "direction==output"]]
    set master [get_property $driver ref_name]
    if {$master eq $clock_gate_cell} {
        set input [sta::sta_to_db_pin [get_pins -of_objects $driver -filter "lib_pin_name==CLK"]]
    } elseif {[string match sg13g2_buf* $master]} {
        set input [sta::sta_to_db_pin [get_pins -of_objects $driver -filter "lib_pin_name==A"]]
    } else {
        continue
    }
    lassign [[$input getInst] getLocation] x y
    set steps [expr {int(ceil(($earliest_allowed - $mean) / $clock_gate_step))}]
    for {set step 0} {$step < $steps} {incr step} {
        set buffer [odb::dbInst_create $block $buffer_master clock_leaf_delay_$delay_buffers]
        set net [odb::dbNet_create $block clock_leaf_delay_net_$delay_buffers]
        $net setSigType CLOCK
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [$input getNet]
        $input disconnect
        $input connect $net
        [$buffer findITerm X] connect $net
        set input [$buffer findITerm A]
        incr delay_buffers
    }
}
global_connect
detailed_placement
puts "delay buffers ahead of early leaf groups: $delay_buffers"

global_route -congestion_iterations 100
estimate_parasitics -global_routing
report_leaves "after the delay buffers"

# SRAM clock buffers
# A buffer outside the window moves to the nearby tree net whose arrival plus the buffer's own
# delay comes closest to the target. The new wire is known only once routed, so a move that ends
# farther from the target than before is taken back.
set target [expr {$mean_arrival - $sram_clock_lead}]
proc sram_offset {buffer} {
    set output [get_pins -of_objects $buffer -filter "lib_pin_name==X"]
    set sram_pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"]
    return [expr {[arrival [lindex $sram_pin 0]] - $::mean_arrival}]
}

set tree_outputs [get_pins -of_objects [get_nets -quiet {clknet_* clock_leaf_net* clock_gate_delay_net*}] -filter "direction==output"]
set moved {}
global_route -start_incremental
foreach buffer [get_cells sram_clock_buffer_*] {
    set offset [sram_offset $buffer]
    if {abs($offset + $sram_clock_lead) <= $sram_clock_tolerance} {
        puts [format "%-24s offset %+.3f ns, stays" [get_full_name $buffer] $offset]
        continue
    }
    set input [get_pins -of_objects $buffer -filter "lib_pin_name==A"]
    set output [get_pins -of_objects $buffer -filter "lib_pin_name==X"]
    set delay [expr {$offset + $mean_arrival - [arrival $input]}]
    set db_input [sta::sta_to_db_pin $input]
    lassign [[$db_input getInst] getLocation] x y
    set best ""
    foreach candidate $tree_outputs {
        set net [get_nets -of_objects $candidate]
        if {[llength [get_pins -of_objects $net -filter "direction==input"]] >= $clock_cluster_size} continue
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $candidate]] getLocation] cx cy
        set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
        if {$distance > $sram_clock_reach} continue
        set cost [expr {abs([arrival $candidate] + $delay - $target) + 0.001 * $distance}]
        if {$best eq "" || $cost < $best_cost} {
            set best [$block findNet [get_full_name $net]]
            set best_cost $cost
        }
    }
    if {$best eq "" || $best eq [$db_input getNet]} {
        puts [format "%-24s offset %+.3f ns, no better net within reach" [get_full_name $buffer] $offset]
        continue
    }
    lappend moved [list $buffer $db_input [$db_input getNet] $offset]
    $db_input disconnect
    $db_input connect $best
}
global_route -end_incremental
estimate_parasitics -global_routing

set restored 0
global_route -start_incremental
foreach move $moved {
    lassign $move buffer db_input old_net old_offset
    set offset [sram_offset $buffer]
    if {abs($offset + $sram_clock_lead) < abs($old_offset + $sram_clock_lead)} {
        puts [format "%-24s offset %+.3f ns, moved to %s (was %+.3f)" [get_full_name $buffer] $offset \
            [[$db_input getNet] getName] $old_offset]
        continue
    }
    puts [format "%-24s offset %+.3f ns on %s, back to %s (%+.3f)" [get_full_name $buffer] $offset \
        [[$db_input getNet] getName] [$old_net getName] $old_offset]
    $db_input disconnect
    $db_input connect $old_net
    incr restored
}
global_route -end_incremental
estimate_parasitics -global_routing
puts "SRAM clock buffers moved: [expr {[llength $moved] - $restored}], taken back: $restored"
foreach buffer [get_cells sram_clock_buffer_*] {
    puts [format "%-24s final offset %+.3f ns" [get_full_name $buffer] [sram_offset $buffer]]
}
report_stage 10_clock_balance

save_stage 10_clock_balance
