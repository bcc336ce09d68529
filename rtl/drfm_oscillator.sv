// Oscillator: range-offset and Doppler phase accumulators on the ungated clock,
// and the sine and cosine lookup behind the channel's clock gate. The
// accumulators hold the phase of slot t in cycle t + 6, like the rest of the
// committed state, so a commit restarts the offset phase and loads both
// increments at one edge. Three stages later the cosine and the two pre-added
// terms of the three-product complex multiply meet slot t at the mixer.
module drfm_oscillator (
  input  logic clk,
  input  logic gated_clk,
  input  logic core_reset,
  input  logic commit,
  input  logic [19:0] entry_offset_increment,
  input  logic [19:0] entry_doppler_increment,
  output logic signed [14:0] cosine,
  output logic signed [15:0] sine_minus_cosine,
  output logic signed [15:0] cosine_plus_sine
);

  logic [19:0] offset_increment;
  logic [19:0] doppler_increment;
  logic [19:0] offset_phase;
  logic [19:0] doppler_phase;
  logic [9:0] phase;

  logic [1:0] quadrant;
  logic [7:0] sine_index;
  logic [13:0] sine_value;
  logic [13:0] cosine_value;

  logic [13:0] sine_magnitude;
  logic [13:0] cosine_magnitude;
  logic sine_negative;
  logic cosine_negative;
  logic signed [14:0] sine_positive;
  logic signed [14:0] cosine_positive;
  logic signed [14:0] sine_signed;
  logic signed [14:0] cosine_signed;

  // increments in force
  always_ff @(posedge clk) begin
    if (core_reset) begin
      offset_increment <= '0;
      doppler_increment <= '0;
    end else if (commit) begin
      offset_increment <= entry_offset_increment;
      doppler_increment <= entry_doppler_increment;
    end
  end

  // accumulators, stage 6
  always_ff @(posedge clk) begin
    if (core_reset) begin
      offset_phase <= '0;
      doppler_phase <= '0;
    end else begin
      offset_phase <= commit ? '0 : offset_phase + offset_increment;
      doppler_phase <= doppler_phase + doppler_increment;
    end
  end

  // stage 7, phase and quarter-wave fold
  assign phase = 10'((offset_phase + doppler_phase) >> 10);

  always_ff @(posedge gated_clk) begin
    quadrant <= phase[9:8];
    sine_index <= phase[7:0] ^ {8{phase[8]}};
  end

  // stage 8, first-quadrant lookup
  drfm_sine_table u_sine_table (
    .index(sine_index),
    .value(sine_value)
  );

  drfm_sine_table u_cosine_table (
    .index(~sine_index),
    .value(cosine_value)
  );

  always_ff @(posedge gated_clk) begin
    sine_magnitude <= sine_value;
    cosine_magnitude <= cosine_value;
    sine_negative <= quadrant[1];
    cosine_negative <= quadrant[1] ^ quadrant[0];
  end

  // stage 9, sign and pre-adds
  assign sine_positive = {1'b0, sine_magnitude};
  assign cosine_positive = {1'b0, cosine_magnitude};
  assign sine_signed = sine_negative ? -sine_positive : sine_positive;
  assign cosine_signed = cosine_negative ? -cosine_positive : cosine_positive;

  always_ff @(posedge gated_clk) begin
    cosine <= cosine_signed;
    sine_minus_cosine <= 16'(sine_signed) - 16'(cosine_signed);
    cosine_plus_sine <= 16'(cosine_signed) + 16'(sine_signed);
  end

endmodule
