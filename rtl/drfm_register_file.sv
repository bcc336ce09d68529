// Register file on the core clock.
// Writes from the parser take effect at the edge that ends their cycle, and the
// three command bits leave as one-cycle pulses. Reads fold each pulse still in
// flight into the status it will cause, so that a read right behind a write
// already sees the write's effect.
module drfm_register_file #(
  parameter int CHANNELS = 5
) (
  input  logic clk,
  input  logic reset,

  // parser access
  input  logic write_enable,
  input  logic [7:0] write_address,
  input  logic [31:0] write_data,
  input  logic [7:0] read_address,
  output logic [31:0] read_data,
  input  logic packet_error_set,

  // control and staged correction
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
  input  logic [CHANNELS-1:0] bist_fail_table
);

  import drfm_pkg::*;

  logic [CHANNELS-1:0] flag_error_sticky;
  logic packet_error_sticky;
  logic write_ctrl;
  logic write_status;
  logic start_allowed;
  logic restart_in_flight;
  logic [CHANNELS-1:0] fail_delay_seen;
  logic [CHANNELS-1:0] fail_table_seen;

  assign write_ctrl = write_enable && write_address == ADDRESS_CTRL;
  assign write_status = write_enable && write_address == ADDRESS_STATUS;
  assign start_allowed = write_enable && write_address == ADDRESS_BIST_CTRL && write_data[0] && !bist_busy && !bist_start;

  // control and staged values
  always_ff @(posedge clk) begin
    if (reset) begin
      run <= 1'b0;
      frame_last <= FRAME_LAST_RESET;
      dc_i <= 12'd0;
      dc_q <= 12'd0;
      gain_i <= GAIN_RESET;
      gain_q <= GAIN_RESET;
      phase <= 16'd0;
    end else begin
      if (start_allowed) begin
        run <= 1'b0;
      end else if (write_ctrl) begin
        run <= write_data[0];
      end
      if (write_enable) begin
        case (write_address)
          ADDRESS_FRAME_LAST: frame_last <= write_data[7:0];
          ADDRESS_DC_I: dc_i <= write_data[11:0];
          ADDRESS_DC_Q: dc_q <= write_data[11:0];
          ADDRESS_GAIN_I: gain_i <= write_data[15:0];
          ADDRESS_GAIN_Q: gain_q <= write_data[15:0];
          ADDRESS_PHASE: phase <= write_data[15:0];
          default: ;
        endcase
      end
    end
  end

  // command pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_restart <= 1'b0;
      corr_apply <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      frame_restart <= write_ctrl && write_data[1];
      corr_apply <= write_ctrl && write_data[2];
      bist_start <= start_allowed;
    end
  end

  // Sticky error bits. A new error in the cycle of a clearing write wins, so
  // that no error is lost.
  always_ff @(posedge clk) begin
    if (reset) begin
      flag_error_sticky <= '0;
      packet_error_sticky <= 1'b0;
    end else begin
      if (write_status) begin
        flag_error_sticky <= (flag_error_sticky & ~write_data[CHANNELS-1:0]) | flag_error;
        packet_error_sticky <= (packet_error_sticky && !write_data[8]) || packet_error_set;
      end else begin
        flag_error_sticky <= flag_error_sticky | flag_error;
        packet_error_sticky <= packet_error_sticky || packet_error_set;
      end
    end
  end

  // Reads. The core sees a pulse at the end of its cycle, so in that cycle
  // the read shows the pulse's effect in place of the core's status.
  assign restart_in_flight = frame_restart_pending || frame_restart;
  assign fail_delay_seen = bist_start ? '0 : bist_fail_delay;
  assign fail_table_seen = bist_start ? '0 : bist_fail_table;

  always_comb begin
    read_data = 32'd0;
    case (read_address)
      ADDRESS_ID: begin
        read_data = {ID_PREFIX, 8'(CHANNELS)};
      end
      ADDRESS_CTRL: begin
        read_data[0] = run;
        read_data[1] = restart_in_flight;
        read_data[2] = corr_apply_pending || corr_apply;
      end
      ADDRESS_STATUS: begin
        read_data[CHANNELS-1:0] = flag_error_sticky;
        read_data[8] = packet_error_sticky;
      end
      ADDRESS_FRAME_LAST: begin
        read_data[7:0] = frame_last;
      end
      ADDRESS_ENTRY_INDEX: begin
        read_data[7:0] = restart_in_flight ? 8'd0 : entry_index;
      end
      ADDRESS_CHANNEL_STATE: begin
        // The lanes clear their on and mute bits one edge after BIST starts, so
        // both are hidden from the start pulse on.
        read_data[CHANNELS-1:0] = (bist_start || bist_busy) ? '0 : channel_on;
        read_data[8+:CHANNELS] = (bist_start || bist_busy) ? '0 : channel_muted;
      end
      ADDRESS_DC_I: begin
        read_data[11:0] = dc_i;
      end
      ADDRESS_DC_Q: begin
        read_data[11:0] = dc_q;
      end
      ADDRESS_GAIN_I: begin
        read_data[15:0] = gain_i;
      end
      ADDRESS_GAIN_Q: begin
        read_data[15:0] = gain_q;
      end
      ADDRESS_PHASE: begin
        read_data[15:0] = phase;
      end
      ADDRESS_BIST_STATUS: begin
        read_data[0] = bist_busy || bist_start;
        read_data[1] = bist_done && !bist_start;
        read_data[2] = (fail_delay_seen | fail_table_seen) != '0;
        read_data[8+:CHANNELS] = fail_delay_seen;
        read_data[16+:CHANNELS] = fail_table_seen;
      end
      default: begin
        read_data = 32'd0;
      end
    endcase
  end

endmodule
