// Channel gain, stages 12 and 13, on the channel's gated clock. The committed
// gain travels with its slot through stages 7 to 11, because chirp starts may
// come in back-to-back cycles and each slot must meet its own entry's gain.
module drfm_gain (
  input  logic gated_clk,
  input  logic [11:0] gain,
  input  logic signed [15:0] mixed_i,
  input  logic signed [15:0] mixed_q,
  output logic signed [15:0] echo_i,
  output logic signed [15:0] echo_q
);

  logic [4:0][11:0] gain_pipe;
  logic signed [6:0] gain_low;
  logic signed [6:0] gain_high;

  logic signed [21:0] product_i_low;
  logic signed [21:0] product_i_high;
  logic signed [21:0] product_q_low;
  logic signed [21:0] product_q_high;

  logic signed [27:0] sum_i;
  logic signed [27:0] sum_q;

  function automatic logic signed [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sd32767;
    end else if (value < -17'sd32768) begin
      return -16'sd32768;
    end else begin
      return value[15:0];
    end
  endfunction

  // gain of the slot in stages 7 to 11
  always_ff @(posedge gated_clk) begin
    gain_pipe <= {gain_pipe[3:0], gain};
  end

  // stage 12, products split at bit 6 of the gain
  assign gain_low = {1'b0, gain_pipe[4][5:0]};
  assign gain_high = {1'b0, gain_pipe[4][11:6]};

  always_ff @(posedge gated_clk) begin
    product_i_low <= 22'(mixed_i) * 22'(gain_low);
    product_i_high <= 22'(mixed_i) * 22'(gain_high);
    product_q_low <= 22'(mixed_q) * 22'(gain_low);
    product_q_high <= 22'(mixed_q) * 22'(gain_high);
  end

  // stage 13, round at bit 11 and saturate to 16 bits
  assign sum_i = (28'(product_i_high) <<< 6) + 28'(product_i_low) + 28'sd1024;
  assign sum_q = (28'(product_q_high) <<< 6) + 28'(product_q_low) + 28'sd1024;

  always_ff @(posedge gated_clk) begin
    echo_i <= saturate(17'(sum_i >>> 11));
    echo_q <= saturate(17'(sum_q >>> 11));
  end

endmodule
