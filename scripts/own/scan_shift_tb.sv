// Scan flush of every chain at once, both clocks at 40 ns; scan_out is printed after each edge
`timescale 1ns/1ps

module scan_shift_tb;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;
  wire [15:0] dac_i, dac_q;
  wire dac_valid, cfg_in_ready, cfg_out_valid;
  wire [31:0] cfg_out_data;

  drfm dut (
    .clk(clk), .rst_n(1'b1),
    .adc_i(12'd0), .adc_q(12'd0), .adc_valid(1'b0), .adc_chirp(1'b0),
    .dac_i(dac_i), .dac_q(dac_q), .dac_valid(dac_valid),
    .cfg_clk(cfg_clk), .cfg_rst_n(1'b1),
    .cfg_in_data(32'd0), .cfg_in_valid(1'b0), .cfg_in_ready(cfg_in_ready),
    .cfg_out_data(cfg_out_data), .cfg_out_valid(cfg_out_valid), .cfg_out_ready(1'b0),
    .scan_en(1'b1), .scan_mode(1'b1),
    .scan_in(scan_in), .scan_out(scan_out)
  );

  // alternating bits, then a marker that carries the chain index, then zeros
  function automatic logic pattern(int chain, int n);
    logic [7:0] marker;
    marker = {4'b1110, 4'(chain)};
    if (n < 32)
      return ~n[0];
    if (n < 40)
      return marker[39 - n];
    return 1'b0;
  endfunction

  int edges;

  initial begin
    if (!$value$plusargs("edges=%d", edges))
      edges = 720;
    for (int chain = 0; chain < 9; chain++)
      scan_in[chain] = pattern(chain, 0);
    for (int n = 1; n <= edges; n++) begin
      #20 clk = 1'b1; cfg_clk = 1'b1;
      #20 clk = 1'b0; cfg_clk = 1'b0;
      $display("SHIFT %0d %b", n, scan_out);
      for (int chain = 0; chain < 9; chain++)
        scan_in[chain] = pattern(chain, n);
    end
    $display("SHIFT END");
    $finish;
  end
endmodule
