// The decoder raises done only after a start since the last reset
module decoder_done (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [3:0]  size,
  input  logic [63:0] llr_rdata,
  input  logic [15:0] even_rdata,
  input  logic [15:0] odd_rdata
);

  logic done;
  logic started;

  plaice_decoder u_decoder (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .start        (start),
    .size         (size),
    .llr_en       (),
    .llr_addr     (),
    .llr_rdata    (llr_rdata),
    .even_rd_en   (),
    .even_rd_addr (),
    .even_rdata   (even_rdata),
    .even_wr_en   (),
    .even_wr_addr (),
    .even_wr_data (),
    .odd_rd_en    (),
    .odd_rd_addr  (),
    .odd_rdata    (odd_rdata),
    .odd_wr_en    (),
    .odd_wr_addr  (),
    .odd_wr_data  (),
    .done         (done),
    .busy         ()
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (start) begin
      started <= 1'b1;
    end
  end

  always_comb begin
    if (done) begin
      assert (started);
    end
  end

endmodule
