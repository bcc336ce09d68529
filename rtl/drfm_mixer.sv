// Complex mixer, stages 9 to 11, on the channel's gated clock. We use the
// three-product form k1 = cos (x_i + x_q), k2 = x_i (sin - cos) and
// k3 = x_q (cos + sin), with m_i = k1 - k3 and m_q = k1 + k2. Stage 9 adds
// x_i + x_q, stage 10 holds each product split at bit 8 of its oscillator term,
// and stage 11 adds the halves with the rounding constant.
module drfm_mixer (
  input  logic gated_clk,
  input  logic signed [13:0] sample_i,
  input  logic signed [13:0] sample_q,
  input  logic signed [14:0] cosine,
  input  logic signed [15:0] sine_minus_cosine,
  input  logic signed [15:0] cosine_plus_sine,
  output logic signed [15:0] mixed_i,
  output logic signed [15:0] mixed_q
);

  logic signed [14:0] sample_sum;
  logic signed [13:0] delayed_i;
  logic signed [13:0] delayed_q;

  logic signed [8:0] cosine_low;
  logic signed [6:0] cosine_high;
  logic signed [8:0] difference_low;
  logic signed [7:0] difference_high;
  logic signed [8:0] sum_low;
  logic signed [7:0] sum_high;

  logic signed [22:0] first_low;
  logic signed [21:0] first_high;
  logic signed [21:0] second_low;
  logic signed [21:0] second_high;
  logic signed [21:0] third_low;
  logic signed [21:0] third_high;

  logic signed [29:0] real_sum;
  logic signed [29:0] imag_sum;

  // stage 9, x_i + x_q
  always_ff @(posedge gated_clk) begin
    sample_sum <= 15'(sample_i) + 15'(sample_q);
    delayed_i <= sample_i;
    delayed_q <= sample_q;
  end

  // stage 10, split products
  assign cosine_low = {1'b0, cosine[7:0]};
  assign cosine_high = cosine[14:8];
  assign difference_low = {1'b0, sine_minus_cosine[7:0]};
  assign difference_high = sine_minus_cosine[15:8];
  assign sum_low = {1'b0, cosine_plus_sine[7:0]};
  assign sum_high = cosine_plus_sine[15:8];

  always_ff @(posedge gated_clk) begin
    first_low <= 23'(sample_sum) * 23'(cosine_low);
    first_high <= 22'(sample_sum) * 22'(cosine_high);
    second_low <= 22'(delayed_i) * 22'(difference_low);
    second_high <= 22'(delayed_i) * 22'(difference_high);
    third_low <= 22'(delayed_q) * 22'(sum_low);
    third_high <= 22'(delayed_q) * 22'(sum_high);
  end

  // stage 11, k1 - k3 and k1 + k2, rounded at bit 13
  assign real_sum = (30'(first_high) <<< 8) + 30'(first_low) - (30'(third_high) <<< 8) - 30'(third_low) + 30'sd4096;
  assign imag_sum = (30'(first_high) <<< 8) + 30'(first_low) + (30'(second_high) <<< 8) + 30'(second_low) + 30'sd4096;

  always_ff @(posedge gated_clk) begin
    mixed_i <= 16'(real_sum >>> 13);
    mixed_q <= 16'(imag_sum >>> 13);
  end

endmodule
