// Core side of the register port: configuration, status and counters.
// An access is performed when the synchronized request is high, the acknowledge is low,
// the port is armed and the functional logic runs. The request fields and the read data
// cross the clock domains as held data, stable while the request and acknowledge levels
// pass the synchronizers.
// A reset of either side disarms the port, and it arms again only on a request seen low,
// so a request that was served before a core reset is never performed again. The request
// synchronizer is cleared by the host's reset alone, because after a core reset it must
// show the level that the host really drives.
module plaice_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,
  input  logic        func_active,
  input  logic        req_level,
  input  logic        held_we,
  input  logic [5:0]  held_word,
  input  logic [15:0] held_wdata,
  output logic        ack_level,
  output logic        ready,
  output logic [31:0] rdata,
  output logic        admit_enable,
  output logic [15:0] timeout,
  input  logic        event_admitted,
  input  logic        event_released,
  input  logic        event_drop_format,
  input  logic        event_drop_late,
  input  logic        event_drop_duplicate,
  input  logic        event_gap,
  input  logic        event_drop_word,
  input  logic        decode_valid,
  input  logic [15:0] decode_cycles,
  input  logic [3:0]  engine_busy,
  input  logic [5:0]  frames_admitted,
  input  logic        seq_ready,
  input  logic        drop_bist_valid,
  input  logic [5:0]  drop_bist_count
);

  localparam logic [31:0] BLOCK_ID = 32'h504C0001;

  localparam logic [5:0] WORD_ID          = 6'h00;
  localparam logic [5:0] WORD_CONTROL     = 6'h01;
  localparam logic [5:0] WORD_TIMEOUT     = 6'h02;
  localparam logic [5:0] WORD_STATUS      = 6'h03;
  localparam logic [5:0] WORD_FIRST_COUNT = 6'h04;
  localparam logic [5:0] WORD_DECODE_MAX  = 6'h0C;

  localparam int COUNTERS = 8;
  localparam int DROP_BIST = 6;

  logic        handshake_rst_n;
  logic        req_sync;
  logic        req_seen;
  logic        access;
  logic        write_control;
  logic        write_timeout;
  logic        clear_counters;
  logic [31:0] read_value;
  logic [2:0]  count_index;

  logic [COUNTERS-1:0][31:0] count;
  logic [COUNTERS-1:0][5:0]  count_step;
  logic [COUNTERS-1:0][5:0]  count_step_q;
  logic [15:0]               decode_max;

  plaice_sync u_req_sync (
    .clk   (clk),
    .rst_n (port_rst_n),
    .d     (req_level),
    .q     (req_sync)
  );

  assign handshake_rst_n = rst_n & port_rst_n;
  assign req_seen = req_sync & ready;
  assign access = req_seen & ~ack_level & func_active;
  assign write_control = access & held_we & (held_word == WORD_CONTROL);
  assign write_timeout = access & held_we & (held_word == WORD_TIMEOUT);
  assign clear_counters = write_control & held_wdata[1];

  // Armed after a request seen low
  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      ready <= 1'b0;
    end else if (!req_sync) begin
      ready <= 1'b1;
    end
  end

  // Acknowledge level
  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      ack_level <= 1'b0;
    end else if (access) begin
      ack_level <= 1'b1;
    end else if (!req_seen) begin
      ack_level <= 1'b0;
    end
  end

  // Configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      admit_enable <= 1'b1;
    end else if (write_control) begin
      admit_enable <= held_wdata[0];
    end
  end

  // The reset also opens each gate in front of flops with a reset, so that they still take
  // their reset value at the clock edges in reset, even where the reset net never falls in
  // simulation.

  // timeout
  logic timeout_clk;

  plaice_clock_gate u_timeout_gate (
    .clk     (clk),
    .enable  (!rst_n || write_timeout),
    .scan_en (scan_en),
    .gclk    (timeout_clk)
  );

  always_ff @(posedge timeout_clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout <= 16'h0800;
    end else begin
      timeout <= held_wdata[15:0];
    end
  end

  // Counters in address order
  assign count_step[0] = {5'b0, event_admitted};
  assign count_step[1] = {5'b0, event_released};
  assign count_step[2] = {5'b0, event_drop_format};
  assign count_step[3] = {5'b0, event_drop_late};
  assign count_step[4] = {5'b0, event_drop_duplicate};
  assign count_step[5] = {5'b0, event_gap};
  assign count_step[DROP_BIST] = drop_bist_valid ? drop_bist_count : 6'b0;
  assign count_step[7] = {5'b0, event_drop_word};

  // Events are registered before the adders, because they come from deep logic of the frame handling
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_step_q <= '0;
    end else if (clear_counters) begin
      count_step_q <= '0;
    end else begin
      count_step_q <= count_step;
    end
  end

  // A counter moves only with a clear or a registered event, which open its gate
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_clk;
    logic [31:0] value;

    // event counter
    plaice_clock_gate u_counter_gate (
      .clk     (clk),
      .enable  (!rst_n || clear_counters || count_step_q[index] != 6'b0),
      .scan_en (scan_en),
      .gclk    (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (clear_counters) begin
        value <= '0;
      end else begin
        value <= value + {26'b0, count_step_q[index]};
      end
    end

    assign count[index] = value;
  end

  // decode maximum
  logic decode_max_clk;

  plaice_clock_gate u_decode_max_gate (
    .clk     (clk),
    .enable  (!rst_n || clear_counters || (decode_valid && decode_cycles > decode_max)),
    .scan_en (scan_en),
    .gclk    (decode_max_clk)
  );

  always_ff @(posedge decode_max_clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_max <= 16'b0;
    end else if (clear_counters) begin
      decode_max <= 16'b0;
    end else begin
      decode_max <= decode_cycles;
    end
  end

  // Read data
  assign count_index = 3'(held_word - WORD_FIRST_COUNT);

  always_comb begin
    read_value = 32'b0;
    if (held_word >= WORD_FIRST_COUNT && held_word < WORD_DECODE_MAX) begin
      read_value = count[count_index];
    end else begin
      case (held_word)
        WORD_ID:         read_value = BLOCK_ID;
        WORD_CONTROL:    read_value = {31'b0, admit_enable};
        WORD_TIMEOUT:    read_value = {16'b0, timeout};
        WORD_STATUS:     read_value = {15'b0, seq_ready, 6'b0, frames_admitted, engine_busy};
        WORD_DECODE_MAX: read_value = {16'b0, decode_max};
        default:         read_value = 32'b0;
      endcase
    end
  end

  // read data
  logic rdata_clk;

  plaice_clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (access),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= read_value;
  end

endmodule
