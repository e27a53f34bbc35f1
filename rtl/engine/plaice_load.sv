// Load of a granted frame into the LLR buffer, words 0 to 2L - 1 at addresses 0 up.
// The port inputs go straight into the write flops that drive the macro, so word k is
// written in the cycle after it is valid at the port.
module plaice_load (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [7:0]  length,
  input  logic        valid,
  input  logic [63:0] data,
  output logic        llr_we,
  output logic [8:0]  llr_addr,
  output logic [63:0] llr_wdata,
  output logic        complete
);

  logic [8:0] words_left;
  logic       take;

  assign take = valid && (words_left != '0);

  // Word count and write flops
  // The address restarts at all ones so that the first write goes to address 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left <= '0;
      complete <= 1'b0;
      llr_we <= 1'b0;
      llr_addr <= '1;
    end else begin
      complete <= take && (words_left == 9'd1);
      llr_we <= take;
      if (start) begin
        words_left <= {length, 1'b0};
        llr_addr <= '1;
      end else if (take) begin
        words_left <= words_left - 1'b1;
        llr_addr <= llr_addr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    llr_wdata <= data;
  end

endmodule
