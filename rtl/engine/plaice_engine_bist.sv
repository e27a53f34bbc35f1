// March C- over the LLR buffer and both extrinsic banks, all three in parallel.
// The banks are two-port, so each gets a pass through port A and then, restarted with its
// fail flag kept, a pass through port B, while the LLR buffer needs only the first pass.
// Done rises one cycle after the last sequencer reports, once the port B passes are over.
module plaice_engine_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        done,
  output logic [2:0]  fail,

  output logic        llr_bist_en,
  output logic        llr_bist_men,
  output logic        llr_bist_we,
  output logic [8:0]  llr_bist_addr,
  output logic [63:0] llr_bist_wdata,
  input  logic [63:0] llr_rdata,

  output logic        even_bist_a_en,
  output logic        even_bist_a_men,
  output logic        even_bist_b_en,
  output logic        even_bist_b_men,
  output logic        even_bist_we,
  output logic [8:0]  even_bist_addr,
  output logic [15:0] even_bist_wdata,
  input  logic [15:0] even_a_rdata,
  input  logic [15:0] even_b_rdata,

  output logic        odd_bist_a_en,
  output logic        odd_bist_a_men,
  output logic        odd_bist_b_en,
  output logic        odd_bist_b_men,
  output logic        odd_bist_we,
  output logic [8:0]  odd_bist_addr,
  output logic [15:0] odd_bist_wdata,
  input  logic [15:0] odd_a_rdata,
  input  logic [15:0] odd_b_rdata
);

  // Port selection of the banks
  logic port_b;
  logic restart;
  logic llr_done;
  logic even_done;
  logic odd_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_b <= 1'b0;
      restart <= 1'b0;
      done <= 1'b0;
    end else begin
      restart <= !start && !restart && !port_b && even_done && odd_done;
      if (start) begin
        port_b <= 1'b0;
      end else if (restart) begin
        port_b <= 1'b1;
      end
      if (start) begin
        done <= 1'b0;
      end else if (port_b && !restart && llr_done && even_done && odd_done) begin
        done <= 1'b1;
      end
    end
  end

  // LLR buffer
  plaice_march #(
    .WIDTH      (64),
    .ADDR_WIDTH (9)
  ) u_llr_march (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .keep_fail (1'b0),
    .bist_en   (llr_bist_en),
    .mem_en    (llr_bist_men),
    .mem_we    (llr_bist_we),
    .mem_addr  (llr_bist_addr),
    .mem_wdata (llr_bist_wdata),
    .rdata     (llr_rdata),
    .fail      (fail[0]),
    .done      (llr_done)
  );

  // Even bank
  logic        even_en;
  logic        even_men;
  logic [15:0] even_rdata;

  assign even_rdata = port_b ? even_b_rdata : even_a_rdata;

  plaice_march #(
    .WIDTH      (16),
    .ADDR_WIDTH (9)
  ) u_even_march (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start || restart),
    .keep_fail (restart),
    .bist_en   (even_en),
    .mem_en    (even_men),
    .mem_we    (even_bist_we),
    .mem_addr  (even_bist_addr),
    .mem_wdata (even_bist_wdata),
    .rdata     (even_rdata),
    .fail      (fail[1]),
    .done      (even_done)
  );

  assign even_bist_a_en = even_en && !port_b;
  assign even_bist_a_men = even_men && !port_b;
  assign even_bist_b_en = even_en && port_b;
  assign even_bist_b_men = even_men && port_b;

  // Odd bank
  logic        odd_en;
  logic        odd_men;
  logic [15:0] odd_rdata;

  assign odd_rdata = port_b ? odd_b_rdata : odd_a_rdata;

  plaice_march #(
    .WIDTH      (16),
    .ADDR_WIDTH (9)
  ) u_odd_march (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start || restart),
    .keep_fail (restart),
    .bist_en   (odd_en),
    .mem_en    (odd_men),
    .mem_we    (odd_bist_we),
    .mem_addr  (odd_bist_addr),
    .mem_wdata (odd_bist_wdata),
    .rdata     (odd_rdata),
    .fail      (fail[2]),
    .done      (odd_done)
  );

  assign odd_bist_a_en = odd_en && !port_b;
  assign odd_bist_a_men = odd_men && !port_b;
  assign odd_bist_b_en = odd_en && port_b;
  assign odd_bist_b_men = odd_men && port_b;

endmodule
