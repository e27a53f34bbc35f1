// Packing scheduler: bank choice at admission, queue bank writes, grants and load reads.
// Each bank is a circular FIFO of 512 words holding frames back to back in admission
// order, kept as a linked list of frame-table entries. A grant is planned one cycle
// before ld_start and the load reads run from the cycle after it without a gap, so the
// ingress knows two cycles ahead when a bank is taken by a read.
module plaice_scheduler
  import plaice_frames_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // bank choice for the waiting descriptor
  input  logic [3:0]   choose_size,
  output logic         choice_valid,
  output logic [1:0]   choice_bank,

  // admission
  input  logic         admit_valid,
  input  logic [1:0]   admit_bank,
  input  logic [4:0]   admit_entry,
  input  logic [3:0]   admit_size,

  // ingress data words of the admitted frame
  input  logic         write_valid,
  input  logic         write_last,
  input  logic [63:0]  write_data,
  output logic [3:0]   read_soon,

  // frame-table size read
  output logic [4:0]   grant_entry,
  input  logic [3:0]   grant_size,

  // drain end, for the decode count
  input  logic         drain_last_valid,
  input  logic [1:0]   drain_last_engine,

  // engines
  output logic [3:0]   ld_start,
  output logic [15:0]  ld_size,
  output logic [19:0]  ld_tag,
  output logic [3:0]   ld_valid,
  output logic [255:0] ld_data,
  input  logic [3:0]   ld_ready,

  // queue banks
  output logic [3:0]   queue_en,
  output logic [3:0]   queue_we,
  output logic [35:0]  queue_addr,
  output logic [255:0] queue_wdata,
  input  logic [255:0] queue_rdata,

  output logic         decode_valid,
  output logic [15:0]  decode_cycles,
  output logic [3:0]   engine_busy
);

  // bank state
  logic [9:0]  alloc_ptr_q [4];
  logic [9:0]  read_ptr_q [4];
  logic [11:0] work_q [4];
  logic [4:0]  head_q [4];
  logic [4:0]  tail_q [4];
  logic [4:0]  queued_q [4];
  logic [ENTRIES-1:0][4:0] next_entry;
  logic [3:0]  running_q;
  logic [8:0]  reads_left_q [4];

  // arriving frame
  logic        arriving_q;
  logic [1:0]  arriving_bank_q;
  logic [4:0]  arriving_entry_q;
  logic [8:0]  write_ptr_q;

  // bank choice, two registered steps
  logic [3:0]  room_q;
  logic [8:0]  choose_words;

  assign choose_words = words_of_size(choose_size);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        room_q[b] <= (alloc_ptr_q[b] - read_ptr_q[b]) <= (10'd512 - {1'b0, choose_words});
      end
    end
  end

  logic       pair_low_valid;
  logic [1:0] pair_low_bank;
  logic [11:0] pair_low_work;
  logic       pair_high_valid;
  logic [1:0] pair_high_bank;
  logic [11:0] pair_high_work;

  always_comb begin
    pair_low_valid = room_q[0] | room_q[1];
    pair_low_bank = (room_q[0] && (!room_q[1] || work_q[0] <= work_q[1])) ? 2'd0 : 2'd1;
    pair_low_work = pair_low_bank[0] ? work_q[1] : work_q[0];
    pair_high_valid = room_q[2] | room_q[3];
    pair_high_bank = (room_q[2] && (!room_q[3] || work_q[2] <= work_q[3])) ? 2'd2 : 2'd3;
    pair_high_work = pair_high_bank[0] ? work_q[3] : work_q[2];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
      choice_bank <= '0;
    end else begin
      choice_valid <= pair_low_valid | pair_high_valid;
      if (pair_low_valid && (!pair_high_valid || pair_low_work <= pair_high_work)) begin
        choice_bank <= pair_low_bank;
      end else begin
        choice_bank <= pair_high_bank;
      end
    end
  end

  // grant planning, one bank a cycle in turn
  logic [1:0]  turn_q;
  logic        grant_now;
  logic [1:0]  grant_bank;
  logic        head_complete;

  assign grant_bank = turn_q;
  assign grant_entry = head_q[grant_bank];
  assign head_complete = !(arriving_q && arriving_bank_q == grant_bank && arriving_entry_q == head_q[grant_bank]);

  // No grant in an admission cycle, so that the list head and tail never change twice at once
  assign grant_now = ld_ready[grant_bank] && !running_q[grant_bank] && queued_q[grant_bank] != 5'd0
                     && head_complete && !admit_valid;

  // A read in cycle t + 2 is known in cycle t: the ingress must not send a word for that bank in t + 1
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_soon[b] = reads_left_q[b] > 9'd1 || (grant_now && grant_bank == 2'(b));
    end
  end

  // bank bookkeeping
  logic [3:0] decode_end;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      decode_end[b] = running_q[b] && ld_ready[b] && !ld_start[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_q <= '0;
      running_q <= '0;
      ld_start <= '0;
      arriving_q <= 1'b0;
      arriving_bank_q <= '0;
      arriving_entry_q <= '0;
      for (int b = 0; b < 4; b++) begin
        head_q[b] <= '0;
        queued_q[b] <= '0;
      end
    end else begin
      turn_q <= turn_q + 2'd1;
      ld_start <= '0;

      // admission
      if (admit_valid) begin
        if (queued_q[admit_bank] == 5'd0) begin
          head_q[admit_bank] <= admit_entry;
        end
        arriving_q <= 1'b1;
        arriving_bank_q <= admit_bank;
        arriving_entry_q <= admit_entry;
      end

      if (write_valid && write_last) begin
        arriving_q <= 1'b0;
      end

      // grant
      if (grant_now) begin
        ld_start[grant_bank] <= 1'b1;
        head_q[grant_bank] <= next_entry[head_q[grant_bank]];
        running_q[grant_bank] <= 1'b1;
      end

      for (int b = 0; b < 4; b++) begin
        queued_q[b] <= queued_q[b] + {4'd0, admit_valid && admit_bank == 2'(b)} - {4'd0, grant_now && grant_bank == 2'(b)};
        if (decode_end[b]) begin
          running_q[b] <= 1'b0;
        end
      end
    end
  end

  // The reset also opens each gate in front of flops with a reset, so that they still take
  // their reset value at the clock edges in reset, even where the reset net never falls in
  // simulation.

  // write pointer
  logic write_clk;

  plaice_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (!rst_n || admit_valid || write_valid),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
    end else if (write_valid) begin
      write_ptr_q <= write_ptr_q + 9'd1;
    end else begin
      write_ptr_q <= alloc_ptr_q[admit_bank][8:0];
    end
  end

  // Bank registers, gated by load condition
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic        admit;
    logic        grant;
    logic        admit_clk;
    logic        grant_clk;
    logic        reads_clk;
    logic        pointer_clk;
    logic        work_clk;
    logic [9:0]  alloc_ptr;
    logic [4:0]  tail;
    logic [3:0]  size;
    logic [4:0]  tag;
    logic [8:0]  reads_left;
    logic [9:0]  read_ptr;
    logic [11:0] work;

    assign admit = admit_valid && admit_bank == 2'(b);
    assign grant = grant_now && grant_bank == 2'(b);

    // allocation pointer and tail
    plaice_clock_gate u_admit_gate (
      .clk     (clk),
      .enable  (!rst_n || admit),
      .scan_en (scan_en),
      .gclk    (admit_clk)
    );

    always_ff @(posedge admit_clk or negedge rst_n) begin
      if (!rst_n) begin
        alloc_ptr <= '0;
        tail <= '0;
      end else begin
        alloc_ptr <= alloc_ptr + {1'b0, words_of_size(admit_size)};
        tail <= admit_entry;
      end
    end

    // load size and tag
    plaice_clock_gate u_grant_gate (
      .clk     (clk),
      .enable  (!rst_n || grant),
      .scan_en (scan_en),
      .gclk    (grant_clk)
    );

    always_ff @(posedge grant_clk or negedge rst_n) begin
      if (!rst_n) begin
        size <= '0;
        tag <= '0;
      end else begin
        size <= grant_size;
        tag <= head_q[b];
      end
    end

    // reads left
    plaice_clock_gate u_reads_gate (
      .clk     (clk),
      .enable  (!rst_n || grant || reads_left != 9'd0),
      .scan_en (scan_en),
      .gclk    (reads_clk)
    );

    always_ff @(posedge reads_clk or negedge rst_n) begin
      if (!rst_n) begin
        reads_left <= '0;
      end else if (reads_left != 9'd0) begin
        reads_left <= reads_left - 9'd1;
      end else begin
        reads_left <= words_of_size(grant_size);
      end
    end

    // read pointer
    plaice_clock_gate u_pointer_gate (
      .clk     (clk),
      .enable  (!rst_n || reads_left != 9'd0),
      .scan_en (scan_en),
      .gclk    (pointer_clk)
    );

    always_ff @(posedge pointer_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_ptr <= '0;
      end else begin
        read_ptr <= read_ptr + 10'd1;
      end
    end

    // queued work
    plaice_clock_gate u_work_gate (
      .clk     (clk),
      .enable  (!rst_n || admit || decode_end[b]),
      .scan_en (scan_en),
      .gclk    (work_clk)
    );

    // The sum changes only with an admission or a decode end, which open the gate
    always_ff @(posedge work_clk or negedge rst_n) begin
      if (!rst_n) begin
        work <= '0;
      end else begin
        work <= work
                + (admit ? work_of_size(admit_size) : 12'd0)
                - (decode_end[b] ? work_of_size(size) : 12'd0);
      end
    end

    assign alloc_ptr_q[b] = alloc_ptr;
    assign tail_q[b] = tail;
    assign ld_size[b*4 +: 4] = size;
    assign ld_tag[b*5 +: 5] = tag;
    assign reads_left_q[b] = reads_left;
    assign read_ptr_q[b] = read_ptr;
    assign work_q[b] = work;
  end

  // List links, one register an entry so that no memory is inferred
  for (genvar e = 0; e < ENTRIES; e++) begin : g_next
    logic [4:0] next_q;

    always_ff @(posedge clk) begin
      if (admit_valid && queued_q[admit_bank] != 5'd0 && tail_q[admit_bank] == 5'(e)) begin
        next_q <= admit_entry;
      end
    end

    assign next_entry[e] = next_q;
  end

  // queue bank ports: the load read wins, the ingress never sends a word that would meet it
  logic [63:0] write_data_q;
  logic [8:0]  bank_addr_q [4];
  logic [2:0]  read_stage_q [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_en <= '0;
      queue_we <= '0;
      for (int b = 0; b < 4; b++) begin
        read_stage_q[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        queue_en[b] <= reads_left_q[b] != 9'd0 || (write_valid && arriving_bank_q == 2'(b));
        queue_we[b] <= reads_left_q[b] == 9'd0 && write_valid && arriving_bank_q == 2'(b);
        read_stage_q[b] <= {read_stage_q[b][1:0], reads_left_q[b] != 9'd0};
      end
    end
  end

  always_ff @(posedge clk) begin
    write_data_q <= write_data;
    for (int b = 0; b < 4; b++) begin
      bank_addr_q[b] <= (reads_left_q[b] != 9'd0) ? read_ptr_q[b][8:0] : write_ptr_q;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      queue_addr[b*9 +: 9] = bank_addr_q[b];
      queue_wdata[b*64 +: 64] = write_data_q;
    end
  end

  // load data, registered before the engine port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_valid <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        ld_valid[b] <= read_stage_q[b][2];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      ld_data[b*64 +: 64] <= queue_rdata[b*64 +: 64];
    end
  end

  // Decode count: an engine can hold two frames, one draining while the next one loads,
  // so every engine keeps two counters and drains them in grant order.
  logic [15:0] count_q [4][2];
  logic [1:0]  count_active_q [4];
  logic [3:0]  count_grant_ptr_q;
  logic [3:0]  count_drain_ptr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_grant_ptr_q <= '0;
      count_drain_ptr_q <= '0;
      decode_valid <= 1'b0;
      for (int b = 0; b < 4; b++) begin
        count_active_q[b] <= '0;
      end
    end else begin
      decode_valid <= drain_last_valid;
      for (int b = 0; b < 4; b++) begin
        for (int s = 0; s < 2; s++) begin
          if (grant_now && grant_bank == 2'(b) && count_grant_ptr_q[b] == 1'(s)) begin
            count_active_q[b][s] <= 1'b1;
          end
          if (drain_last_valid && drain_last_engine == 2'(b) && count_drain_ptr_q[b] == 1'(s)) begin
            count_active_q[b][s] <= 1'b0;
          end
        end
        if (grant_now && grant_bank == 2'(b)) begin
          count_grant_ptr_q[b] <= ~count_grant_ptr_q[b];
        end
        if (drain_last_valid && drain_last_engine == 2'(b)) begin
          count_drain_ptr_q[b] <= ~count_drain_ptr_q[b];
        end
      end
    end
  end

  // decode cycles
  logic decode_clk;

  plaice_clock_gate u_decode_gate (
    .clk     (clk),
    .enable  (!rst_n || drain_last_valid),
    .scan_en (scan_en),
    .gclk    (decode_clk)
  );

  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_cycles <= '0;
    end else begin
      decode_cycles <= count_q[drain_last_engine][count_drain_ptr_q[drain_last_engine]];
    end
  end

  // Decode counters
  for (genvar b = 0; b < 4; b++) begin : g_engine
    for (genvar s = 0; s < 2; s++) begin : g_slot
      logic        restart;
      logic        count_clk;
      logic [15:0] count;

      assign restart = grant_now && grant_bank == 2'(b) && count_grant_ptr_q[b] == 1'(s);

      // decode counter
      plaice_clock_gate u_count_gate (
        .clk     (clk),
        .enable  (!rst_n || restart || (count_active_q[b][s] && count != 16'hFFFF)),
        .scan_en (scan_en),
        .gclk    (count_clk)
      );

      always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
          count <= '0;
        end else if (restart) begin
          count <= '0;
        end else begin
          count <= count + 16'd1;
        end
      end

      assign count_q[b][s] = count;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      engine_busy[b] = |count_active_q[b];
    end
  end

endmodule
