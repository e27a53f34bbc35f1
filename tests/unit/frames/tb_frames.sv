// Unit testbench of plaice_frames with behavioural SRAMs and engine stand-ins
module tb_frames;

  import plaice_frames_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic         in_valid;
  logic [63:0]  in_data;
  logic         in_ready;
  logic         out_valid;
  logic [31:0]  out_data;
  logic         out_last;
  logic         out_ready;
  logic [3:0]   ld_start;
  logic [15:0]  ld_size;
  logic [19:0]  ld_tag;
  logic [3:0]   ld_valid;
  logic [255:0] ld_data;
  logic [3:0]   ld_ready;
  logic [3:0]   dr_valid;
  logic [127:0] dr_data;
  logic [3:0]   dr_last;
  logic [19:0]  dr_tag;
  logic [3:0]   dr_ready;
  logic [3:0]   queue_en;
  logic [3:0]   queue_we;
  logic [35:0]  queue_addr;
  logic [255:0] queue_wdata;
  logic [255:0] queue_rdata;
  logic         seq_en;
  logic         seq_we;
  logic [8:0]   seq_addr;
  logic [15:0]  seq_wdata;
  logic [15:0]  seq_mask;
  logic [15:0]  seq_rdata;
  logic         reorder_en;
  logic         reorder_we;
  logic [8:0]   reorder_addr;
  logic [31:0]  reorder_wdata;
  logic [31:0]  reorder_rdata;
  logic         admit_enable;
  logic [15:0]  timeout;
  logic         event_admitted;
  logic         event_released;
  logic         event_drop_format;
  logic         event_drop_late;
  logic         event_drop_duplicate;
  logic         event_gap;
  logic         event_drop_word;
  logic         decode_valid;
  logic [15:0]  decode_cycles;
  logic [3:0]   engine_busy;
  logic [5:0]   frames_admitted;
  logic         seq_ready;
  logic [5:0]   frames_in_flight;
  logic         scan_en = 1'b0;
  logic         stop = 1'b0;
  logic         out_idle;

  plaice_frames u_dut (.*);

  // memories
  for (genvar b = 0; b < 4; b++) begin : g_bank
    tb_sram #(.WIDTH(64)) u_bank (
      .clk   (clk),
      .en    (queue_en[b]),
      .we    (queue_we[b]),
      .addr  (queue_addr[b*9 +: 9]),
      .wdata (queue_wdata[b*64 +: 64]),
      .mask  ({64{1'b1}}),
      .rdata (queue_rdata[b*64 +: 64])
    );
  end

  tb_sram #(.WIDTH(16)) u_seq (
    .clk   (clk),
    .en    (seq_en),
    .we    (seq_we),
    .addr  (seq_addr),
    .wdata (seq_wdata),
    .mask  (seq_mask),
    .rdata (seq_rdata)
  );

  tb_sram #(.WIDTH(32)) u_reorder (
    .clk   (clk),
    .en    (reorder_en),
    .we    (reorder_we),
    .addr  (reorder_addr),
    .wdata (reorder_wdata),
    .mask  ({32{1'b1}}),
    .rdata (reorder_rdata)
  );

  // engines
  int engine_errors [4];
  int engine_grants [4];

  for (genvar e = 0; e < 4; e++) begin : g_engine
    tb_engine #(.INDEX(e)) u_engine (
      .clk      (clk),
      .rst_n    (rst_n),
      .ld_start (ld_start[e]),
      .ld_size  (ld_size[e*4 +: 4]),
      .ld_tag   (ld_tag[e*5 +: 5]),
      .ld_valid (ld_valid[e]),
      .ld_data  (ld_data[e*64 +: 64]),
      .ld_ready (ld_ready[e]),
      .dr_valid (dr_valid[e]),
      .dr_data  (dr_data[e*32 +: 32]),
      .dr_last  (dr_last[e]),
      .dr_tag   (dr_tag[e*5 +: 5]),
      .dr_ready (dr_ready[e]),
      .errors   (engine_errors[e]),
      .grants   (engine_grants[e])
    );
  end

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR %0d: %s", cycle, message);
    errors++;
  endtask

  // frames sent
  typedef struct {
    int          terminal;
    int          seq;
    int          length;
    int          rate;
    logic [63:0] words [$];
  } frame_t;

  frame_t sent [$];
  int     drain_end [int];
  int     uid_of_tag [32];
  int     load_uid [4];

  // ingress driver
  logic [63:0] send_queue [$];
  int          idle_percent = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (!in_valid || in_ready) begin
      if (send_queue.size() != 0 && $urandom_range(99) >= idle_percent) begin
        in_valid <= 1'b1;
        in_data <= send_queue.pop_front();
      end else begin
        in_valid <= 1'b0;
      end
    end
  end

  function automatic int send_frame(input int terminal, input int seq, input int length,
                                    input int rate, input int delay);
    frame_t frame;
    int     uid;
    uid = sent.size();
    frame.terminal = terminal;
    frame.seq = seq;
    frame.length = length;
    frame.rate = rate;
    send_queue.push_back({1'b1, 35'd0, 3'(rate), 8'(length), 8'(seq), 9'(terminal)});
    for (int k = 0; k < 2 * length; k++) begin
      logic [63:0] word;
      word = {4'h0, 12'(uid), 16'(k), 16'($urandom), 16'($urandom)};
      if (k == 0) begin
        word[15:0] = 16'(delay);
      end
      frame.words.push_back(word);
      send_queue.push_back(word);
    end
    sent.push_back(frame);
    return uid;
  endfunction

  // tag to frame, for the wait time of early releases
  always @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (ld_start[e]) begin
        load_uid[e] = -1;
        uid_of_tag[ld_tag[e*5 +: 5]] = -1;
      end
      if (ld_valid[e] && load_uid[e] == -1) begin
        load_uid[e] = int'(ld_data[e*64+48 +: 12]);
        uid_of_tag[ld_tag[e*5 +: 5]] = load_uid[e];
      end
      if (dr_valid[e] && dr_ready[e] && dr_last[e]) begin
        drain_end[uid_of_tag[dr_tag[e*5 +: 5]]] = cycle;
      end
    end
  end

  // output monitor
  typedef struct {
    logic [31:0] header;
    logic [31:0] payload [$];
    int          cycle;
  } output_t;

  output_t     outputs [$];
  output_t     current;
  logic        in_frame = 1'b0;
  int          aborts = 0;
  int          ready_percent = 100;
  logic        held_valid = 1'b0;
  logic [32:0] held_word;

  always @(posedge clk) begin
    out_ready <= $urandom_range(99) < ready_percent;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      in_frame <= 1'b0;
    end else begin
      if (held_valid && (!out_valid || {out_last, out_data} != held_word)) begin
        fail("output word changed before it was taken");
      end
      held_valid <= out_valid && !out_ready;
      held_word <= {out_last, out_data};
      if (out_valid && out_ready) begin
        if (!in_frame) begin
          if (out_data == 32'h8000_0000 && out_last) begin
            aborts++;
          end else begin
            current.header = out_data;
            current.payload.delete();
            current.cycle = cycle;
            in_frame <= 1'b1;
          end
        end else begin
          current.payload.push_back(out_data);
          if (out_last) begin
            outputs.push_back(current);
            in_frame <= 1'b0;
          end
        end
      end
    end
  end

  // A gap release without a timeout needs a descriptor that has waited 64 cycles
  int stall_start = 0;
  logic stalled = 1'b0;

  always @(posedge clk) begin
    if (in_valid && !in_ready && in_data[63]) begin
      if (!stalled) begin
        stall_start = cycle;
      end
      stalled = 1'b1;
    end else begin
      stalled = 1'b0;
    end
    if (event_gap && timeout == 16'd0 && (!stalled || cycle - stall_start < 64)) begin
      fail("early release without a blocked descriptor");
    end
  end

  // a load read never meets an ingress write on one bank
  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (u_dut.u_scheduler.write_valid && u_dut.u_scheduler.arriving_bank_q == 2'(b)
          && u_dut.u_scheduler.reads_left_q[b] != 9'd0) begin
        fail($sformatf("ingress write lost on bank %0d", b));
      end
    end
  end

  // reorder accesses stay inside the 28 granules
  always @(posedge clk) begin
    if (rst_n && reorder_en && reorder_addr > 9'd503) begin
      fail($sformatf("reorder access at word %0d", reorder_addr));
    end
  end

  // Gated entry writes: the entry clock must pulse in exactly the cycles where the ungated
  // table had its write enable, and the fields must match a table written with that enable.
  logic [ENTRIES-1:0] write_expected = '0;
  int          gated_writes [ENTRIES];
  int          enabled_writes [ENTRIES];
  logic [ENTRIES-1:0] shadow_written = '0;
  logic [38:0] shadow_fields [ENTRIES];

  always @(negedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      write_expected[e] <= u_dut.u_frame_table.alloc_valid && u_dut.u_frame_table.free_entry_q == 5'(e);
      if (shadow_written[e] && shadow_fields[e] != {u_dut.u_frame_table.terminal_q[e], u_dut.u_frame_table.sequence_q[e],
                                                    u_dut.u_frame_table.size_q[e], u_dut.u_frame_table.rate_q[e],
                                                    u_dut.u_frame_table.granule_q[e][0], u_dut.u_frame_table.granule_q[e][1],
                                                    u_dut.u_frame_table.granule_q[e][2]}) begin
        fail($sformatf("frame-table entry %0d differs from the ungated table", e));
      end
    end
  end

  always @(posedge clk) begin
    if (u_dut.u_frame_table.alloc_valid) begin
      logic [4:0] entry;
      logic [1:0] need;
      entry = u_dut.u_frame_table.free_entry_q;
      need = granules_of_size(u_dut.u_frame_table.alloc_size);
      if (int'(entry) >= ENTRIES || u_dut.u_frame_table.valid_q[entry]) begin
        fail($sformatf("allocation of entry %0d, which is not a free entry", entry));
      end
      shadow_written[entry] <= 1'b1;
      shadow_fields[entry] <= {u_dut.u_frame_table.alloc_terminal, u_dut.u_frame_table.alloc_sequence,
                               u_dut.u_frame_table.alloc_size, u_dut.u_frame_table.alloc_rate,
                               u_dut.u_frame_table.pick_q[0], u_dut.u_frame_table.pick_q[1], u_dut.u_frame_table.pick_q[2]};
      for (int k = 0; k < 3; k++) begin
        if (k < int'(need) && (u_dut.u_frame_table.pick_q[k] > 5'd27
                               || !u_dut.u_frame_table.granule_free_q[u_dut.u_frame_table.pick_q[k]]
                               || (k > 0 && u_dut.u_frame_table.pick_q[k] == u_dut.u_frame_table.pick_q[0])
                               || (k > 1 && u_dut.u_frame_table.pick_q[k] == u_dut.u_frame_table.pick_q[1]))) begin
          fail($sformatf("granule pick %0d is %0d, not a distinct free granule", k, u_dut.u_frame_table.pick_q[k]));
        end
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      enabled_writes[e] += int'(write_expected[e]);
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_gate_check
    always @(posedge u_dut.u_frame_table.g_entry[e].entry_clk) begin
      gated_writes[e]++;
      if (!write_expected[e]) begin
        fail($sformatf("entry %0d clocked without its write enable", e));
      end
    end
  end

  // one entry for each granule: the table never holds more frames than granules
  always @(posedge clk) begin
    if (rst_n && int'(frames_admitted) + int'(u_dut.u_frame_table.granules_free) > GRANULES) begin
      fail($sformatf("%0d frames with %0d free granules", frames_admitted, u_dut.u_frame_table.granules_free));
    end
  end

  // the output FIFO is never pushed while full
  always @(posedge clk) begin
    if (rst_n && u_dut.u_reorder.push && u_dut.u_reorder.fifo_count_q == 3'd4) begin
      fail("push into a full output FIFO");
    end
  end

  // the controller's one-hot select and its entry number agree
  always @(posedge clk) begin
    if (rst_n && (!$onehot0(u_dut.read_select)
                  || (u_dut.read_select != '0 && !u_dut.read_select[u_dut.read_entry]))) begin
      fail($sformatf("read select %07x for entry %0d", u_dut.read_select, u_dut.read_entry));
    end
  end

  // event counts
  int count_admitted;
  int count_released;
  int count_format;
  int count_late;
  int count_duplicate;
  int count_gap;
  int count_word;
  int count_decode;

  always @(posedge clk) begin
    if (!rst_n) begin
      count_admitted = 0;
      count_released = 0;
      count_format = 0;
      count_late = 0;
      count_duplicate = 0;
      count_gap = 0;
      count_word = 0;
      count_decode = 0;
    end else begin
      count_admitted += int'(event_admitted);
      count_released += int'(event_released);
      count_format += int'(event_drop_format);
      count_late += int'(event_drop_late);
      count_duplicate += int'(event_drop_duplicate);
      count_gap += int'(event_gap);
      count_word += int'(event_drop_word);
      count_decode += int'(decode_valid);
    end
  end

  // checks of one output frame against the frame sent
  function automatic int find_frame(input output_t frame);
    for (int u = sent.size() - 1; u >= 0; u--) begin
      if (sent[u].terminal == int'(frame.header[8:0]) && sent[u].seq == int'(frame.header[16:9])) begin
        return u;
      end
    end
    return -1;
  endfunction

  task automatic check_output(input int index, input int uid, input logic expect_gap);
    output_t frame;
    int      words;
    if (index >= outputs.size()) begin
      fail($sformatf("output frame %0d missing", index));
      return;
    end
    frame = outputs[index];
    if (int'(frame.header[8:0]) != sent[uid].terminal || int'(frame.header[16:9]) != sent[uid].seq) begin
      fail($sformatf("output frame %0d is terminal %0d sequence %0d, expected frame %0d", index,
                     frame.header[8:0], frame.header[16:9], uid));
      return;
    end
    if (frame.header[31:29] != 3'b000 || frame.header[28] != expect_gap
        || int'(frame.header[27:25]) != sent[uid].rate || int'(frame.header[24:17]) != sent[uid].length) begin
      fail($sformatf("output frame %0d header %08x", index, frame.header));
    end
    words = (sent[uid].length + 3) / 4;
    if (frame.payload.size() != words) begin
      fail($sformatf("output frame %0d has %0d payload words, expected %0d", index, frame.payload.size(), words));
      return;
    end
    for (int w = 0; w < words; w++) begin
      if (frame.payload[w] != (sent[uid].words[w][31:0] ^ sent[uid].words[w][63:32])) begin
        fail($sformatf("output frame %0d payload word %0d", index, w));
      end
    end
  endtask

  task automatic wait_outputs(input int count, input int limit);
    int start;
    start = cycle;
    while (outputs.size() < count && cycle - start < limit) begin
      @(posedge clk);
    end
    if (outputs.size() < count) begin
      fail($sformatf("only %0d of %0d output frames after %0d cycles", outputs.size(), count, limit));
    end
  endtask

  task automatic wait_sent(input int limit);
    int start;
    start = cycle;
    while ((send_queue.size() != 0 || in_valid) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (send_queue.size() != 0 || in_valid) begin
      fail("ingress words still waiting");
    end
  endtask

  task automatic check_count(input string name, input int value, input int expected);
    if (value != expected) begin
      fail($sformatf("%s count %0d, expected %0d", name, value, expected));
    end
  endtask

  // every entry and granule free once the pool has drained
  task automatic check_idle();
    repeat (20) @(posedge clk);
    check_count("frames left", int'(frames_admitted), 0);
    check_count("granules free", int'(u_dut.u_frame_table.granules_free), 28);
    if (u_dut.u_frame_table.granule_free_q != {28{1'b1}}) begin
      fail($sformatf("granules still taken: %07x", u_dut.u_frame_table.granule_free_q));
    end
  endtask

  // functional reset, abort word and seq table clear
  task automatic reset_block();
    int ready_cycle;
    int first_in_ready;
    rst_n = 1'b0;
    send_queue.delete();
    outputs.delete();
    sent.delete();
    aborts = 0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    send_queue.push_back(64'h0000_0000_0000_0001);
    first_in_ready = -1;
    ready_cycle = cycle;
    while (!seq_ready) begin
      @(posedge clk);
      if (in_ready && first_in_ready < 0) begin
        first_in_ready = cycle;
      end
    end
    if (first_in_ready >= 0 || cycle - ready_cycle < 512) begin
      fail($sformatf("in_ready during the seq table clear, seq_ready after %0d cycles", cycle - ready_cycle));
    end
    repeat (10) @(posedge clk);
    if (aborts != 1 || outputs.size() != 0) begin
      fail("abort word not sent first after reset");
    end
    wait_sent(100);
    repeat (4) @(posedge clk);
    check_count("drop word", count_word, 1);
  endtask

  int start_cycle;
  int total_writes;
  int uid_list [$];

  initial begin
    admit_enable = 1'b1;
    timeout = 16'd0;
    out_ready = 1'b1;

    // in order on several terminals, every size, with output stalls
    reset_block();
    ready_percent = 60;
    idle_percent = 10;
    for (int i = 0; i < 12; i++) begin
      uid_list.push_back(send_frame(17 + 100 * (i % 3), i / 3, int'(length_of_size(4'(i))), i % 7, 200 + 37 * i));
    end
    wait_outputs(12, 20000);
    for (int i = 0; i < 12; i++) begin
      int index;
      index = -1;
      for (int o = 0; o < outputs.size(); o++) begin
        if (find_frame(outputs[o]) == i) begin
          index = o;
        end
      end
      check_output(index, i, 1'b0);
    end
    for (int o = 1; o < outputs.size(); o++) begin
      for (int p = 0; p < o; p++) begin
        if (outputs[p].header[8:0] == outputs[o].header[8:0] && outputs[p].header[16:9] > outputs[o].header[16:9]) begin
          fail("frames of one terminal out of order");
        end
      end
    end
    repeat (20) @(posedge clk);
    check_count("admitted", count_admitted, 12);
    check_count("released", count_released, 12);
    check_count("decode", count_decode, 12);
    check_count("gap", count_gap, 0);
    if (frames_admitted != 0 || frames_in_flight != 0 || engine_busy != 0) begin
      fail("frames left after the in-order run");
    end
    $display("%0d: in-order run done, %0d errors", cycle, errors);

    // out-of-order completion on one terminal, then a duplicate and a late frame
    reset_block();
    ready_percent = 100;
    idle_percent = 0;
    void'(send_frame(42, 3, 216, 0, 3000));
    void'(send_frame(42, 4, 12, 1, 10));
    void'(send_frame(42, 3, 12, 1, 10));
    wait_outputs(2, 10000);
    check_output(0, 0, 1'b0);
    check_output(1, 1, 1'b0);
    if (outputs.size() == 2 && outputs[1].cycle - drain_end[1] < 2000) begin
      fail("seq 4 did not wait for seq 3");
    end
    void'(send_frame(42, 4, 12, 1, 10));
    void'(send_frame(42, 5, 16, 2, 10));
    wait_outputs(3, 3000);
    check_output(2, 4, 1'b0);
    repeat (50) @(posedge clk);
    check_count("duplicate", count_duplicate, 1);
    check_count("late", count_late, 1);
    check_count("admitted", count_admitted, 3);
    $display("%0d: reorder, duplicate and late done, %0d errors", cycle, errors);

    // illegal descriptors and stray words
    reset_block();
    send_queue.push_back({1'b1, 35'd0, 3'd7, 8'd12, 8'd0, 9'd5});
    send_queue.push_back(64'h1);
    send_queue.push_back(64'h2);
    send_queue.push_back({1'b1, 35'd0, 3'd0, 8'd13, 8'd0, 9'd5});
    void'(send_frame(5, 0, 12, 0, 10));
    wait_outputs(1, 2000);
    check_output(0, 0, 1'b0);
    check_count("format", count_format, 2);
    check_count("drop word", count_word, 3);

    // early release on timeout, and a slow frame that must not be overtaken
    reset_block();
    timeout = 16'd4;
    void'(send_frame(7, 10, 12, 0, 10));
    wait_outputs(1, 2000);
    void'(send_frame(7, 12, 12, 0, 10));
    void'(send_frame(8, 0, 216, 0, 2000));
    void'(send_frame(8, 1, 12, 0, 10));
    wait_outputs(2, 2000);
    check_output(1, 1, 1'b1);
    if (outputs.size() >= 2 && (outputs[1].cycle - drain_end[1] < 64 || outputs[1].cycle - drain_end[1] > 64 + 16 + 40)) begin
      fail($sformatf("timeout release %0d cycles after the drain", outputs[1].cycle - drain_end[1]));
    end
    void'(send_frame(7, 11, 12, 0, 10));
    wait_outputs(4, 4000);
    check_output(2, 2, 1'b0);
    check_output(3, 3, 1'b0);
    repeat (50) @(posedge clk);
    check_count("late", count_late, 1);
    check_count("gap", count_gap, 1);
    timeout = 16'd0;
    $display("%0d: timeout done, %0d errors", cycle, errors);

    // Reserve: plain frames stop at 25 granules, a privileged frame takes the reserve
    reset_block();
    void'(send_frame(20, 0, 12, 0, 4000));
    for (int s = 1; s < 25; s++) begin
      void'(send_frame(20, s, 12, 0, 10));
    end
    wait_sent(8000);
    repeat (20) @(posedge clk);
    check_count("frames", int'(frames_admitted), 25);
    check_count("free granules", int'(u_dut.u_frame_table.granules_free), 3);
    void'(send_frame(21, 0, 12, 0, 10));
    repeat (300) @(posedge clk);
    check_count("frames with a plain frame waiting", int'(frames_admitted), 25);
    if (!in_valid || in_ready) begin
      fail("plain frame not waiting");
    end
    wait_outputs(26, 8000);
    for (int i = 0; i < 26; i++) begin
      check_output(i, i, 1'b0);
    end
    check_idle();

    // A two-granule frame waits with 24 granules taken, where a short one would fit
    reset_block();
    void'(send_frame(22, 0, 216, 0, 4000));
    for (int s = 1; s < 11; s++) begin
      void'(send_frame(22, s, 106 + 2 * (s % 3), 0, 10));
    end
    void'(send_frame(22, 11, 12, 0, 10));
    wait_sent(8000);
    repeat (20) @(posedge clk);
    check_count("frames", int'(frames_admitted), 12);
    check_count("free granules", int'(u_dut.u_frame_table.granules_free), 4);
    void'(send_frame(23, 0, 110, 0, 10));
    repeat (300) @(posedge clk);
    check_count("frames with a two-granule frame waiting", int'(frames_admitted), 12);
    if (!in_valid || in_ready) begin
      fail("two-granule frame not waiting");
    end
    wait_outputs(13, 8000);
    for (int i = 0; i < 13; i++) begin
      check_output(i, i, 1'b0);
    end
    check_idle();

    // The privileged frame takes all three reserve granules
    reset_block();
    void'(send_frame(20, 0, 12, 0, 4000));
    for (int s = 2; s < 26; s++) begin
      void'(send_frame(20, s, 12, 0, 10));
    end
    void'(send_frame(20, 1, 216, 0, 10));
    wait_sent(8000);
    repeat (20) @(posedge clk);
    check_count("frames with the privileged one", int'(frames_admitted), 26);
    check_count("free granules with the privileged one", int'(u_dut.u_frame_table.granules_free), 0);
    wait_outputs(26, 8000);
    check_output(0, 0, 1'b0);
    check_output(1, 25, 1'b0);
    for (int i = 2; i < 26; i++) begin
      check_output(i, i - 1, 1'b0);
    end
    check_count("gap", count_gap, 0);
    check_idle();

    // One-granule frames fill the table: 25 plain, then privileged ones up to all 28
    // entries, and a twenty-ninth privileged frame waits for a granule
    reset_block();
    void'(send_frame(24, 0, 12, 0, 5000));
    for (int s = 5; s < 29; s++) begin
      void'(send_frame(24, s, 12, 0, 10));
    end
    wait_sent(8000);
    repeat (20) @(posedge clk);
    check_count("plain frames", int'(frames_admitted), 25);
    for (int s = 1; s < 4; s++) begin
      void'(send_frame(24, s, 57, 0, 10));
    end
    wait_sent(8000);
    repeat (20) @(posedge clk);
    check_count("frames with the privileged ones", int'(frames_admitted), 28);
    check_count("free granules in a full table", int'(u_dut.u_frame_table.granules_free), 0);
    if (u_dut.u_frame_table.valid_q != {ENTRIES{1'b1}}) begin
      fail($sformatf("entries %07x valid in a full table", u_dut.u_frame_table.valid_q));
    end
    void'(send_frame(24, 4, 12, 0, 10));
    repeat (300) @(posedge clk);
    check_count("frames with a privileged frame waiting", int'(frames_admitted), 28);
    if (!in_valid || in_ready) begin
      fail("twenty-ninth frame not waiting");
    end
    if (outputs.size() != 0) begin
      fail("frame released while the slow frame decodes");
    end
    wait_outputs(29, 8000);
    check_output(0, 0, 1'b0);
    for (int i = 1; i < 5; i++) begin
      check_output(i, 24 + i, 1'b0);
    end
    for (int i = 5; i < 29; i++) begin
      check_output(i, i - 4, 1'b0);
    end
    check_count("gap", count_gap, 0);
    check_idle();
    $display("%0d: reserve done, %0d errors", cycle, errors);

    // Full pool: eight 216-byte frames, four decoding and four queued, and the ninth waits
    reset_block();
    for (int t = 0; t < 9; t++) begin
      void'(send_frame(70 + t, 0, 216, t % 7, 9000));
    end
    start_cycle = cycle;
    while (!(in_valid && !in_ready && in_data[63] && frames_admitted == 6'd8 && send_queue.size() == 432)
           && cycle - start_cycle < 9000) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);
    check_count("frames in a full pool", int'(frames_admitted), 8);
    check_count("free granules in a full pool", int'(u_dut.u_frame_table.granules_free), 4);
    if (engine_busy != 4'hF) begin
      fail($sformatf("engines busy %04b in a full pool", engine_busy));
    end
    for (int b = 0; b < 4; b++) begin
      check_count($sformatf("frames queued in bank %0d", b), int'(u_dut.u_scheduler.queued_q[b]), 1);
    end
    if (!in_valid || in_ready || !in_data[63]) begin
      fail("ninth frame not waiting");
    end
    wait_outputs(9, 40000);
    for (int i = 0; i < 9; i++) begin
      int index;
      index = -1;
      for (int o = 0; o < outputs.size(); o++) begin
        if (find_frame(outputs[o]) == i) begin
          index = o;
        end
      end
      check_output(index, i, 1'b0);
    end
    check_idle();
    $display("%0d: full pool done, %0d errors", cycle, errors);

    // blocked admission releases the lowest qualifying waiting frame early
    reset_block();
    ready_percent = 70;
    void'(send_frame(50, 0, 12, 0, 10));
    wait_outputs(1, 2000);
    for (int s = 2; s < 32; s++) begin
      void'(send_frame(50, s, 12, 0, 10));
    end
    void'(send_frame(60, 0, 12, 0, 3000));
    void'(send_frame(61, 0, 12, 0, 10));
    wait_outputs(31, 10000);
    start_cycle = cycle;
    check_output(1, 1, 1'b1);
    for (int i = 2; i < 31; i++) begin
      check_output(i, i, 1'b0);
    end
    wait_outputs(33, 8000);
    check_count("gap", count_gap, 1);
    $display("%0d: blocked admission done, %0d errors", cycle, errors);

    // Short frames fill the granules while a slow frame decodes: the blocked descriptor
    // waits for that decode and nothing goes out early, so 80:1 is not made late
    reset_block();
    ready_percent = 100;
    void'(send_frame(80, 0, 12, 0, 10));
    wait_outputs(1, 2000);
    void'(send_frame(80, 2, 12, 0, 10));
    void'(send_frame(81, 0, 12, 0, 2500));
    for (int s = 1; s < 24; s++) begin
      void'(send_frame(81, s, 12, 0, 10));
    end
    void'(send_frame(82, 0, 12, 0, 10));
    void'(send_frame(80, 1, 12, 0, 10));
    start_cycle = cycle;
    while (!(in_valid && !in_ready && in_data[63] && in_data[8:0] == 9'd82) && cycle - start_cycle < 4000) begin
      @(posedge clk);
    end
    repeat (600) @(posedge clk);
    check_count("frames with a decode under way", int'(frames_admitted), 25);
    if (!in_valid || in_ready || in_data[8:0] != 9'd82) begin
      fail("descriptor 82:0 not waiting");
    end
    check_count("outputs while the slow frame decodes", outputs.size(), 1);
    wait_outputs(28, 8000);
    for (int o = 1; o < outputs.size(); o++) begin
      if (outputs[o].header[28]) begin
        fail($sformatf("output frame %0d released early", o));
      end
    end
    for (int i = 0; i < 28; i++) begin
      int index;
      index = -1;
      for (int o = 0; o < outputs.size(); o++) begin
        if (find_frame(outputs[o]) == i) begin
          index = o;
        end
      end
      check_output(index, i, 1'b0);
    end
    check_count("gap", count_gap, 0);
    check_count("late", count_late, 0);
    check_idle();
    $display("%0d: no early release while decoding, %0d errors", cycle, errors);

    // Counterexample 2 of the ordering models: 101 waits behind its own terminal's later
    // frames, which fill the pool with the reserve, and the timeout is off
    reset_block();
    void'(send_frame(30, 100, 12, 0, 10));
    wait_outputs(1, 2000);
    for (int s = 103; s < 128; s++) begin
      void'(send_frame(30, s, 12, 0, 10));
    end
    void'(send_frame(30, 102, 216, 0, 1500));
    void'(send_frame(30, 101, 12, 0, 10));
    void'(send_frame(31, 0, 12, 0, 10));
    wait_outputs(28, 12000);
    check_output(1, 26, 1'b1);
    for (int i = 2; i < 27; i++) begin
      check_output(i, i - 1, 1'b0);
    end
    check_output(27, 28, 1'b0);
    if (outputs.size() >= 2 && outputs[1].cycle - drain_end[26] < 64) begin
      fail("102 went out before its decode had ended");
    end
    repeat (50) @(posedge clk);
    check_count("gap", count_gap, 1);
    check_count("late", count_late, 1);
    check_idle();
    $display("%0d: own-terminal fallback done, %0d errors", cycle, errors);

    total_writes = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      check_count($sformatf("entry %0d gated writes", e), gated_writes[e], enabled_writes[e]);
      total_writes += gated_writes[e];
    end
    $display("%0d gated entry writes, %0d entries used", total_writes, $countones(shadow_written));
    for (int e = 0; e < 4; e++) begin
      errors += engine_errors[e];
    end
    if (errors == 0) begin
      $display("PASS tb_frames");
    end else begin
      $display("FAIL tb_frames: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50_000_000;
    $display("FAIL tb_frames: time limit");
    $finish;
  end

endmodule
