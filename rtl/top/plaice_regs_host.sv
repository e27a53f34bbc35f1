// Host side of the register port: holds a request and hands it to the core by a level.
// After a host reset we wait until the acknowledge synchronizer holds a real sample and
// the core has dropped any acknowledge left from before, so that an old acknowledge is
// never taken for the new request.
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
  input  logic [31:0] core_rdata
);

  logic       ack_sync;
  logic [1:0] settle;
  logic       launch;
  logic       finish;

  plaice_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_level),
    .q     (ack_sync)
  );

  // Synchronizer filled with real samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign launch = reg_req & ~req_level & ~reg_ack & ~ack_sync & settle[1];
  assign finish = req_level & ack_sync;

  // Handshake levels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (launch) begin
        req_level <= 1'b1;
      end else if (finish) begin
        req_level <= 1'b0;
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
