// Whole-engine bench: model vectors through ld_*, drained words against the model's payload
module tb_plaice_engine_cases;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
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
  logic        bist_done;
  logic [2:0]  bist_fail;

  always #4.35 clk = ~clk;

  plaice_engine dut (
    .core_clk   (clk),
    .rst_n      (rst_n),
    .bist_rst_n (rst_n),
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
    .bist_start (1'b0),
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

  string       prefix;
  int          size;
  int          length;
  int          payload_words;
  int          ready_percent = 100;
  logic [63:0] load_words [432];
  logic [31:0] payload [54];
  int          errors = 0;
  int          cycle = 0;
  int          grant_cycle;
  int          taken = 0;
  int          frames = 2;
  int          frames_done = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    dr_ready = ($urandom % 100) < ready_percent;
  end

  always @(posedge clk) begin
    if (rst_n && dr_valid && dr_ready) begin
      if (frames_done >= frames) begin
        errors++;
        $display("ERROR: extra word %h", dr_data);
      end else begin
        if (dr_data !== payload[taken] || dr_last !== (taken == payload_words - 1) || dr_tag !== 5'(frames_done)) begin
          errors++;
          if (errors < 10) begin
            $display("ERROR: frame %0d word %0d is %h last %b tag %0d, expected %h", frames_done, taken, dr_data, dr_last,
                     dr_tag, payload[taken]);
          end
        end
      end
      taken++;
      if (dr_last) begin
        if (taken != payload_words) begin
          errors++;
          $display("ERROR: frame %0d ended after %0d words", frames_done, taken);
        end
        if (frames_done == 0) begin
          $display("%s: grant to last word %0d cycles", prefix, cycle - grant_cycle);
        end
        taken = 0;
        frames_done++;
      end
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", prefix) || !$value$plusargs("size=%d", size)) begin
      $display("FAIL: +case=PREFIX and +size=N are needed");
      $finish;
    end
    void'($value$plusargs("ready=%d", ready_percent));
    length = frame_length(size);
    payload_words = (length + 3) / 4;
    $readmemh({prefix, "_load.hex"}, load_words);
    $readmemh({prefix, "_payload.hex"}, payload);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // The second grant comes as soon as ld_ready allows, so its load overlaps the first drain
    for (int f = 0; f < frames; f++) begin
      while (!ld_ready) begin
        @(negedge clk);
      end
      ld_start = 1'b1;
      ld_size = size[3:0];
      ld_tag = 5'(f);
      if (f == 0) begin
        grant_cycle = cycle;
      end
      @(negedge clk);
      ld_start = 1'b0;
      for (int k = 0; k < 2 * length; k++) begin
        ld_valid = 1'b1;
        ld_data = load_words[k];
        @(negedge clk);
      end
      ld_valid = 1'b0;
    end

    while (frames_done < frames && cycle < 80000) begin
      @(negedge clk);
    end
    repeat (10) @(negedge clk);
    if (frames_done != frames) begin
      errors++;
      $display("ERROR: %0d of %0d frames drained", frames_done, frames);
    end
    if (errors == 0) begin
      $display("PASS %s", prefix);
    end else begin
      $display("FAIL %s: %0d errors", prefix, errors);
    end
    $finish;
  end

endmodule
