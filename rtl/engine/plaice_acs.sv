// One radix-4 add-compare-select step over the eight states, forward or backward.
// Metrics are 11-bit modulo numbers, compared by the sign of the wrapped difference.
// The sums are offered outside, indexed by state and input, so that the backward
// step's beta + gamma terms can be shared with the symbol output.
module plaice_acs #(
  parameter bit BACKWARD = 1'b0
) (
  input  logic [7:0][10:0]      metric,
  input  logic [15:0][7:0]      branch,
  output logic [7:0][3:0][10:0] candidate,
  output logic [7:0][10:0]      update
);

  // Trellis of the constituent encoder
  function automatic logic [2:0] successor(input logic [2:0] state, input logic [1:0] symbol);
    logic f;
    f = symbol[1] ^ symbol[0] ^ state[2] ^ state[0];
    return {f, state[2] ^ symbol[0], state[1] ^ symbol[0]};
  endfunction

  function automatic logic [1:0] outputs(input logic [2:0] state, input logic [1:0] symbol);
    logic f;
    f = symbol[1] ^ symbol[0] ^ state[2] ^ state[0];
    return {f ^ state[1] ^ state[0], f ^ state[0]};
  endfunction

  function automatic logic [2:0] predecessor(input logic [2:0] target, input logic [1:0] symbol);
    logic [2:0] found;
    found = '0;
    for (int s = 0; s < 8; s++) begin
      if (successor(3'(s), symbol) == target) begin
        found = 3'(s);
      end
    end
    return found;
  endfunction

  function automatic logic [10:0] larger(input logic [10:0] x, input logic [10:0] y);
    logic signed [10:0] difference;
    difference = x - y;
    return difference < 0 ? y : x;
  endfunction

  for (genvar s = 0; s < 8; s++) begin : g_state
    logic [3:0][10:0] sum;
    assign candidate[s] = sum;
    for (genvar u = 0; u < 4; u++) begin : g_symbol
      if (BACKWARD) begin : g_backward
        localparam int NEXT = int'(successor(3'(s), 2'(u)));
        localparam int INDEX = 4 * u + int'(outputs(3'(s), 2'(u)));
        assign sum[u] = metric[NEXT] + {{3{branch[INDEX][7]}}, branch[INDEX]};
      end else begin : g_forward
        localparam int PREVIOUS = int'(predecessor(3'(s), 2'(u)));
        localparam int INDEX = 4 * u + int'(outputs(3'(PREVIOUS), 2'(u)));
        assign sum[u] = metric[PREVIOUS] + {{3{branch[INDEX][7]}}, branch[INDEX]};
      end
    end
    assign update[s] = larger(larger(sum[0], sum[1]), larger(sum[2], sum[3]));
  end

endmodule
