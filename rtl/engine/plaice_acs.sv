// One radix-4 add-compare-select step over the eight states, forward or backward.
// Metrics are 11-bit modulo numbers, compared by the sign of the wrapped difference.
// The four sums of a state are compared pairwise in a single level and the winner
// is picked one-hot, which takes one compare and one select off the loop.
module plaice_acs #(
  parameter bit BACKWARD = 1'b0
) (
  input  logic [7:0][10:0] metric,
  input  logic [15:0][7:0] branch,
  output logic [7:0][10:0] update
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

  function automatic logic below(input logic [10:0] x, input logic [10:0] y);
    logic signed [10:0] difference;
    difference = x - y;
    return difference < 0;
  endfunction

  for (genvar s = 0; s < 8; s++) begin : g_state
    logic [3:0][10:0] sum;
    logic [3:0]       pick;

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

    // Largest sum, ties to the lower index; any tie gives the same value
    logic below_01;
    logic below_02;
    logic below_03;
    logic below_12;
    logic below_13;
    logic below_23;
    assign below_01 = below(sum[0], sum[1]);
    assign below_02 = below(sum[0], sum[2]);
    assign below_03 = below(sum[0], sum[3]);
    assign below_12 = below(sum[1], sum[2]);
    assign below_13 = below(sum[1], sum[3]);
    assign below_23 = below(sum[2], sum[3]);

    assign pick[0] = !below_01 && !below_02 && !below_03;
    assign pick[1] = below_01 && !below_12 && !below_13;
    assign pick[2] = below_02 && below_12 && !below_23;
    assign pick[3] = below_03 && below_13 && below_23;

    assign update[s] = (sum[0] & {11{pick[0]}})
                     | (sum[1] & {11{pick[1]}})
                     | (sum[2] & {11{pick[2]}})
                     | (sum[3] & {11{pick[3]}});
  end

endmodule
