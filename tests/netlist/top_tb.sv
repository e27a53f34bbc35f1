// Netlist bench of plaice_top: scan flush and capture (+test=scan) or memory BIST (+test=bist), both
// entered through the TAP. The including script defines RUN_SYNC and DONE (Q pins of the BIST run
// synchronizer and done flop) and FAULT_WORD, the last word of one macro's array, or FAULT_WORD_0 to
// FAULT_WORD_17, one for each macro, of which +fault_macro picks one.
`timescale 1ns/10ps

module top_tb;

  localparam int CHAINS = 24;
  localparam real CORE_HALF = 5.0;
  localparam real HOST_HALF = 10.0;

  logic              core_clk = 1'b0;
  logic              free_host_clk = 1'b0;
  logic              core_rst_n = 1'b0;
  logic              host_rst_n = 1'b0;
  logic              tck = 1'b0;
  logic              trst_n = 1'b0;
  logic              tap_tms = 1'b1;
  logic              tap_tdi = 1'b0;
  wire               tap_tdo;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  int                length [CHAINS];
  int                longest;
  int                errors = 0;
  bit                scan_run = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(HOST_HALF) free_host_clk = ~free_host_clk;

  // The tester drives host_clk with the core clock's edges while shifting
  plaice_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .in_valid   (1'b0),
    .in_data    (64'd0),
    .in_ready   (),
    .out_valid  (),
    .out_data   (),
    .out_last   (),
    .out_ready  (1'b1),
    .host_clk   (scan_run ? core_clk : free_host_clk),
    .host_rst_n (host_rst_n),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (),
    .reg_rdata  (),
    .tck        (tck),
    .trst_n     (trst_n),
    .tap_tms    (tap_tms),
    .tap_tdi    (tap_tdi),
    .tap_tdo    (tap_tdo),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

`include "tap_tasks.svh"
`include "scan_tasks.svh"

  // Scan: resets held high from the start, SCAN_MODE set and read back
  task automatic scan_mode_test;
    logic [31:0] captured;
    logic [31:0] scan_mode_code = 32'b0110;
    int ir_length = 4;
    void'($value$plusargs("ir_scan_mode=%b", scan_mode_code));
    void'($value$plusargs("ir_length=%d", ir_length));
    scan_run = 1'b1;
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    tap_reset();
    tap_scan(1, ir_length, scan_mode_code, captured);
    tap_scan(0, 1, 32'b1, captured);
    tap_scan(0, 1, 32'b1, captured);
    if (captured[0] !== 1'b1) begin
      $display("SCAN FAIL: SCAN_MODE reads %b after the update", captured[0]);
      errors++;
      return;
    end
    scan_test();
  endtask

  // BIST: a stuck bit in the last word, written back after every edge so that no write clears it
  int limit = 12000;
  logic [17:0] expect_fail = '0;
  int fault_bit = -1;
  int fault_macro = -1;
  int run_min = 0;

`ifdef FAULT_WORD_17
  always @(negedge core_clk) begin
    if (fault_bit >= 0) begin
      case (fault_macro)
        0: `FAULT_WORD_0[fault_bit] = 1'b1;
        1: `FAULT_WORD_1[fault_bit] = 1'b1;
        2: `FAULT_WORD_2[fault_bit] = 1'b1;
        3: `FAULT_WORD_3[fault_bit] = 1'b1;
        4: `FAULT_WORD_4[fault_bit] = 1'b1;
        5: `FAULT_WORD_5[fault_bit] = 1'b1;
        6: `FAULT_WORD_6[fault_bit] = 1'b1;
        7: `FAULT_WORD_7[fault_bit] = 1'b1;
        8: `FAULT_WORD_8[fault_bit] = 1'b1;
        9: `FAULT_WORD_9[fault_bit] = 1'b1;
        10: `FAULT_WORD_10[fault_bit] = 1'b1;
        11: `FAULT_WORD_11[fault_bit] = 1'b1;
        12: `FAULT_WORD_12[fault_bit] = 1'b1;
        13: `FAULT_WORD_13[fault_bit] = 1'b1;
        14: `FAULT_WORD_14[fault_bit] = 1'b1;
        15: `FAULT_WORD_15[fault_bit] = 1'b1;
        16: `FAULT_WORD_16[fault_bit] = 1'b1;
        17: `FAULT_WORD_17[fault_bit] = 1'b1;
        default: ;
      endcase
    end
  end
