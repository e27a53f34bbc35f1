// Clock gate behind the kit's latch-based gating cell; scan_en opens it in shift
module plaice_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_en),
    .GCLK (gclk)
  );

endmodule
