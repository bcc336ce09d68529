// Configuration front end: reset synchronizers, framing, crossing FIFOs, parser
// and register file. Both reset ports are synchronized into both domains. The
// cfg_clk side of both FIFOs is reset by either cfg_clk copy, and the clk side by
// either clk copy and then held until the cfg_clk side has been through its
// reset as well, so that the two sides of each FIFO always overlap in reset.
module drfm_config #(
  parameter int CHANNELS = 5
) (
  input  logic clk,
  input  logic cfg_clk,
  input  logic rst_n,
  input  logic cfg_rst_n,
  input  logic scan_mode,

  // configuration stream
  input  logic [31:0] cfg_in_data,
  input  logic cfg_in_valid,
  output logic cfg_in_ready,
  output logic [31:0] cfg_out_data,
  output logic cfg_out_valid,
  input  logic cfg_out_ready,

  // registers to the core
  output logic core_reset,
  output logic run,
  output logic [7:0] frame_last,
  output logic frame_restart,
  output logic corr_apply,
  output logic bist_start,
  output logic [11:0] dc_i,
  output logic [11:0] dc_q,
  output logic [15:0] gain_i,
  output logic [15:0] gain_q,
  output logic [15:0] phase,

  // core status
  input  logic frame_restart_pending,
  input  logic corr_apply_pending,
  input  logic [CHANNELS-1:0] flag_error,
  input  logic [CHANNELS-1:0] channel_on,
  input  logic [CHANNELS-1:0] channel_muted,
  input  logic [7:0] entry_index,
  input  logic bist_busy,
  input  logic bist_done,
  input  logic [CHANNELS-1:0] bist_fail_delay,
  input  logic [CHANNELS-1:0] bist_fail_table,

  // table access
  output logic table_request,
  output logic table_write,
  output logic [CHANNELS-1:0] table_mask,
  output logic [7:0] table_index,
  output logic [64*CHANNELS-1:0] table_write_data,
  input  logic table_grant,
  input  logic [63:0] table_read_data,
  input  logic table_read_valid
);

  logic config_reset;
  logic core_reset_cfg;
  logic config_reset_cfg;
  logic cfg_side_reset;
  logic cfg_side_reset_held;
  logic cfg_side_reset_synced;
  logic clk_local_reset;
  logic cfg_side_wait;
  logic cfg_side_seen;
  logic clk_side_reset;

  logic [31:0] request_push_data;
  logic request_push;
  logic [3:0] request_level;
  logic [31:0] request_word;
  logic request_valid;
  logic request_ready;

  logic [31:0] response_push_data;
  logic response_push;
  logic response_full;
  logic [31:0] response_word;
  logic response_valid;
  logic response_ready;

  logic register_write;
  logic [7:0] register_write_address;
  logic [31:0] register_write_data;
  logic [7:0] register_read_address;
  logic [31:0] register_read_data;
  logic packet_error;

  // reset synchronizers
  drfm_reset_sync u_rst_n_sync_clk (
    .clock(clk),
    .reset_n(rst_n),
    .scan_mode(scan_mode),
    .reset(core_reset)
  );

  drfm_reset_sync u_cfg_rst_n_sync_clk (
    .clock(clk),
    .reset_n(cfg_rst_n),
    .scan_mode(scan_mode),
    .reset(config_reset)
  );

  drfm_reset_sync u_rst_n_sync_cfg_clk (
    .clock(cfg_clk),
    .reset_n(rst_n),
    .scan_mode(scan_mode),
    .reset(core_reset_cfg)
  );

  drfm_reset_sync u_cfg_rst_n_sync_cfg_clk (
    .clock(cfg_clk),
    .reset_n(cfg_rst_n),
    .scan_mode(scan_mode),
    .reset(config_reset_cfg)
  );

  // cfg_clk side reset
  assign cfg_side_reset = core_reset_cfg || config_reset_cfg;

  always_ff @(posedge cfg_clk) begin
    cfg_side_reset_held <= cfg_side_reset;
  end

  // The clk copies assert no later than the cfg_clk copies, but a short pulse
  // can release them before the cfg_clk side has asserted at all. The clk side
  // therefore stays in reset until it has seen the cfg_clk side enter reset and
  // leave it again, to avoid reading a write pointer from before the reset.
  drfm_sync_bit u_cfg_side_reset_sync (
    .clock(clk),
    .reset(1'b0),
    .data_in(cfg_side_reset_held),
    .data_out(cfg_side_reset_synced)
  );

  assign clk_local_reset = core_reset || config_reset;

  always_ff @(posedge clk) begin
    if (clk_local_reset) begin
      cfg_side_wait <= 1'b1;
      cfg_side_seen <= 1'b0;
    end else if (cfg_side_reset_synced) begin
      cfg_side_seen <= 1'b1;
    end else if (cfg_side_seen) begin
      cfg_side_wait <= 1'b0;
    end
  end

  assign clk_side_reset = clk_local_reset || cfg_side_wait;

  // framing
  drfm_framing u_framing (
    .cfg_clk(cfg_clk),
    .config_reset(config_reset_cfg),
    .side_reset(cfg_side_reset),
    .cfg_in_data(cfg_in_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .request_data(request_push_data),
    .request_valid(request_push),
    .request_level(request_level),
    .response_data(response_word),
    .response_valid(response_valid),
    .response_ready(response_ready)
  );

  // crossing FIFOs
  drfm_async_fifo #(
    .WIDTH(32),
    .ADDRESS_BITS(drfm_pkg::FIFO_ADDRESS_BITS)
  ) u_request_fifo (
    .write_clock(cfg_clk),
    .write_reset(cfg_side_reset),
    .write_valid(request_push),
    .write_data(request_push_data),
    .write_level(request_level),
    .write_full(),
    .read_clock(clk),
    .read_reset(clk_side_reset),
    .read_data(request_word),
    .read_valid(request_valid),
    .read_ready(request_ready)
  );

  drfm_async_fifo #(
    .WIDTH(32),
    .ADDRESS_BITS(drfm_pkg::FIFO_ADDRESS_BITS)
  ) u_response_fifo (
    .write_clock(clk),
    .write_reset(clk_side_reset),
    .write_valid(response_push),
    .write_data(response_push_data),
    .write_level(),
    .write_full(response_full),
    .read_clock(cfg_clk),
    .read_reset(cfg_side_reset),
    .read_data(response_word),
    .read_valid(response_valid),
    .read_ready(response_ready)
  );

  // parser
  drfm_packet_parser #(
    .CHANNELS(CHANNELS)
  ) u_parser (
    .clk(clk),
    .reset(clk_side_reset),
    .request_data(request_word),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .response_data(response_push_data),
    .response_valid(response_push),
    .response_full(response_full),
    .register_write(register_write),
    .register_write_address(register_write_address),
    .register_write_data(register_write_data),
    .register_read_address(register_read_address),
    .register_read_data(register_read_data),
    .packet_error(packet_error),
    .table_request(table_request),
    .table_write(table_write),
    .table_mask(table_mask),
    .table_index(table_index),
    .table_write_data(table_write_data),
    .table_grant(table_grant),
    .table_read_data(table_read_data),
    .table_read_valid(table_read_valid)
  );

  // registers
  drfm_register_file #(
    .CHANNELS(CHANNELS)
  ) u_registers (
    .clk(clk),
    .reset(core_reset),
    .write_enable(register_write),
    .write_address(register_write_address),
    .write_data(register_write_data),
    .read_address(register_read_address),
    .read_data(register_read_data),
    .packet_error_set(packet_error),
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
    .bist_fail_table(bist_fail_table)
  );

endmodule
