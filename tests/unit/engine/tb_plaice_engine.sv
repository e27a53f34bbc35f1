// Unit bench of plaice_engine with the hard-decision decoder stand-in
module tb_plaice_engine;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bist_rst_n = 1'b0;
  logic        ld_start = 1'b0;
  logic [3:0]  ld_size = '0;
  logic [4:0]  ld_tag = '0;
  logic        ld_valid = 1'b0;
  logic [63:0] ld_data = '0;
  logic        ld_ready;
  logic        dr_valid;
  logic [31:0] dr_data;
  logic        dr_last;
  logic [4:0]  dr_tag;
  logic        dr_ready = 1'b1;
  logic [5:0]  scan_out;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic [2:0]  bist_fail;

  always #4.35 clk = ~clk;

  plaice_engine dut (
    .core_clk   (clk),
    .rst_n      (rst_n),
    .bist_rst_n (bist_rst_n),
    .test_mode  (1'b0),
    .ld_start   (ld_start),
    .ld_size    (ld_size),
    .ld_tag     (ld_tag),
    .ld_valid   (ld_valid),
    .ld_data    (ld_data),
    .ld_ready   (ld_ready),
    .dr_valid   (dr_valid),
    .dr_data    (dr_data),
    .dr_last    (dr_last),
    .dr_tag     (dr_tag),
    .dr_ready   (dr_ready),
    .scan_en    (1'b0),
    .scan_in    (6'd0),
    .scan_out   (scan_out),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  function automatic int frame_length(input int index);
    case (index)
      0: return 12;
      1: return 16;
      2: return 53;
      3: return 55;
      4: return 57;
      5: return 106;
      6: return 108;
      7: return 110;
      8: return 188;
      9: return 212;
      10: return 214;
      default: return 216;
    endcase
  endfunction

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail_check(input string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // Frame data and expected payload

  logic [63:0] frame_words [432];
  int          frame_word_count;
  logic [31:0] expect_data [$];
  logic        expect_last [$];
  logic [4:0]  expect_tag [$];
  bit          expect_full_rate [$];

  function automatic logic [1:0] decide(input logic [29:0] couple);
    logic signed [4:0] a;
    logic signed [4:0] b;
    a = couple[4:0];
    b = couple[9:5];
    return {a > 0, b > 0};
  endfunction

  task automatic make_frame(input int size, input int tag, input bit full_rate);
    int length;
    int payload_words;
    logic [1:0] hard [864];
    logic [7:0] payload_byte;
    logic [31:0] word;
    length = frame_length(size);
    frame_word_count = 2 * length;
    for (int k = 0; k < frame_word_count; k++) begin
      frame_words[k] = {$urandom, $urandom};
      frame_words[k][63:60] = 4'd0;
      hard[2 * k] = decide(frame_words[k][29:0]);
      hard[2 * k + 1] = decide(frame_words[k][59:30]);
    end
    payload_words = (length + 3) / 4;
    for (int w = 0; w < payload_words; w++) begin
      word = '0;
      for (int j = 0; j < 4; j++) begin
        int b;
        b = 4 * w + j;
        if (b < length) begin
          payload_byte = {hard[4 * b], hard[4 * b + 1], hard[4 * b + 2], hard[4 * b + 3]};
        end else begin
          payload_byte = 8'h00;
        end
        word = {word[23:0], payload_byte};
      end
      expect_data.push_back(word);
      expect_last.push_back(w == payload_words - 1);
      expect_tag.push_back(tag[4:0]);
      expect_full_rate.push_back(full_rate);
    end
  endtask

  // Load through ld_* and the engine's share of the grant-to-write bound

  logic [63:0] loaded_words [432];
  int          loaded_count;
  int          first_valid_cycle;
  int          first_write_cycle;
  int          worst_first_write = 0;
  bit          awaiting_first_valid = 1'b0;
  bit          awaiting_first_write = 1'b0;

  task automatic load_frame(input int size, input int tag, input int gap_percent, input bit full_rate);
    make_frame(size, tag, full_rate);
    while (!ld_ready) begin
      @(negedge clk);
    end
    ld_start = 1'b1;
    ld_size = size[3:0];
    ld_tag = tag[4:0];
    @(negedge clk);
    ld_start = 1'b0;
    ld_size = 4'hx;
    ld_tag = 5'hx;
    loaded_count = frame_word_count;
    for (int k = 0; k < frame_word_count; k++) begin
      loaded_words[k] = frame_words[k];
    end
    awaiting_first_valid = 1'b1;
    for (int k = 0; k < frame_word_count; k++) begin
      while (k > 0 && ($urandom % 100) < gap_percent) begin
        ld_valid = 1'b0;
        ld_data = {$urandom, $urandom};
        @(negedge clk);
      end
      ld_valid = 1'b1;
      ld_data = frame_words[k];
      @(negedge clk);
    end
    ld_valid = 1'b0;
    ld_data = '0;
  endtask

  always @(posedge clk) begin
    if (awaiting_first_valid && ld_valid) begin
      first_valid_cycle = cycle;
      awaiting_first_valid = 1'b0;
      awaiting_first_write = 1'b1;
    end
    if (awaiting_first_write && dut.u_llr.u_macro.A_MEN && dut.u_llr.u_macro.A_WEN) begin
      first_write_cycle = cycle;
      awaiting_first_write = 1'b0;
      if (dut.u_llr.u_macro.A_ADDR !== 9'd0) begin
        fail_check("first LLR write not at address 0");
      end
      if (first_write_cycle - first_valid_cycle > worst_first_write) begin
        worst_first_write = first_write_cycle - first_valid_cycle;
      end
      if (first_write_cycle - first_valid_cycle > 3) begin
        fail_check($sformatf("first LLR write %0d cycles after word 0", first_write_cycle - first_valid_cycle));
      end
    end
  end

  // ld_ready: falls after a grant, rises after the decoder's done

  bit expect_ready = 1'b1;

  always @(posedge clk) begin
    if (!rst_n) begin
      expect_ready = 1'b1;
    end else begin
      if (ld_ready !== expect_ready) begin
        fail_check($sformatf("ld_ready %b, expected %b", ld_ready, expect_ready));
      end
      if (ld_start && ld_ready) begin
        expect_ready = 1'b0;
      end else if (dut.decode_done) begin
        expect_ready = 1'b1;
      end
    end
  end

  // Decoder start and shared ports

  int drains_open = 0;
  int decode_starts = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.decode_start) begin
        decode_starts++;
        if (drains_open != 0) begin
          fail_check("decoding started before the previous drain ended");
        end
        for (int k = 0; k < loaded_count; k++) begin
          if (dut.u_llr.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[k] !== loaded_words[k]) begin
            fail_check($sformatf("LLR buffer word %0d wrong", k));
          end
        end
      end
      if (dut.decode_done) begin
        drains_open++;
      end
      if (dut.drain_en && (dut.even_rd_en || dut.even_wr_en || dut.odd_rd_en || dut.odd_wr_en)) begin
        fail_check("drain and decoder on the banks in one cycle");
      end
      if (dut.load_we && dut.decoder_llr_en) begin
        fail_check("load and decoder on the LLR buffer in one cycle");
      end
    end
  end

  // Drain: word order, hold under back-pressure, rate

  int          ready_percent = 100;
  bit          holding = 1'b0;
  logic [37:0] held;
  int          last_present = -100;
  int          words_taken = 0;
  bit          previous_full_rate = 1'b0;

  always @(negedge clk) begin
    dr_ready = ($urandom % 100) < ready_percent;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (holding) begin
        if (!dr_valid || {dr_data, dr_last, dr_tag} !== held) begin
          fail_check("drain word changed before it was taken");
        end
      end
      if (dr_valid && !holding) begin
        if (cycle - last_present < 4) begin
          fail_check($sformatf("drain words %0d cycles apart", cycle - last_present));
        end
        if (previous_full_rate && expect_full_rate.size() > 0 && expect_full_rate[0] && cycle - last_present != 4) begin
          fail_check($sformatf("full-rate drain words %0d cycles apart", cycle - last_present));
        end
        last_present = cycle;
      end
      holding = dr_valid && !dr_ready;
      held = {dr_data, dr_last, dr_tag};
      if (dr_valid && dr_ready) begin
        if (expect_data.size() == 0) begin
          fail_check("unexpected drain word");
        end else begin
          if (dr_data !== expect_data[0] || dr_last !== expect_last[0] || dr_tag !== expect_tag[0]) begin
            fail_check($sformatf("drain word %h last %b tag %0d, expected %h last %b tag %0d",
                                 dr_data, dr_last, dr_tag, expect_data[0], expect_last[0], expect_tag[0]));
          end
          previous_full_rate = expect_full_rate[0] && !expect_last[0];
          void'(expect_data.pop_front());
          void'(expect_last.pop_front());
          void'(expect_tag.pop_front());
          void'(expect_full_rate.pop_front());
        end
        words_taken++;
        if (dr_last) begin
          drains_open--;
        end
      end
    end
  end

  // BIST: enable guard at every macro port, done after the flags and held

  logic [4:0] bist_en_before = '0;
  logic [4:0] men_before = '0;
  logic [4:0] bist_en_now;
  logic [4:0] men_now;

  assign bist_en_now = {dut.u_odd.u_macro.B_BIST_EN, dut.u_odd.u_macro.A_BIST_EN,
                        dut.u_even.u_macro.B_BIST_EN, dut.u_even.u_macro.A_BIST_EN,
                        dut.u_llr.u_macro.A_BIST_EN};
  assign men_now = {dut.u_odd.u_macro.B_MEN || dut.u_odd.u_macro.B_BIST_MEN,
                    dut.u_odd.u_macro.A_MEN || dut.u_odd.u_macro.A_BIST_MEN,
                    dut.u_even.u_macro.B_MEN || dut.u_even.u_macro.B_BIST_MEN,
                    dut.u_even.u_macro.A_MEN || dut.u_even.u_macro.A_BIST_MEN,
                    dut.u_llr.u_macro.A_MEN || dut.u_llr.u_macro.A_BIST_MEN};

  int bist_en_changes = 0;

  always @(posedge clk) begin
    for (int p = 0; p < 5; p++) begin
      if (bist_en_now[p] !== bist_en_before[p]) begin
        bist_en_changes++;
        if (men_before[p] || men_now[p]) begin
          fail_check($sformatf("port %0d BIST_EN changed next to an enabled cycle", p));
        end
      end
    end
    bist_en_before = bist_en_now;
    men_before = men_now;
  end

  int   bist_start_cycle;
  int   bist_done_cycle;
  int   fail_cycle;
  logic done_before = 1'b0;
  logic [2:0] fail_before = '0;

  always @(posedge clk) begin
    if (bist_start) begin
      bist_start_cycle = cycle;
      bist_done_cycle = -1;
      fail_cycle = -1;
    end else if (bist_rst_n) begin
      if (bist_done && !done_before) begin
        bist_done_cycle = cycle;
      end
      if (!bist_done && done_before) begin
        fail_check("bist_done fell without a start");
      end
      if (bist_fail != 3'b000 && fail_before == 3'b000) begin
        fail_cycle = cycle;
      end
      if (bist_done && bist_fail !== fail_before && done_before) begin
        fail_check("fail flags changed after done");
      end
    end
    done_before = bist_start ? 1'b0 : bist_done;
    fail_before = bist_start ? 3'b000 : bist_fail;
  end

  task automatic run_bist(input int fault, input logic [2:0] expect_fail);
    @(negedge clk);
    rst_n = 1'b0;
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    case (fault)
      1: begin
        wait (dut.u_bist.u_llr_march.element == 3'd5 && dut.u_bist.u_llr_march.mem_addr == 9'd100);
        dut.u_llr.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[511][13] = 1'b1;
      end
      2: begin
        wait (!dut.u_bist.port_b && dut.u_bist.u_even_march.element == 3'd5 && dut.u_bist.u_even_march.mem_addr == 9'd100);
        dut.u_even.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[511][2] = 1'b1;
      end
      3: begin
        wait (dut.u_bist.port_b && dut.u_bist.u_odd_march.element == 3'd5 && dut.u_bist.u_odd_march.mem_addr == 9'd100);
        dut.u_odd.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[511][9] = 1'b1;
      end
      default: begin
      end
    endcase
    while (!bist_done) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    $display("BIST fault %0d: fail %b, first flag at cycle %0d, done at cycle %0d after start",
             fault, bist_fail, (fail_cycle < 0) ? -1 : fail_cycle - bist_start_cycle,
             bist_done_cycle - bist_start_cycle);
    if (bist_fail !== expect_fail) begin
      fail_check($sformatf("BIST fail %b, expected %b", bist_fail, expect_fail));
    end
    if (!bist_done) begin
      fail_check("bist_done did not stay high");
    end
    if (expect_fail != 3'b000 && !(fail_cycle >= 0 && bist_done_cycle > fail_cycle)) begin
      fail_check("bist_done did not rise after the fail flag");
    end
    if (bist_done_cycle - bist_start_cycle > 10300) begin
      fail_check("BIST run too long");
    end
  endtask

  // Sequence

  task automatic wait_drained();
    while (expect_data.size() != 0) begin
      @(negedge clk);
    end
    repeat (10) @(negedge clk);
  endtask

  initial begin
    if ($test$plusargs("trace")) begin
      $dumpfile("tb_plaice_engine.vcd");
      $dumpvars(0, tb_plaice_engine);
    end

    // Garbage in the banks, so that unmasked padding would show
    for (int a = 0; a < 512; a++) begin
      dut.u_even.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = 16'hffff;
      dut.u_odd.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = 16'hffff;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    bist_rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // 216 bytes at full rate, then 53 bytes loaded during its drain
    ready_percent = 100;
    load_frame(11, 3, 0, 1'b1);
    load_frame(2, 17, 30, 1'b0);
    while (expect_data.size() > 14) begin
      @(negedge clk);
    end
    ready_percent = 40;
    wait_drained();

    // Both sizes again under back-pressure, back to back
    ready_percent = 30;
    load_frame(11, 30, 10, 1'b0);
    load_frame(2, 1, 0, 1'b0);
    ready_percent = 70;
    load_frame(0, 9, 50, 1'b0);
    wait_drained();
    $display("functional: %0d words drained, %0d decodes, first write %0d cycles after word 0",
             words_taken, decode_starts, worst_first_write);

    // BIST: clean, then one fault in each macro at its last address
    run_bist(0, 3'b000);
    run_bist(1, 3'b001);
    run_bist(2, 3'b010);
    run_bist(3, 3'b100);
    $display("BIST_EN changes seen: %0d", bist_en_changes);

    // Functional again after a run
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    ready_percent = 100;
    load_frame(9, 22, 0, 1'b1);
    wait_drained();

    if (decode_starts != 6) begin
      fail_check($sformatf("%0d decodes, expected 6", decode_starts));
    end
    if (dut.u_decoder.errors != 0) begin
      fail_check("decoder stand-in read back wrong bank words");
    end
    if (errors == 0) begin
      $display("PASS tb_plaice_engine");
    end else begin
      $display("FAIL tb_plaice_engine: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL tb_plaice_engine: timeout");
    $finish;
  end

endmodule
