// Two-port 512x16 SRAM behind its BIST ports, read data registered at the pins
module plaice_sram_2p_512x16 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        a_en,
  input  logic        a_we,
  input  logic [8:0]  a_addr,
  input  logic [15:0] a_wdata,
  output logic [15:0] a_rdata,
  input  logic        b_en,
  input  logic        b_we,
  input  logic [8:0]  b_addr,
  input  logic [15:0] b_wdata,
  output logic [15:0] b_rdata,
  input  logic        bist_a_en,
  input  logic        bist_a_men,
  input  logic        bist_a_we,
  input  logic [8:0]  bist_a_addr,
  input  logic [15:0] bist_a_wdata,
  input  logic        bist_b_en,
  input  logic        bist_b_men,
  input  logic        bist_b_we,
  input  logic [8:0]  bist_b_addr,
  input  logic [15:0] bist_b_wdata
);

  logic [15:0] a_dout;
  logic [15:0] b_dout;

  // Scan shift and capture must never write the array
  logic a_men;
  logic b_men;
  logic bist_a_men_gated;
  logic bist_b_men_gated;
  assign a_men = a_en & ~test_mode;
  assign b_men = b_en & ~test_mode;
  assign bist_a_men_gated = bist_a_men & ~test_mode;
  assign bist_b_men_gated = bist_b_men & ~test_mode;

  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (a_we),
    .A_REN       (~a_we),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_a_en),
    .A_BIST_MEN  (bist_a_men_gated),
    .A_BIST_WEN  (bist_a_we),
    .A_BIST_REN  (~bist_a_we),
    .A_BIST_ADDR (bist_a_addr),
    .A_BIST_DIN  (bist_a_wdata),
    .A_BIST_BM   ({16{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (b_we),
    .B_REN       (~b_we),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_b_en),
    .B_BIST_MEN  (bist_b_men_gated),
    .B_BIST_WEN  (bist_b_we),
    .B_BIST_REN  (~bist_b_we),
    .B_BIST_ADDR (bist_b_addr),
    .B_BIST_DIN  (bist_b_wdata),
    .B_BIST_BM   ({16{1'b1}})
  );

  // Capture flops at the pin edge, no logic in front of them
  always_ff @(posedge clk) begin
    a_rdata <= a_dout;
    b_rdata <= b_dout;
  end

endmodule
