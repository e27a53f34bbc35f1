// Single-port 512x32 SRAM behind its BIST port, read data registered at the pins
module plaice_sram_512x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_we,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_wdata
);

  logic [31:0] dout;

  // Scan shift and capture must never write the array
  logic men;
  logic bist_men_gated;
  assign men = en & ~test_mode;
  assign bist_men_gated = bist_men & ~test_mode;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men_gated),
    .A_BIST_WEN  (bist_we),
    .A_BIST_REN  (~bist_we),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({32{1'b1}})
  );

  // Capture flop at the pin edge, no logic in front of it
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule
