// Two-entry skid buffer for a valid/ready port. Both readies are flops, and the head entry
// drives out_valid and out_data. The head is loaded from in_data whenever it is empty, so a
// word offered but not yet taken (held) can be looked at on out_data while out_valid is low.
module plaice_skid #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             held,
  output logic             taken,

  // in_ready may rise in the next cycle: allow without a transfer now, allow_after with one
  input  logic             allow,
  input  logic             allow_after,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             ready_if_push;
  logic             ready_if_idle;
  logic             head_stalled;
  logic [WIDTH-1:0] data_if_ready;
  logic [WIDTH-1:0] data_if_stall;

  assign push = in_valid && in_ready;

  // A pin enters each flop at its last mux or gate, behind terms that are ready from flops,
  // so no deeper logic waits on in_valid, in_data or out_ready. The spare entry fills only
  // when a word arrives while the head is stalled.
  assign ready_if_push = allow_after && (out_ready || (!spare_valid && !out_valid));
  assign ready_if_idle = allow && (out_ready || !spare_valid);
  assign head_stalled = out_valid && !out_ready;
  assign data_if_ready = spare_valid ? spare_data : in_data;
  assign data_if_stall = out_valid ? out_data : in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      held <= 1'b0;
      taken <= 1'b0;
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      in_ready <= push ? ready_if_push : ready_if_idle;
      held <= in_valid && !in_ready;
      taken <= push;
      out_valid <= push || head_stalled || spare_valid;
      spare_valid <= !out_ready && (spare_valid || (push && out_valid));
    end
  end

  // entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      spare_data <= '0;
    end else begin
      out_data <= out_ready ? data_if_ready : data_if_stall;
      if (!spare_valid) begin
        spare_data <= in_data;
      end
    end
  end

endmodule
