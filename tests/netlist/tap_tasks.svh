// TAP driving for the netlist benches: tck, trst_n, tap_tms, tap_tdi and tap_tdo in the including module

localparam real TCK_HALF = 25.0;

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
