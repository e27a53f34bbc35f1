// Host side of the register port: holds a request and hands it to the core by a level.
// A request starts only while the core side says it is ready, which it does only after it
// has seen the request low since its own last reset or ours. If the core is reset while a
// request is up, we lower the request and raise it again, with the same held fields, once
// the core is ready, so that neither side can act on a request or acknowledge from before.
module plaice_regs_host (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [5:0]  reg_word,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        req_level,
  output logic        held_we,
  output logic [5:0]  held_word,
  output logic [15:0] held_wdata,
  input  logic        ack_level,
  input  logic        core_ready,
  input  logic [31:0] core_rdata
);

  logic ack_sync;
  logic ready_sync;
  logic retry;
  logic launch;
  logic relaunch;
  logic finish;
  logic withdraw;

  plaice_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_level),
    .q     (ack_sync)
  );

  plaice_sync u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (ready_sync)
  );

  assign launch = reg_req & ~req_level & ~reg_ack & ~retry & ~ack_sync & ready_sync;
  assign relaunch = retry & ~ack_sync & ready_sync;
  assign finish = req_level & ack_sync;
  assign withdraw = req_level & ~ack_sync & ~ready_sync;

  // Handshake levels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_level <= 1'b0;
      retry <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (launch || relaunch) begin
        req_level <= 1'b1;
      end else if (finish || withdraw) begin
        req_level <= 1'b0;
      end

      if (withdraw) begin
        retry <= 1'b1;
      end else if (relaunch) begin
        retry <= 1'b0;
      end

      if (finish) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Held request, stable while req_level crosses
  always_ff @(posedge clk) begin
    if (launch) begin
      held_we <= reg_we;
      held_word <= reg_word;
      held_wdata <= reg_wdata;
    end
  end

  // Read data, stable in the core while ack_level crosses
  always_ff @(posedge clk) begin
    if (finish) begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
