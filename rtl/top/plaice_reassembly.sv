// Reassembly controller: the only user of the sequence table, so admission checks and
// release decisions are serialised here and never overlap. Each operation reads the
// table, waits for the registered data and the frame-table search, decides, and writes
// before the next one starts, so no bypass is needed. In-order releases come from frames
// whose drain has ended and from the chain after every release; early releases scan the
// waiting frames from entry 0 upwards. An in-order release that finds the output busy is
// held, and descriptors are admitted meanwhile; an early release is dropped and decided
// again later. A BIST start (stop) lets the operation under way run to its end but starts
// no other and sends no further frame to the output.
module plaice_reassembly
  import plaice_frames_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        admit_enable,
  input  logic [15:0] timeout,
  input  logic        stop,

  // descriptor under admission
  input  logic        desc_valid,
  input  logic [8:0]  desc_terminal,
  input  logic [7:0]  desc_sequence,
  input  logic [3:0]  desc_size,
  output logic        decide_valid,
  output logic [1:0]  decide_kind,
  output logic [1:0]  decide_bank,

  // scheduler
  input  logic        choice_valid,
  input  logic [1:0]  choice_bank,
  output logic        admit_valid,

  // frame table
  input  logic [4:0]  granules_free,
  input  logic [ENTRIES-1:0] waiting,
  input  logic [ENTRIES-1:0] check,
  input  logic [ENTRIES-1:0] expired,
  input  logic        all_waiting,
  input  logic [ENTRIES-1:0] match_same,
  input  logic [ENTRIES-1:0] match_later,
  input  logic [ENTRIES-1:0] match_earlier,
  output logic [8:0]  key_terminal,
  output logic [7:0]  key_sequence,
  output logic [ENTRIES-1:0] read_select,
  output logic [4:0]  read_entry,
  input  logic [8:0]  read_terminal,
  input  logic [7:0]  read_sequence,
  input  logic [3:0]  read_size,
  input  logic [2:0]  read_rate,
  output logic        check_clear_valid,
  output logic        release_valid,
  output logic        timeout_tick,

  // output
  input  logic        start_ready,
  output logic        start_valid,
  output logic [3:0]  start_size,
  output logic [31:0] start_header,

  // sequence table
  output logic        seq_en,
  output logic        seq_we,
  output logic [8:0]  seq_addr,
  output logic [15:0] seq_wdata,
  output logic [15:0] seq_mask,
  input  logic [15:0] seq_rdata,
  output logic        seq_ready,

  output logic        event_gap
);

  localparam logic [1:0] KIND_ADMIT = 2'd0;
  localparam logic [1:0] KIND_DUPLICATE = 2'd1;
  localparam logic [1:0] KIND_LATE = 2'd2;
  localparam logic [1:0] KIND_WAIT = 2'd3;
  localparam logic [6:0] BLOCK_CYCLES = 7'd64;
  localparam logic [3:0] RETRY_CYCLES = 4'd8;
  localparam logic [4:0] RESERVE_GRANULES = 5'd3;

  typedef enum logic [4:0] {
    CLEAR,
    IDLE,
    ADMIT_WAIT1,
    ADMIT_WAIT2,
    ADMIT_DECIDE,
    ADMIT_COMMIT,
    CHECK_ISSUE,
    CHECK_WAIT1,
    CHECK_WAIT2,
    CHECK_DECIDE,
    EARLY_WAIT,
    EARLY_MASK,
    EARLY_PICK,
    EARLY_KEY,
    EARLY_SEARCH,
    EARLY_DECIDE,
    RELEASE,
    CHAIN_WAIT,
    CHAIN_DECIDE
  } state_t;

  state_t      state_q;
  logic [8:0]  clear_addr_q;
  logic        gap_q;
  logic [ENTRIES-1:0] candidates_q;
  logic        fallback_q;
  logic        duplicate_q;
  logic        privileged_q;
  logic [1:0]  kind_q;
  logic [1:0]  bank_q;
  logic        set_expected_q;
  logic        short_q;
  logic        waited_q;
  logic [6:0]  wait_count_q;
  logic        armed_q;
  logic [3:0]  retry_q;
  logic        prefer_admit_q;
  logic        held_q;
  logic [15:0] tick_count_q;

  // lowest set bit of each pick vector, one-hot
  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] first;
    logic               below;
    below = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      first[e] = vector[e] && !below;
      below = below || vector[e];
    end
    return first;
  endfunction

  logic [ENTRIES-1:0] check_pick;
  logic [ENTRIES-1:0] chain_pick;
  logic        timeout_on;
  logic        early_want;

  assign timeout_on = timeout != 16'd0;
  assign check_pick = check & waiting;
  assign chain_pick = match_same & waiting;
  assign early_want = armed_q || (timeout_on && |(expired & waiting));

  // admission decision
  logic        expected_valid;
  logic [7:0]  expected;
  logic        late;
  logic [1:0]  need_granules;
  logic        granules_ok;

  assign expected_valid = seq_rdata[8];
  assign expected = seq_rdata[7:0];
  assign late = expected_valid && desc_sequence - expected >= 8'd128;
  assign need_granules = granules_of_size(desc_size);
  assign granules_ok = privileged_q ? granules_free >= {3'b000, need_granules}
                                    : granules_free >= {3'b000, need_granules} + RESERVE_GRANULES;

  // Sequence table port and controller. The entry select, the early candidates and the
  // clear address are loaded behind gates of their own further down.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= CLEAR;
      seq_en <= 1'b0;
      seq_we <= 1'b0;
      seq_addr <= '0;
      seq_wdata <= '0;
      seq_ready <= 1'b0;
      key_terminal <= '0;
      key_sequence <= '0;
      gap_q <= 1'b0;
      fallback_q <= 1'b0;
      duplicate_q <= 1'b0;
      privileged_q <= 1'b0;
      kind_q <= KIND_WAIT;
      bank_q <= '0;
      set_expected_q <= 1'b0;
      short_q <= 1'b0;
      armed_q <= 1'b0;
      retry_q <= '0;
      prefer_admit_q <= 1'b1;
      held_q <= 1'b0;
    end else begin
      seq_en <= 1'b0;
      seq_we <= 1'b0;
      if (retry_q != 4'd0) begin
        retry_q <= retry_q - 4'd1;
      end
      if (!desc_valid) begin
        armed_q <= 1'b0;
      end

      case (state_q)
        CLEAR: begin
          seq_en <= 1'b1;
          seq_we <= 1'b1;
          seq_addr <= clear_addr_q;
          seq_wdata <= '0;
          if (clear_addr_q == 9'd511) begin
            state_q <= IDLE;
            seq_ready <= 1'b1;
          end
        end

        IDLE: begin
          if (!stop) begin
            if (held_q && start_ready) begin
              held_q <= 1'b0;
              state_q <= RELEASE;
            end else if (held_q) begin
              // A held release keeps read_select, so only admissions may run meanwhile
              if (desc_valid && retry_q == 4'd0) begin
                seq_en <= 1'b1;
                seq_addr <= desc_terminal;
                key_terminal <= desc_terminal;
                key_sequence <= desc_sequence;
                state_q <= ADMIT_WAIT1;
              end
            end else if (|check_pick) begin
              state_q <= CHECK_ISSUE;
            end else if (desc_valid && retry_q == 4'd0 && (prefer_admit_q || !early_want)) begin
              seq_en <= 1'b1;
              seq_addr <= desc_terminal;
              key_terminal <= desc_terminal;
              key_sequence <= desc_sequence;
              prefer_admit_q <= 1'b0;
              state_q <= ADMIT_WAIT1;
            end else if (early_want) begin
              key_terminal <= desc_terminal;
              key_sequence <= desc_sequence;
              prefer_admit_q <= 1'b1;
              fallback_q <= 1'b0;
              state_q <= EARLY_WAIT;
            end
          end
        end

        // admission
        ADMIT_WAIT1: begin
          state_q <= ADMIT_WAIT2;
        end
        ADMIT_WAIT2: begin
          duplicate_q <= |match_same;
          privileged_q <= |match_later;
          state_q <= ADMIT_DECIDE;
        end
        ADMIT_DECIDE: begin
          bank_q <= choice_bank;
          set_expected_q <= !expected_valid;
          short_q <= !granules_ok;
          if (duplicate_q) begin
            kind_q <= KIND_DUPLICATE;
          end else if (late) begin
            kind_q <= KIND_LATE;
          end else if (admit_enable && granules_ok && choice_valid) begin
            kind_q <= KIND_ADMIT;
          end else begin
            kind_q <= KIND_WAIT;
          end
          state_q <= ADMIT_COMMIT;
        end
        ADMIT_COMMIT: begin
          if (kind_q == KIND_ADMIT && set_expected_q) begin
            seq_en <= 1'b1;
            seq_we <= 1'b1;
            seq_addr <= desc_terminal;
            seq_wdata <= {7'd0, 1'b1, desc_sequence};
          end
          if (kind_q == KIND_WAIT) begin
            retry_q <= RETRY_CYCLES;
            // While a frame is still arriving, queued, decoding or draining, its end frees
            // granules without an early release
            if (short_q && admit_enable && wait_count_q == BLOCK_CYCLES && all_waiting && start_ready) begin
              armed_q <= 1'b1;
            end
          end
          state_q <= IDLE;
        end

        // in-order check of a frame whose drain has ended
        CHECK_ISSUE: begin
          seq_en <= 1'b1;
          seq_addr <= read_terminal;
          state_q <= CHECK_WAIT1;
        end
        CHECK_WAIT1: begin
          state_q <= CHECK_WAIT2;
        end
        CHECK_WAIT2: begin
          state_q <= CHECK_DECIDE;
        end
        CHECK_DECIDE: begin
          if (expected_valid && expected == read_sequence) begin
            gap_q <= 1'b0;
            state_q <= RELEASE;
          end else begin
            state_q <= IDLE;
          end
        end

        // early release, lowest qualifying entry first
        EARLY_WAIT: begin
          state_q <= EARLY_MASK;
        end
        EARLY_MASK: begin
          state_q <= EARLY_PICK;
        end

        // With nothing else to release, a blocked descriptor may release a later frame of
        // its own terminal, which makes it late; otherwise the pool could stop for good.
        EARLY_PICK: begin
          if (|candidates_q) begin
            state_q <= EARLY_KEY;
          end else if (armed_q && !fallback_q) begin
            key_terminal <= desc_terminal;
            key_sequence <= desc_sequence;
            fallback_q <= 1'b1;
            state_q <= EARLY_WAIT;
          end else begin
            armed_q <= 1'b0;
            state_q <= IDLE;
          end
        end
        EARLY_KEY: begin
          key_terminal <= read_terminal;
          key_sequence <= read_sequence;
          state_q <= EARLY_SEARCH;
        end
        EARLY_SEARCH: begin
          state_q <= EARLY_DECIDE;
        end
        EARLY_DECIDE: begin
          if (|match_earlier) begin
            state_q <= EARLY_PICK;
          end else begin
            gap_q <= 1'b1;
            state_q <= RELEASE;
          end
        end

        // Release, then look for the next sequence of the terminal. Every release frees
        // granules, so a blocked descriptor tries admission again before another early release.
        // An admission cannot put an earlier frame of the terminal ahead of an in-order release,
        // since such a descriptor is late, but it can ahead of an early one.
        RELEASE: begin
          if (!start_ready && !stop && desc_valid && retry_q == 4'd0) begin
            held_q <= !gap_q;
            state_q <= IDLE;
          end else if (start_ready && !stop) begin
            armed_q <= 1'b0;
            seq_en <= 1'b1;
            seq_we <= 1'b1;
            seq_addr <= read_terminal;
            seq_wdata <= {7'd0, 1'b1, read_sequence + 8'd1};
            key_terminal <= read_terminal;
            key_sequence <= read_sequence + 8'd1;
            state_q <= CHAIN_WAIT;
          end
        end
        CHAIN_WAIT: begin
          state_q <= CHAIN_DECIDE;
        end
        CHAIN_DECIDE: begin
          if (|chain_pick) begin
            gap_q <= 1'b0;
            state_q <= RELEASE;
          end else begin
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // The reset also opens each gate in front of flops with a reset, so that they still take
  // their reset value at the clock edges in reset, even where the reset net never falls in
  // simulation.

  // clear address
  logic clear_clk;

  plaice_clock_gate u_clear_gate (
    .clk     (clk),
    .enable  (!rst_n || state_q == CLEAR),
    .scan_en (scan_en),
    .gclk    (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_addr_q <= '0;
    end else begin
      clear_addr_q <= clear_addr_q + 9'd1;
    end
  end

  // early release candidates
  logic candidates_clk;

  plaice_clock_gate u_candidates_gate (
    .clk     (clk),
    .enable  (!rst_n || state_q == EARLY_MASK || (state_q == EARLY_PICK && |candidates_q)),
    .scan_en (scan_en),
    .gclk    (candidates_clk)
  );

  always_ff @(posedge candidates_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidates_q <= '0;
    end else if (state_q == EARLY_MASK) begin
      // A frame whose in-order check is still due may be the expected one, so it never goes early
      if (fallback_q) begin
        candidates_q <= waiting & ~check & match_later;
      end else begin
        candidates_q <= waiting & ~check & ((timeout_on ? expired : '0) | (armed_q ? ~match_later : '0));
      end
    end else begin
      candidates_q <= candidates_q & ~lowest(candidates_q);
    end
  end

  // entry select
  logic select_load;
  logic select_clk;

  assign select_load = (state_q == IDLE && !stop && !held_q && |check_pick)
                       || (state_q == EARLY_PICK && |candidates_q)
                       || (state_q == CHAIN_DECIDE && |chain_pick);

  plaice_clock_gate u_select_gate (
    .clk     (clk),
    .enable  (!rst_n || select_load),
    .scan_en (scan_en),
    .gclk    (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= '0;
    end else if (state_q == IDLE) begin
      read_select <= lowest(check_pick);
    end else if (state_q == EARLY_PICK) begin
      read_select <= lowest(candidates_q);
    end else begin
      read_select <= lowest(chain_pick);
    end
  end

  // entry number of the one-hot select, for the output stage
  always_comb begin
    read_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      read_entry = read_entry | ({5{read_select[e]}} & 5'(e));
    end
  end

  // Blocked admission: the wait counts from a refusal for want of granules with admission
  // enabled, and starts again after any other refusal or while admission is disabled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waited_q <= 1'b0;
      wait_count_q <= '0;
    end else begin
      if (!desc_valid || !admit_enable) begin
        waited_q <= 1'b0;
        wait_count_q <= '0;
      end else if (state_q == ADMIT_COMMIT && kind_q == KIND_WAIT && !short_q) begin
        waited_q <= 1'b0;
        wait_count_q <= '0;
      end else begin
        if (state_q == ADMIT_COMMIT && kind_q == KIND_WAIT) begin
          waited_q <= 1'b1;
        end
        if (waited_q && wait_count_q != BLOCK_CYCLES) begin
          wait_count_q <= wait_count_q + 7'd1;
        end
      end
    end
  end

  // timeout ticks, one every TIMEOUT cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count_q <= '0;
      timeout_tick <= 1'b0;
    end else begin
      timeout_tick <= 1'b0;
      if (!timeout_on || tick_count_q >= timeout - 16'd1) begin
        tick_count_q <= '0;
        timeout_tick <= timeout_on;
      end else begin
        tick_count_q <= tick_count_q + 16'd1;
      end
    end
  end

  assign seq_mask = 16'hFFFF;
  assign decide_valid = state_q == ADMIT_COMMIT;
  assign decide_kind = kind_q;
  assign decide_bank = bank_q;
  assign admit_valid = state_q == ADMIT_COMMIT && kind_q == KIND_ADMIT;
  assign check_clear_valid = state_q == CHECK_DECIDE;
  assign release_valid = state_q == RELEASE && start_ready && !stop;
  assign start_valid = release_valid;
  assign start_size = read_size;
  assign start_header = {1'b0, 2'b00, gap_q, read_rate, length_of_size(read_size), read_sequence, read_terminal};
  assign event_gap = release_valid && gap_q;

endmodule
