// One window of flops, a gated clock per slot. The read select is decoded a
// cycle ahead into one-hot flops; a slot read while it is written gives the
// old contents.
module plaice_window_buffer #(
  parameter int WIDTH = 88,
  parameter int DEPTH = 16,
  localparam int SLOT_BITS = $clog2(DEPTH)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 write,
  input  logic [SLOT_BITS-1:0] slot,
  input  logic [WIDTH-1:0]     write_data,
  input  logic [SLOT_BITS-1:0] read_next_slot,
  output logic [WIDTH-1:0]     read_data
);

  logic [DEPTH-1:0] read_select;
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

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_select[k] <= 1'b0;
      end else begin
        read_select[k] <= read_next_slot == SLOT_BITS'(k);
      end
    end

    assign contents[k] = value & {WIDTH{read_select[k]}};
  end

  always_comb begin
    read_data = '0;
    for (int k = 0; k < DEPTH; k++) begin
      read_data = read_data | contents[k];
    end
  end

endmodule
