// Unit testbench of plaice_window_buffer: one slot written every cycle, and core resets inside a write cycle
`timescale 1ns/10ps
module tb_window_buffer;

  localparam int WIDTH = 88;
  localparam int DEPTH = 12;
  localparam int SLOT = DEPTH - 1;
  localparam real PERIOD = 10.0;

  logic             clk = 1'b0;
  logic             rst_n = 1'b1;
  logic             writing = 1'b0;
  logic             write;
  logic [10:0]      count = '0;
  logic [WIDTH-1:0] write_data;
  logic [WIDTH-1:0] read_data;

  always #(PERIOD / 2) clk = !clk;

  // Write stage as in the decoder: the enable flop is reset, the data flop is not
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
    end else begin
      write <= writing;
    end
  end

  always_ff @(posedge clk) begin
    count <= count + 11'd1;
  end

  assign write_data = {8{count}};

  plaice_window_buffer #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .write          (write),
    .slot           (4'(SLOT)),
    .write_data     (write_data),
    .read_next_slot (4'(SLOT)),
    .read_data      (read_data)
  );

  // Expected contents: the word of a cycle whose write enable is still high at its closing edge
  logic [WIDTH-1:0] expected;
  logic             known = 1'b0;

  always @(posedge clk) begin
    if (write) begin
      expected <= write_data;
      known <= 1'b1;
    end
  end

  int errors = 0;
  int cycle = 0;

  function automatic string word_name(input logic [WIDTH-1:0] value);
    if ($isunknown(value))
      return "X";
    if (value !== {8{value[10:0]}})
      return "mixed";
    return $sformatf("w%0d", value[10:0]);
  endfunction

  // One line a cycle: the enable and word of the cycle, the slot in its high and low halves
  task automatic sample_cycle(input string note);
    logic             enable;
    logic [WIDTH-1:0] word;
    logic [WIDTH-1:0] high_half;
    logic [WIDTH-1:0] low_half;
    #(PERIOD / 4);
    enable = write;
    word = write_data;
    high_half = dut.g_slot[SLOT].value;
    #(PERIOD / 2);
    low_half = dut.g_slot[SLOT].value;
    $display("CYCLE %3d  write %0d  data %-5s  slot high %-5s  slot low %-5s  %s", cycle, enable, word_name(word),
             word_name(high_half), word_name(low_half), note);
    if (known && (high_half !== expected || low_half !== expected)) begin
      $display("ERROR: cycle %0d: slot holds %s and %s, expected %s", cycle, word_name(high_half),
               word_name(low_half), word_name(expected));
      errors++;
    end
    #(PERIOD / 4);
    cycle++;
  endtask

  initial begin
    writing = 1'b1;
    #(1.0);
    rst_n = 1'b0;
    #(2 * PERIOD);
    rst_n = 1'b1;
    repeat (2)
      @(posedge clk);

    // Write every cycle
    repeat (8)
      sample_cycle("");

    // Reset falling 2 ns after the low half begins, held over the closing edge
    fork
      sample_cycle("reset falls in the low half");
      begin
        #(PERIOD / 2 + 2.0);
        rst_n = 1'b0;
      end
    join
    writing = 1'b0;
    repeat (2)
      sample_cycle("in reset");
    #(1.0);
    rst_n = 1'b1;
    #(PERIOD - 1.0);
    repeat (2)
      sample_cycle("idle after reset");

    // Write again, then a reset falling in the high half
    writing = 1'b1;
    repeat (4)
      sample_cycle("");
    fork
      sample_cycle("reset falls in the high half");
      begin
        #(PERIOD / 4 + 1.0);
        rst_n = 1'b0;
      end
    join
    writing = 1'b0;
    sample_cycle("in reset");
    #(1.0);
    rst_n = 1'b1;
    #(PERIOD - 1.0);
    repeat (2)
      sample_cycle("idle after reset");

    if (errors == 0)
      $display("PASS window buffer: slot changes only at the closing edge of a write cycle");
    else
      $display("FAIL window buffer: %0d cycles differ", errors);
    $finish;
  end

endmodule
