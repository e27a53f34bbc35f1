// Frame table: 32 entries in flops, reorder granule allocation and the terminal search.
// An entry is allocated at admission and freed once its last payload word has been read
// for the output. The search compares a key against every entry in one registered step,
// so the controller sees the match vectors two cycles after it loads the key. Granules
// are taken one a cycle, lowest free first, after the entry is allocated.
module plaice_frame_table
  import plaice_frames_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // allocation at admission
  input  logic        alloc_valid,
  input  logic [8:0]  alloc_terminal,
  input  logic [7:0]  alloc_sequence,
  input  logic [3:0]  alloc_size,
  input  logic [2:0]  alloc_rate,
  output logic [4:0]  free_entry,
  output logic [5:0]  entries_used,
  output logic [5:0]  granules_free,

  // state changes
  input  logic        done_valid,
  input  logic [4:0]  done_entry,
  input  logic        check_clear_valid,
  input  logic [4:0]  check_clear_entry,
  input  logic        release_valid,
  input  logic [4:0]  release_entry,
  input  logic        entry_free_valid,
  input  logic [4:0]  entry_free_entry,
  input  logic        granule_free_valid,
  input  logic [4:0]  granule_free_granule,
  input  logic        timeout_tick,

  // state vectors
  output logic [31:0] waiting,
  output logic [31:0] check,
  output logic [31:0] expired,

  // terminal search
  input  logic [8:0]  key_terminal,
  input  logic [7:0]  key_sequence,
  output logic [31:0] match_same,
  output logic [31:0] match_later,
  output logic [31:0] match_earlier,

  // field read for the controller
  input  logic [4:0]  read_entry,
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

  logic [8:0]  terminal_q [32];
  logic [7:0]  sequence_q [32];
  logic [3:0]  size_q [32];
  logic [2:0]  rate_q [32];
  logic [4:0]  granule_q [32][4];
  logic [4:0]  stamp_q [32];
  logic [31:0] valid_q;
  logic [31:0] waiting_q;
  logic [31:0] releasing_q;
  logic [31:0] check_q;
  logic [31:0] granule_free_q;
  logic [5:0]  granules_free_q;
  logic [5:0]  entries_used_q;
  logic [4:0]  free_entry_q;

  // granule allocation
  logic [2:0]  pick_left_q;
  logic [1:0]  pick_index_q;
  logic [4:0]  pick_entry_q;
  logic [4:0]  pick_granule;
  logic [31:0] pick_mask;
  logic [31:0] release_mask;

  always_comb begin
    pick_granule = '0;
    for (int g = 31; g >= 0; g--) begin
      if (granule_free_q[g]) begin
        pick_granule = 5'(g);
      end
    end
  end

  always_comb begin
    pick_mask = '0;
    if (pick_left_q != 3'd0) begin
      pick_mask[pick_granule] = 1'b1;
    end
    release_mask = '0;
    if (granule_free_valid) begin
      release_mask[granule_free_granule] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granule_free_q <= '1;
      granules_free_q <= 6'd32;
      pick_left_q <= '0;
      pick_index_q <= '0;
      pick_entry_q <= '0;
    end else begin
      granule_free_q <= (granule_free_q & ~pick_mask) | release_mask;
      granules_free_q <= granules_free_q - (alloc_valid ? {3'b000, granules_of_size(alloc_size)} : 6'd0) + {5'd0, granule_free_valid};
      if (alloc_valid) begin
        pick_left_q <= granules_of_size(alloc_size);
        pick_index_q <= '0;
        pick_entry_q <= free_entry_q;
      end else if (pick_left_q != 3'd0) begin
        pick_left_q <= pick_left_q - 3'd1;
        pick_index_q <= pick_index_q + 2'd1;
      end
    end
  end

  // entry fields
  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      terminal_q[free_entry_q] <= alloc_terminal;
      sequence_q[free_entry_q] <= alloc_sequence;
      size_q[free_entry_q] <= alloc_size;
      rate_q[free_entry_q] <= alloc_rate;
    end
    if (pick_left_q != 3'd0) begin
      granule_q[pick_entry_q][pick_index_q] <= pick_granule;
    end
  end

  // entry state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      waiting_q <= '0;
      releasing_q <= '0;
      check_q <= '0;
      entries_used_q <= '0;
      free_entry_q <= '0;
    end else begin
      if (alloc_valid) begin
        valid_q[free_entry_q] <= 1'b1;
      end
      if (done_valid) begin
        waiting_q[done_entry] <= 1'b1;
        check_q[done_entry] <= 1'b1;
      end
      if (check_clear_valid) begin
        check_q[check_clear_entry] <= 1'b0;
      end
      if (release_valid) begin
        releasing_q[release_entry] <= 1'b1;
        check_q[release_entry] <= 1'b0;
      end
      if (entry_free_valid) begin
        valid_q[entry_free_entry] <= 1'b0;
        waiting_q[entry_free_entry] <= 1'b0;
        releasing_q[entry_free_entry] <= 1'b0;
      end
      entries_used_q <= entries_used_q + {5'd0, alloc_valid} - {5'd0, entry_free_valid};
      for (int e = 31; e >= 0; e--) begin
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
      for (int e = 0; e < 32; e++) begin
        if (done_valid && done_entry == 5'(e)) begin
          expired[e] <= 1'b0;
        end else if (waiting_q[e] && stamp_q[e] == tick_target) begin
          expired[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (done_valid) begin
      stamp_q[done_entry] <= tick_count_q;
    end
  end

  assign waiting = waiting_q & ~releasing_q;
  assign check = check_q;
  assign free_entry = free_entry_q;
  assign entries_used = entries_used_q;
  assign granules_free = granules_free_q;

  // terminal search
  logic [7:0] distance [32];

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      distance[e] = sequence_q[e] - key_sequence;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_same <= '0;
      match_later <= '0;
      match_earlier <= '0;
    end else begin
      for (int e = 0; e < 32; e++) begin
        match_same[e] <= valid_q[e] && terminal_q[e] == key_terminal && distance[e] == 8'd0;
        match_later[e] <= valid_q[e] && terminal_q[e] == key_terminal && !distance[e][7] && distance[e] != 8'd0;
        match_earlier[e] <= valid_q[e] && terminal_q[e] == key_terminal && distance[e][7];
      end
    end
  end

  // read ports
  assign read_terminal = terminal_q[read_entry];
  assign read_sequence = sequence_q[read_entry];
  assign read_size = size_q[read_entry];
  assign read_rate = rate_q[read_entry];
  assign grant_size = size_q[grant_entry];
  assign granule = granule_q[granule_entry][granule_index];

endmodule
