  // A word of each kind offered 0 to 23 cycles after a BIST start, the output stalled
  task automatic exp_drain_sweep();
    int id;
    int out_id;
    int kinds;
    int delays;
    bit scan;
    logic [63:0] captured;
    logic [63:0] descriptor;
    realtime start_time;
    scan = $test$plusargs("scan");
    kinds = 4;
    delays = 24;
    for (int i = 0; i < kinds * delays; i++) begin
      int kind;
      int delay;
      kind = i % kinds;
      delay = i / kinds;
      send_frame(u_cases.frame_of_length(12, 1), 300 + i, 0, !scan, 0, out_id);
      while (!(u_output.in_frame && u_output.frame_id == out_id && u_output.word_index >= 1))
        @(posedge core_clk);
      u_output.ready_mode = 2;
      if (scan) begin
        tap_ir(IR_SCAN_MODE);
        tap_dr(1, 64'h1, captured);
      end
      bist_start(start_time);
      wait_cycles(delay);
      case (kind)
        0: send_short(100 + i, 0, !scan, id);
        1: u_ingress.push(64'h0000_0000_0000_1234, 0, -1);
        2: begin
          descriptor = u_cases.frame_descriptor[u_cases.frame_of_length(12, 1)];
          descriptor[27:25] = 3'd7;
          u_ingress.push(descriptor, 0, -1);
        end
        3: begin
          u_ingress.push(64'h0000_0000_0000_5678, 0, -1);
          send_short(100 + i, 0, !scan, id);
        end
      endcase
      wait_cycles(300);
      u_output.ready_mode = 0;
      bist_wait_done(start_time);
      if (scan) begin
        tap_ir(IR_SCAN_MODE);
        tap_dr(1, 64'h0, captured);
      end
      wait_cycles(2000);
      $display("EXP iteration %0d kind %0d delay %0d done at cycle %0d", i, kind, delay, cycle);
    end
  endtask
