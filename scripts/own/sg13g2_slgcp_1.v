// Clock gate model for netlist simulation; read_liberty leaves this cell out
module sg13g2_slgcp_1 (GCLK, SCE, GATE, CLK);
  output GCLK;
  input SCE, GATE, CLK;
  reg enable_latched;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;
endmodule
