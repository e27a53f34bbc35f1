// Behavioural stand-in for the kit's clock-gating cell, simulation only
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic open_gate;

  always_latch begin
    if (!CLK) begin
      open_gate = GATE | SCE;
    end
  end

  assign GCLK = CLK & open_gate;

endmodule
