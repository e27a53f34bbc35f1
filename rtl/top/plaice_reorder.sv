// Reorder buffer port and output. The single-port buffer is shared in turn by the four
// drains and the output reads: a winner is picked in cycle c, its granule is looked up in
// the frame table in c + 1 and registered, and in c + 2 the address is formed, dr_ready
// is high and the access is registered for the buffer in c + 3. The output stage sends
// the header, then reads the payload words into a short FIFO ahead of the output
// register, and sends the abort word first after reset.
module plaice_reorder
  import plaice_frames_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // drains
  input  logic [3:0]   dr_valid,
  input  logic [127:0] dr_data,
  input  logic [3:0]   dr_last,
  input  logic [19:0]  dr_tag,
  output logic [3:0]   dr_ready,

  // reorder buffer
  output logic         reorder_en,
  output logic         reorder_we,
  output logic [8:0]   reorder_addr,
  output logic [31:0]  reorder_wdata,
  input  logic [31:0]  reorder_rdata,

  // frame-table granules
  output logic [4:0]   granule_entry,
  output logic [1:0]   granule_index,
  input  logic [4:0]   granule,

  // drain end
  output logic         drain_last_valid,
  output logic [1:0]   drain_last_engine,
  output logic         done_valid,
  output logic [4:0]   done_entry,

  // release
  input  logic         start_valid,
  input  logic [4:0]   start_entry,
  input  logic [3:0]   start_size,
  input  logic [31:0]  start_header,
  output logic         start_ready,
  output logic         entry_free_valid,
  output logic [4:0]   entry_free_entry,
  output logic         granule_free_valid,
  output logic [4:0]   granule_free_granule,
  output logic         event_released,
  output logic         out_idle,

  // output port
  output logic         out_valid,
  output logic [31:0]  out_data,
  output logic         out_last,
  input  logic         out_ready
);

  localparam logic [2:0] FIFO_DEPTH = 3'd4;

  // output frame in progress
  logic        active_q;
  logic [4:0]  entry_q;
  logic [1:0]  index_q;
  logic [4:0]  offset_q;
  logic [5:0]  left_q;
  logic [2:0]  in_flight;
  logic [2:0]  fifo_count_q;
  logic        read_request;

  // buffer pipeline
  logic        stage1_valid_q;
  logic        stage1_read_q;
  logic        stage1_last_q;
  logic [1:0]  stage1_engine_q;
  logic [4:0]  stage1_entry_q;
  logic [1:0]  stage1_index_q;
  logic [4:0]  stage1_offset_q;
  logic        stage2_valid_q;
  logic        stage2_read_q;
  logic        stage2_last_q;
  logic [1:0]  stage2_engine_q;
  logic [4:0]  stage2_entry_q;
  logic [4:0]  stage2_offset_q;
  logic [4:0]  stage2_granule_q;
  logic [2:0]  read_stage_q;
  logic [2:0]  read_last_q;

  assign in_flight = {2'b00, stage1_valid_q && stage1_read_q} + {2'b00, stage2_valid_q && stage2_read_q}
                     + {2'b00, read_stage_q[0]} + {2'b00, read_stage_q[1]} + {2'b00, read_stage_q[2]};
  assign read_request = active_q && (fifo_count_q + in_flight < FIFO_DEPTH);

  // rotating priority over drains 0 to 3 and the output reads
  logic [4:0]  request;
  logic [3:0]  drain_pending;
  logic [2:0]  turn_q;
  logic [2:0]  winner;
  logic        win;
  logic [1:0]  drain_index_q [4];
  logic [4:0]  drain_offset_q [4];

  // A drain that has won waits two cycles for its dr_ready and must not win again meanwhile
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      drain_pending[e] = dr_ready[e] || (stage1_valid_q && !stage1_read_q && stage1_engine_q == 2'(e));
    end
  end

  assign request = {read_request, dr_valid & ~drain_pending};

  always_comb begin
    win = 1'b0;
    winner = '0;
    for (int step = 4; step >= 0; step--) begin
      logic [3:0] position;
      logic [2:0] client;
      position = {1'b0, turn_q} + 4'(step);
      client = (position >= 4'd5) ? 3'(position - 4'd5) : 3'(position);
      if (request[client]) begin
        win = 1'b1;
        winner = client;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
      for (int e = 0; e < 4; e++) begin
        drain_index_q[e] <= '0;
        drain_offset_q[e] <= '0;
      end
    end else begin
      stage1_valid_q <= win;
      if (win) begin
        if (winner != 3'd4) begin
          if (dr_last[winner[1:0]]) begin
            drain_index_q[winner[1:0]] <= '0;
            drain_offset_q[winner[1:0]] <= '0;
          end else if (drain_offset_q[winner[1:0]] == GRANULE_LAST_WORD) begin
            drain_index_q[winner[1:0]] <= drain_index_q[winner[1:0]] + 2'd1;
            drain_offset_q[winner[1:0]] <= '0;
          end else begin
            drain_offset_q[winner[1:0]] <= drain_offset_q[winner[1:0]] + 5'd1;
          end
        end
      end
    end
  end

  // The reset also opens each gate in front of flops with a reset, so that they still take
  // their reset value at the clock edges in reset, even where the reset net never falls in
  // simulation.

  // turn and first stage
  logic stage1_clk;

  plaice_clock_gate u_stage1_gate (
    .clk     (clk),
    .enable  (!rst_n || win),
    .scan_en (scan_en),
    .gclk    (stage1_clk)
  );

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_q <= '0;
      stage1_read_q <= 1'b0;
      stage1_last_q <= 1'b0;
      stage1_engine_q <= '0;
      stage1_entry_q <= '0;
      stage1_index_q <= '0;
      stage1_offset_q <= '0;
    end else begin
      turn_q <= (winner == 3'd4) ? 3'd0 : winner + 3'd1;
      stage1_read_q <= winner == 3'd4;
      stage1_engine_q <= winner[1:0];
      if (winner == 3'd4) begin
        stage1_entry_q <= entry_q;
        stage1_index_q <= index_q;
        stage1_offset_q <= offset_q;
        stage1_last_q <= left_q == 6'd1;
      end else begin
        stage1_entry_q <= dr_tag[winner[1:0]*5 +: 5];
        stage1_index_q <= drain_index_q[winner[1:0]];
        stage1_offset_q <= drain_offset_q[winner[1:0]];
        stage1_last_q <= dr_last[winner[1:0]];
      end
    end
  end

  // granule of the word's region index, registered ahead of the address arithmetic
  assign granule_entry = stage1_entry_q;
  assign granule_index = stage1_index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dr_ready <= '0;
      stage2_valid_q <= 1'b0;
      stage2_read_q <= 1'b0;
      stage2_last_q <= 1'b0;
      stage2_engine_q <= '0;
      stage2_entry_q <= '0;
      stage2_offset_q <= '0;
      stage2_granule_q <= '0;
    end else begin
      dr_ready <= '0;
      if (stage1_valid_q && !stage1_read_q) begin
        dr_ready[stage1_engine_q] <= 1'b1;
      end
      stage2_valid_q <= stage1_valid_q;
      stage2_read_q <= stage1_read_q;
      stage2_last_q <= stage1_last_q;
      stage2_engine_q <= stage1_engine_q;
      stage2_entry_q <= stage1_entry_q;
      stage2_offset_q <= stage1_offset_q;
      stage2_granule_q <= granule;
    end
  end

  // buffer access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reorder_en <= 1'b0;
      reorder_we <= 1'b0;
      read_stage_q <= '0;
      read_last_q <= '0;
      done_valid <= 1'b0;
      done_entry <= '0;
      entry_free_valid <= 1'b0;
      entry_free_entry <= '0;
      granule_free_valid <= 1'b0;
      granule_free_granule <= '0;
      event_released <= 1'b0;
    end else begin
      reorder_en <= stage2_valid_q;
      reorder_we <= stage2_valid_q && !stage2_read_q;
      read_stage_q <= {read_stage_q[1:0], stage2_valid_q && stage2_read_q};
      read_last_q <= {read_last_q[1:0], stage2_last_q};
      done_valid <= stage2_valid_q && !stage2_read_q && stage2_last_q;
      done_entry <= stage2_entry_q;
      entry_free_valid <= stage2_valid_q && stage2_read_q && stage2_last_q;
      entry_free_entry <= stage2_entry_q;
      granule_free_valid <= stage2_valid_q && stage2_read_q && (stage2_last_q || stage2_offset_q == GRANULE_LAST_WORD);
      granule_free_granule <= stage2_granule_q;
      event_released <= stage2_valid_q && stage2_read_q && stage2_last_q;
    end
  end

  // buffer address
  logic address_clk;

  plaice_clock_gate u_address_gate (
    .clk     (clk),
    .enable  (stage2_valid_q),
    .scan_en (scan_en),
    .gclk    (address_clk)
  );

  // Address loaded only with a valid request, so that it is never unknown at the macro.
  // Granule g starts at word 18 g.
  always_ff @(posedge address_clk) begin
    reorder_addr <= {stage2_granule_q, 4'b0000} + {3'b000, stage2_granule_q, 1'b0} + {4'b0000, stage2_offset_q};
  end

  always_ff @(posedge clk) begin
    reorder_wdata <= dr_data[stage2_engine_q*32 +: 32];
  end

  assign drain_last_valid = stage2_valid_q && !stage2_read_q && stage2_last_q;
  assign drain_last_engine = stage2_engine_q;

  // Output frame: header first, then one read a payload word. The empty pipeline is tested
  // bit by bit rather than through the in-flight sum, which sits on the header push path.
  assign start_ready = !active_q && !(stage1_valid_q && stage1_read_q) && !(stage2_valid_q && stage2_read_q)
                       && read_stage_q == 3'd0 && fifo_count_q != FIFO_DEPTH;

  // Between frames, with nothing in the FIFO or the output register
  logic abort_q;

  assign out_idle = start_ready && fifo_count_q == 3'd0 && !out_valid && !abort_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      entry_q <= '0;
      index_q <= '0;
    end else begin
      if (start_valid) begin
        active_q <= 1'b1;
        entry_q <= start_entry;
        index_q <= '0;
      end else if (win && winner == 3'd4) begin
        if (offset_q == GRANULE_LAST_WORD) begin
          index_q <= index_q + 2'd1;
        end
        if (left_q == 6'd1) begin
          active_q <= 1'b0;
        end
      end
    end
  end

  // payload words left and offset
  logic frame_clk;

  plaice_clock_gate u_frame_gate (
    .clk     (clk),
    .enable  (!rst_n || start_valid || (win && winner == 3'd4)),
    .scan_en (scan_en),
    .gclk    (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_q <= '0;
      left_q <= '0;
    end else if (start_valid) begin
      offset_q <= '0;
      left_q <= payload_of_size(start_size);
    end else begin
      left_q <= left_q - 6'd1;
      if (offset_q == GRANULE_LAST_WORD) begin
        offset_q <= '0;
      end else begin
        offset_q <= offset_q + 5'd1;
      end
    end
  end

  // FIFO in front of the output register
  logic [32:0] fifo_head;
  logic [1:0]  fifo_write_q;
  logic [1:0]  fifo_read_q;
  logic        push;
  logic [32:0] push_word;
  logic        pop;

  assign push = start_valid || read_stage_q[2];
  assign push_word = start_valid ? {1'b0, start_header} : {read_last_q[2], reorder_rdata};
  assign pop = fifo_count_q != 3'd0 && !abort_q && (!out_valid || out_ready);

  // The free slot at the write pointer is loaded in every cycle that the FIFO is not full,
  // so its enable does not wait for the release decision. Only a push moves the pointer on.
  // Each slot is a register of its own, so that no memory is inferred.
  for (genvar slot = 0; slot < 4; slot++) begin : g_fifo
    logic        slot_clk;
    logic [32:0] fifo_q;

    // FIFO slot
    plaice_clock_gate u_slot_gate (
      .clk     (clk),
      .enable  (fifo_count_q != FIFO_DEPTH && fifo_write_q == 2'(slot)),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      fifo_q <= push_word;
    end
  end

  // Slots read by name, so that no second wire competes for the flops' names
  always_comb begin
    case (fifo_read_q)
      2'd0: fifo_head = g_fifo[0].fifo_q;
      2'd1: fifo_head = g_fifo[1].fifo_q;
      2'd2: fifo_head = g_fifo[2].fifo_q;
      default: fifo_head = g_fifo[3].fifo_q;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_q <= '0;
      fifo_read_q <= '0;
      fifo_count_q <= '0;
      abort_q <= 1'b1;
      out_valid <= 1'b0;
    end else begin
      if (push) begin
        fifo_write_q <= fifo_write_q + 2'd1;
      end
      if (pop) begin
        fifo_read_q <= fifo_read_q + 2'd1;
      end
      fifo_count_q <= fifo_count_q + {2'b00, push} - {2'b00, pop};

      // The abort word goes out first after every functional reset
      if (abort_q) begin
        abort_q <= 1'b0;
        out_valid <= 1'b1;
      end else if (pop) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  // output word
  logic output_clk;

  plaice_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (!rst_n || abort_q || pop),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      out_last <= 1'b0;
    end else if (abort_q) begin
      out_data <= 32'h8000_0000;
      out_last <= 1'b1;
    end else begin
      out_data <= fifo_head[31:0];
      out_last <= fifo_head[32];
    end
  end

endmodule
