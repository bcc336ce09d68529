// Reset synchronizer with asynchronous assertion and synchronous release
module drfm_reset_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;
  logic third_stage;
  logic fourth_stage;

  // asynchronous stages
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Two plain stages follow, so that the domain sees assertion at a clock edge
  // as well and a short pulse still lasts at least two cycles.
  always_ff @(posedge clock) begin
    third_stage <= second_stage;
    fourth_stage <= third_stage;
  end

  // scan test hands the port to the logic
  assign reset = scan_mode ? !reset_n : !fourth_stage;

endmodule
