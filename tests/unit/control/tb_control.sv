// Control bench: register handshake and resets, TAP instructions, BIST runs through the TAP
`timescale 1ns / 1ps

module tb_control;

  localparam real CORE_HALF = 4.348;
  localparam real HOST_HALF = 10.0;
  localparam real TCK_HALF = 25.0;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_SCAN_MODE = 4'b0110;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // Clocks, the core clock can be stopped
  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic tck = 1'b0;
  logic core_clock_on = 1'b1;

  always #(CORE_HALF) core_clk = core_clock_on ? ~core_clk : 1'b0;
  always #(HOST_HALF) host_clk = ~host_clk;
  always #(TCK_HALF) tck = ~tck;

  logic        core_rst_n = 1'b0;
  logic        host_rst_n = 1'b0;
  logic        trst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [63:0] in_data = '0;
  logic        in_ready;
  logic        out_valid;
  logic [31:0] out_data;
  logic        out_last;
  logic        out_ready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
  logic        tap_tdo;
  logic        scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  plaice_top u_top (.*);

  int errors = 0;

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) begin
      $display("FAIL %s: got %h, want %h", what, got, want);
      errors++;
    end
  endtask

  // Register port
  task automatic reg_access(input logic we, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(posedge host_clk) #1;
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    do @(posedge host_clk) #1; while (!reg_ack);
    rdata = reg_rdata;
    reg_req = 1'b0;
    do @(posedge host_clk) #1; while (reg_ack);
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_check(input string what, input logic [7:0] addr, input logic [31:0] want);
    logic [31:0] rdata;
    reg_access(1'b0, addr, '0, rdata);
    check(what, 64'(rdata), 64'(want));
  endtask

  // TAP, driven on the falling edge and sampled on the rising edge
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_idle(input int cycles);
    logic tdo;
    repeat (cycles) tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_reset_by_tms();
    logic tdo;
    repeat (5) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle, shifting bits LSB first
  task automatic tap_shift(input logic ir_scan, input int length, input logic [31:0] data_in,
                           output logic [31:0] data_out);
    logic tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    if (ir_scan) begin
      tap_step(1'b1, 1'b0, tdo);
    end
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1, data_in[bit_index], tdo);
      data_out[bit_index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [31:0] data_out;
    tap_shift(1'b1, 4, 32'(code), data_out);
    captured = data_out[3:0];
  endtask

  task automatic tap_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    tap_shift(1'b0, length, data_in, data_out);
  endtask

  task automatic tap_write_run(input logic value);
    logic [3:0]  captured;
    logic [31:0] data_out;
    tap_ir(IR_BIST_CTRL, captured);
    tap_dr(1, 32'(value), data_out);
  endtask

  task automatic tap_status(output logic [19:0] status);
    logic [3:0]  captured;
    logic [31:0] data_out;
    tap_ir(IR_BIST_STATUS, captured);
    tap_dr(20, 32'h0, data_out);
    status = data_out[19:0];
  endtask

  // Ingress words that the frame stand-in turns into counter events
  task automatic ingress(input logic [63:0] word);
    logic taken;
    @(posedge core_clk) #1;
    in_valid = 1'b1;
    in_data = word;
    do begin
      @(negedge core_clk);
      taken = in_ready;
      @(posedge core_clk) #1;
    end while (!taken);
    in_valid = 1'b0;
  endtask

  // BIST_EN may change only with the memory idle on the edges before and after
  logic [5:0] bist_en_last = '0;
  logic [5:0] busy_last = '0;
  logic [5:0] bist_en_now;
  logic [5:0] busy_now;
  int         bist_en_changes = 0;

  assign bist_en_now = {u_top.u_reorder.bist_en, u_top.u_sequence.bist_en, u_top.u_queue3.bist_en,
                        u_top.u_queue2.bist_en, u_top.u_queue1.bist_en, u_top.u_queue0.bist_en};
  assign busy_now = {u_top.u_reorder.en | u_top.u_reorder.bist_men,
                     u_top.u_sequence.en | u_top.u_sequence.bist_men,
                     u_top.u_queue3.en | u_top.u_queue3.bist_men,
                     u_top.u_queue2.en | u_top.u_queue2.bist_men,
                     u_top.u_queue1.en | u_top.u_queue1.bist_men,
                     u_top.u_queue0.en | u_top.u_queue0.bist_men};

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      for (int port = 0; port < 6; port++) begin
        if (bist_en_now[port] != bist_en_last[port]) begin
          bist_en_changes++;
          if (busy_last[port] || busy_now[port]) begin
            $display("FAIL BIST_EN of macro %0d changed next to an access at %t", port, $time);
            errors++;
          end
        end
      end
    end
    bist_en_last <= bist_en_now;
    busy_last <= busy_now;
  end

  // Ports stay quiet while the run holds the core
  always @(posedge core_clk) begin
    if (!u_top.hold_reset_n && core_rst_n && (in_ready || out_valid)) begin
      $display("FAIL port active during a BIST hold at %t", $time);
      errors++;
    end
  end

  // Synchronized start to done
  int run_cycles = 0;
  logic run_counting = 1'b0;

  always @(posedge core_clk) begin
    if (u_top.u_bist.run_rise) begin
      run_counting <= 1'b1;
      run_cycles <= 0;
    end else if (run_counting) begin
      run_cycles <= run_cycles + 1;
      if (u_top.u_bist.done) begin
        run_counting <= 1'b0;
      end
    end
  end

  // Fault in the last address read by the sequence table's final element
  task automatic inject_last_read_fault();
    wait (u_top.u_bist.u_seq_march.element == 3'd5 && u_top.u_bist.u_seq_march.mem_addr == 9'd500);
    u_top.u_sequence.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[511] = 16'h0100;
  endtask

  task automatic run_bist_and_wait(output logic [19:0] status);
    tap_write_run(1'b0);
    tap_write_run(1'b1);
    do begin
      tap_idle(200);
      tap_status(status);
    end while (status[0] !== 1'b1);
    check("BIST run length within 12000 cycles", 64'(run_cycles <= 12000), 64'd1);
  endtask

  initial begin
    logic [31:0] rdata;
    logic [31:0] data_out;
    logic [3:0]  captured;
    logic [19:0] status;
    logic [31:0] drop_before;
    logic        acked;

    // Power-on
    #100;
    trst_n = 1'b1;
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    #200;

    // Registers after reset
    reg_check("ID", 8'h00, 32'h504C0001);
    reg_check("CONTROL reset", 8'h04, 32'h1);
    reg_check("TIMEOUT reset", 8'h08, 32'h800);
    reg_check("STATUS", 8'h0C, 32'h0001_000A);
    reg_check("unmapped 0x34", 8'h34, 32'h0);
    reg_check("unmapped 0xFC", 8'hFC, 32'h0);
    reg_check("ID through byte address bits", 8'h03, 32'h504C0001);
    reg_write(8'h08, 32'hDEAD_1234);
    reg_check("TIMEOUT write", 8'h08, 32'h1234);
    reg_write(8'h00, 32'h0);
    reg_check("ID read-only", 8'h00, 32'h504C0001);
    reg_write(8'h04, 32'h0);
    reg_check("CONTROL write", 8'h04, 32'h0);
    check("scan_out tied", 64'(scan_out), 64'h0);

    // Counters from event pulses
    ingress(64'h0000_0000_0000_0001);
    ingress(64'h0000_0000_0000_0001);
    ingress(64'h0000_0000_0000_0003);
    ingress(64'h0000_0000_0000_007C);
    ingress(64'h0000_0000_0000_0040);
    ingress(64'h0000_0000_0123_0080);
    ingress(64'h0000_0000_0456_0080);
    ingress(64'h0000_0000_0200_0080);
    reg_check("FRAMES_IN", 8'h10, 32'd3);
    reg_check("FRAMES_OUT", 8'h14, 32'd1);
    reg_check("DROP_FORMAT", 8'h18, 32'd1);
    reg_check("DROP_LATE", 8'h1C, 32'd1);
    reg_check("DROP_DUPLICATE", 8'h20, 32'd1);
    reg_check("GAPS", 8'h24, 32'd1);
    reg_check("DROP_BIST", 8'h28, 32'd0);
    reg_check("DROP_WORDS", 8'h2C, 32'd2);
    reg_check("DECODE_MAX", 8'h30, 32'h456);
    reg_write(8'h04, 32'h3);
    reg_check("CONTROL after clear", 8'h04, 32'h1);
    reg_check("FRAMES_IN cleared", 8'h10, 32'd0);
    reg_check("DROP_WORDS cleared", 8'h2C, 32'd0);
    reg_check("DECODE_MAX cleared", 8'h30, 32'd0);

    // Core reset alone: an access started during it completes after it
    reg_write(8'h08, 32'h0000_0042);
    ingress(64'h0000_0000_0000_0001);
    @(posedge host_clk) #1;
    core_rst_n = 1'b0;
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = 8'h08;
    acked = 1'b0;
    repeat (40) begin
      @(posedge host_clk) #1;
      acked |= reg_ack;
    end
    check("no acknowledge during core reset", 64'(acked), 64'd0);
    core_rst_n = 1'b1;
    do @(posedge host_clk) #1; while (!reg_ack);
    check("TIMEOUT back to reset value", 64'(reg_rdata), 64'h800);
    reg_req = 1'b0;
    do @(posedge host_clk) #1; while (reg_ack);
    reg_check("FRAMES_IN cleared by core reset", 8'h10, 32'd0);

    // Host reset alone keeps the core registers
    reg_write(8'h08, 32'h0000_0077);
    @(posedge host_clk) #1;
    host_rst_n = 1'b0;
    repeat (3) @(posedge host_clk) #1;
    check("reg_ack low in host reset", 64'(reg_ack), 64'd0);
    host_rst_n = 1'b1;
    reg_check("TIMEOUT kept over host reset", 8'h08, 32'h77);

    // Host reset while the core still shows the last acknowledge, then a request in the
    // first host cycle after the reset; the core clock stops to keep that level up
    @(posedge host_clk) #1;
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = 8'h00;
    wait (u_top.ack_level == 1'b1);
    core_clock_on = 1'b0;
    @(posedge host_clk) #1;
    host_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (2) @(posedge host_clk) #1;
    host_rst_n = 1'b1;
    @(posedge host_clk) #1;
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = 8'h08;
    acked = 1'b0;
    repeat (10) begin
      @(posedge host_clk) #1;
      acked |= reg_ack;
    end
    check("no stale acknowledge after host reset", 64'(acked), 64'd0);
    core_clock_on = 1'b1;
    do @(posedge host_clk) #1; while (!reg_ack);
    check("first read after host reset", 64'(reg_rdata), 64'h77);
    reg_req = 1'b0;
    do @(posedge host_clk) #1; while (reg_ack);

    // The same with a write in the first host cycle
    @(posedge host_clk) #1;
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = 8'h00;
    wait (u_top.ack_level == 1'b1);
    core_clock_on = 1'b0;
    @(posedge host_clk) #1;
    host_rst_n = 1'b0;
    reg_req = 1'b0;
    @(posedge host_clk) #1;
    host_rst_n = 1'b1;
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = 8'h08;
    reg_wdata = 32'h0000_0099;
    repeat (6) @(posedge host_clk) #1;
    core_clock_on = 1'b1;
    do @(posedge host_clk) #1; while (!reg_ack);
    reg_req = 1'b0;
    do @(posedge host_clk) #1; while (reg_ack);
    reg_check("first write after host reset", 8'h08, 32'h99);

    // TAP: IDCODE after trst_n, without an instruction scan
    trst_n = 1'b0;
    #60;
    trst_n = 1'b1;
    tap_idle(2);
    tap_dr(32, 32'h0, data_out);
    check("IDCODE after trst_n", 64'(data_out), 64'h17DC0001);

    // IR capture and BYPASS for every code not listed
    for (int code = 0; code < 16; code++) begin
      tap_ir(4'(code), captured);
      check("IR capture", 64'(captured), 64'b0001);
      if (!(code inside {4'b0001, 4'b0100, 4'b0101, 4'b0110})) begin
        tap_dr(9, 32'h1A5, data_out);
        check($sformatf("BYPASS for %b", 4'(code)), 64'(data_out[8:0]), 64'h14A);
      end
    end

    // IDCODE again after five TMS ones
    tap_ir(IR_BYPASS, captured);
    tap_reset_by_tms();
    tap_dr(32, 32'h0, data_out);
    check("IDCODE after TMS reset", 64'(data_out), 64'h17DC0001);
    tap_ir(IR_IDCODE, captured);
    tap_dr(32, 32'hFFFF_FFFF, data_out);
    check("IDCODE by instruction", 64'(data_out), 64'h17DC0001);

    // SCAN_MODE and BIST_CTRL capture their own value
    tap_ir(IR_SCAN_MODE, captured);
    tap_dr(1, 32'h1, data_out);
    tap_idle(1);
    check("test_mode set", 64'(u_top.test_mode), 64'd1);
    tap_dr(1, 32'h0, data_out);
    tap_idle(1);
    check("SCAN_MODE captures 1", 64'(data_out[0]), 64'd1);
    check("test_mode cleared", 64'(u_top.test_mode), 64'd0);
    tap_ir(IR_BIST_CTRL, captured);
    tap_dr(1, 32'h0, data_out);
    check("BIST_CTRL captures 0", 64'(data_out[0]), 64'd0);

    // Status before the first run reads busy
    tap_status(status);
    check("status before a run", 64'(status), 64'h2);

    // Clean run with frames in flight and a register access waiting in it
    reg_write(8'h04, 32'h2);
    ingress(64'h0000_0005_0000_0100);
    tap_write_run(1'b1);
    wait (!u_top.hold_reset_n);
    tap_status(status);
    check("status during a run", 64'(status), 64'h2);
    reg_access(1'b0, 8'h28, '0, rdata);
    check("acknowledge only after the run", 64'(u_top.u_bist.done), 64'd1);
    check("DROP_BIST", 64'(rdata), 64'd5);
    do begin
      tap_idle(20);
      tap_status(status);
    end while (status[0] !== 1'b1);
    check("clean run status", 64'(status), 64'h1);
    check("clean run length within 12000 cycles", 64'(run_cycles <= 12000), 64'd1);
    $display("run length %0d cycles from the synchronized start", run_cycles);

    // Faults: engine 1 even bank, engine 3 LLR and odd bank, and the last compare of the
    // sequence table
    u_top.u_engine1.inject_fail = 3'b010;
    u_top.u_engine3.inject_fail = 3'b101;
    fork
      inject_last_read_fault();
      run_bist_and_wait(status);
    join
    check("fail flags", 64'(status),
          64'({18'b10_1000_0100_0001_0000, 2'b01}));
    reg_check("DROP_BIST unchanged with nothing in flight", 8'h28, 32'd5);

    // Core reset in a run stops it, and the run level left high starts nothing
    u_top.u_engine1.inject_fail = 3'b000;
    u_top.u_engine3.inject_fail = 3'b000;
    tap_write_run(1'b0);
    tap_write_run(1'b1);
    wait (!u_top.hold_reset_n);
    repeat (1000) @(posedge core_clk) #1;
    core_rst_n = 1'b0;
    repeat (5) @(posedge core_clk) #1;
    core_rst_n = 1'b1;
    repeat (14000) @(posedge core_clk) #1;
    check("no run after core reset", 64'(u_top.hold_reset_n), 64'd1);
    tap_status(status);
    check("busy after a stopped run", 64'(status), 64'h2);
    reg_check("registers answer after a stopped run", 8'h00, 32'h504C0001);

    // trst_n does not stop a run
    tap_write_run(1'b0);
    tap_write_run(1'b1);
    wait (!u_top.hold_reset_n);
    trst_n = 1'b0;
    #60;
    trst_n = 1'b1;
    wait (u_top.u_bist.done);
    tap_idle(4);
    tap_status(status);
    check("run completes over trst_n", 64'(status), 64'h1);

    check("BIST_EN changes seen", 64'(bist_en_changes > 0), 64'd1);
    if (errors == 0) begin
      $display("PASS tb_control");
    end else begin
      $display("FAIL tb_control: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_control: timeout");
    $finish;
  end

endmodule
