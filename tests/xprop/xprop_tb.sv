// Four-state reset check of plaice_top: every input starts X, the handshake inputs take their idle
// values with the resets, data inputs stay X, and no control output may be X or Z once the resets
// have acted. +skip_core_reset leaves core_rst_n without a low pulse, which must fail.
`timescale 1ns/10ps

module xprop_tb;

  logic        core_clk;
  logic        core_rst_n;
  logic        in_valid;
  logic [63:0] in_data;
  wire         in_ready;
  wire         out_valid;
  wire  [31:0] out_data;
  wire         out_last;
  logic        out_ready;
  logic        host_clk;
  logic        host_rst_n;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        tck;
  logic        trst_n;
  logic        tap_tms;
  logic        tap_tdi;
  wire         tap_tdo;
  logic        scan_en;
  logic [23:0] scan_in;
  wire  [23:0] scan_out;

  plaice_top dut (.*);

  int errors = 0;
  bit checking = 1'b0;

  // Control outputs, the engines' handshakes included
  wire [12:0] controls = {in_ready, out_valid, out_last, reg_ack, tap_tdo,
                          dut.u_engine0.ld_ready, dut.u_engine1.ld_ready, dut.u_engine2.ld_ready,
                          dut.u_engine3.ld_ready, dut.u_engine0.dr_valid, dut.u_engine1.dr_valid,
                          dut.u_engine2.dr_valid, dut.u_engine3.dr_valid};
  string NAMES [13] = '{"in_ready", "out_valid", "out_last", "reg_ack", "tap_tdo",
                         "u_engine0.ld_ready", "u_engine1.ld_ready", "u_engine2.ld_ready",
                         "u_engine3.ld_ready", "u_engine0.dr_valid", "u_engine1.dr_valid",
                         "u_engine2.dr_valid", "u_engine3.dr_valid"};

  always @(negedge core_clk) begin
    if (checking) begin
      for (int index = 0; index < 13; index++) begin
        if (controls[12 - index] !== 1'b0 && controls[12 - index] !== 1'b1) begin
          if (errors < 20) begin
            $display("XPROP FAIL: %s is %b at %0t", NAMES[index], controls[12 - index], $realtime);
          end
          errors++;
        end
      end
    end
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    #20;
    core_clk = 1'b0;
    host_clk = 1'b0;
    tck = 1'b0;
    fork
      forever #4.35 core_clk = ~core_clk;
      forever #10 host_clk = ~host_clk;
      forever #25 tck = ~tck;
    join_none

    // Resets with idle handshakes; data stays X
    if (!$test$plusargs("skip_core_reset")) begin
      core_rst_n = 1'b0;
    end
    host_rst_n = 1'b0;
    trst_n = 1'b0;
    in_valid = 1'b0;
    out_ready = 1'b1;
    reg_req = 1'b0;
    tap_tms = 1'b1;
    scan_en = 1'b0;
    #100;
    checking = 1'b1;
    #100;
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    trst_n = 1'b1;

    // Past the sequence table's clear and the abort word
    repeat (1200) @(posedge core_clk);
    if (errors == 0) begin
      $display("XPROP PASS: 13 control outputs known from %0t to %0t", 120.0, $realtime);
    end else begin
      $display("XPROP FAIL: %0d unknown samples", errors);
    end
    $finish;
  end

endmodule
