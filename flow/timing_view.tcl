# Liberty view of the final stage (FLOW_VIEW_STAGE) at one corner (FLOW_CORNER), without input drivers
source [file join [file dirname [info script]] setup.tcl]
set corner $::env(FLOW_CORNER)
set views [expr {[info exists ::env(FLOW_VIEWS)] ? $::env(FLOW_VIEWS) : "build/views"}]
set library $views/drfm_$corner.lib
file mkdir $views
read_db [stage_path $::env(FLOW_VIEW_STAGE)]

# The port budgets are read as before the tree, against the clock alone, and the tree is
# propagated here. With the helper's reference register, the model's clock-to-output arcs moved
# by 30 to 70 ps with the register it picked, although the port budgets play no part in them.
extract_routed_parasitics
set ::clock_tree_built 0
set ::flow_test_free 0
set ::timing_view 1
read_sdc constraints/drfm_func.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name drfm_$corner -cell_name drfm $library

# Clock insertion delay from the pin, midway between early and late
foreach clock {clk cfg_clk} {
    puts [format "insertion %s %s: mean register arrival %.3f ns" $corner $clock [mean_clock_arrival $clock]]
}
