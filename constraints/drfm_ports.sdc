# drfm clocks, port budgets and crossings for both modes

# Core clock, west edge
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Configuration clock, south edge
create_clock -name cfg_clk -period $config_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.5 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# The flow leaves them free (flow_test_free), so that repair buffers the scan enable tree and
# the shift paths get hold repair. Sign-off holds them in each mode.
if {![info exists ::flow_test_free] || !$::flow_test_free} {
    # Scan enable and test mode are static in each mode: both low in functional mode, both high
    # while shifting, where the clock gates open and the reset synchronizers hand over to the port.
    set_case_analysis $test_mode [get_ports scan_en]
    # Test mode follows scan enable, see above.
    set_case_analysis $test_mode [get_ports scan_mode]
} else {
    # With test mode free, the reset synchronizers' bypass joins the reset ports to cfg_in_ready and
    # cfg_out_valid. That path exists only while shifting, where the shift bounds hold it.
    set_false_path -from [get_ports {rst_n cfg_rst_n}] -to [get_ports {cfg_in_ready cfg_out_valid}]
}

# Drivers and loads
# A timing view leaves the drivers out, or write_timing_model counts them into every arc
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.015 [all_outputs]
set_max_fanout 8 [current_design]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set config_edge [at_mean_arrival cfg_clk]

if {!$test_mode} {
    # ADC samples, west edge
    set adc_inputs [get_ports {adc_i* adc_q* adc_valid adc_chirp}]
    set_input_delay {*}$core_edge -max 3.3 $adc_inputs
    set_input_delay {*}$core_edge -min 0.0 $adc_inputs

    # DAC samples, east edge
    set dac_outputs [get_ports {dac_i* dac_q* dac_valid}]
    set_output_delay {*}$core_edge -max 3.75 $dac_outputs
    set_output_delay {*}$core_edge -min 0.0 $dac_outputs

    # Configuration stream, south edge
    set config_inputs [get_ports {cfg_in_data* cfg_in_valid cfg_out_ready}]
    set_input_delay {*}$config_edge -max 8.3 $config_inputs
    set_input_delay {*}$config_edge -min 0.0 $config_inputs
    set config_outputs [get_ports {cfg_in_ready cfg_out_data* cfg_out_valid}]
    set_output_delay {*}$config_edge -max 9.2 $config_outputs
    set_output_delay {*}$config_edge -min 0.0 $config_outputs

    # Scan ports carry nothing in functional mode
    # Scan ports are not used in functional mode, so they are bounded by one core period.
    set_max_delay -ignore_clock_latency $core_period -from [get_ports scan_in*]
    # The scan outputs take the same bound.
    set_max_delay -ignore_clock_latency $core_period -to [get_ports scan_out*]
    # Unused scan inputs have no hold requirement in functional mode.
    set_false_path -hold -from [get_ports scan_in*]
    # Unused scan outputs have no hold requirement in functional mode.
    set_false_path -hold -to [get_ports scan_out*]
} else {
    # Scan chains, south edge, 40% of the period: chains 0 to 7 on clk, chain 8 on cfg_clk
    set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
    set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
    set_input_delay {*}$core_edge -max [expr {0.4 * $core_period}] $core_scan_inputs
    set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
    set_output_delay {*}$core_edge -max [expr {0.4 * $core_period}] $core_scan_outputs
    set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
    set_input_delay {*}$config_edge -max [expr {0.4 * $config_period}] [get_ports {scan_in[8]}]
    set_input_delay {*}$config_edge -min 0.0 [get_ports {scan_in[8]}]
    set_output_delay {*}$config_edge -max [expr {0.4 * $config_period}] [get_ports {scan_out[8]}]
    set_output_delay {*}$config_edge -min 0.0 [get_ports {scan_out[8]}]

    # Functional ports carry nothing while shifting
    set data_inputs [get_ports {adc_i* adc_q* adc_valid adc_chirp cfg_in_data* cfg_in_valid cfg_out_ready}]
    set data_outputs [get_ports {dac_i* dac_q* dac_valid cfg_in_ready cfg_out_data* cfg_out_valid}]
    # Functional inputs are not captured while shifting, so they are bounded by one shift period.
    set_max_delay -ignore_clock_latency $core_period -from $data_inputs
    # Functional outputs take the same bound while shifting.
    set_max_delay -ignore_clock_latency $core_period -to $data_outputs
    # Functional inputs have no hold requirement while shifting.
    set_false_path -hold -from $data_inputs
    # Functional outputs have no hold requirement while shifting.
    set_false_path -hold -to $data_outputs
}

# Resets
# Both reset ports are asynchronous to every clock. They reach the reset synchronizers and, with
# test mode high, the synchronous resets directly.
# Asynchronous reset inputs are bounded by one core period from the pin.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n cfg_rst_n}]
# Asynchronous reset inputs have no hold requirement.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Crossings between clk and cfg_clk
# The clocks are asynchronous. Every path between them ends in a two-flop synchronizer or carries
# FIFO words that the synchronized Gray pointers qualify.
# Crossings from clk to cfg_clk are bounded by one core period without clock latency.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks cfg_clk]
# Crossings from cfg_clk to clk take the same bound.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks cfg_clk] -to [get_clocks clk]
# Hold between the unrelated clocks has no meaning, the synchronizers absorb any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# Hold from cfg_clk to clk, as above.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
