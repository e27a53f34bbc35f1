// Unit testbench of plaice_decoder with behavioural LLR buffer and banks
module plaice_decoder_tb #(
  parameter int WINDOW = 12
);

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [3:0]  size = '0;
  logic        llr_en;
  logic [8:0]  llr_addr;
  logic [63:0] llr_rdata;
  logic        even_rd_en;
  logic [8:0]  even_rd_addr;
  logic [15:0] even_rdata;
  logic        even_wr_en;
  logic [8:0]  even_wr_addr;
  logic [15:0] even_wr_data;
  logic        odd_rd_en;
  logic [8:0]  odd_rd_addr;
  logic [15:0] odd_rdata;
  logic        odd_wr_en;
  logic [8:0]  odd_wr_addr;
  logic [15:0] odd_wr_data;
  logic        done;
  logic        busy;

  always #5 clk = !clk;

  plaice_decoder #(
    .WINDOW (WINDOW)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .start        (start),
    .size         (size),
    .llr_en       (llr_en),
    .llr_addr     (llr_addr),
    .llr_rdata    (llr_rdata),
    .even_rd_en   (even_rd_en),
    .even_rd_addr (even_rd_addr),
    .even_rdata   (even_rdata),
    .even_wr_en   (even_wr_en),
    .even_wr_addr (even_wr_addr),
    .even_wr_data (even_wr_data),
    .odd_rd_en    (odd_rd_en),
    .odd_rd_addr  (odd_rd_addr),
    .odd_rdata    (odd_rdata),
    .odd_wr_en    (odd_wr_en),
    .odd_wr_addr  (odd_wr_addr),
    .odd_wr_data  (odd_wr_data),
    .done         (done),
    .busy         (busy)
  );

  // Memories: array output one cycle after the access, wrapper flop one more
  logic [63:0] llr_mem [512];
  logic [15:0] even_mem [512];
  logic [15:0] odd_mem [512];
  logic [63:0] llr_out;
  logic [15:0] even_out;
  logic [15:0] odd_out;
  int          errors = 0;

  always_ff @(posedge clk) begin
    if (llr_en) begin
      llr_out <= llr_mem[llr_addr];
    end
    if (even_rd_en) begin
      even_out <= even_mem[even_rd_addr];
    end
    if (odd_rd_en) begin
      odd_out <= odd_mem[odd_rd_addr];
    end
    if (even_wr_en) begin
      even_mem[even_wr_addr] <= even_wr_data;
    end
    if (odd_wr_en) begin
      odd_mem[odd_wr_addr] <= odd_wr_data;
    end
    llr_rdata <= llr_out;
    even_rdata <= even_out;
    odd_rdata <= odd_out;
    if (even_rd_en && even_wr_en && even_rd_addr == even_wr_addr) begin
      $display("ERROR: even bank read and write collide at %0d", even_rd_addr);
      errors++;
    end
    if (odd_rd_en && odd_wr_en && odd_rd_addr == odd_wr_addr) begin
      $display("ERROR: odd bank read and write collide at %0d", odd_rd_addr);
      errors++;
    end
  end

  // Bank snapshot after every half-iteration
  int dump_file;
  int couples;
  int pass_count = 0;
  int cycles = 0;
  int reads = 0;

  task automatic dump_banks();
    $fwrite(dump_file, "pass %0d\n", pass_count);
    for (int i = 0; i < couples; i++) begin
      $fwrite(dump_file, "%04h\n", (i % 2) ? odd_mem[i / 2] : even_mem[i / 2]);
    end
  endtask

  always @(posedge clk) begin
    if (busy) begin
      cycles++;
    end
    if (llr_en) begin
      reads++;
    end
  end

  // A decode cut by a reset 1 ns into the low half of the cycle that writes the last alpha slot for the
  // third time in the given pass. The slot is not reset, so it keeps whatever that cycle left in it.
  task automatic cut_decode(input logic [3:0] cut_size, input logic [3:0] cut_pass);
    int writes;
    size = cut_size;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    writes = 0;
    while (writes < 3) begin
      @(negedge clk);
      if (dut.u_control.pass == cut_pass && dut.forward_active_5 && dut.slot_5 == 4'(WINDOW - 1))
        writes++;
    end
    #1;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    $display("CUT pass %0d: after the reset the last alpha slot holds %h", cut_pass,
             dut.u_alpha_buffer.g_slot[WINDOW - 1].value);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    cycles = 0;
    reads = 0;
  endtask

  initial begin
    string llr_name;
    string dump_name;
    int size_arg;
    int seed;
    int cut_pass;
    if (!$value$plusargs("llr=%s", llr_name)) $fatal(1, "no +llr");
    if (!$value$plusargs("dump=%s", dump_name)) $fatal(1, "no +dump");
    if (!$value$plusargs("size=%d", size_arg)) $fatal(1, "no +size");
    if (!$value$plusargs("couples=%d", couples)) $fatal(1, "no +couples");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $readmemh(llr_name, llr_mem);
    void'($urandom(seed));
    for (int k = 0; k < 512; k++) begin
      even_mem[k] = 16'($urandom());
      odd_mem[k] = 16'($urandom());
    end
    dump_file = $fopen(dump_name, "w");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if ($value$plusargs("cut_pass=%d", cut_pass))
      cut_decode(4'(size_arg), 4'(cut_pass));
    size = 4'(size_arg);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    size = 4'hx;
    while (!done) begin
      @(posedge clk);
      if (dut.u_control.pass_end && pass_count < 15) begin
        @(posedge clk);
        @(posedge clk);
        dump_banks();
        pass_count++;
      end
    end
    @(posedge clk);
    dump_banks();
    $fwrite(dump_file, "cycles %0d\n", cycles);
    $fwrite(dump_file, "llr_reads %0d\n", reads);
    $fwrite(dump_file, "errors %0d\n", errors);
    $fclose(dump_file);
    $finish;
  end

endmodule
