// TAP bench at the ports: Test-Logic-Reset and Update-DR acting with tck stopped low
`timescale 1ns / 1ps

module tb_tap_reset;

  localparam logic [3:0]  IR_BIST_CTRL = 4'b0100;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b0101;
  localparam logic [3:0]  IR_SCAN_MODE = 4'b0110;
  localparam logic [31:0] IDCODE_VALUE = 32'h17DC0001;
  localparam logic [31:0] ABORT_WORD = 32'h8000_0000;
  localparam realtime     TCK_HALF = 25.0;

  // The 12,000-cycle bound of a run counts from the synchronized start, so the allowance covers
  // the two-flop synchronizer with its edge detector in front of it and, after done, the
  // abort word through the output logic and the output skid buffer. Together they take
  // about 7 cycles, and 32 leaves room for small changes in either.
  localparam int BIST_CYCLES = 12000;
  localparam int BIST_ALLOWANCE = 32;

  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic tck = 1'b0;

  // 8.695 ns exactly at 1 ps resolution
  always begin
    #4.347 core_clk = 1'b1;
    #4.348 core_clk = 1'b0;
  end

  always #10.0 host_clk = ~host_clk;

  logic        core_rst_n = 1'b0;
  logic        host_rst_n = 1'b0;
  logic        trst_n = 1'b1;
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

  int    errors = 0;
  string first_error = "";

  task automatic fail(input string what);
    $display("  error: %s at %0t", what, $time);
    if (errors == 0) begin
      first_error = what;
    end
    errors++;
  endtask

  // Register port
  logic port_stuck = 1'b0;

  task automatic reg_access(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited = 0;
    @(posedge host_clk) #1;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    do begin
      @(posedge host_clk) #1;
      waited++;
    end while (!reg_ack && waited < 2000);
    rdata = reg_rdata;
    reg_req = 1'b0;
    if (!reg_ack) begin
      port_stuck = 1'b1;
      rdata = 'x;
      return;
    end
    do @(posedge host_clk) #1; while (reg_ack);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, 32'h0, rdata);
  endtask

  // Ingress
  logic ingress_stuck = 1'b0;

  task automatic send_word(input logic [63:0] word);
    logic taken;
    int   waited = 0;
    if (ingress_stuck) begin
      return;
    end
    @(posedge core_clk) #1;
    in_valid = 1'b1;
    in_data = word;
    do begin
      @(negedge core_clk);
      taken = in_ready;
      @(posedge core_clk) #1;
      waited++;
    end while (!taken && waited < 2000);
    in_valid = 1'b0;
    if (!taken) begin
      ingress_stuck = 1'b1;
    end
  endtask

  // Six LLRs of -12 each, a strong all-zero codeword
  localparam logic [29:0] ZERO_COUPLE = {6{5'b10100}};

  task automatic send_frame(input logic [8:0] terminal, input logic [7:0] sequence_number,
                            input logic [2:0] rate);
    send_word({1'b1, 35'b0, rate, 8'd12, sequence_number, terminal});
    repeat (24) send_word({4'b0, ZERO_COUPLE, ZERO_COUPLE});
  endtask

  // Output monitor, sampled at the falling edge with out_ready held high
  int          aborts = 0;
  int          frames_done = 0;
  int          bad_frames = 0;
  logic [31:0] headers[$];
  logic        out_in_frame = 1'b0;
  int          payload_left = 0;
  logic        payload_bad = 1'b0;

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      out_in_frame = 1'b0;
    end else if (out_valid && out_ready) begin
      if (!out_in_frame) begin
        if (out_data === ABORT_WORD && out_last === 1'b1) begin
          aborts++;
        end else if (out_data[31] !== 1'b0 || out_last !== 1'b0) begin
          $display("  output: unexpected word %h last %b", out_data, out_last);
          bad_frames++;
        end else begin
          headers.push_back(out_data);
          payload_left = (int'(out_data[24:17]) + 3) / 4;
          payload_bad = 1'b0;
          out_in_frame = 1'b1;
        end
      end else begin
        payload_left--;
        if (out_data !== 32'h0) begin
          payload_bad = 1'b1;
        end
        if (out_last !== (payload_left == 0)) begin
          payload_bad = 1'b1;
        end
        if (out_last === 1'b1 || payload_left == 0) begin
          out_in_frame = 1'b0;
          frames_done++;
          if (payload_bad) begin
            $display("  output: frame %h has a bad payload", headers[$]);
            bad_frames++;
          end
        end
      end
    end
  end

  // TAP, driven edge by edge
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_HALF);
    tdo = tap_tdo;
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  // From Run-Test/Idle back to Run-Test/Idle, or left in Update with tck low
  task automatic tap_shift(input logic ir_scan, input int length, input logic [31:0] data_in,
                           output logic [31:0] data_out, input logic stop_in_update = 1'b0);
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
    if (!stop_in_update) begin
      tap_step(1'b0, 1'b0, tdo);
    end
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [31:0] data_out;
    tap_shift(1'b1, 4, 32'(code), data_out);
    if (data_out[3:0] !== 4'b0001) begin
      fail($sformatf("Capture-IR shifted out %b", data_out[3:0]));
    end
  endtask

  // Case A: five TMS ones with tck stopped after them
  logic [8:0] terminals[6] = '{9'd3, 9'd17, 9'd100, 9'd255, 9'd256, 9'd511};
  logic [7:0] sequences[6] = '{8'd5, 8'd200, 8'd0, 8'd127, 8'd128, 8'd255};

  task automatic case_five_ones();
    logic [31:0] data_out;
    logic [31:0] rdata;
    logic        tdo;
    int          errors_before = errors;
    int          waited;

    // Scan mode on, read back through its own capture
    tap_step(1'b0, 1'b0, tdo);
    tap_instruction(IR_SCAN_MODE);
    tap_shift(1'b0, 1, 32'h1, data_out);
    tap_shift(1'b0, 1, 32'h1, data_out);
    if (data_out[0] !== 1'b1) begin
      fail("SCAN_MODE does not capture test_mode set");
    end

    // Shift-IR, then five rising edges with tms high
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    repeat (5) tap_step(1'b1, 1'b0, tdo);

    // tck stays low from here until the IDCODE scan
    #100;
    aborts = 0;
    frames_done = 0;
    bad_frames = 0;
    headers.delete();
    core_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    #1 core_rst_n = 1'b1;

    for (int index = 0; index < 6; index++) begin
      send_frame(terminals[index], sequences[index], 3'(index));
    end
    if (ingress_stuck) begin
      fail("in_ready stays low");
    end

    waited = 0;
    while (frames_done + bad_frames < 6 && waited < 20000 && !ingress_stuck) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (50) @(posedge core_clk);

    if (aborts != 1) begin
      fail($sformatf("%0d abort words after the core reset, want 1", aborts));
    end
    if (frames_done != 6 || bad_frames != 0) begin
      fail($sformatf("%0d of 6 frames out, %0d bad", frames_done - bad_frames, bad_frames));
    end
    for (int index = 0; index < 6; index++) begin
      logic [31:0] want;
      int          found = 0;
      want = {4'b0, 3'(index), 8'd12, sequences[index], terminals[index]};
      foreach (headers[position]) begin
        found += int'(headers[position] === want);
      end
      if (found != 1) begin
        fail($sformatf("header %h seen %0d times", want, found));
      end
    end

    reg_read(8'h10, rdata);
    if (rdata !== 32'd6) begin
      fail($sformatf("FRAMES_IN %0d, want 6", rdata));
    end
    reg_read(8'h14, rdata);
    if (rdata !== 32'd6) begin
      fail($sformatf("FRAMES_OUT %0d, want 6", rdata));
    end
    reg_read(8'h1C, rdata);
    if (rdata !== 32'd0) begin
      fail($sformatf("DROP_LATE %0d, want 0", rdata));
    end
    if (port_stuck) begin
      fail("register port gives no acknowledge");
    end

    // IDCODE is selected without an IR scan
    tap_step(1'b0, 1'b0, tdo);
    tap_shift(1'b0, 32, 32'h0, data_out);
    if (data_out !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %h after Test-Logic-Reset", data_out));
    end

    if (errors == errors_before) begin
      $display("case A, five TMS ones with tck stopped: PASS, 6 frames out, DROP_LATE 0, IDCODE %h",
               data_out);
    end else begin
      $display("case A, five TMS ones with tck stopped: FAIL, %0d errors", errors - errors_before);
    end
  endtask

  // Case B: BIST start with tck stopped in Update-DR
  task automatic case_update_dr();
    logic [31:0] data_out;
    logic        tdo;
    int          errors_before = errors;
    int          cycles = 0;

    tap_instruction(IR_BIST_CTRL);
    tap_shift(1'b0, 1, 32'h0, data_out);
    aborts = 0;
    frames_done = 0;
    tap_shift(1'b0, 1, 32'h1, data_out, 1'b1);

    // Core cycles from the falling edge in Update-DR to the abort word
    while (aborts == 0 && cycles < BIST_CYCLES + BIST_ALLOWANCE) begin
      @(negedge core_clk);
      cycles++;
    end
    if (aborts == 0) begin
      fail($sformatf("no abort word within %0d core cycles of the falling edge in Update-DR", cycles));
    end else begin
      if (frames_done != 0) begin
        fail("a frame left the output during the run");
      end

      // Status, with tck running again
      tap_step(1'b0, 1'b0, tdo);
      tap_instruction(IR_BIST_STATUS);
      tap_shift(1'b0, 20, 32'h0, data_out);
      if (data_out[19:0] !== 20'h00001) begin
        fail($sformatf("BIST_STATUS %05h, want 00001", data_out[19:0]));
      end
    end

    if (errors == errors_before) begin
      $display("case B, tck stopped in Update-DR: PASS, abort word %0d core cycles after the falling edge, BIST_STATUS %05h",
               cycles, data_out[19:0]);
    end else begin
      $display("case B, tck stopped in Update-DR: FAIL, %0d errors", errors - errors_before);
    end
  endtask

  initial begin
    #20;
    trst_n = 1'b0;
    #50;
    trst_n = 1'b1;
    #50;
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);

    case_five_ones();
    case_update_dr();

    if (errors == 0) begin
      $display("tap_reset: PASS");
      $finish;
    end else begin
      $display("tap_reset: FAIL %0d errors, first: %s", errors, first_error);
      $fatal(1);
    end
  end

  initial begin
    #5ms;
    $display("tap_reset: FAIL time-out");
    $fatal(1);
  end

endmodule
