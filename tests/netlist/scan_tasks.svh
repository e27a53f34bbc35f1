// Scan flush for the netlist benches: core_clk free-running with CORE_HALF, and CHAINS, length, longest,
// scan_en, scan_in, scan_out and errors in the including module

bit stream [CHAINS][4096];

task automatic read_lengths;
  string lengths_file;
  longest = 0;
  if (!$value$plusargs("lengths=%s", lengths_file)) begin
    $display("SCAN FAIL: no +lengths file");
    errors++;
    return;
  end
  $readmemh(lengths_file, length);
  for (int chain = 0; chain < CHAINS; chain++) begin
    if (length[chain] <= 0 || 2 * length[chain] > 4096) begin
      $display("SCAN FAIL: chain %0d has no usable length (%0d)", chain, length[chain]);
      errors++;
    end else if (length[chain] > longest) begin
      longest = length[chain];
    end
  end
endtask

// Shift 2 x longest random bits; every bit must leave exactly length cycles after it entered.
// Inputs change on the falling edge, and scan_out is read just before the rising edge.
task automatic flush(input string phase, inout int seed);
  int mismatches [CHAINS];
  for (int chain = 0; chain < CHAINS; chain++) begin
    mismatches[chain] = 0;
  end
  for (int cycle = 0; cycle < 2 * longest; cycle++) begin
    @(negedge core_clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain][cycle] = 1'($random(seed));
      scan_in[chain] = stream[chain][cycle];
    end
    #(CORE_HALF - 0.5);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle >= length[chain] && scan_out[chain] !== stream[chain][cycle - length[chain]]) begin
        if (mismatches[chain] < 3) begin
          $display("SCAN FAIL: %s chain %0d cycle %0d: scan_out %b, expected %b", phase, chain, cycle,
            scan_out[chain], stream[chain][cycle - length[chain]]);
        end
        mismatches[chain]++;
      end
    end
  end
  for (int chain = 0; chain < CHAINS; chain++) begin
    if (mismatches[chain] > 0) begin
      $display("SCAN FAIL: %s chain %0d: %0d of %0d bits wrong", phase, chain, mismatches[chain],
        2 * longest - length[chain]);
      errors++;
    end else begin
      $display("scan: %s chain %0d length %0d: %0d bits checked", phase, chain, length[chain],
        2 * longest - length[chain]);
    end
  end
endtask

// Flush, one capture cycle with scan_en low, then flush again
task automatic scan_test;
  int seed = 1;
  void'($value$plusargs("seed=%d", seed));
  read_lengths();
  if (errors > 0) begin
    return;
  end
  @(negedge core_clk);
  scan_en = 1'b1;
  flush("shift", seed);
  if (errors > 0) begin
    return;
  end
  @(negedge core_clk);
  scan_en = 1'b0;
  scan_in = '0;
  @(negedge core_clk);
  scan_en = 1'b1;
  flush("capture", seed);
endtask
