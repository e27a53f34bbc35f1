// Scan flush and capture on a stitched plaice_engine netlist
`timescale 1ns/10ps

module engine_scan_tb;

  localparam int CHAINS = 6;
  localparam real CORE_HALF = 5.0;

  logic              core_clk = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  int                length [CHAINS];
  int                longest;
  int                errors = 0;

  always #(CORE_HALF) core_clk = ~core_clk;

  // test_mode and both resets are ports here, held as the top holds them in scan
  plaice_engine dut (
    .core_clk   (core_clk),
    .rst_n      (1'b1),
    .bist_rst_n (1'b1),
    .test_mode  (1'b1),
    .ld_start   (1'b0),
    .ld_size    (4'd0),
    .ld_tag     (5'd0),
    .ld_valid   (1'b0),
    .ld_data    (64'd0),
    .ld_ready   (),
    .dr_valid   (),
    .dr_data    (),
    .dr_last    (),
    .dr_tag     (),
    .dr_ready   (1'b0),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_start (1'b0),
    .bist_done  (),
    .bist_fail  ()
  );

`include "scan_tasks.svh"

  initial begin
    scan_test();
    if (errors == 0) begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
