// Packet framing at the configuration port.
// Every word taken at the port passes an input register and is counted against
// the length field of its packet, so the framing always knows which word is the
// next header, also through a core reset. Words go on into the request FIFO,
// except while the FIFO side is in reset and for the rest of a packet that such a
// reset cut, which is dropped here.
module drfm_framing (
  input  logic cfg_clk,
  input  logic config_reset,
  input  logic side_reset,

  // configuration stream
  input  logic [31:0] cfg_in_data,
  input  logic cfg_in_valid,
  output logic cfg_in_ready,
  output logic [31:0] cfg_out_data,
  output logic cfg_out_valid,
  input  logic cfg_out_ready,

  // request and response FIFOs
  output logic [31:0] request_data,
  output logic request_valid,
  input  logic [3:0] request_level,
  input  logic [31:0] response_data,
  input  logic response_valid,
  output logic response_ready
);

  import drfm_pkg::*;

  logic ready_held;
  logic accept;
  logic [31:0] input_word;
  logic input_valid;
  logic [3:0] words_remaining;
  logic header_word;
  logic dropping;
  logic [4:0] occupancy;

  // Both stream controls are gated by the reset copies, so that no word moves
  // from the cycle in which a reset of either domain takes hold.
  assign cfg_in_ready = ready_held && !side_reset;
  assign accept = cfg_in_valid && cfg_in_ready;
  assign cfg_out_data = response_data;
  assign cfg_out_valid = response_valid && !side_reset;
  assign response_ready = cfg_out_ready && !side_reset;

  // input register
  always_ff @(posedge cfg_clk) begin
    input_word <= cfg_in_data;
  end

  always_ff @(posedge cfg_clk) begin
    if (config_reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  // Word count. A core reset alone leaves it running, and any reset seen inside
  // a packet marks the rest of that packet for dropping.
  assign header_word = words_remaining == 4'd0;

  always_ff @(posedge cfg_clk) begin
    if (config_reset) begin
      words_remaining <= 4'd0;
      dropping <= 1'b0;
    end else begin
      if (input_valid && header_word) begin
        words_remaining <= input_word[LENGTH_LSB+:4];
        dropping <= side_reset;
      end else begin
        if (input_valid) begin
          words_remaining <= words_remaining - 4'd1;
        end
        if (side_reset) begin
          dropping <= 1'b1;
        end
      end
    end
  end

  assign request_data = input_word;
  assign request_valid = input_valid && !side_reset && (header_word || !dropping);

  // Ready is registered from internal state alone. It assumes that a word is
  // taken at the coming edge whenever ready is high, so the word in the input
  // register and the one behind it always find room.
  assign occupancy = {1'b0, request_level} + {4'd0, input_valid} + {4'd0, ready_held};

  always_ff @(posedge cfg_clk) begin
    if (side_reset) begin
      ready_held <= 1'b0;
    end else begin
      ready_held <= occupancy < 5'd8;
    end
  end

endmodule
