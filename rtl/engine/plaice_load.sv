// Load of a granted frame into the LLR buffer, words 0 to 2L - 1 at addresses 0 up.
// The port inputs go straight into the write flops that drive the macro, so word k is
// written in the cycle after it is valid at the port.
module plaice_load (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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

  // Write strobe and completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= 1'b0;
      llr_we <= 1'b0;
    end else begin
      complete <= take && (words_left == 9'd1);
      llr_we <= take;
    end
  end

  // The reset also opens the gates of flops that have one, so that they take their reset value at the
  // clock edges in reset even where the reset net never falls in simulation.

  // Word count and address
  // The address restarts at all ones so that the first write goes to address 0.
  logic count_clk;

  plaice_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (!rst_n || start || take),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left <= '0;
      llr_addr <= '1;
    end else if (start) begin
      words_left <= {length, 1'b0};
      llr_addr <= '1;
    end else begin
      words_left <= words_left - 1'b1;
      llr_addr <= llr_addr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    llr_wdata <= data;
  end

endmodule
