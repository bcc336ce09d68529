# Targets and sizes that the flow and the floorplan check share

# Design
set flow_sdc constraints/drfm_func.sdc
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
# Flattened names may keep the escape before a bracket
set delay_line_pattern {g_channel\\?\[(\d+)\\?\].*u_delay_ram.*u_macro$}
set table_pattern {g_channel\\?\[(\d+)\\?\].*u_table_ram.*u_macro$}
set channels 5

# Floorplan
# Core size from the measured netlist at 54% utilization:
#   standard cells after scan replacement   935,457 um2 (66,896 cells, buffers removed)
#   tie cells, one for each constant pin     52,900 um2 (7,286 x 7.26 um2)
#   clock tree and repair, 15%              148,254 um2
#   SRAMs, 5 x (150,650 + 93,181)         1,219,153 um2
#   total                                 2,355,764 um2, / 0.54 = 4,362,526 um2
# At 1.6 to 1 that is 2,642 x 1,651 um. The width is a multiple of 2.4 um, so that the site
# (0.48) and a twentieth of it (the stripe pitch) lie on the grid, and the height is 437 rows.
set utilization_target 54.0
set core_width 2640.0
set core_height 1651.86
set core_margin_x 10.08
set core_margin_y 11.34
set south_strip 41.58
# The delay lines end west of the second tap stripe pair, so that the pair stands over the mixer
# cluster's rows and feeds them directly.
set west_column 84.0
set east_column 120.0
set pin_edge_halo 40.0
set side_halo 10.0
set row_height 3.78
set site_width 0.48

# Pins by side
set pin_sides {
    west  {clk rst_n adc_i* adc_q* adc_valid adc_chirp}
    east  {dac_i* dac_q* dac_valid}
    south {cfg_clk cfg_rst_n cfg_in_* cfg_out_* scan_en scan_mode scan_in* scan_out*}
}

# Scan
set scan_flop sg13g2_sdfrbpq_1
set scan_chains {clk 8 cfg_clk 1}
set synchronizer_first_stage {first_stage}

# Routing
set signal_layers Metal2-Metal5
# Clock nets route on Metal4 (vertical) and Metal5 (horizontal), at a quarter of Metal2's resistance
# per micron. On the lower layers the planned tree's long
# branches, driven by buf_8, spread by -0.33 to +0.57 ns at slow on global-route parasitics
# where placement estimates had shown -0.14 to +0.30. Both layers had more than 80% of their
# tracks free in release 1.0. Placement estimates of clock wires take the two layers' mean.
set clock_layers Metal4-Metal5
set clock_wire_layers {Metal4 Metal5}
set lowest_signal_layer Metal1
set highest_signal_layer Metal5
set supply_layers {Metal1 Metal4 Metal5 TopMetal1}
# Metal3 keeps 40% in reserve rather than 50%. Global route ended one or two horizontal tracks
# short in 47 gcells at the scenario tables' west corners, where a TopMetal1 stripe pair dropped a
# via stack onto every rail of the band that all the lane's east-west traffic passes (run 12).
set layer_adjustments {Metal2 0.65 Metal3 0.4 Metal4 0.15 Metal5 0.1}
set antenna_diode sg13g2_antennanp
# Extracted capacitance at each corner, maximum RC at slow and minimum at fast
set rc_corner_scale {slow 1.12 typical 1.0 fast 0.88}

# Estimate corrections (pF/um, kOhm a cut, typical). The platform gives Metal5 0.086 fF/um and
# each via 2 ohm. On run 20's routed clock tree the extraction found 0.155 fF/um on Metal5, as on
# Metal4, once the wires have neighbours, and the LEF gives Via1 to Via4 20 ohm. With the
# platform's values, global route read the register spread as 0.524 ns at slow and the routed tree
# had 0.761; on the same guides these two corrections read 0.730.
set estimate_layer_capacitance {Metal5 1.55e-4}
set estimate_vias {Via1 Via2 Via3 Via4}
set estimate_via_resistance 20e-3
set route_threads 8
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}

# Power grid
set tap_stripes 5
set tap_stripe_width 12.0
set tap_stripe_spacing 4.0
set stripe_clearance 24.0
set core_strap_width 2.0
set core_strap_pitch 60.48
set sram_strap_width 2.0
set sram_strap_pitch 30.0

# Placement
set placement_density 0.60

# Clock tree (specification, clock tree): the root buffer at the pin, an H-tree with repeaters at
# most clock_buffer_distance apart, leaf clusters of 8 registers within 60 um, and each level
# sized to the smallest buffer that keeps its slew aim at slow
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8}
set clock_cluster_size 8
set clock_leaf_buffer sg13g2_buf_4
set clock_cluster_diameter 60
set clock_buffer_distance 250
set clock_leaf_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_upper_sizes {sg13g2_buf_8 sg13g2_buf_16}
set clock_leaf_slew 0.18
set clock_upper_slew 0.15
set sram_clock_lead 0.5
# An SRAM clock branch taps a free tree net within this reach, through at most this many delay
# buffers ahead of its SRAM clock buffer; a tap farther than sram_clock_tap_distance gets a
# buffer of its own beside it. The delay lines at the west column's two ends found no free tree
# net early enough within 800 um (the earliest arrived 0.17 ns after the tap they needed).
set sram_clock_reach 1500.0
set sram_clock_chain 12
set sram_clock_tap_distance 300.0
set sram_clock_margin 0.2
# Leaf groups whose mean lies more than this share of the skew budget ahead of the latest leaf, at
# either corner, get delay buffers
set clock_leaf_aim 0.7
# Leaf groups whose mean lies more than this share of the skew budget after the mean, at either
# corner, move one level up the tree
set clock_promote_aim 0.2
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_buffer sg13g2_buf_2
set clock_gate_step 0.12
set sram_clock_buffer sg13g2_buf_8
set sram_clock_buffer_delay 0.15
set hold_margin 0.1
