// One target channel. Control, delay line, table and BIST collars run on the
// ungated clock, and the oscillator's lookup, the mixer and the gain sit behind
// the channel's clock gate.
module drfm_channel (
  input  logic clk,
  input  logic core_reset,
  input  logic scan_en,

  // chirp tree and frame walk
  input  logic branch,
  input  logic bist_busy,
  input  logic run,
  input  logic [7:0] frame_last,
  input  logic frame_restart,
  output logic [7:0] entry_index,
  output logic frame_restart_pending,

  // sample path, stage 4 in and stage 13 out
  input  logic [29:0] sample_word,
  output logic [15:0] echo_i,
  output logic [15:0] echo_q,
  output logic contribute,

  // host table access
  input  logic table_grant,
  input  logic table_selected,
  input  logic table_write,
  input  logic [7:0] table_index,
  input  logic [63:0] table_write_data,
  output logic [63:0] table_read_data,
  output logic table_read_valid,

  // status
  output logic channel_on,
  output logic channel_muted,
  output logic flag_error,

  // BIST
  input  logic delay_bist_enable,
  input  logic table_bist_enable,
  input  logic delay_bist_access,
  input  logic table_bist_access,
  input  logic bist_write,
  input  logic [8:0] bist_address,
  input  logic bist_data,
  input  logic bist_expect,
  input  logic bist_clear,
  output logic bist_fail_delay,
  output logic bist_fail_table
);

  // entry bit 11 is reserved, and the stored valid bit is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] entry_word;
  logic [19:0] committed_offset_increment;
  logic [19:0] committed_doppler_increment;
  logic lane_run;
  logic [31:0] line_word;
  /* verilator lint_on UNUSEDSIGNAL */

  logic gated_clk;
  logic gate_enable;

  logic table_access;
  logic table_write_enable;
  logic [7:0] table_address;

  logic [8:0] write_address;
  logic [8:0] read_address;

  logic commit;
  logic [11:0] gain;
  logic signed [14:0] cosine;
  logic signed [15:0] sine_minus_cosine;
  logic signed [15:0] cosine_plus_sine;
  logic signed [15:0] mixed_i;
  logic signed [15:0] mixed_q;

  drfm_channel_control u_channel_control (
    .clk(clk),
    .core_reset(core_reset),
    .branch(branch),
    .bist_busy(bist_busy),
    .run(lane_run),
    .frame_last(frame_last),
    .frame_restart(frame_restart),
    .entry_index(entry_index),
    .frame_restart_pending(frame_restart_pending),
    .table_grant(table_grant),
    .table_selected(table_selected),
    .table_write(table_write),
    .table_index(table_index),
    .entry_delay(entry_word[8:0]),
    .entry_on(entry_word[9]),
    .entry_mode(entry_word[10]),
    .entry_gain(entry_word[23:12]),
    .table_access(table_access),
    .table_write_enable(table_write_enable),
    .table_address(table_address),
    .host_read_valid(table_read_valid),
    .commit(commit),
    .gain(gain),
    .chirp_returned(line_word[29]),
    .write_address(write_address),
    .read_address(read_address),
    .contribute(contribute),
    .gate_enable(gate_enable),
    .channel_on(channel_on),
    .channel_muted(channel_muted),
    .flag_error(flag_error)
  );

  drfm_delay_ram u_delay_ram (
    .clk(clk),
    .core_reset(core_reset),
    .line_hold(bist_busy),
    .write_address(write_address),
    .read_address(read_address),
    .write_word(sample_word),
    .read_word(line_word),
    .bist_enable(delay_bist_enable),
    .bist_access(delay_bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail_delay)
  );

  drfm_table_ram u_table_ram (
    .clk(clk),
    .core_reset(core_reset),
    .access(table_access),
    .write(table_write_enable),
    .address(table_address),
    .write_data(table_write_data),
    .read_data(entry_word),
    .bist_enable(table_bist_enable),
    .bist_access(table_bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address[7:0]),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail_table)
  );

  assign table_read_data = entry_word & {64{table_read_valid}};

  // gated datapath
  drfm_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // RUN is copied beside each lane, because the register file sits in the south
  // strip and the commit logic of every lane reads it.
  (* keep *)
  always_ff @(posedge clk) begin
    if (core_reset) begin
      lane_run <= 1'b0;
    end else begin
      lane_run <= run;
    end
  end

  // A commit with RUN clear loads zero increments, so that a table that was
  // never loaded leaves no random Doppler phase behind.
  assign committed_offset_increment = lane_run ? entry_word[43:24] : 20'd0;
  assign committed_doppler_increment = lane_run ? entry_word[63:44] : 20'd0;

  drfm_oscillator u_oscillator (
    .clk(clk),
    .gated_clk(gated_clk),
    .core_reset(core_reset),
    .commit(commit),
    .entry_offset_increment(committed_offset_increment),
    .entry_doppler_increment(committed_doppler_increment),
    .cosine(cosine),
    .sine_minus_cosine(sine_minus_cosine),
    .cosine_plus_sine(cosine_plus_sine)
  );

  drfm_mixer u_mixer (
    .gated_clk(gated_clk),
    .sample_i(line_word[13:0]),
    .sample_q(line_word[27:14]),
    .cosine(cosine),
    .sine_minus_cosine(sine_minus_cosine),
    .cosine_plus_sine(cosine_plus_sine),
    .mixed_i(mixed_i),
    .mixed_q(mixed_q)
  );

  drfm_gain u_gain (
    .gated_clk(gated_clk),
    .gain(gain),
    .mixed_i(mixed_i),
    .mixed_q(mixed_q),
    .echo_i(echo_i),
    .echo_q(echo_q)
  );

endmodule
