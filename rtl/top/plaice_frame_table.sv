// Frame table: 28 entries in flops, one for each reorder granule, the granule allocation
// and the terminal search. An entry is allocated at admission and freed once its last
// payload word has been read for the output. The search compares a key against every
// entry in one registered step, so the controller sees the match vectors two cycles after
// it loads the key. An entry's fields and granule list are written together at allocation
// through the entry's own clock gate, with the lowest free granules found one cycle ahead.
module plaice_frame_table
  import plaice_frames_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // allocation at admission
  input  logic        alloc_valid,
  input  logic [8:0]  alloc_terminal,
  input  logic [7:0]  alloc_sequence,
  input  logic [3:0]  alloc_size,
  input  logic [2:0]  alloc_rate,
  output logic [4:0]  free_entry,
  output logic [4:0]  entries_used,
  output logic [4:0]  granules_free,

  // state changes
  input  logic        done_valid,
  input  logic [4:0]  done_entry,
  input  logic        check_clear_valid,
  input  logic        release_valid,
  input  logic        entry_free_valid,
  input  logic [4:0]  entry_free_entry,
  input  logic        granule_free_valid,
  input  logic [4:0]  granule_free_granule,
  input  logic        timeout_tick,

  // state vectors
  output logic [ENTRIES-1:0] waiting,
  output logic [ENTRIES-1:0] check,
  output logic [ENTRIES-1:0] expired,
  output logic        all_waiting,

  // terminal search
  input  logic [8:0]  key_terminal,
  input  logic [7:0]  key_sequence,
  output logic [ENTRIES-1:0] match_same,
  output logic [ENTRIES-1:0] match_later,
  output logic [ENTRIES-1:0] match_earlier,

  // field read and state changes of the controller's entry, one-hot
  input  logic [ENTRIES-1:0] read_select,
  output logic [8:0]  read_terminal,
  output logic [7:0]  read_sequence,
  output logic [3:0]  read_size,
  output logic [2:0]  read_rate,

  // size read for the scheduler
  input  logic [4:0]  grant_entry,
  output logic [3:0]  grant_size,

  // granule read for the reorder port
  input  logic [4:0]  granule_entry,
  input  logic [1:0]  granule_index,
  output logic [4:0]  granule
);

  localparam logic [4:0] EXPIRED_COUNT = 5'd17;

  logic [8:0]  terminal_q [ENTRIES];
  logic [7:0]  sequence_q [ENTRIES];
  logic [3:0]  size_q [ENTRIES];
  logic [2:0]  rate_q [ENTRIES];
  logic [4:0]  granule_q [ENTRIES][3];
  logic [ENTRIES-1:0][4:0] stamp;
  logic [ENTRIES-1:0] valid_q;
  logic [ENTRIES-1:0] waiting_q;
  logic [ENTRIES-1:0] releasing_q;
  logic [ENTRIES-1:0] check_q;
  logic [GRANULES-1:0] granule_free_q;
  logic [4:0]  granules_free_q;
  logic [4:0]  entries_used_q;
  logic [4:0]  free_entry_q;

  // Lowest three free granules, merged over a binary tree of the free vector. The picks
  // are registered and so one cycle old at allocation, which is safe because only
  // allocation takes granules and two allocations are at least five cycles apart.
  typedef struct packed {
    logic [1:0] count;
    logic [4:0] first;
    logic [4:0] second;
    logic [4:0] third;
  } lowest_t;

  function automatic lowest_t merge(input lowest_t low, input lowest_t high);
    lowest_t merged;
    logic [2:0] sum;
    sum = {1'b0, low.count} + {1'b0, high.count};
    merged.count = sum[2] ? 2'd3 : sum[1:0];
    case (low.count)
      2'd0: begin
        merged.first = high.first;
        merged.second = high.second;
        merged.third = high.third;
      end
      2'd1: begin
        merged.first = low.first;
        merged.second = high.first;
        merged.third = high.second;
      end
      2'd2: begin
        merged.first = low.first;
        merged.second = low.second;
        merged.third = high.first;
      end
      default: begin
        merged = low;
      end
    endcase
    return merged;
  endfunction

  lowest_t     leaf [32];
  lowest_t     level1 [16];
  lowest_t     level2 [8];
  lowest_t     level3 [4];
  lowest_t     level4 [2];
  lowest_t     lowest;

  always_comb begin
    for (int g = 0; g < 32; g++) begin
      leaf[g].count = {1'b0, g < GRANULES && granule_free_q[g % GRANULES]};
      leaf[g].first = 5'(g);
      leaf[g].second = '0;
      leaf[g].third = '0;
    end
    for (int n = 0; n < 16; n++) begin
      level1[n] = merge(leaf[2 * n], leaf[2 * n + 1]);
    end
    for (int n = 0; n < 8; n++) begin
      level2[n] = merge(level1[2 * n], level1[2 * n + 1]);
    end
    for (int n = 0; n < 4; n++) begin
      level3[n] = merge(level2[2 * n], level2[2 * n + 1]);
    end
    for (int n = 0; n < 2; n++) begin
      level4[n] = merge(level3[2 * n], level3[2 * n + 1]);
    end
    lowest = merge(level4[0], level4[1]);
  end

  // granule allocation
  logic [4:0]  pick_q [3];
  logic [1:0]  need;
  logic [GRANULES-1:0] pick_mask;
  logic [GRANULES-1:0] release_mask;

  assign need = granules_of_size(alloc_size);

  always_comb begin
    for (int g = 0; g < GRANULES; g++) begin
      pick_mask[g] = alloc_valid && (pick_q[0] == 5'(g)
                                     || (need >= 2'd2 && pick_q[1] == 5'(g))
                                     || (need == 2'd3 && pick_q[2] == 5'(g)));
      release_mask[g] = granule_free_valid && granule_free_granule == 5'(g);
    end
  end

  // free granules
  logic granule_clk;

  plaice_clock_gate u_granule_gate (
    .clk     (clk),
    .enable  (!rst_n || alloc_valid || granule_free_valid),
    .scan_en (scan_en),
    .gclk    (granule_clk)
  );

  // Only an allocation or a granule release changes the vector and its count. The reset
  // opens the gate too, so that the flops still take their reset value at the clock edges
  // in reset, even where the reset net never falls in simulation.
  always_ff @(posedge granule_clk or negedge rst_n) begin
    if (!rst_n) begin
      granule_free_q <= '1;
      granules_free_q <= 5'(GRANULES);
    end else begin
      granule_free_q <= (granule_free_q & ~pick_mask) | release_mask;
      granules_free_q <= granules_free_q - (alloc_valid ? {3'b000, need} : 5'd0) + {4'd0, granule_free_valid};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_q[0] <= 5'd0;
      pick_q[1] <= 5'd1;
      pick_q[2] <= 5'd2;
    end else begin
      pick_q[0] <= lowest.first;
      pick_q[1] <= lowest.second;
      pick_q[2] <= lowest.third;
    end
  end

  // Entry fields, loaded only at allocation through a clock gate per entry. The gate's
  // enable is a shallow decode of flops, so it settles long before the falling edge.
  logic [ENTRIES-1:0] entry_write;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_write[e] = alloc_valid && free_entry_q == 5'(e);
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic       entry_clk;
    logic [8:0] terminal;
    logic [7:0] sequence_number;
    logic [3:0] size;
    logic [2:0] rate;
    logic [4:0] granules [3];

    plaice_clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (entry_write[e]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      terminal <= alloc_terminal;
      sequence_number <= alloc_sequence;
      size <= alloc_size;
      rate <= alloc_rate;
      for (int k = 0; k < 3; k++) begin
        granules[k] <= pick_q[k];
      end
    end

    assign terminal_q[e] = terminal;
    assign sequence_q[e] = sequence_number;
    assign size_q[e] = size;
    assign rate_q[e] = rate;
    assign granule_q[e] = granules;
  end

  // entry state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      waiting_q <= '0;
      releasing_q <= '0;
      check_q <= '0;
      all_waiting <= 1'b1;
      entries_used_q <= '0;
      free_entry_q <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_write[e]) begin
          valid_q[e] <= 1'b1;
        end
        if (done_valid && done_entry == 5'(e)) begin
          waiting_q[e] <= 1'b1;
          check_q[e] <= 1'b1;
        end
        if ((check_clear_valid || release_valid) && read_select[e]) begin
          check_q[e] <= 1'b0;
        end
        if (release_valid && read_select[e]) begin
          releasing_q[e] <= 1'b1;
        end
        if (entry_free_valid && entry_free_entry == 5'(e)) begin
          valid_q[e] <= 1'b0;
          waiting_q[e] <= 1'b0;
          releasing_q[e] <= 1'b0;
        end
      end
      // Every admitted frame has ended its drain. The flag lags the table by a cycle, which is
      // safe because only an admission clears it and admissions are five cycles apart.
      all_waiting <= (valid_q & ~waiting_q) == '0;
      entries_used_q <= entries_used_q + {4'd0, alloc_valid} - {4'd0, entry_free_valid};
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (!valid_q[e]) begin
          free_entry_q <= 5'(e);
        end
      end
    end
  end

  // Wait timers: a frame stores the tick count when its drain ends and has waited long
  // enough 17 ticks later, since the first tick of TIMEOUT cycles can come at once.
  logic [4:0] tick_count_q;
  logic [4:0] tick_target;

  assign tick_target = tick_count_q - EXPIRED_COUNT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count_q <= '0;
      expired <= '0;
    end else begin
      if (timeout_tick) begin
        tick_count_q <= tick_count_q + 5'd1;
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (done_valid && done_entry == 5'(e)) begin
          expired[e] <= 1'b0;
        end else if (waiting_q[e] && stamp[e] == tick_target) begin
          expired[e] <= 1'b1;
        end
      end
    end
  end

  // Stamps are registers of their own, so that synthesis infers no memory for them and
  // every flop keeps its entry's name
  for (genvar e = 0; e < ENTRIES; e++) begin : g_stamp
    logic [4:0] stamp_q;

    always_ff @(posedge clk) begin
      if (done_valid && done_entry == 5'(e)) begin
        stamp_q <= tick_count_q;
      end
    end

    assign stamp[e] = stamp_q;
  end

  assign waiting = waiting_q & ~releasing_q;
  assign check = check_q;
  assign free_entry = free_entry_q;
  assign entries_used = entries_used_q;
  assign granules_free = granules_free_q;

  // terminal search
  logic [7:0] distance [ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      distance[e] = sequence_q[e] - key_sequence;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_same <= '0;
      match_later <= '0;
      match_earlier <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        match_same[e] <= valid_q[e] && terminal_q[e] == key_terminal && distance[e] == 8'd0;
        match_later[e] <= valid_q[e] && terminal_q[e] == key_terminal && !distance[e][7] && distance[e] != 8'd0;
        match_earlier[e] <= valid_q[e] && terminal_q[e] == key_terminal && distance[e][7];
      end
    end
  end

  // The controller's read is an AND-OR over a one-hot select, so no entry decode sits
  // in its path to the sequence table and the header
  always_comb begin
    read_terminal = '0;
    read_sequence = '0;
    read_size = '0;
    read_rate = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      read_terminal = read_terminal | ({9{read_select[e]}} & terminal_q[e]);
      read_sequence = read_sequence | ({8{read_select[e]}} & sequence_q[e]);
      read_size = read_size | ({4{read_select[e]}} & size_q[e]);
      read_rate = read_rate | ({3{read_select[e]}} & rate_q[e]);
    end
  end

  // read ports
  assign grant_size = size_q[grant_entry];
  assign granule = granule_q[granule_entry][granule_index];

endmodule
