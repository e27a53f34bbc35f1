// One window of flops, a gated clock per slot; read before write in the same cycle
module plaice_window_buffer #(
  parameter int WIDTH = 88,
  parameter int DEPTH = 16,
  localparam int SLOT_BITS = $clog2(DEPTH)
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 write,
  input  logic [SLOT_BITS-1:0] slot,
  input  logic [WIDTH-1:0]     write_data,
  input  logic [SLOT_BITS-1:0] read_slot,
  output logic [WIDTH-1:0]     read_data
);

  logic [WIDTH-1:0] contents [DEPTH];

  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] value;

    plaice_clock_gate u_gate (
      .clk     (clk),
      .enable  (write && slot == SLOT_BITS'(k)),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= write_data;
    end

    assign contents[k] = value;
  end

  assign read_data = contents[read_slot];

endmodule
