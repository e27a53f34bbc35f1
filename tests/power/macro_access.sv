// SRAM macro access counts per instance and port, printed at the end of the simulation

// Counts of one macro port. The pin states at every A_CLK (B_CLK) edge and every BIST clock edge are kept
// as {MEN, WEN, REN}, since the Liberty prices each edge by that state.
module macro_access_port #(
  parameter string PORT = "A"
) (
  input logic clk,
  input logic en,
  input logic we,
  input logic bist_en,
  input logic bist_men,
  input logic pin_men,
  input logic pin_wen,
  input logic pin_ren,
  input logic bist_clk,
  input logic pin_bist_men,
  input logic pin_bist_wen,
  input logic pin_bist_ren
);

  longint reads = 0;
  longint writes = 0;
  longint bist_cycles = 0;
  longint bist_accesses = 0;
  longint enabled = 0;
  longint states [8] = '{default: 0};
  longint bist_states [8] = '{default: 0};

  always @(posedge clk) begin
    if (en && !we) reads++;
    if (en && we) writes++;
    if (bist_en) bist_cycles++;
    if (bist_en && bist_men) bist_accesses++;
    if (pin_men) enabled++;
    states[{pin_men, pin_wen, pin_ren}]++;
  end

  always @(posedge bist_clk)
    bist_states[{pin_bist_men, pin_bist_wen, pin_bist_ren}]++;

  final begin
    $display("MACRO_ACCESS %m %s reads %0d writes %0d bist_en %0d bist_access %0d men %0d", PORT, reads, writes,
             bist_cycles, bist_accesses, enabled);
    $display("MACRO_STATES %m %s clock %0d %0d %0d %0d %0d %0d %0d %0d bist_clock %0d %0d %0d %0d %0d %0d %0d %0d",
             PORT, states[0], states[1], states[2], states[3], states[4], states[5], states[6], states[7],
             bist_states[0], bist_states[1], bist_states[2], bist_states[3], bist_states[4], bist_states[5],
             bist_states[6], bist_states[7]);
  end

endmodule

// Reads of one issuing unit whose data its consumer does not take. issued is the unit's request in the
// cycle before the macro edge, as the flop that drives the enable samples it. A read at an edge is taken
// if used is high just before the edge LATENCY cycles later, when the consumer registers the data.
module macro_use #(
  parameter string INSTANCE = "",
  parameter string PORT = "A",
  parameter string ISSUER = "",
  parameter int    LATENCY = 2
) (
  input logic clk,
  input logic read,
  input logic issued,
  input logic used
);

  logic issued_q = 1'b0;
  logic [LATENCY-1:0] pending = '0;
  longint reads = 0;
  longint taken = 0;
  longint unused = 0;

  always @(posedge clk) begin
    if (read && issued_q) reads++;
    if (pending[LATENCY-1] && used) taken++;
    if (pending[LATENCY-1] && !used) unused++;
    pending <= {pending[LATENCY-2:0], read && issued_q};
    issued_q <= issued;
  end

  final
    $display("MACRO_USE %m %s %s %s reads %0d taken %0d unused %0d in_flight %0d", INSTANCE, PORT, ISSUER, reads,
             taken, unused, $countones(pending));

endmodule

// Whole run, on the top's core clock
module macro_run (
  input logic core_clk
);

  longint cycles = 0;

  always @(posedge core_clk)
    cycles++;

  final
    $display("MACRO_RUN %m cycles %0d ns %0.3f", cycles, $realtime);

endmodule

bind plaice_top macro_run u_macro_run (.core_clk);

// Counters in every wrapper
bind plaice_sram_512x64 macro_access_port #("A") u_access_a (
  .clk (u_macro.A_CLK), .en, .we, .bist_en, .bist_men,
  .pin_men (u_macro.A_MEN), .pin_wen (u_macro.A_WEN), .pin_ren (u_macro.A_REN),
  .bist_clk (u_macro.A_BIST_CLK), .pin_bist_men (u_macro.A_BIST_MEN), .pin_bist_wen (u_macro.A_BIST_WEN),
  .pin_bist_ren (u_macro.A_BIST_REN)
);

bind plaice_sram_512x32 macro_access_port #("A") u_access_a (
  .clk (u_macro.A_CLK), .en, .we, .bist_en, .bist_men,
  .pin_men (u_macro.A_MEN), .pin_wen (u_macro.A_WEN), .pin_ren (u_macro.A_REN),
  .bist_clk (u_macro.A_BIST_CLK), .pin_bist_men (u_macro.A_BIST_MEN), .pin_bist_wen (u_macro.A_BIST_WEN),
  .pin_bist_ren (u_macro.A_BIST_REN)
);

bind plaice_sram_512x16 macro_access_port #("A") u_access_a (
  .clk (u_macro.A_CLK), .en, .we, .bist_en, .bist_men,
  .pin_men (u_macro.A_MEN), .pin_wen (u_macro.A_WEN), .pin_ren (u_macro.A_REN),
  .bist_clk (u_macro.A_BIST_CLK), .pin_bist_men (u_macro.A_BIST_MEN), .pin_bist_wen (u_macro.A_BIST_WEN),
  .pin_bist_ren (u_macro.A_BIST_REN)
);

