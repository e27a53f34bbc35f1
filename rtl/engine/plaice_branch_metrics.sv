// Sixteen transition metrics of one couple, indexed by {u, Y, W}
module plaice_branch_metrics (
  input  logic [4:0]       systematic_a,
  input  logic [4:0]       systematic_b,
  input  logic [4:0]       prior_1,
  input  logic [4:0]       prior_2,
  input  logic [4:0]       prior_3,
  input  logic [4:0]       parity_y,
  input  logic [4:0]       parity_w,
  output logic [15:0][7:0] metric
);

  function automatic logic [7:0] widen(input logic [4:0] value);
    return {{3{value[4]}}, value};
  endfunction

  logic [3:0][7:0] symbol;
  logic [3:0][7:0] parity;

  // Symbol part c(u)
  assign symbol[0] = '0;
  assign symbol[1] = widen(prior_1) + widen(systematic_b);
  assign symbol[2] = widen(prior_2) + widen(systematic_a);
  assign symbol[3] = widen(prior_3) + widen(systematic_a) + widen(systematic_b);

  // Parity part, index 2Y + W
  assign parity[0] = '0;
  assign parity[1] = widen(parity_w);
  assign parity[2] = widen(parity_y);
  assign parity[3] = widen(parity_y) + widen(parity_w);

  for (genvar u = 0; u < 4; u++) begin : g_symbol
    for (genvar p = 0; p < 4; p++) begin : g_parity
      assign metric[4 * u + p] = symbol[u] + parity[p];
    end
  end

endmodule
