// Bad input for the property checks: the load unit never completes, which is false
module formal_load_never (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [7:0]  length,
  input  logic        valid,
  input  logic [63:0] data
);

  logic complete;

  plaice_load u_load (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .start     (start),
    .length    (length),
    .valid     (valid),
    .data      (data),
    .llr_we    (),
    .llr_addr  (),
    .llr_wdata (),
    .complete  (complete)
  );

  always_comb begin
    assert (!complete);
  end

endmodule
