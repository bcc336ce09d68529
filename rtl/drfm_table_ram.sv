// Scenario table: the single-port SRAM with its read-capture register and BIST
// collar. The collar registers the sequencer's commands beside the pins and
// compares each word it reads back in the read-capture register, three cycles
// after the command.
module drfm_table_ram (
  input  logic clk,
  input  logic core_reset,

  // entry reads and host accesses
  input  logic access,
  input  logic write,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,

  // BIST
  input  logic bist_enable,
  input  logic bist_access,
  input  logic bist_write,
  input  logic [7:0] bist_address,
  input  logic bist_data,
  input  logic bist_expect,
  input  logic bist_clear,
  output logic bist_fail
);

  logic [63:0] port_data;

  logic collar_enable;
  logic collar_access;
  logic collar_write;
  logic [7:0] collar_address;
  logic collar_data;
  logic [2:0] check_pipe;
  logic [2:0] expect_pipe;
  logic mismatch;

  // read-capture register
  always_ff @(posedge clk) begin
    read_data <= port_data;
  end

  // The collar registers carry keep, because every wrapper's copy has the same
  // inputs and synthesis would otherwise merge them across the lanes.
  (* keep *)
  always_ff @(posedge clk) begin
    if (core_reset) begin
      collar_enable <= 1'b0;
      collar_access <= 1'b0;
      check_pipe <= '0;
    end else begin
      collar_enable <= bist_enable;
      collar_access <= bist_access;
      check_pipe <= {check_pipe[1:0], bist_access && !bist_write};
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    collar_write <= bist_write;
    collar_address <= bist_address;
    collar_data <= bist_data;
    expect_pipe <= {expect_pipe[1:0], bist_expect};
  end

  // compare in the read-capture register
  assign mismatch = read_data != {64{expect_pipe[2]}};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= !bist_clear && (bist_fail || (check_pipe[2] && mismatch));
    end
  end

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(access),
    .A_WEN(write),
    .A_REN(!write),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(port_data),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(collar_enable),
    .A_BIST_MEN(collar_access),
    .A_BIST_WEN(collar_write),
    .A_BIST_REN(!collar_write),
    .A_BIST_ADDR(collar_address),
    .A_BIST_DIN({64{collar_data}}),
    .A_BIST_BM({64{1'b1}})
  );

endmodule
