// Top position of the next window a descending stream will start, and its product P0 j mod N
module plaice_window_tracker #(
  parameter int WINDOW = 16
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       init,
  input  logic [9:0] init_position,
  input  logic [9:0] init_product,
  input  logic       advance,
  input  logic [9:0] couples,
  input  logic [9:0] stride_wrap,
  input  logic [9:0] window_stride,
  input  logic [9:0] window_stride_wrap,
  output logic [9:0] position,
  output logic [9:0] product
);

  logic [10:0] reach;
  logic        next_last;
  logic [9:0]  plain;
  logic [10:0] wrapped;

  // The next window is the last one when it reaches couple N - 1
  assign reach = {1'b0, position} + 11'(WINDOW + 1);
  assign next_last = reach >= {1'b0, couples};

  assign plain = product + window_stride;
  assign wrapped = {1'b0, product} - {1'b0, window_stride_wrap};

  // The reset also opens the gates of flops that have one, so that they take their reset value at the
  // clock edges in reset even where the reset net never falls in simulation.

  // Window top
  logic window_clk;

  plaice_clock_gate u_window_gate (
    .clk     (clk),
    .enable  (!rst_n || init || advance),
    .scan_en (scan_en),
    .gclk    (window_clk)
  );

  // Last window starts at N - 1, whose product is N - P0
  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      product <= '0;
    end else if (init) begin
      position <= init_position;
      product <= init_product;
    end else if (next_last) begin
      position <= couples - 10'd1;
      product <= stride_wrap;
    end else begin
      position <= position + 10'(WINDOW);
      product <= wrapped[10] ? plain : wrapped[9:0];
    end
  end

endmodule
