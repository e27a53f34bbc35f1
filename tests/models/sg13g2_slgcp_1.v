// Behavioural model of the kit's latch-based clock gate, for Verilator
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latched;

  // Transparent while CLK is low, so the enable is frozen across the high phase
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
