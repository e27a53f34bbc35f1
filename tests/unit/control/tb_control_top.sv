// Control bench on the real frame logic and engines: registers, and BIST runs over all 18 macros
`timescale 1ns / 1ps

module tb_control_top;

  localparam logic [3:0] IR_BIST_CTRL = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;

  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic tck = 1'b0;

  always #4.348 core_clk = ~core_clk;
  always #10.0 host_clk = ~host_clk;
  always #25.0 tck = ~tck;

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

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] rdata);
    @(posedge host_clk) #1;
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = addr;
    do @(posedge host_clk) #1; while (!reg_ack);
    rdata = reg_rdata;
    reg_req = 1'b0;
    do @(posedge host_clk) #1; while (reg_ack);
  endtask

  task automatic send_word(input logic [63:0] word);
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

  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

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

  task automatic tap_run(input logic value);
    logic [31:0] data_out;
    tap_shift(1'b1, 4, 32'(IR_BIST_CTRL), data_out);
    tap_shift(1'b0, 1, 32'(value), data_out);
  endtask

  task automatic run_bist(output logic [19:0] status);
    logic [31:0] data_out;
    tap_run(1'b0);
    tap_run(1'b1);
    tap_shift(1'b1, 4, 32'(IR_BIST_STATUS), data_out);
    do begin
      repeat (200) tap_step(1'b0, 1'b0, data_out[0]);
      tap_shift(1'b0, 20, 32'h0, data_out);
    end while (data_out[0] !== 1'b1);
    status = data_out[19:0];
  endtask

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

  // The first word after a run is the abort word
  logic abort_due = 1'b0;
  int   aborts = 0;

  always @(posedge core_clk) begin
    if (!u_top.func_reset_n) begin
      abort_due <= 1'b1;
    end else if (out_valid && out_ready && abort_due) begin
      abort_due <= 1'b0;
      aborts <= aborts + 1;
      if (out_data !== 32'h8000_0000 || !out_last) begin
        $display("FAIL first output word after a reset is %h", out_data);
        errors++;
      end
    end
  end

  // From the synchronized start to the hold: no word taken at the ingress, and the output
  // only finishes the frame under way
  logic draining = 1'b0;
  int   drain_words = 0;
  logic drain_last = 1'b0;
  int   drain_headers = 0;
  logic out_in_frame = 1'b0;

  always @(posedge core_clk) begin
    if (u_top.u_bist.run_rise) begin
      draining <= 1'b1;
      drain_words <= 0;
      drain_headers <= 0;
    end else if (!u_top.func_reset_n) begin
      draining <= 1'b0;
    end
    if (u_top.u_bist.ingress_block && in_ready) begin
      $display("FAIL in_ready high after a BIST start at %t", $time);
      errors++;
    end
    if (!u_top.func_reset_n) begin
      out_in_frame <= 1'b0;
    end else if (out_valid && out_ready) begin
      out_in_frame <= !out_last;
      if (draining) begin
        drain_words <= drain_words + 1;
        drain_last <= out_last;
        drain_headers <= drain_headers + int'(!out_in_frame);
      end
    end
  end

  // Faults seen only by the last read of a pass
  task automatic fault_queue_last_read();
    wait (u_top.u_bist.g_queue[2].u_march.element == 3'd5 &&
          u_top.u_bist.g_queue[2].u_march.mem_addr == 9'd500);
    u_top.u_queue2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[511] = 64'h8000_0000_0000_0000;
  endtask

  task automatic fault_engine_port_b_last_read();
    wait (u_top.u_engine2.u_bist.port_b && u_top.u_engine2.u_bist.u_odd_march.element == 3'd5 &&
          u_top.u_engine2.u_bist.u_odd_march.mem_addr == 9'd500);
    u_top.u_engine2.u_odd.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[511] = 16'h0001;
  endtask

  initial begin
    logic [31:0] rdata;
    logic [19:0] status;

    #100;
    trst_n = 1'b1;
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;

    reg_read(8'h00, rdata);
    check("ID", 64'(rdata), 64'h504C0001);
    repeat (600) @(posedge core_clk);
    reg_read(8'h0C, rdata);
    check("STATUS after reset", 64'(rdata), 64'h0001_0000);
    send_word(64'h0000_0000_0000_0123);
    reg_read(8'h2C, rdata);
    check("DROP_WORDS after an unmarked word", 64'(rdata), 64'd1);

    run_bist(status);
    check("clean run", 64'(status), 64'h1);
    check("clean run within 12000 cycles", 64'(run_cycles <= 12000), 64'd1);
    $display("run length %0d cycles from the synchronized start", run_cycles);

    fork
      fault_queue_last_read();
      fault_engine_port_b_last_read();
      run_bist(status);
    join
    check("fail flags", 64'(status), 64'({18'b00_0100_0000_0000_0100, 2'b01}));

    reg_read(8'h28, rdata);
    check("DROP_BIST with an idle ingress", 64'(rdata), 64'd0);

    // One whole 12-byte frame and the start of a second, then a run
    repeat (600) @(posedge core_clk);
    send_word({1'b1, 35'b0, 3'd0, 8'd12, 8'd0, 9'd1});
    repeat (24) send_word(64'h0);
    send_word({1'b1, 35'b0, 3'd0, 8'd12, 8'd1, 9'd1});
    repeat (5) send_word(64'h0);
    run_bist(status);
    check("run in traffic", 64'(status), 64'h1);
    reg_read(8'h28, rdata);
    // Both frames are admitted, and the second one's words were arriving
    check("DROP_BIST with two frames admitted and one arriving", 64'(rdata), 64'd2);
    reg_read(8'h10, rdata);
    check("FRAMES_IN", 64'(rdata), 64'd2);
    repeat (600) @(posedge core_clk);
    send_word(64'h0000_0000_0000_0456);
    reg_read(8'h2C, rdata);
    check("DROP_WORDS after the runs", 64'(rdata), 64'd2);
    check("abort words", 64'(aborts), 64'd4);

    // A run started while the output is stalled in a 216-byte frame: the frame ends once
    // out_ready returns, and 2:1, decoded and next in order, is not released
    reg_read(8'h14, rdata);
    check("FRAMES_OUT before the stalled run", 64'(rdata), 64'd0);
    send_word({1'b1, 35'b0, 3'd0, 8'd216, 8'd0, 9'd2});
    repeat (432) send_word(64'h0);
    send_word({1'b1, 35'b0, 3'd0, 8'd12, 8'd1, 9'd2});
    repeat (24) send_word(64'h0);
    do @(posedge core_clk); while (!(out_valid && out_ready && out_data[31] == 1'b0 && !out_in_frame));
    #1 out_ready = 1'b0;
    repeat (100) @(posedge core_clk);
    check("2:1 waiting", 64'(u_top.u_frames.u_frame_table.waiting[1]), 64'd1);
    tap_run(1'b0);
    tap_run(1'b1);
    wait (draining);
    @(posedge core_clk) #1;
    in_valid = 1'b1;
    in_data = 64'h0000_0000_0000_0789;
    repeat (2000) @(posedge core_clk);
    check("no hold while the output is stalled", 64'(u_top.hold_reset_n), 64'd1);
    check("words sent while stalled", 64'(drain_words), 64'd0);
    #1 out_ready = 1'b1;
    wait (!u_top.hold_reset_n);
    check("rest of the stalled frame", 64'(drain_words), 64'd54);
    check("stalled frame ends with out_last", 64'(drain_last), 64'd1);
    check("no header after the start", 64'(drain_headers), 64'd0);
    wait (u_top.u_bist.done);
    @(posedge core_clk);
    while (!in_ready) @(posedge core_clk);
    #1 in_valid = 1'b0;
    reg_read(8'h28, rdata);
    check("DROP_BIST after the stalled run", 64'(rdata), 64'd3);
    reg_read(8'h2C, rdata);
    check("DROP_WORDS after the stalled run", 64'(rdata), 64'd3);
    check("abort words after the stalled run", 64'(aborts), 64'd5);

    if (errors == 0) begin
      $display("PASS tb_control_top");
    end else begin
      $display("FAIL tb_control_top: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL tb_control_top: timeout");
    $finish;
  end

endmodule
