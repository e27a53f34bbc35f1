// Scan flush for the netlist benches: core_clk free-running with CORE_HALF, and CHAINS, length, longest,
// scan_en, scan_in, scan_out and errors in the including module

bit stream [CHAINS][4096];
logic [31:0] inversions = '0;
int cells_checked = 0;
int cell_mismatches = 0;

`ifdef SCAN_CELLS
`include "scan_cells.svh"

// Chain << 24 | inversion << 16 | position of each flop of scan_cells.svh, all ones for a flop on no chain
logic [31:0] cell_code [SCAN_CELL_COUNT];

// One flop after a flush whose last shift cycle was LAST: the flop at a position holds the bit that entered
// that many cycles before the last one, inverted where the chain description says so
function automatic void check_cell(int index, logic value, int last);
  int chain;
  int position;
  bit inversion;
  if (cell_code[index] === 32'hFFFFFFFF) begin
    return;
  end
  chain = int'(cell_code[index][31:24]);
  inversion = cell_code[index][16];
  position = int'(cell_code[index][15:0]);
  cells_checked++;
  if (value !== (stream[chain][last - position] ^ inversion)) begin
    if (cell_mismatches < 10) begin
      $display("SCAN FAIL: chain %0d position %0d holds %b, expected %b", chain, position, value,
        stream[chain][last - position] ^ inversion);
    end
    cell_mismatches++;
  end
endfunction
`endif

task automatic read_lengths;
  string lengths_file;
  string cells_file;
  longest = 0;
  if (!$value$plusargs("lengths=%s", lengths_file)) begin
    $display("SCAN FAIL: no +lengths file");
    errors++;
    return;
  end
  $readmemh(lengths_file, length);
  void'($value$plusargs("out_inversion=%h", inversions));
`ifdef SCAN_CELLS
  if (!$value$plusargs("cells=%s", cells_file)) begin
    $display("SCAN FAIL: no +cells file");
    errors++;
    return;
  end
  $readmemh(cells_file, cell_code);
`endif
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
      if (cycle >= length[chain] && scan_out[chain] !== (stream[chain][cycle - length[chain]] ^ inversions[chain])) begin
        if (mismatches[chain] < 3) begin
          $display("SCAN FAIL: %s chain %0d cycle %0d: scan_out %b, expected %b", phase, chain, cycle,
            scan_out[chain], stream[chain][cycle - length[chain]] ^ inversions[chain]);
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
`ifdef SCAN_CELLS
  check_cells(2 * longest - 1);
  if (cell_mismatches > 0) begin
    $display("SCAN FAIL: %0d of %0d cells hold another bit than the chain description places there",
      cell_mismatches, cells_checked);
    errors++;
  end else begin
    $display("scan: %0d cells hold their bits in the described order", cells_checked);
  end
`endif
  scan_en = 1'b0;
  scan_in = '0;
  @(negedge core_clk);
  scan_en = 1'b1;
  flush("capture", seed);
endtask
