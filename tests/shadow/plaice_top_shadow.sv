// Shadow top for the bench: the RTL drives the ports and a mutated copy runs beside it on the same inputs
module plaice_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        in_ready,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_last,
  input  logic        out_ready,
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  input  logic        scan_en,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  logic        m_in_ready, m_out_valid, m_out_last, m_reg_ack, m_tap_tdo;
  logic [31:0] m_out_data, m_reg_rdata;
  logic [23:0] m_scan_out;

  plaice_top_real u_real (.*);

  plaice_top_mutant u_mut (
    .core_clk, .core_rst_n, .in_valid, .in_data, .in_ready(m_in_ready), .out_valid(m_out_valid),
    .out_data(m_out_data), .out_last(m_out_last), .out_ready, .host_clk, .host_rst_n, .reg_req,
    .reg_we, .reg_addr, .reg_wdata, .reg_ack(m_reg_ack), .reg_rdata(m_reg_rdata), .tck, .trst_n,
    .tap_tms, .tap_tdi, .tap_tdo(m_tap_tdo), .scan_en, .scan_in, .scan_out(m_scan_out)
  );

  bit     trace = $test$plusargs("trace");
  longint cycle = 0;
  longint port_diffs = 0;
  longint state_diffs_drain = 0;
  longint state_diffs_after = 0;
  longint drain_cycles = 0;
  longint drain_held_cycles = 0;
  int     trace_left = 0;
  int     runs = 0;
  logic [1:0] last_state = 0;
  string last_line = "";

  // frame-logic state of each copy that the mutant can reach
  function automatic string frames_state_real();
    return $sformatf("ing=%0d desc=%0d/%0d/%0d grant=%0d dq=%0d rdy=%0d | ra=%0d armed=%0d wait=%0d/%0d | room=%h ch=%0d/%0d | used=%0d tp=%0d fif=%0d",
      u_real.u_frames.u_ingress.state_q, u_real.u_frames.u_ingress.desc_terminal, u_real.u_frames.u_ingress.desc_sequence,
      u_real.u_frames.u_ingress.desc_size, u_real.u_frames.u_ingress.grant_q, u_real.u_frames.u_ingress.descriptor_q,
      u_real.u_frames.u_ingress.in_ready, u_real.u_frames.u_reassembly.state_q, u_real.u_frames.u_reassembly.armed_q,
      u_real.u_frames.u_reassembly.waited_q, u_real.u_frames.u_reassembly.wait_count_q, u_real.u_frames.u_scheduler.room_q,
      u_real.u_frames.u_scheduler.choice_valid, u_real.u_frames.u_scheduler.choice_bank, u_real.u_frames.entries_used,
      u_real.u_frames.take_pending, u_real.frames_in_flight);
  endfunction

  function automatic string frames_state_mut();
    return $sformatf("ing=%0d desc=%0d/%0d/%0d grant=%0d dq=%0d rdy=%0d | ra=%0d armed=%0d wait=%0d/%0d | room=%h ch=%0d/%0d | used=%0d tp=%0d fif=%0d",
      u_mut.u_frames.u_ingress.state_q, u_mut.u_frames.u_ingress.desc_terminal, u_mut.u_frames.u_ingress.desc_sequence,
      u_mut.u_frames.u_ingress.desc_size, u_mut.u_frames.u_ingress.grant_q, u_mut.u_frames.u_ingress.descriptor_q,
      u_mut.u_frames.u_ingress.in_ready, u_mut.u_frames.u_reassembly.state_q, u_mut.u_frames.u_reassembly.armed_q,
      u_mut.u_frames.u_reassembly.waited_q, u_mut.u_frames.u_reassembly.wait_count_q, u_mut.u_frames.u_scheduler.room_q,
      u_mut.u_frames.u_scheduler.choice_valid, u_mut.u_frames.u_scheduler.choice_bank, u_mut.u_frames.entries_used,
      u_mut.u_frames.take_pending, u_mut.frames_in_flight);
  endfunction

  always @(posedge core_clk) begin
    string real_state;
    string mut_state;
    logic [1:0] bist_state;
    cycle++;
    bist_state = u_real.u_bist.state;
    real_state = frames_state_real();
    mut_state = frames_state_mut();

    // ports
    if ({in_ready, out_valid, out_data, out_last, scan_out} !== {m_in_ready, m_out_valid, m_out_data, m_out_last, m_scan_out}) begin
      port_diffs++;
      if (port_diffs < 20)
        $display("DIFF port cycle %0d: real in_ready %b out %b %h %b, mutant %b %b %h %b", cycle, in_ready, out_valid,
                 out_data, out_last, m_in_ready, m_out_valid, m_out_data, m_out_last);
    end

    // run control of both copies must agree
    if ({u_real.u_bist.state, u_real.ingress_block, u_real.hold_reset_n, u_real.drop_bist_count, u_real.drop_bist_valid}
        !== {u_mut.u_bist.state, u_mut.ingress_block, u_mut.hold_reset_n, u_mut.drop_bist_count, u_mut.drop_bist_valid}) begin
      port_diffs++;
      $display("DIFF bist cycle %0d", cycle);
    end
    if (u_real.u_regs.count !== u_mut.u_regs.count) begin
      port_diffs++;
      if (port_diffs < 20)
        $display("DIFF counters cycle %0d", cycle);
    end

    // frame logic
    if (real_state != mut_state) begin
      if (bist_state == 2'd1 && u_real.func_reset_n) begin
        state_diffs_drain++;
      end else if (u_real.func_reset_n) begin
        state_diffs_after++;
        if (state_diffs_after < 20)
          $display("DIFF frame state outside the drain, cycle %0d bist %0d\n  real %s\n  mut  %s", cycle, bist_state,
                   real_state, mut_state);
      end
    end

    if (bist_state == 2'd1) begin
      drain_cycles++;
      if (u_real.port_in_held)
        drain_held_cycles++;
    end

    // trace from the run's start through the hold, and again as the run ends; changes only
    if (bist_state == 2'd1 && last_state == 2'd0) begin
      runs++;
      if (trace)
        $display("TRACE run %0d begins at cycle %0d", runs, cycle);
    end
    if (bist_state == 2'd0 && last_state == 2'd3)
      trace_left = 6;
    if (bist_state == 2'd1 || bist_state == 2'd2 || (bist_state == 2'd3 && (last_state == 2'd2 || u_real.u_bist.all_done))
        || trace_left > 0) begin
      string line;
      line = $sformatf("st=%0d blk=%0d/%0d frst=%0d pin v=%0d rdy=%0d held=%0d fih=%0d/%0d seqrdy=%0d oidle=%0d ov=%0d ordy=%0d dv=%0d dc=%0d\n   real %s\n   mut  %s",
               bist_state, u_real.ingress_block, u_real.ingress_block_next, u_real.func_reset_n, in_valid, in_ready,
               u_real.port_in_held, u_real.frames_in_held, u_mut.frames_in_held, u_real.seq_ready, u_real.out_idle,
               out_valid, out_ready, u_real.drop_bist_valid, u_real.drop_bist_count, real_state, mut_state);
      if (trace && line != last_line)
        $display("TRACE %0d %s", cycle, line);
      last_line = line;
      if (trace_left > 0)
        trace_left--;
    end
    last_state = bist_state;
  end

  always @(posedge host_clk) begin
    if ({reg_ack, reg_rdata} !== {m_reg_ack, m_reg_rdata}) begin
      port_diffs++;
      $display("DIFF register port cycle %0d", cycle);
    end
  end

  always @(negedge tck) begin
    #1;
    if (tap_tdo !== m_tap_tdo) begin
      port_diffs++;
      $display("DIFF tap_tdo cycle %0d", cycle);
    end
  end

  final begin
    $display("DIFFSUMMARY runs %0d, drain cycles %0d (pin word held in %0d), port or counter differences %0d, frame state differences in the drain %0d, elsewhere with the frame logic running %0d",
             runs, drain_cycles, drain_held_cycles, port_diffs, state_diffs_drain, state_diffs_after);
  end

endmodule
