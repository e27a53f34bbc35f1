// TAP driving for the netlist benches: tck, trst_n, tap_tms, tap_tdi and tap_tdo in the including module

localparam real TCK_HALF = 25.0;

// Last data register word that tap_play printed
logic [63:0] tap_last_read = '0;

// One tck cycle: TMS and TDI set on the falling edge, TDO read before the rising edge
task automatic tap_step(input bit tms, input bit tdi, output logic tdo);
  tap_tms = tms;
  tap_tdi = tdi;
  #(TCK_HALF);
  tdo = tap_tdo;
  tck = 1'b1;
  #(TCK_HALF);
  tck = 1'b0;
endtask

// From Run-Test/Idle, shift count bits through IR or DR and return to Run-Test/Idle
task automatic tap_scan(input bit ir, input int count, input logic [31:0] value, output logic [31:0] captured);
  logic tdo;
  tap_step(1, 0, tdo);
  if (ir) begin
    tap_step(1, 0, tdo);
  end
  tap_step(0, 0, tdo);
  tap_step(0, 0, tdo);
  captured = '0;
  for (int bit_index = 0; bit_index < count; bit_index++) begin
    tap_step(bit_index == count - 1, value[bit_index], tdo);
    captured[bit_index] = tdo;
  end
  tap_step(1, 0, tdo);
  tap_step(0, 0, tdo);
endtask

// Reset by trst_n, then Run-Test/Idle
task automatic tap_reset;
  logic tdo;
  trst_n = 1'b0;
  #(3 * TCK_HALF);
  trst_n = 1'b1;
  tap_step(1, 0, tdo);
  tap_step(0, 0, tdo);
endtask

// Vectors from a file, four numbers a line: 0 TMS TDI EXPECT is one tck cycle (EXPECT 2 for none), 1 VALUE
// sets trst_n and waits 1.5 tck periods, 2 CYCLES idles with TMS low for that many periods of CORE_PERIOD,
// 3 0 starts collecting the TDO bits and 3 COUNT prints the COUNT bits collected since
task automatic tap_play(input string file, input real core_period, inout int errors);
  int handle;
  int kind, first, second, expected;
  int lines = 0;
  int mismatches = 0;
  int count = 0;
  logic tdo;
  logic [63:0] word = '0;
  logic [63:0] wanted = '0;
  handle = $fopen(file, "r");
  if (handle == 0) begin
    $display("TAP FAIL: no vector file %s", file);
    errors++;
    return;
  end
  while ($fscanf(handle, "%d %d %d %d", kind, first, second, expected) == 4) begin
    lines++;
    if (kind == 0) begin
      tap_step(first[0], second[0], tdo);
      if (count < 64) begin
        word[count] = tdo;
        wanted[count] = expected[0];
      end
      count++;
      if (expected != 2 && tdo !== expected[0]) begin
        if (mismatches < 10) begin
          $display("TAP FAIL: vector line %0d: tdo %b, expected %0d", lines, tdo, expected);
        end
        mismatches++;
      end
    end else if (kind == 1) begin
      trst_n = first[0];
      #(3 * TCK_HALF);
    end else if (kind == 2) begin
      repeat (int'($ceil(first * core_period / (2 * TCK_HALF)))) begin
        tap_step(0, 0, tdo);
      end
    end else if (kind == 3 && first == 0) begin
      count = 0;
      word = '0;
      wanted = '0;
    end else if (kind == 3) begin
      tap_last_read = word & ((64'd1 << first) - 1);
      $display("tap: read %0d bits %h, expected %h", first, tap_last_read, wanted & ((64'd1 << first) - 1));
    end else begin
      $display("TAP FAIL: vector line %0d has kind %0d", lines, kind);
      mismatches++;
    end
  end
  $fclose(handle);
  if (lines == 0) begin
    $display("TAP FAIL: no vectors in %s", file);
    mismatches++;
  end
  errors += mismatches;
  $display("tap: %0d vector lines played, %0d mismatches", lines, mismatches);
endtask
