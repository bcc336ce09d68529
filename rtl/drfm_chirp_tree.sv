// Chirp tree: the stage-1 chirp flag fanned out by one register per channel,
// plus one for the table arbiter. Each branch register feeds one channel's leaf,
// so every channel reads its entry and commits in the same cycle. The registers
// carry keep, because synthesis would otherwise merge them into one flop.
module drfm_chirp_tree #(
  parameter int CHANNELS = 5
) (
  input  logic clk,
  input  logic core_reset,
  input  logic chirp_start,
  output logic [CHANNELS-1:0] branch,
  output logic entry_read
);

  logic arbiter_branch;

  // channel branches
  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_branch
    (* keep *)
    always_ff @(posedge clk) begin
      if (core_reset) begin
        branch[ch] <= 1'b0;
      end else begin
        branch[ch] <= chirp_start;
      end
    end
  end

  // Arbiter branch and leaf, at the depth of the channel leaves, so that the
  // host table grant knows the cycle of every entry read.
  (* keep *)
  always_ff @(posedge clk) begin
    if (core_reset) begin
      arbiter_branch <= 1'b0;
      entry_read <= 1'b0;
    end else begin
      arbiter_branch <= chirp_start;
      entry_read <= arbiter_branch;
    end
  end

endmodule
