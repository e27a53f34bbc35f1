// Host reset of the register port, on both of its clocks. The host side is cleared at once and the
// core side of the handshake only at core_clk edges, because the core side's access term opens
// the gates of registers that this reset keeps. Since the core side can then still perform an
// access for a few edges, the two sides hand the reset over like a request: the host side stays
// in reset until it has seen the core side in reset, and the core side until it has seen the host
// side out of it. No request can therefore start while the core side may still answer an older one.
module plaice_port_reset (
  input  logic host_clk,
  input  logic core_clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic host_rst_n,
  output logic core_rst_n
);

  // Host side
  logic host_pin_rst_n;
  logic core_in_reset_sync;
  logic core_reset_seen;
  logic host_ready;

  plaice_reset_sync u_host_sync (
    .clk       (host_clk),
    .rst_pin_n (rst_pin_n),
    .test_mode (test_mode),
    .rst_n     (host_pin_rst_n)
  );

  always_ff @(posedge host_clk or negedge host_pin_rst_n) begin
    if (!host_pin_rst_n) begin
      core_reset_seen <= 1'b0;
      host_ready <= 1'b0;
    end else begin
      if (core_in_reset_sync) begin
        core_reset_seen <= 1'b1;
      end
      host_ready <= core_reset_seen;
    end
  end

  assign host_rst_n = test_mode ? rst_pin_n : host_ready;

  // Core side: the pin is caught at once by the first stage and passed on at clock edges
  logic stage1;
  logic stage2;
  logic stage3;
  logic host_ready_sync;
  logic core_active;
  logic core_in_reset;

  always_ff @(posedge core_clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    stage2 <= stage1;
    stage3 <= stage2;
  end

  plaice_sync u_host_ready_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (host_ready),
    .q     (host_ready_sync)
  );

  always_ff @(posedge core_clk) begin
    core_active <= stage3 && host_ready_sync;
    core_in_reset <= !(stage3 && host_ready_sync);
  end

  assign core_rst_n = test_mode ? rst_pin_n : core_active;

  // Core side in reset, seen on host_clk
  plaice_sync u_core_in_reset_sync (
    .clk   (host_clk),
    .rst_n (host_pin_rst_n),
    .d     (core_in_reset),
    .q     (core_in_reset_sync)
  );

endmodule
