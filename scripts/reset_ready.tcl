# Delay from the fall of cfg_rst_n to the fall of cfg_in_ready, for the integration notes
# (a measurement). The path runs through the asynchronous clears of the synchronizer's second
# flip-flop and of the ready register, which timing leaves out by default, so they are enabled here.
set database [expr {[info exists ::env(RESET_READY_DATABASE)] ? $::env(RESET_READY_DATABASE) : "build/eco/16_release.odb"}]
set view_folder [expr {[info exists ::env(RESET_READY_VIEWS)] ? $::env(RESET_READY_VIEWS) : "build/eco/views"}]

set ::env(FLOW_CORNER) slow
foreach path [list $database $view_folder/drfm_slow.spef] {
    if {![file exists $path]} {
        puts "FAIL inputs: no $path"
        exit 1
    }
}
if {![info exists ::env(FLOW_OUT)]} { set ::env(FLOW_OUT) [file dirname $database] }
source flow/setup.tcl
read_db $database
read_spef $view_folder/drfm_slow.spef
set ::clock_tree_built 1
set ::flow_test_free 0
read_sdc constraints/drfm_func.sdc
set_propagated_clock [all_clocks]
sta::set_preset_clr_arcs_enabled 1

# Latest change at the pin, from an ideal edge at the reset pin
set path [find_timing_paths -path_delay max -from [get_ports cfg_rst_n] -to [get_ports cfg_in_ready] -unconstrained]
if {$path eq ""} {
    puts "FAIL reset ready: no path from cfg_rst_n to cfg_in_ready"
    exit 1
}
# The path's own properties crash the timer with these arcs enabled, so the report is read instead
sta::redirect_string_begin
report_checks -path_delay max -from [get_ports cfg_rst_n] -to [get_ports cfg_in_ready] -unconstrained -format full
set report [sta::redirect_string_end]
puts $report
if {![regexp {([-0-9.]+)\s+data arrival time} $report -> arrival]} {
    puts "FAIL reset ready: no data arrival time in the report"
    exit 1
}
puts [format "FIGURE reset ready: cfg_rst_n to cfg_in_ready %.3f ns at slow" $arrival]
exit 0
