// Engine stand-in for the control bench: idle load and drain, BIST run of fixed length
module plaice_engine #(
  parameter int WINDOW = 16
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        bist_rst_n,
  input  logic        test_mode,
  input  logic        ld_start,
  input  logic [3:0]  ld_size,
  input  logic [4:0]  ld_tag,
  input  logic        ld_valid,
  input  logic [63:0] ld_data,
  output logic        ld_ready,
  output logic        dr_valid,
  output logic [31:0] dr_data,
  output logic        dr_last,
  output logic [4:0]  dr_tag,
  input  logic        dr_ready,
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out,
  input  logic        bist_start,
  output logic        bist_done,
  output logic [2:0]  bist_fail
);

  // Two March C- passes of 5,120 operations and some overhead
  localparam int BIST_CYCLES = 10260;

  logic [2:0]  inject_fail = 3'b000;
  logic [13:0] remaining;
  logic        running;

  assign ld_ready = rst_n;
  assign dr_valid = 1'b0;
  assign dr_data = '0;
  assign dr_last = 1'b0;
  assign dr_tag = '0;
  assign scan_out = '0;

  always_ff @(posedge core_clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      running <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 3'b000;
      remaining <= '0;
    end else if (bist_start) begin
      running <= 1'b1;
      bist_done <= 1'b0;
      bist_fail <= 3'b000;
      remaining <= 14'(BIST_CYCLES);
    end else if (running) begin
      remaining <= remaining - 1'b1;
      if (remaining == 1) begin
        running <= 1'b0;
        bist_done <= 1'b1;
        bist_fail <= inject_fail;
      end
    end
  end

  // Functional reset must be held for the whole run
  always @(posedge core_clk) begin
    if (running && rst_n && !test_mode) begin
      $error("engine functional reset released during its BIST run");
    end
  end

endmodule
