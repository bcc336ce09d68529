// Four-state reset check: every flop starts unknown; after both resets the outputs must be known
`timescale 1ns/1ps

module reset_x_tb;
  reg clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg rst_n = 1'b0;
  reg cfg_rst_n = 1'b0;
  reg [11:0] adc_i = 12'd0;
  reg [11:0] adc_q = 12'd0;
  reg adc_valid = 1'b0;
  reg adc_chirp = 1'b0;
  wire [15:0] dac_i, dac_q;
  wire dac_valid, cfg_in_ready, cfg_out_valid;
  wire [31:0] cfg_out_data;
  wire [8:0] scan_out;

  drfm dut (
    .clk(clk), .rst_n(rst_n),
    .adc_i(adc_i), .adc_q(adc_q), .adc_valid(adc_valid), .adc_chirp(adc_chirp),
    .dac_i(dac_i), .dac_q(dac_q), .dac_valid(dac_valid),
    .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n),
    .cfg_in_data(32'd0), .cfg_in_valid(1'b0), .cfg_in_ready(cfg_in_ready),
    .cfg_out_data(cfg_out_data), .cfg_out_valid(cfg_out_valid), .cfg_out_ready(1'b1),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(9'd0), .scan_out(scan_out)
  );

`ifdef INJECT
  `include `INJECT
`endif

  // clocks
  always #4.1665 clk = ~clk;
  initial begin
    #3.1;
    forever #8.3335 cfg_clk = ~cfg_clk;
  end

  // ADC samples from an LFSR, chirp starts every 64 valid samples
  reg [31:0] lfsr = 32'hACE1_2468;
  integer sample_count = 0;
  always @(posedge clk) begin
    lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    adc_valid <= #1 lfsr[3] | lfsr[7];
    adc_i <= #1 lfsr[23:12];
    adc_q <= #1 lfsr[11:0];
    adc_chirp <= #1 (sample_count % 64) == 0;
    sample_count <= sample_count + 1;
  end

  // unknown outputs, counted per group after both resets
  integer checking = 0;
  integer clk_samples = 0;
  integer cfg_samples = 0;
  integer x_count [0:4];
  real first_x [0:4];

  task note(input integer group, input bit unknown);
    if (unknown) begin
      if (x_count[group] == 0)
        first_x[group] = $realtime;
      x_count[group] = x_count[group] + 1;
    end
  endtask

  always @(negedge clk)
    if (checking) begin
      clk_samples = clk_samples + 1;
      note(2, ^dac_valid === 1'bx);
      note(3, ^dac_i === 1'bx);
      note(4, ^dac_q === 1'bx);
    end

  always @(negedge cfg_clk)
    if (checking) begin
      cfg_samples = cfg_samples + 1;
      note(0, ^cfg_in_ready === 1'bx);
      note(1, ^cfg_out_valid === 1'bx);
    end

  // the start state must be unknown, or the check proves nothing
  integer start_unknown = 0;
  initial begin
    @(negedge clk);
    start_unknown = (^dac_i === 1'bx) + (^dac_q === 1'bx) + (dac_valid === 1'bx);
  end

  integer cycles;
  integer group;
  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 400;
    for (group = 0; group < 5; group = group + 1) begin
      x_count[group] = 0;
      first_x[group] = 0.0;
    end

    // both resets held for 20 core cycles, configuration released first
    repeat (20) @(posedge clk);
    #1.7 cfg_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #1.3 rst_n = 1'b1;
    repeat (6) @(posedge cfg_clk);
    $display("RESETX released both resets by %0.1f ns", $realtime);
    checking = 1;
    repeat (cycles) @(posedge clk);
    checking = 0;

    $display("RESETX cfg_in_ready %0d %0d %0.1f", cfg_samples, x_count[0], first_x[0]);
    $display("RESETX cfg_out_valid %0d %0d %0.1f", cfg_samples, x_count[1], first_x[1]);
    $display("RESETX dac_valid %0d %0d %0.1f", clk_samples, x_count[2], first_x[2]);
    $display("RESETX dac_i %0d %0d %0.1f", clk_samples, x_count[3], first_x[3]);
    $display("RESETX dac_q %0d %0d %0.1f", clk_samples, x_count[4], first_x[4]);
    $display("RESETX start_unknown %0d", start_unknown);
    $display("RESETX END");
    $finish;
  end
endmodule
