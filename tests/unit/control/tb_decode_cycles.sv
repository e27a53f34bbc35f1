// Decode cycle counts and DECODE_MAX against each frame's grant and last drained word
`timescale 1ns / 1ps

module tb_decode_cycles;

  localparam logic [7:0] ADDR_CONTROL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_DECODE_MAX = 8'h30;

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

  task automatic check(input string what, input longint got, input longint want);
    if (got != want) begin
      $display("FAIL %s: got %0d, want %0d", what, got, want);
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

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] wdata);
    @(posedge host_clk) #1;
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = addr;
    reg_wdata = wdata;
    do @(posedge host_clk) #1; while (!reg_ack);
    reg_req = 1'b0;
    reg_we = 1'b0;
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

  task automatic send_frame(input int length, input logic [7:0] sequence_number, input logic [8:0] terminal);
    send_word({1'b1, 35'b0, 3'd2, 8'(length), sequence_number, terminal});
    repeat (2 * length) send_word({4'b0, 30'($urandom), 30'($urandom)});
  endtask

  // Frame lengths in bytes by size index
  localparam int LENGTH [12] = '{12, 16, 53, 55, 57, 106, 108, 110, 188, 212, 214, 216};

  // Expected counts. A grant is the engine's one-cycle ld_start, and its last drained word is taken
  // at the edge where dr_valid, dr_ready and dr_last are high together. We count the core cycles
  // from the first edge to the second.
  longint cycle = 0;
  longint grant_cycle [4][$];
  int     grant_length [4][$];
  int     expected [$];
  int     expected_max = 0;
  int     grants = 0;
  int     grants_in_drain = 0;
  int     drained = 0;
  int     reported = 0;

  always @(posedge core_clk) begin
    cycle++;

    for (int e = 0; e < 4; e++) begin
      if (u_top.dr_valid[e] && u_top.dr_ready[e] && u_top.dr_last[e]) begin
        if (grant_cycle[e].size() == 0) begin
          $display("FAIL engine %0d drained a last word at cycle %0d without a grant", e, cycle);
          errors++;
        end else begin
          longint start;
          int     length;
          int     count;

          start = grant_cycle[e].pop_front();
          length = grant_length[e].pop_front();
          count = int'(cycle - start);

          $display("engine %0d, %0d bytes: grant at cycle %0d, last drained word at %0d, %0d cycles",
                   e, length, start, cycle, count);
          if (count < 2 * length + (length + 3) / 4) begin
            $display("FAIL engine %0d: %0d cycles is less than the frame's load and drain", e, count);
            errors++;
          end
          expected.push_back(count);
          if (count > expected_max) begin
            expected_max = count;
          end
          drained++;
        end
      end

      // Pushed after the pop, since a grant in the cycle of a last word belongs to the next frame
      if (u_top.ld_start[e]) begin
        if (grant_cycle[e].size() != 0) begin
          grants_in_drain++;
        end
        grant_cycle[e].push_back(cycle);
        grant_length[e].push_back(LENGTH[u_top.ld_size[e*4 +: 4]]);
        grants++;
      end
    end

    if (u_top.decode_valid) begin
      if (expected.size() == 0) begin
        $display("FAIL decode_cycles %0d reported at cycle %0d with no frame drained", u_top.decode_cycles, cycle);
        errors++;
      end else begin
        check($sformatf("decode_cycles at cycle %0d", cycle), longint'(u_top.decode_cycles), longint'(expected.pop_front()));
      end
      reported++;
    end
  end

  // Output frames, each a header and its payload
  int   frames_out = 0;
  logic out_in_frame = 1'b0;

  always @(posedge core_clk) begin
    if (!u_top.func_reset_n) begin
      out_in_frame <= 1'b0;
    end else if (out_valid && out_ready) begin
      out_in_frame <= !out_last;
      if (out_last && out_in_frame) begin
        frames_out <= frames_out + 1;
      end
    end
  end

  // Output stalls vary the drains' turns on the reorder buffer
  logic stall_output = 1'b0;

  initial begin
    forever begin
      @(posedge core_clk) #1;
      out_ready = !stall_output || $urandom_range(3) != 0;
    end
  end

  task automatic wait_frames(input int count);
    wait (frames_out >= count);
    repeat (20) @(posedge core_clk);
  endtask

  task automatic check_decode_max(input string what);
    logic [31:0] rdata;
    reg_read(ADDR_DECODE_MAX, rdata);
    check($sformatf("DECODE_MAX %s", what), longint'(rdata), longint'(expected_max));
  endtask

  int burst [14] = '{57, 12, 110, 16, 53, 216, 12, 55, 106, 16, 57, 12, 188, 12};

  initial begin
    logic [31:0] rdata;
    int          frames;

    frames = 0;
    void'($urandom(7));
    #100;
    trst_n = 1'b1;
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;

    do reg_read(ADDR_STATUS, rdata); while (!rdata[16]);
    check_decode_max("after reset");

    // One frame on an idle pool
    send_frame(57, 8'd0, 9'd10);
    frames++;
    wait_frames(frames);
    check_decode_max("after one frame");

    // A burst over all four engines: a frame queued behind another is granted while the engine
    // still drains the one before, so both counters of an engine run at once
    stall_output = 1'b1;
    foreach (burst[i]) begin
      send_frame(burst[i], 8'd0, 9'(100 + i));
      frames++;
    end
    wait_frames(frames);
    stall_output = 1'b0;
    check_decode_max("after the burst");
    check("grants during a drain, at least", longint'(grants_in_drain > 0), 1);

    // clear_counters
    reg_write(ADDR_CONTROL, 32'h3);
    expected_max = 0;
    check_decode_max("after clear_counters");
    send_frame(12, 8'd0, 9'd200);
    frames++;
    wait_frames(frames);
    check_decode_max("after a 12-byte frame");

    reg_read(ADDR_STATUS, rdata);
    check("engines busy at the end", longint'(rdata[3:0]), 0);
    check("frames out", longint'(frames_out), longint'(frames));
    check("grants", longint'(grants), longint'(frames));
    check("last drained words", longint'(drained), longint'(frames));
    check("decode counts reported", longint'(reported), longint'(frames));
    $display("%0d frames, %0d of them granted while their engine drained", frames, grants_in_drain);

    if (errors == 0) begin
      $display("PASS tb_decode_cycles");
    end else begin
      $display("FAIL tb_decode_cycles: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL tb_decode_cycles: timeout");
    $finish;
  end

endmodule
