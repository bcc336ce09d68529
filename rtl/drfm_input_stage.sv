// Input stage: ADC port registers, DC removal and I/Q correction (stages 1 to 4).
// The host stages a correction set, and we take all five values in the cycle in
// which the chirp-start sample stands in stage 1. That sample is already offset
// with the staged values in stage 2, while the active set loads at the same edge
// and serves stage 3 from the next cycle. Each product is split at bit 8 of its
// coefficient, so stage 3 holds two short products and stage 4 adds them.
module drfm_input_stage (
  input  logic clk,
  input  logic core_reset,

  // ADC port
  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,
  input  logic adc_valid,
  input  logic adc_chirp,

  // staged correction
  input  logic corr_apply,
  input  logic [11:0] dc_i,
  input  logic [11:0] dc_q,
  input  logic [15:0] gain_i,
  input  logic [15:0] gain_q,
  input  logic [15:0] phase,
  output logic corr_apply_pending,

  // to the chirp tree, stage 1
  output logic chirp_start,

  // to the delay lines, stage 4
  output logic sample_valid,
  output logic [29:0] sample_word
);

  localparam logic [15:0] GAIN_RESET = 16'h4000;

  logic signed [11:0] port_i;
  logic signed [11:0] port_q;
  logic port_valid;

  logic take;
  logic signed [11:0] active_dc_i;
  logic signed [11:0] active_dc_q;
  logic signed [15:0] active_gain_i;
  logic signed [15:0] active_gain_q;
  logic signed [15:0] active_phase;
  logic signed [11:0] offset_i;
  logic signed [11:0] offset_q;

  logic signed [12:0] centred_i;
  logic signed [12:0] centred_q;
  logic centred_valid;
  logic centred_chirp;

  logic signed [8:0] gain_i_low;
  logic signed [8:0] gain_q_low;
  logic signed [8:0] phase_low;
  logic signed [7:0] gain_i_high;
  logic signed [7:0] gain_q_high;
  logic signed [7:0] phase_high;
  logic signed [20:0] product_i_low;
  logic signed [20:0] product_i_high;
  logic signed [20:0] product_q_low;
  logic signed [20:0] product_q_high;
  logic signed [20:0] product_phase_low;
  logic signed [20:0] product_phase_high;
  logic product_valid;
  logic product_chirp;

  logic signed [29:0] sum_i;
  logic signed [29:0] sum_q;
  logic signed [13:0] sample_i;
  logic signed [13:0] sample_q;
  logic sample_chirp;

  function automatic logic signed [13:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd8191) begin
      return 14'sd8191;
    end else if (value < -18'sd8192) begin
      return -14'sd8192;
    end else begin
      return value[13:0];
    end
  endfunction

  // stage 1, port registers
  always_ff @(posedge clk) begin
    port_i <= adc_valid ? adc_i : '0;
    port_q <= adc_valid ? adc_q : '0;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      port_valid <= 1'b0;
      chirp_start <= 1'b0;
    end else begin
      port_valid <= adc_valid;
      chirp_start <= adc_valid && adc_chirp;
    end
  end

  // correction sets
  assign take = chirp_start && corr_apply_pending;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      corr_apply_pending <= 1'b0;
      active_dc_i <= '0;
      active_dc_q <= '0;
      active_gain_i <= GAIN_RESET;
      active_gain_q <= GAIN_RESET;
      active_phase <= '0;
    end else begin
      corr_apply_pending <= corr_apply || (corr_apply_pending && !chirp_start);
      if (take) begin
        active_dc_i <= dc_i;
        active_dc_q <= dc_q;
        active_gain_i <= gain_i;
        active_gain_q <= gain_q;
        active_phase <= phase;
      end
    end
  end

  // stage 2, DC offset
  assign offset_i = take ? dc_i : active_dc_i;
  assign offset_q = take ? dc_q : active_dc_q;

  always_ff @(posedge clk) begin
    centred_i <= 13'(port_i) - 13'(offset_i);
    centred_q <= 13'(port_q) - 13'(offset_q);
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      centred_valid <= 1'b0;
      centred_chirp <= 1'b0;
    end else begin
      centred_valid <= port_valid;
      centred_chirp <= chirp_start;
    end
  end

  // stage 3, split products
  assign gain_i_low = {1'b0, active_gain_i[7:0]};
  assign gain_q_low = {1'b0, active_gain_q[7:0]};
  assign phase_low = {1'b0, active_phase[7:0]};
  assign gain_i_high = active_gain_i[15:8];
  assign gain_q_high = active_gain_q[15:8];
  assign phase_high = active_phase[15:8];

  always_ff @(posedge clk) begin
    product_i_low <= 21'(centred_i) * 21'(gain_i_low);
    product_i_high <= 21'(centred_i) * 21'(gain_i_high);
    product_q_low <= 21'(centred_q) * 21'(gain_q_low);
    product_q_high <= 21'(centred_q) * 21'(gain_q_high);
    product_phase_low <= 21'(centred_i) * 21'(phase_low);
    product_phase_high <= 21'(centred_i) * 21'(phase_high);
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      product_valid <= 1'b0;
      product_chirp <= 1'b0;
    end else begin
      product_valid <= centred_valid;
      product_chirp <= centred_chirp;
    end
  end

  // stage 4, sum, round at bit 12 and saturate to 14 bits
  assign sum_i = (30'(product_i_high) <<< 8) + 30'(product_i_low) + 30'sd2048;
  assign sum_q = (30'(product_q_high) <<< 8) + (30'(product_phase_high) <<< 8) + 30'(product_q_low) + 30'(product_phase_low) + 30'sd2048;

  always_ff @(posedge clk) begin
    sample_i <= product_valid ? saturate(18'(sum_i >>> 12)) : '0;
    sample_q <= product_valid ? saturate(18'(sum_q >>> 12)) : '0;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sample_valid <= 1'b0;
      sample_chirp <= 1'b0;
    end else begin
      sample_valid <= product_valid;
      sample_chirp <= product_chirp;
    end
  end

  // delay-line word, bits 31:30 are zero
  assign sample_word = {sample_chirp, sample_valid, sample_q, sample_i};

endmodule
