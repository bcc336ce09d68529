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
set sta_preset_clr_arcs_enabled 1

# Latest fall at the pin, from an ideal fall at the reset pin
set path [find_timing_paths -path_delay max -fall_from [get_ports cfg_rst_n] -fall_to [get_ports cfg_in_ready] -unconstrained]
if {$path eq ""} {
    puts "FAIL reset ready: no path from cfg_rst_n to cfg_in_ready"
    exit 1
}
report_checks -path_delay max -fall_from [get_ports cfg_rst_n] -fall_to [get_ports cfg_in_ready] -unconstrained -format full
set arrival [get_property [lindex [get_property $path points] end] arrival]
puts [format "FIGURE reset ready: cfg_rst_n falling to cfg_in_ready falling %.3f ns at slow" $arrival]
exit 0
