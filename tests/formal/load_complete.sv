// The load unit raises complete only after a start since the last reset
module load_complete (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [7:0]  length,
  input  logic        valid,
  input  logic [63:0] data
);

  logic complete;
  logic started;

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (start) begin
      started <= 1'b1;
    end
  end

  always_comb begin
    if (complete) begin
      assert (started);
    end
  end

endmodule
