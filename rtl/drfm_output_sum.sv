// Output sum, stages 14 to 16: each channel masked by its contribute bit, two
// partial sums, the total, and the saturated DAC registers at the east edge.
// These registers reset, so that a core reset clears the slots in flight and the
// DAC words read zero until new samples come through.
module drfm_output_sum #(
  parameter int CHANNELS = 5
) (
  input  logic clk,
  input  logic core_reset,
  input  logic [CHANNELS-1:0][15:0] echo_i,
  input  logic [CHANNELS-1:0][15:0] echo_q,
  input  logic [CHANNELS-1:0] contribute,
  input  logic sample_valid,
  output logic [15:0] dac_i,
  output logic [15:0] dac_q,
  output logic dac_valid
);

  localparam int LOWER = (CHANNELS + 1) / 2;

  logic signed [15:0] masked_i [CHANNELS];
  logic signed [15:0] masked_q [CHANNELS];
  logic signed [17:0] lower_i;
  logic signed [17:0] lower_q;
  logic signed [17:0] upper_i;
  logic signed [17:0] upper_q;
  logic signed [17:0] lower_sum_i;
  logic signed [17:0] lower_sum_q;
  logic signed [17:0] upper_sum_i;
  logic signed [17:0] upper_sum_q;
  logic signed [18:0] total_i;
  logic signed [18:0] total_q;
  logic [11:0] valid_pipe;

  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7FFF;
    end else if (value < -19'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // channel masks
  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_mask
    assign masked_i[ch] = echo_i[ch] & {16{contribute[ch]}};
    assign masked_q[ch] = echo_q[ch] & {16{contribute[ch]}};
  end

  // stage 14, partial sums
  always_comb begin
    lower_i = '0;
    lower_q = '0;
    for (int ch = 0; ch < LOWER; ch++) begin
      lower_i = lower_i + 18'(masked_i[ch]);
      lower_q = lower_q + 18'(masked_q[ch]);
    end
  end

  always_comb begin
    upper_i = '0;
    upper_q = '0;
    for (int ch = LOWER; ch < CHANNELS; ch++) begin
      upper_i = upper_i + 18'(masked_i[ch]);
      upper_q = upper_q + 18'(masked_q[ch]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      lower_sum_i <= '0;
      lower_sum_q <= '0;
      upper_sum_i <= '0;
      upper_sum_q <= '0;
    end else begin
      lower_sum_i <= lower_i;
      lower_sum_q <= lower_q;
      upper_sum_i <= upper_i;
      upper_sum_q <= upper_q;
    end
  end

  // stage 15, total
  always_ff @(posedge clk) begin
    if (core_reset) begin
      total_i <= '0;
      total_q <= '0;
    end else begin
      total_i <= 19'(lower_sum_i) + 19'(upper_sum_i);
      total_q <= 19'(lower_sum_q) + 19'(upper_sum_q);
    end
  end

  // stage 16, DAC registers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      dac_i <= '0;
      dac_q <= '0;
    end else begin
      dac_i <= saturate(total_i);
      dac_q <= saturate(total_q);
    end
  end

  // valid of stages 5 to 16
  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[10:0], sample_valid};
    end
  end

  assign dac_valid = valid_pipe[11];

endmodule
