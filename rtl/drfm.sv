// Chemnitz-DRFM echo generator, top level
module drfm #(
  parameter int CHANNELS = 5
) (
  // core clock and ADC, west edge
  input  logic clk,
  input  logic rst_n,
  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,
  input  logic adc_valid,
  input  logic adc_chirp,

  // DAC, east edge
  output logic [15:0] dac_i,
  output logic [15:0] dac_q,
  output logic dac_valid,

  // configuration stream, south edge
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic [31:0] cfg_in_data,
  input  logic cfg_in_valid,
  output logic cfg_in_ready,
  output logic [31:0] cfg_out_data,
  output logic cfg_out_valid,
  input  logic cfg_out_ready,

  // scan, south edge
  input  logic scan_en,
  input  logic scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0] scan_out
);

  // configuration front end
  logic core_reset;
  logic run;
  logic [7:0] frame_last;
  logic frame_restart;
  logic corr_apply;
  logic bist_start;
  logic [11:0] dc_i;
  logic [11:0] dc_q;
  logic [15:0] gain_i;
  logic [15:0] gain_q;
  logic [15:0] phase;
  logic frame_restart_pending;
  logic corr_apply_pending;
  logic [CHANNELS-1:0] flag_error;
  logic [CHANNELS-1:0] channel_on;
  logic [CHANNELS-1:0] channel_muted;
  logic [7:0] entry_index;
  logic bist_busy;
  logic bist_done;
  logic [CHANNELS-1:0] bist_fail_delay;
  logic [CHANNELS-1:0] bist_fail_table;
  logic table_request;
  logic table_write;
  logic [CHANNELS-1:0] table_mask;
  logic [7:0] table_index;
  logic [64*CHANNELS-1:0] table_write_data;
  logic table_grant;
  logic [63:0] table_read_data;
  logic table_read_valid;

  // sample path
  logic chirp_start;
  logic sample_valid;
  logic [29:0] sample_word;
  logic [CHANNELS-1:0] branch;
  logic entry_read;
  logic [CHANNELS-1:0][15:0] echo_i;
  logic [CHANNELS-1:0][15:0] echo_q;
  logic [CHANNELS-1:0] contribute;

  // per-channel returns
  logic [CHANNELS-1:0][7:0] channel_entry_index;
  logic [CHANNELS-1:0] channel_restart_pending;
  logic [CHANNELS-1:0][63:0] channel_read_data;
  logic [CHANNELS-1:0] channel_read_valid;

  // BIST command
  logic bist_clear;
  logic delay_bist_enable;
  logic table_bist_enable;
  logic delay_bist_access;
  logic table_bist_access;
  logic bist_write;
  logic [8:0] bist_address;
  logic bist_data;
  logic bist_expect;

  drfm_config #(
    .CHANNELS(CHANNELS)
  ) u_config (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .scan_mode(scan_mode),
    .cfg_in_data(cfg_in_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .core_reset(core_reset),
    .run(run),
    .frame_last(frame_last),
    .frame_restart(frame_restart),
    .corr_apply(corr_apply),
    .bist_start(bist_start),
    .dc_i(dc_i),
    .dc_q(dc_q),
    .gain_i(gain_i),
    .gain_q(gain_q),
    .phase(phase),
    .frame_restart_pending(frame_restart_pending),
    .corr_apply_pending(corr_apply_pending),
    .flag_error(flag_error),
    .channel_on(channel_on),
    .channel_muted(channel_muted),
    .entry_index(entry_index),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail_delay(bist_fail_delay),
    .bist_fail_table(bist_fail_table),
    .table_request(table_request),
    .table_write(table_write),
    .table_mask(table_mask),
    .table_index(table_index),
    .table_write_data(table_write_data),
    .table_grant(table_grant),
    .table_read_data(table_read_data),
    .table_read_valid(table_read_valid)
  );

  drfm_input_stage u_input_stage (
    .clk(clk),
    .core_reset(core_reset),
    .adc_i(adc_i),
    .adc_q(adc_q),
    .adc_valid(adc_valid),
    .adc_chirp(adc_chirp),
    .corr_apply(corr_apply),
    .dc_i(dc_i),
    .dc_q(dc_q),
    .gain_i(gain_i),
    .gain_q(gain_q),
    .phase(phase),
    .corr_apply_pending(corr_apply_pending),
    .chirp_start(chirp_start),
    .sample_valid(sample_valid),
    .sample_word(sample_word)
  );

  drfm_chirp_tree #(
    .CHANNELS(CHANNELS)
  ) u_chirp_tree (
    .clk(clk),
    .core_reset(core_reset),
    .chirp_start(chirp_start),
    .branch(branch),
    .entry_read(entry_read)
  );

  // Host table accesses take a cycle without an entry read and without BIST.
  assign table_grant = table_request && !entry_read && !bist_busy;

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_channel
    drfm_channel u_channel (
      .clk(clk),
      .core_reset(core_reset),
      .scan_en(scan_en),
      .branch(branch[ch]),
      .bist_busy(bist_busy),
      .run(run),
      .frame_last(frame_last),
      .frame_restart(frame_restart),
      .entry_index(channel_entry_index[ch]),
      .frame_restart_pending(channel_restart_pending[ch]),
      .sample_word(sample_word),
      .echo_i(echo_i[ch]),
      .echo_q(echo_q[ch]),
      .contribute(contribute[ch]),
      .table_grant(table_grant),
      .table_selected(table_mask[ch]),
      .table_write(table_write),
      .table_index(table_index),
      .table_write_data(table_write_data[64*ch +: 64]),
      .table_read_data(channel_read_data[ch]),
      .table_read_valid(channel_read_valid[ch]),
      .channel_on(channel_on[ch]),
      .channel_muted(channel_muted[ch]),
      .flag_error(flag_error[ch]),
      .delay_bist_enable(delay_bist_enable),
      .table_bist_enable(table_bist_enable),
      .delay_bist_access(delay_bist_access),
      .table_bist_access(table_bist_access),
      .bist_write(bist_write),
      .bist_address(bist_address),
      .bist_data(bist_data),
      .bist_expect(bist_expect),
      .bist_clear(bist_clear),
      .bist_fail_delay(bist_fail_delay[ch]),
      .bist_fail_table(bist_fail_table[ch])
    );
  end

  // Every channel keeps its own copy of the frame walk, and all copies agree.
  assign entry_index = channel_entry_index[0];
  assign frame_restart_pending = channel_restart_pending[0];

  assert property (@(posedge clk) disable iff (core_reset) channel_entry_index == {CHANNELS{channel_entry_index[0]}} && (channel_restart_pending == '0 || channel_restart_pending == '1));

  // Only the channel that was read returns a word, the others return zero.
  always_comb begin
    table_read_data = '0;
    table_read_valid = 1'b0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      table_read_data = table_read_data | channel_read_data[ch];
      table_read_valid = table_read_valid | channel_read_valid[ch];
    end
  end

  drfm_output_sum #(
    .CHANNELS(CHANNELS)
  ) u_output_sum (
    .clk(clk),
    .core_reset(core_reset),
    .echo_i(echo_i),
    .echo_q(echo_q),
    .contribute(contribute),
    .sample_valid(sample_valid),
    .dac_i(dac_i),
    .dac_q(dac_q),
    .dac_valid(dac_valid)
  );

  drfm_bist u_bist (
    .clk(clk),
    .core_reset(core_reset),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_clear(bist_clear),
    .delay_enable(delay_bist_enable),
    .table_enable(table_bist_enable),
    .delay_access(delay_bist_access),
    .table_access(table_bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_expect(bist_expect)
  );

  // the flow stitches the chains
  assign scan_out = '0;

endmodule