`else
  always @(negedge core_clk) begin
    if (fault_bit >= 0) begin
      `FAULT_WORD[fault_bit] = 1'b1;
    end
  end
`endif

  // Core cycles from the synchronized start to done
  int cycles = 0;
  int run_cycles = -1;
  bit counting = 1'b0;

  always @(posedge core_clk) begin
    if (counting && `DONE === 1'b1) begin
      run_cycles = cycles;
      counting = 1'b0;
    end
    if (!counting && run_cycles < 0 && `RUN_SYNC === 1'b1) begin
      counting = 1'b1;
      cycles = 0;
    end
    if (counting) begin
      cycles++;
    end
  end

  // Run bit through BIST_CTRL, then BIST_STATUS polled: busy alone until done, then done with the flags
  task automatic bist_test;
    logic [31:0] status;
    bit finished = 1'b0;
    int polls = 0;
    void'($value$plusargs("limit=%d", limit));
    void'($value$plusargs("expect_fail=%h", expect_fail));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_macro=%d", fault_macro));
    void'($value$plusargs("run_min=%d", run_min));
    repeat (5) @(negedge core_clk);
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    if (has_vectors()) begin
      bist_vectors_play();
      return;
    end
    tap_reset();
    tap_scan(1, 4, 32'b0101, status);
    tap_scan(0, 20, 32'd0, status);
    if (status[19:0] !== 20'b10) begin
      $display("BIST FAIL: status before the run reads %h, expected busy", status[19:0]);
      errors++;
    end
    tap_scan(1, 4, 32'b0100, status);
    tap_scan(0, 1, 32'b1, status);
    tap_scan(1, 4, 32'b0101, status);
    while (!finished && polls < 400) begin
      tap_scan(0, 20, 32'd0, status);
      polls++;
      if ($isunknown(status[19:0])) begin
        $display("BIST FAIL: status %b has unknown bits", status[19:0]);
        errors++;
        finished = 1'b1;
      end else if (status[0]) begin
        finished = 1'b1;
        if (status[1] !== 1'b0 || status[19:2] !== expect_fail) begin
          $display("BIST FAIL: done with busy %b, fail %h, expected fail %h", status[1], status[19:2], expect_fail);
          errors++;
        end
      end else if (status[19:1] !== 19'b1) begin
        $display("BIST FAIL: status %h while running, expected busy alone", status[19:0]);
        errors++;
      end
    end
    if (!finished) begin
      $display("BIST FAIL: no done after %0d polls", polls);
      errors++;
    end
    if (run_cycles < 0) begin
      $display("BIST FAIL: done never rose after the synchronized start");
      errors++;
    end else if (run_cycles > limit) begin
      $display("BIST FAIL: %0d core cycles from the synchronized start, limit %0d", run_cycles, limit);
      errors++;
    end
    $display("bist: cycles %0d limit %0d fail %h expected %h fault bit %0d polls %0d", run_cycles, limit,
      status[19:2], expect_fail, fault_bit, polls);
  endtask

  // BIST as a tester runs it, from +vectors: the run's TCK sequence, with TDO compared where it is expected
  function automatic bit has_vectors;
    string file;
    return $value$plusargs("vectors=%s", file);
  endfunction

  task automatic bist_vectors_play;
    string file;
    int fail_low = 2;
    void'($value$plusargs("vectors=%s", file));
    tap_play(file, 2 * CORE_HALF, errors);
    if (run_cycles < 0) begin
      $display("BIST FAIL: done never rose after the synchronized start");
      errors++;
    end else if (run_cycles > limit || run_cycles < run_min) begin
      $display("BIST FAIL: %0d core cycles from the synchronized start, outside %0d to %0d", run_cycles, run_min,
        limit);
      errors++;
    end
    void'($value$plusargs("fail_low=%d", fail_low));
    $display("bist: cycles %0d limit %0d fail %h minimum %0d fault macro %0d bit %0d", run_cycles, limit,
      tap_last_read >> fail_low, run_min, fault_macro, fault_bit);
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "none";
    end
    if (test == "scan") begin
      scan_mode_test();
    end else if (test == "bist") begin
      bist_test();
    end else begin
      $display("TEST FAIL: unknown +test=%s", test);
      errors++;
    end
    if (errors == 0) begin
      $display("%s PASS", test.toupper());
    end else begin
      $display("%s FAIL: %0d errors", test.toupper(), errors);
    end
    $finish;
  end

endmodule
