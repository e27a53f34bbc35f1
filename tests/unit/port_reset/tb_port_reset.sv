// Host reset cutting register writes: TIMEOUT and clear_counters, never torn
`timescale 1ns / 1ps

module tb_port_reset;

  localparam longint CORE_FIRST_RISE_PS = 4347;
  localparam longint CORE_PERIOD_PS = 8695;
  localparam longint HOST_PERIOD_PS = 20000;
  localparam logic [31:0] ABORT_WORD = 32'h8000_0000;

  localparam logic [7:0] ADDR_CONTROL = 8'h04;
  localparam logic [7:0] ADDR_TIMEOUT = 8'h08;
  localparam logic [7:0] ADDR_FIRST_COUNT = 8'h10;

  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic tck = 1'b0;

  // 8.695 ns exactly at 1 ps resolution, rising at 4.347 + 8.695 n. No rising edge ever
  // meets a host_clk rising edge.
  always begin
    #4.347 core_clk = 1'b1;
    #4.348 core_clk = 1'b0;
  end

  always #10.0 host_clk = ~host_clk;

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

  int    errors = 0;
  string first_error = "";

  task automatic fail(input string what);
    if (errors < 20) begin
      $display("  error: %s at %0t", what, $time);
    end
    if (errors == 0) begin
      first_error = what;
    end
    errors++;
  endtask

  // Inside a larger expression the simulator (Verilator 5.046) rounds $realtime to the
  // time unit, so it is copied to a real first.
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  // The access term may change only in the time step of a core_clk rising edge
  logic probe_on = 1'b0;
  int   access_errors = 0;

  always @(u_top.u_regs.access) begin
    if (probe_on && (now_ps() - CORE_FIRST_RISE_PS) % CORE_PERIOD_PS != 0) begin
      access_errors++;
      fail($sformatf("access changed to %b between core_clk edges", u_top.u_regs.access));
    end
  end

  // Register port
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
      fail($sformatf("no acknowledge for address %h", addr));
      rdata = 'x;
      return;
    end
    do @(posedge host_clk) #1; while (reg_ack);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, 32'h0, rdata);
  endtask

  // Ingress
  task automatic send_word(input logic [63:0] word);
    logic taken;
    int   waited = 0;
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
      fail("in_ready stays low");
    end
  endtask

  // Six LLRs of -12 each, a strong all-zero codeword
  localparam logic [29:0] ZERO_COUPLE = {6{5'b10100}};

  task automatic send_frame(input logic [8:0] terminal, input logic [7:0] sequence_number,
                            input logic [7:0] length);
    send_word({1'b1, 35'b0, 3'd2, length, sequence_number, terminal});
    if (length == 8'd12) begin
      repeat (24) send_word({4'b0, ZERO_COUPLE, ZERO_COUPLE});
    end
  endtask

  // Frames leaving the output
  int frames_out = 0;

  always @(negedge core_clk) begin
    if (out_valid && out_ready && out_last && out_data !== ABORT_WORD) begin
      frames_out++;
    end
  end

  // Counters made nonzero before every clear_counters trial: FRAMES_IN, FRAMES_OUT,
  // DROP_FORMAT, DROP_LATE, DROP_DUPLICATE, DROP_WORDS and DECODE_MAX
  localparam int COUNT_WORDS = 9;
  localparam logic [COUNT_WORDS-1:0] MADE_NONZERO = 9'b1_1001_1111;
  localparam string COUNT_NAMES[COUNT_WORDS] = '{"FRAMES_IN", "FRAMES_OUT", "DROP_FORMAT",
      "DROP_LATE", "DROP_DUPLICATE", "GAPS", "DROP_BIST", "DROP_WORDS", "DECODE_MAX"};

  task automatic make_counts(input int trial);
    logic [8:0] terminal;
    logic [7:0] sequence_number;
    int         frames_before = frames_out;
    int         waited = 0;

    terminal = 9'(trial % 509 + 1);
    sequence_number = 8'(trial * 37);

    // Admitted, then its duplicate while it decodes
    send_frame(terminal, sequence_number, 8'd12);
    send_frame(terminal, sequence_number, 8'd12);
    while (frames_out == frames_before && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    if (frames_out == frames_before) begin
      fail("frame not released");
    end

    // Late after its release, then an unmarked word and a length that is not legal
    send_frame(terminal, sequence_number, 8'd12);
    send_word(64'h0000_0000_0000_0123);
    send_frame(terminal, sequence_number + 8'd1, 8'd13);
    repeat (20) @(posedge core_clk);
  endtask

  task automatic read_counts(output logic [31:0] value[COUNT_WORDS]);
    for (int index = 0; index < COUNT_WORDS; index++) begin
      reg_read(ADDR_FIRST_COUNT + 8'(4 * index), value[index]);
    end
  endtask

  // First core_clk rising edge after the host_clk edge that follows edge_ps
  function automatic longint core_edge_after_launch(input longint edge_ps);
    longint launch_ps = edge_ps + HOST_PERIOD_PS;
    return CORE_FIRST_RISE_PS + ((launch_ps - CORE_FIRST_RISE_PS) / CORE_PERIOD_PS + 1) * CORE_PERIOD_PS;
  endfunction

  // One write cut by host_rst_n falling at write_edge + offset. The write edge is the core
  // edge that performs an uncut write, measured once by the calibration write.
  longint write_delay_ps;
  logic   access_at_fall;

  task automatic cut_write(input logic [7:0] addr, input logic [31:0] wdata, input longint offset_ps);
    longint fall_ps;
    repeat (10) @(posedge host_clk);
    @(posedge host_clk);
    fall_ps = core_edge_after_launch(now_ps()) + write_delay_ps + offset_ps;
    #1;
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = addr;
    reg_wdata = wdata;
    fork
      begin
        do @(posedge host_clk) #1; while (!reg_ack && host_rst_n);
        if (reg_ack) begin
          reg_req = 1'b0;
          do @(posedge host_clk) #1; while (reg_ack && host_rst_n);
        end
      end
      begin
        #(real'(fall_ps - now_ps()) / 1000.0);
        access_at_fall = u_top.u_regs.access;
        host_rst_n = 1'b0;
        reg_req = 1'b0;
        #60.0;
        host_rst_n = 1'b1;
      end
    join
    repeat (3) @(posedge host_clk);
  endtask

  // Sweep. A reset that falls inside the access cycle finds the write already taken by the
  // core, so that write must be performed.
  int timeout_kept = 0;
  int timeout_written = 0;
  int clear_kept = 0;
  int clear_done = 0;
  int cut_in_access = 0;

  task automatic timeout_trial(input longint offset_ps, inout logic [15:0] value);
    logic [15:0] next_value;
    logic [31:0] rdata;
    next_value = value == 16'h0321 ? 16'hFCDE : 16'h0321;
    cut_write(ADDR_TIMEOUT, {16'h0, next_value}, offset_ps);
    reg_read(ADDR_TIMEOUT, rdata);
    cut_in_access += int'(access_at_fall);
    if (rdata === {16'h0, next_value}) begin
      timeout_written++;
      value = next_value;
    end else if (rdata === {16'h0, value}) begin
      timeout_kept++;
      if (access_at_fall) begin
        fail($sformatf("TIMEOUT write lost, reset during its access, offset %0d ps", offset_ps));
      end
    end else begin
      fail($sformatf("TIMEOUT %h, neither old %h nor new %h, offset %0d ps", rdata, value,
                     next_value, offset_ps));
      value = rdata[15:0];
    end
  endtask

  task automatic clear_trial(input longint offset_ps, input int trial);
    logic [31:0] count_before[COUNT_WORDS];
    logic [31:0] count_after[COUNT_WORDS];
    logic [31:0] rdata;
    int          cleared = 0;
    int          kept = 0;

    make_counts(trial);
    read_counts(count_before);
    for (int index = 0; index < COUNT_WORDS; index++) begin
      if (MADE_NONZERO[index] && count_before[index] === 32'h0) begin
        fail($sformatf("%s is 0 before the clear", COUNT_NAMES[index]));
      end
    end

    cut_write(ADDR_CONTROL, 32'h3, offset_ps);
    read_counts(count_after);
    cut_in_access += int'(access_at_fall);
    for (int index = 0; index < COUNT_WORDS; index++) begin
      if (!MADE_NONZERO[index]) begin
        continue;
      end
      if (count_after[index] === count_before[index]) begin
        kept++;
      end else if (count_after[index] === 32'h0) begin
        cleared++;
      end else begin
        fail($sformatf("%s %0d, neither %0d nor 0, offset %0d ps", COUNT_NAMES[index], count_after[index],
                       count_before[index], offset_ps));
      end
    end
    if (cleared != 0 && kept != 0) begin
      fail($sformatf("clear_counters cleared %0d counters and kept %0d, offset %0d ps", cleared, kept,
                     offset_ps));
    end
    if (cleared != 0) begin
      clear_done++;
    end else begin
      clear_kept++;
      if (access_at_fall) begin
        fail($sformatf("clear_counters lost, reset during its access, offset %0d ps", offset_ps));
      end
    end
    reg_read(ADDR_CONTROL, rdata);
    if (rdata !== 32'h1) begin
      fail($sformatf("CONTROL %h after the cut write, want 00000001", rdata));
    end
  endtask

  initial begin
    logic [31:0] rdata;
    logic [15:0] timeout_value;
    longint      launch_core_ps;
    longint      first_offset_ps;
    longint      last_offset_ps;
    longint      offsets[$];

    #100;
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    repeat (600) @(posedge core_clk);
    probe_on = 1'b1;

    reg_read(ADDR_TIMEOUT, rdata);
    if (rdata !== 32'h0800) begin
      fail($sformatf("TIMEOUT %h after reset, want 00000800", rdata));
    end

    // Calibration write, uncut
    repeat (10) @(posedge host_clk);
    @(posedge host_clk);
    launch_core_ps = core_edge_after_launch(now_ps());
    #1;
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = ADDR_TIMEOUT;
    reg_wdata = 32'h0321;
    @(negedge u_top.u_regs.access);
    write_delay_ps = now_ps() - launch_core_ps;
    do @(posedge host_clk) #1; while (!reg_ack);
    reg_req = 1'b0;
    do @(posedge host_clk) #1; while (reg_ack);
    reg_read(ADDR_TIMEOUT, rdata);
    if (rdata !== 32'h0321) begin
      fail($sformatf("TIMEOUT %h after an uncut write of 0321", rdata));
    end
    timeout_value = 16'h0321;
    $display("write edge %0d ps after the first core edge after launch", write_delay_ps);

    // From three core cycles before the write edge to two after it, in 0.25 ns steps,
    // and 1 ps either side of the edge
    first_offset_ps = -26000;
    last_offset_ps = 17500;
    for (longint offset_ps = first_offset_ps; offset_ps <= last_offset_ps; offset_ps += 250) begin
      offsets.push_back(offset_ps);
      if (offset_ps == 0) begin
        offsets.push_back(-1);
        offsets.push_back(1);
      end
    end
    foreach (offsets[trial]) begin
      timeout_trial(offsets[trial], timeout_value);
      clear_trial(offsets[trial], trial);
    end

    $display("%0d offsets from %0d to %0d ps around the write edge, %0d cuts inside the access cycle",
             offsets.size(), first_offset_ps, last_offset_ps, cut_in_access);
    $display("TIMEOUT written %0d, kept %0d; clear_counters done %0d, lost %0d; access changes between edges %0d",
             timeout_written, timeout_kept, clear_done, clear_kept, access_errors);

    // The sweep must reach both outcomes and the access cycle itself
    if (timeout_written == 0 || timeout_kept == 0 || clear_done == 0 || clear_kept == 0) begin
      fail("the sweep does not reach both outcomes of a cut write");
    end
    if (cut_in_access == 0) begin
      fail("no cut inside the access cycle");
    end

    if (errors == 0) begin
      $display("port_reset: PASS");
      $finish;
    end else begin
      $display("port_reset: FAIL %0d errors, first: %s", errors, first_error);
      $fatal(1);
    end
  end

  initial begin
    #20ms;
    $display("port_reset: FAIL time-out");
    $fatal(1);
  end

endmodule