bind plaice_sram_2p_512x16 macro_access_port #("A") u_access_a (
  .clk (u_macro.A_CLK), .en (a_en), .we (a_we), .bist_en (bist_a_en), .bist_men (bist_a_men),
  .pin_men (u_macro.A_MEN), .pin_wen (u_macro.A_WEN), .pin_ren (u_macro.A_REN),
  .bist_clk (u_macro.A_BIST_CLK), .pin_bist_men (u_macro.A_BIST_MEN), .pin_bist_wen (u_macro.A_BIST_WEN),
  .pin_bist_ren (u_macro.A_BIST_REN)
);

bind plaice_sram_2p_512x16 macro_access_port #("B") u_access_b (
  .clk (u_macro.B_CLK), .en (b_en), .we (b_we), .bist_en (bist_b_en), .bist_men (bist_b_men),
  .pin_men (u_macro.B_MEN), .pin_wen (u_macro.B_WEN), .pin_ren (u_macro.B_REN),
  .bist_clk (u_macro.B_BIST_CLK), .pin_bist_men (u_macro.B_BIST_MEN), .pin_bist_wen (u_macro.B_BIST_WEN),
  .pin_bist_ren (u_macro.B_BIST_REN)
);

// Consumers of the read data, seen from the wrappers' parents. A functional read is MEN and REN without
// WEN while the BIST port is off.

