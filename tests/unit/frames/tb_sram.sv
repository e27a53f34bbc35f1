// Behavioural single-port SRAM with the wrappers' two-cycle registered read
module tb_sram #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             en,
  input  logic             we,
  input  logic [8:0]       addr,
  input  logic [WIDTH-1:0] wdata,
  input  logic [WIDTH-1:0] mask,
  output logic [WIDTH-1:0] rdata
);

  logic [WIDTH-1:0] memory [512];
  logic [WIDTH-1:0] dout;

  initial begin
    for (int a = 0; a < 512; a++) begin
      memory[a] = {WIDTH{1'bx}};
    end
  end

  always_ff @(posedge clk) begin
    if (en && we) begin
      memory[addr] <= (memory[addr] & ~mask) | (wdata & mask);
    end
    if (en && !we) begin
      dout <= memory[addr];
    end else begin
      dout <= {WIDTH{1'bx}};
    end
    rdata <= dout;
  end

endmodule
