// Symbol output of one couple in four stages: alpha + gamma + beta for the 32
// transitions and the first compare-select level, the remaining two levels, the
// differences to M(0) with the symbol part taken off and the hard decision, then
// the 3/4 scaling, saturation and the A/B exchange. The word lands in the write
// data register.
module plaice_extrinsic (
  input  logic                  clk,
  input  logic [7:0][10:0]      alpha,
  input  logic [7:0][10:0]      beta,
  input  logic [15:0][7:0]      branch,
  input  logic [4:0]       systematic_a,
  input  logic [4:0]       systematic_b,
  input  logic             exchange,
  input  logic             decide,
  output logic [15:0]      word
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

  function automatic logic [10:0] larger(input logic [10:0] x, input logic [10:0] y);
    logic signed [10:0] difference;
    difference = x - y;
    return difference < 0 ? y : x;
  endfunction

  // Sums and first level
  logic [3:0][3:0][10:0] pair_max;
  logic [3:1][7:0]       symbol_1;
  logic [9:0]            systematic_1;

  for (genvar u = 0; u < 4; u++) begin : g_symbol
    logic [7:0][10:0] sum;
    for (genvar s = 0; s < 8; s++) begin : g_state
      localparam int NEXT = int'(successor(3'(s), 2'(u)));
      localparam int INDEX = 4 * u + int'(outputs(3'(s), 2'(u)));
      assign sum[s] = alpha[s] + beta[NEXT] + {{3{branch[INDEX][7]}}, branch[INDEX]};
    end
    for (genvar k = 0; k < 4; k++) begin : g_pair
      always_ff @(posedge clk) begin
        pair_max[u][k] <= larger(sum[2 * k], sum[2 * k + 1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 1; u < 4; u++) begin
      symbol_1[u] <= branch[4 * u];
    end
    systematic_1 <= {systematic_b, systematic_a};
  end

  // Second and third level
  logic [3:0][10:0] best;
  logic [3:1][7:0]  symbol_2;
  logic [9:0]       systematic_2;

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      best[u] <= larger(larger(pair_max[u][0], pair_max[u][1]), larger(pair_max[u][2], pair_max[u][3]));
    end
    symbol_2 <= symbol_1;
    systematic_2 <= systematic_1;
  end

  // Output LLRs, extrinsic part and hard decision
  logic [3:1][10:0] llr;
  logic [3:1][11:0] extrinsic;
  logic [1:0]       decision;
  logic [3:1][11:0] extrinsic_3;
  logic [1:0]       decision_3;
  logic [9:0]       systematic_3;

  always_comb begin
    for (int u = 1; u < 4; u++) begin
      llr[u] = best[u] - best[0];
      extrinsic[u] = {llr[u][10], llr[u]} - {{4{symbol_2[u][7]}}, symbol_2[u]};
    end
  end

  // Largest LLR, ties to the smaller symbol, LLR(0) = 0
  logic above_1;
  logic above_2;
  logic above_3;
  logic first_over_second;
  logic first_over_third;
  logic second_over_third;
  assign above_1 = $signed(llr[1]) > 0;
  assign above_2 = $signed(llr[2]) > 0;
  assign above_3 = $signed(llr[3]) > 0;
  assign first_over_second = $signed(llr[1]) >= $signed(llr[2]);
  assign first_over_third = $signed(llr[1]) >= $signed(llr[3]);
  assign second_over_third = $signed(llr[2]) >= $signed(llr[3]);

  always_comb begin
    decision = 2'd0;
    if (above_1 && first_over_second && first_over_third) begin
      decision = 2'd1;
    end else if (above_2 && !first_over_second && second_over_third) begin
      decision = 2'd2;
    end else if (above_3 && !first_over_third && !second_over_third) begin
      decision = 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    extrinsic_3 <= extrinsic;
    decision_3 <= decision;
    systematic_3 <= systematic_2;
  end

  // Scale by 3/4 with floor, add the systematic part, saturate
  logic [3:1][4:0]  value;
  logic [3:1][5:0]  systematic;
  assign systematic[1] = {systematic_3[9], systematic_3[9:5]};
  assign systematic[2] = {systematic_3[4], systematic_3[4:0]};
  assign systematic[3] = {systematic_3[9], systematic_3[9:5]} + {systematic_3[4], systematic_3[4:0]};

  always_comb begin
    for (int u = 1; u < 4; u++) begin
      logic signed [13:0] triple;
      logic [11:0]        total;
      triple = {{2{extrinsic_3[u][11]}}, extrinsic_3[u]} + {extrinsic_3[u][11], extrinsic_3[u], 1'b0};
      total = 12'(triple >>> 2) + {{6{systematic[u][5]}}, systematic[u]};
      if ($signed(total) > 12'sd15) begin
        value[u] = 5'd15;
      end else if ($signed(total) < -12'sd16) begin
        value[u] = 5'b10000;
      end else begin
        value[u] = total[4:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      word <= {14'd0, exchange ? {decision_3[0], decision_3[1]} : decision_3};
    end else begin
      word <= {1'b0, value[3], exchange ? value[1] : value[2], exchange ? value[2] : value[1]};
    end
  end

endmodule