// Queue bank b: the scheduler registers the word as ld_data with ld_valid, and engine b's load takes it
// while it still expects words
bind plaice_top macro_use #("u_queue0", "A", "scheduler", 3) u_use_queue0 (
  .clk (u_queue0.u_macro.A_CLK),
  .read (u_queue0.u_macro.A_MEN && u_queue0.u_macro.A_REN && !u_queue0.u_macro.A_WEN
         && !u_queue0.u_macro.A_BIST_EN),
  .issued (1'b1),
  .used (ld_valid[0] && u_engine0.u_load.words_left != 9'd0)
);
bind plaice_top macro_use #("u_queue1", "A", "scheduler", 3) u_use_queue1 (
  .clk (u_queue1.u_macro.A_CLK),
  .read (u_queue1.u_macro.A_MEN && u_queue1.u_macro.A_REN && !u_queue1.u_macro.A_WEN
         && !u_queue1.u_macro.A_BIST_EN),
  .issued (1'b1),
  .used (ld_valid[1] && u_engine1.u_load.words_left != 9'd0)
);
bind plaice_top macro_use #("u_queue2", "A", "scheduler", 3) u_use_queue2 (
  .clk (u_queue2.u_macro.A_CLK),
  .read (u_queue2.u_macro.A_MEN && u_queue2.u_macro.A_REN && !u_queue2.u_macro.A_WEN
         && !u_queue2.u_macro.A_BIST_EN),
  .issued (1'b1),
  .used (ld_valid[2] && u_engine2.u_load.words_left != 9'd0)
);
bind plaice_top macro_use #("u_queue3", "A", "scheduler", 3) u_use_queue3 (
  .clk (u_queue3.u_macro.A_CLK),
  .read (u_queue3.u_macro.A_MEN && u_queue3.u_macro.A_REN && !u_queue3.u_macro.A_WEN
         && !u_queue3.u_macro.A_BIST_EN),
  .issued (1'b1),
  .used (ld_valid[3] && u_engine3.u_load.words_left != 9'd0)
);

// Sequence table: the reassembly decides on the registered word in ADMIT_DECIDE (4) or CHECK_DECIDE (9)
bind plaice_top macro_use #("u_sequence", "A", "reassembly", 2) u_use_sequence (
  .clk (u_sequence.u_macro.A_CLK),
  .read (u_sequence.u_macro.A_MEN && u_sequence.u_macro.A_REN && !u_sequence.u_macro.A_WEN
         && !u_sequence.u_macro.A_BIST_EN),
  .issued (1'b1),
  .used (u_frames.u_reassembly.state_q == 5'd4 || u_frames.u_reassembly.state_q == 5'd9)
);

// Reorder buffer: the payload word is pushed into the output FIFO, unless a header push or a full FIFO
// takes its place
bind plaice_top macro_use #("u_reorder", "A", "output", 2) u_use_reorder (
  .clk (u_reorder.u_macro.A_CLK),
  .read (u_reorder.u_macro.A_MEN && u_reorder.u_macro.A_REN && !u_reorder.u_macro.A_WEN
         && !u_reorder.u_macro.A_BIST_EN),
  .issued (1'b1),
  .used (u_frames.u_reorder.read_stage_q[2] && !u_frames.u_reorder.start_valid
         && u_frames.u_reorder.fifo_count_q != 3'd4)
);

// LLR buffer: a forward fetch gives its lower couple straight to the forward stream at stage 4, an
// acquisition fetch gives its upper couple, held, to the acquisition stream at stage 4 one cycle later
bind plaice_engine macro_use #("u_llr", "A", "forward", 2) u_use_llr_forward (
  .clk (u_llr.u_macro.A_CLK),
  .read (u_llr.u_macro.A_MEN && u_llr.u_macro.A_REN && !u_llr.u_macro.A_WEN && !u_llr.u_macro.A_BIST_EN),
  .issued (u_decoder.forward_fetch && !u_decoder.acquisition_fetch),
  .used (u_decoder.forward_active_4 && u_decoder.forward_even_position[2])
);
bind plaice_engine macro_use #("u_llr", "A", "acquisition", 3) u_use_llr_acquisition (
  .clk (u_llr.u_macro.A_CLK),
  .read (u_llr.u_macro.A_MEN && u_llr.u_macro.A_REN && !u_llr.u_macro.A_WEN && !u_llr.u_macro.A_BIST_EN),
  .issued (u_decoder.acquisition_fetch),
  .used (u_decoder.u_control.acquisition_delay[3] && !u_decoder.acquisition_even_position[2])
);

// Extrinsic banks: port A feeds the decoder's forward or acquisition stream at stage 4, and both ports
// feed the drain's byte assembly
bind plaice_engine macro_use #("u_even", "A", "forward", 2) u_use_even_a_forward (
  .clk (u_even.u_macro.A_CLK),
  .read (u_even.u_macro.A_MEN && u_even.u_macro.A_REN && !u_even.u_macro.A_WEN && !u_even.u_macro.A_BIST_EN),
  .issued (u_decoder.forward_even_read && !u_decoder.prior_zero),
  .used (u_decoder.forward_active_4 && !u_decoder.forward_odd_bank[2])
);
bind plaice_engine macro_use #("u_even", "A", "acquisition", 2) u_use_even_a_acquisition (
  .clk (u_even.u_macro.A_CLK),
  .read (u_even.u_macro.A_MEN && u_even.u_macro.A_REN && !u_even.u_macro.A_WEN && !u_even.u_macro.A_BIST_EN),
  .issued (u_decoder.acquisition_even_read && !u_decoder.prior_zero),
  .used (u_decoder.u_control.acquisition_delay[3] && !u_decoder.acquisition_odd_bank[2])
);
bind plaice_engine macro_use #("u_even", "A", "drain", 2) u_use_even_a_drain (
  .clk (u_even.u_macro.A_CLK),
  .read (u_even.u_macro.A_MEN && u_even.u_macro.A_REN && !u_even.u_macro.A_WEN && !u_even.u_macro.A_BIST_EN),
  .issued (u_drain.issue && u_drain.next_byte < u_drain.length),
  .used (u_drain.return_valid && !u_drain.return_pad)
);
bind plaice_engine macro_use #("u_odd", "A", "forward", 2) u_use_odd_a_forward (
  .clk (u_odd.u_macro.A_CLK),
  .read (u_odd.u_macro.A_MEN && u_odd.u_macro.A_REN && !u_odd.u_macro.A_WEN && !u_odd.u_macro.A_BIST_EN),
  .issued (u_decoder.forward_odd_read && !u_decoder.prior_zero),
  .used (u_decoder.forward_active_4 && u_decoder.forward_odd_bank[2])
);
bind plaice_engine macro_use #("u_odd", "A", "acquisition", 2) u_use_odd_a_acquisition (
  .clk (u_odd.u_macro.A_CLK),
  .read (u_odd.u_macro.A_MEN && u_odd.u_macro.A_REN && !u_odd.u_macro.A_WEN && !u_odd.u_macro.A_BIST_EN),
  .issued (u_decoder.acquisition_odd_read && !u_decoder.prior_zero),
  .used (u_decoder.u_control.acquisition_delay[3] && u_decoder.acquisition_odd_bank[2])
);
bind plaice_engine macro_use #("u_odd", "A", "drain", 2) u_use_odd_a_drain (
  .clk (u_odd.u_macro.A_CLK),
  .read (u_odd.u_macro.A_MEN && u_odd.u_macro.A_REN && !u_odd.u_macro.A_WEN && !u_odd.u_macro.A_BIST_EN),
  .issued (u_drain.issue && u_drain.next_byte < u_drain.length),
  .used (u_drain.return_valid && !u_drain.return_pad)
);
bind plaice_engine macro_use #("u_even", "B", "drain", 2) u_use_even_b_drain (
  .clk (u_even.u_macro.B_CLK),
  .read (u_even.u_macro.B_MEN && u_even.u_macro.B_REN && !u_even.u_macro.B_WEN && !u_even.u_macro.B_BIST_EN),
  .issued (u_drain.issue && u_drain.next_byte < u_drain.length),
  .used (u_drain.return_valid && !u_drain.return_pad)
);
bind plaice_engine macro_use #("u_odd", "B", "drain", 2) u_use_odd_b_drain (
  .clk (u_odd.u_macro.B_CLK),
  .read (u_odd.u_macro.B_MEN && u_odd.u_macro.B_REN && !u_odd.u_macro.B_WEN && !u_odd.u_macro.B_BIST_EN),
  .issued (u_drain.issue && u_drain.next_byte < u_drain.length),
  .used (u_drain.return_valid && !u_drain.return_pad)
);
