// Couple numbers of one stream, one position a cycle. The stream keeps its
// position j and the product P0 j mod N, and steps both by compare-subtract,
// so no multiplier or divider sits in the loop. In natural order the couple
// is the position itself.
module plaice_interleaver #(
  parameter bit DESCENDING = 1'b0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            interleave,
  input  logic            load,
  input  logic            step,
  input  logic [9:0]      load_position,
  input  logic [9:0]      load_product,
  input  logic [9:0]      stride,
  input  logic [9:0]      stride_wrap,
  input  logic [3:0][9:0] offset,
  input  logic [3:0][9:0] offset_wrap,
  output logic [9:0]      position,
  output logic [9:0]      position_next,
  output logic [9:0]      couple
);

  logic [9:0] product;
  logic [9:0] product_next;
  logic [9:0] stepped;

  // Product step modulo N
  if (DESCENDING) begin : g_down
    logic [10:0] plain;
    logic [9:0]  wrapped;
    assign plain = {1'b0, product} - {1'b0, stride};
    assign wrapped = product + stride_wrap;
    assign stepped = plain[10] ? wrapped : plain[9:0];
  end else begin : g_up
    logic [9:0]  plain;
    logic [10:0] wrapped;
    assign plain = product + stride;
    assign wrapped = {1'b0, product} - {1'b0, stride_wrap};
    assign stepped = wrapped[10] ? plain : wrapped[9:0];
  end

  always_comb begin
    position_next = position;
    product_next = product;
    if (load) begin
      position_next = load_position;
      product_next = load_product;
    end else if (step) begin
      position_next = DESCENDING ? position - 10'd1 : position + 10'd1;
      product_next = stepped;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      product <= '0;
    end else begin
      position <= position_next;
      product <= product_next;
    end
  end

  // Period-4 offset
  logic [9:0]  sum;
  logic [10:0] reduced;
  assign sum = product + offset[position[1:0]];
  assign reduced = {1'b0, product} - {1'b0, offset_wrap[position[1:0]]};
  assign couple = !interleave ? position : (reduced[10] ? sum : reduced[9:0]);

endmodule
