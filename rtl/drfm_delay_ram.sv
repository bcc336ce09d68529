// Delay line: the two-port SRAM with its write-data register, read-capture
// register and BIST collar. Port A writes and port B reads, in operation and
// under BIST alike, so the two ports never need to share a word. The collar
// registers the sequencer's commands beside the pins and compares each word it
// reads back in the read-capture register, three cycles after the command.
module drfm_delay_ram (
  input  logic clk,
  input  logic core_reset,

  // sample path
  input  logic line_hold,
  input  logic [8:0] write_address,
  input  logic [8:0] read_address,
  input  logic [29:0] write_word,
  output logic [31:0] read_word,

  // BIST
  input  logic bist_enable,
  input  logic bist_access,
  input  logic bist_write,
  input  logic [8:0] bist_address,
  input  logic bist_data,
  input  logic bist_expect,
  input  logic bist_clear,
  output logic bist_fail
);

  logic line_active;
  logic [29:0] write_data;
  logic [31:0] port_b_data;
  logic [31:0] unused_port_a_data;

  logic collar_enable;
  logic collar_write_access;
  logic collar_read_access;
  logic [8:0] collar_address;
  logic collar_data;
  logic [2:0] check_pipe;
  logic [2:0] expect_pipe;
  logic mismatch;

  logic port_a_active;
  logic port_b_active;
  logic [8:0] port_a_address;
  logic [8:0] port_b_address;

  // The registers beside the pins carry keep, because every wrapper's copy has
  // the same inputs and synthesis would otherwise merge them across the lanes.

  // Functional accesses stop while BIST runs. The sequencer keeps two idle
  // cycles between this enable and any change of BIST_EN.
  (* keep *)
  always_ff @(posedge clk) begin
    if (core_reset) begin
      line_active <= 1'b0;
    end else begin
      line_active <= !line_hold;
    end
  end

  // stage 5 and stage 8 registers
  (* keep *)
  always_ff @(posedge clk) begin
    write_data <= write_word;
  end

  always_ff @(posedge clk) begin
    read_word <= port_b_data;
  end

  // collar commands
  (* keep *)
  always_ff @(posedge clk) begin
    if (core_reset) begin
      collar_enable <= 1'b0;
      collar_write_access <= 1'b0;
      collar_read_access <= 1'b0;
      check_pipe <= '0;
    end else begin
      collar_enable <= bist_enable;
      collar_write_access <= bist_access && bist_write;
      collar_read_access <= bist_access && !bist_write;
      check_pipe <= {check_pipe[1:0], bist_access && !bist_write};
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    collar_address <= bist_address;
    collar_data <= bist_data;
    expect_pipe <= {expect_pipe[1:0], bist_expect};
  end

  // compare in the read-capture register
  assign mismatch = read_word != {32{expect_pipe[2]}};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= !bist_clear && (bist_fail || (check_pipe[2] && mismatch));
    end
  end

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(line_active),
    .A_WEN(line_active),
    .A_REN(1'b0),
    .A_ADDR(write_address),
    .A_DIN({2'b00, write_data}),
    .A_DLY(1'b1),
    .A_DOUT(unused_port_a_data),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(collar_enable),
    .A_BIST_MEN(collar_write_access),
    .A_BIST_WEN(1'b1),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(collar_address),
    .A_BIST_DIN({32{collar_data}}),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(clk),
    .B_MEN(line_active),
    .B_WEN(1'b0),
    .B_REN(line_active),
    .B_ADDR(read_address),
    .B_DIN('0),
    .B_DLY(1'b1),
    .B_DOUT(port_b_data),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(clk),
    .B_BIST_EN(collar_enable),
    .B_BIST_MEN(collar_read_access),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b1),
    .B_BIST_ADDR(collar_address),
    .B_BIST_DIN('0),
    .B_BIST_BM({32{1'b1}})
  );

  // the ports have no collision handling
  assign port_a_active = collar_enable ? collar_write_access : line_active;
  assign port_b_active = collar_enable ? collar_read_access : line_active;
  assign port_a_address = collar_enable ? collar_address : write_address;
  assign port_b_address = collar_enable ? collar_address : read_address;

  assert property (@(posedge clk) disable iff (core_reset) !(port_a_active && port_b_active && port_a_address == port_b_address));

endmodule
