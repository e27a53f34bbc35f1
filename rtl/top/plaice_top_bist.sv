// Memory BIST of the top: March C- on the four queue banks, the sequence table and the
// reorder buffer in parallel, and the start of the four engines' own runs.
// A rising run level first blocks the ingress and stops releases, and waits until the
// output has finished the frame that it is sending. Only then are the output blocked, the
// frames in flight counted and the functional logic held in reset for the whole run. The
// fail flags are copied into a result register when every sequencer is done, and done
// rises with that copy.
module plaice_top_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         run,
  input  logic [5:0]   frames_in_flight,
  input  logic         out_idle,
  output logic         ingress_block,
  output logic         ingress_block_next,
  output logic         output_block,
  output logic         func_reset_n,
  output logic         drop_valid,
  output logic [5:0]   drop_count,
  output logic         done,
  output logic [17:0]  fail,

  output logic         engine_start,
  input  logic [3:0]   engine_done,
  input  logic [11:0]  engine_fail,

  output logic [3:0]   queue_bist_en,
  output logic [3:0]   queue_bist_men,
  output logic [3:0]   queue_bist_we,
  output logic [35:0]  queue_bist_addr,
  output logic [255:0] queue_bist_wdata,
  input  logic [255:0] queue_rdata,

  output logic         seq_bist_en,
  output logic         seq_bist_men,
  output logic         seq_bist_we,
  output logic [8:0]   seq_bist_addr,
  output logic [15:0]  seq_bist_wdata,
  input  logic [15:0]  seq_rdata,

  output logic         reorder_bist_en,
  output logic         reorder_bist_men,
  output logic         reorder_bist_we,
  output logic [8:0]   reorder_bist_addr,
  output logic [31:0]  reorder_bist_wdata,
  input  logic [31:0]  reorder_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    HOLD,
    RUN
  } bist_state_t;

  bist_state_t state;
  logic [1:0]  guard;
  logic        march_start;
  logic [5:0]  march_done;
  logic [5:0]  march_fail;
  logic        all_done;

  // Run start from the TAP
  // The edge detector is armed only once the synchronizer holds real samples, so a run
  // level left high through a core reset does not start a new run.
  logic       run_sync;
  logic       run_last;
  logic [1:0] settle;
  logic       run_rise;

  plaice_sync u_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (run),
    .q     (run_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'b00;
      run_last <= 1'b1;
    end else begin
      settle <= {settle[0], 1'b1};
      if (settle[1]) begin
        run_last <= run_sync;
      end
    end
  end

  assign run_rise = settle[1] & run_sync & ~run_last;

  // Run control
  // The sequencers clear their done flags on the start edge, so the first cycle after the
  // start pulse still shows the previous run's done and is skipped.
  assign all_done = (&march_done) & (&engine_done) & ~march_start;

  // The port's in_ready is a flop, so it is told of the block a cycle ahead
  assign ingress_block_next = (state == IDLE && run_rise) || (ingress_block && !(state == RUN && all_done));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      guard <= 2'b00;
      ingress_block <= 1'b0;
      output_block <= 1'b0;
      func_reset_n <= 1'b0;
      drop_valid <= 1'b0;
      march_start <= 1'b0;
      done <= 1'b0;
    end else begin
      drop_valid <= 1'b0;
      march_start <= 1'b0;
      case (state)
        IDLE: begin
          func_reset_n <= 1'b1;
          if (run_rise) begin
            state <= DRAIN;
            ingress_block <= 1'b1;
            done <= 1'b0;
          end
        end
        // A held out_ready delays the run, so that no frame is cut on the output
        DRAIN: begin
          if (out_idle) begin
            state <= HOLD;
            output_block <= 1'b1;
            func_reset_n <= 1'b0;
            drop_valid <= 1'b1;
            guard <= 2'b00;
          end
        end
        HOLD: begin
          guard <= guard + 2'b01;
          if (guard == 2'b11) begin
            state <= RUN;
            march_start <= 1'b1;
          end
        end
        RUN: begin
          if (all_done) begin
            state <= IDLE;
            ingress_block <= 1'b0;
            output_block <= 1'b0;
            func_reset_n <= 1'b1;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign engine_start = march_start;

  // Frames in flight, counted as the hold begins
  always_ff @(posedge clk) begin
    if (state == DRAIN && out_idle) begin
      drop_count <= frames_in_flight;
    end
  end

  // Result, stable from done until the end of the next run
  logic result_clk;

  plaice_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (state == RUN && all_done),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    fail <= {engine_fail, march_fail};
  end

  // Queue banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_queue
    plaice_march #(
      .WIDTH      (64),
      .ADDR_WIDTH (9)
    ) u_march (
      .clk       (clk),
      .rst_n     (rst_n),
      .start     (march_start),
      .keep_fail (1'b0),
      .bist_en   (queue_bist_en[bank]),
      .mem_en    (queue_bist_men[bank]),
      .mem_we    (queue_bist_we[bank]),
      .mem_addr  (queue_bist_addr[bank*9 +: 9]),
      .mem_wdata (queue_bist_wdata[bank*64 +: 64]),
      .rdata     (queue_rdata[bank*64 +: 64]),
      .fail      (march_fail[bank]),
      .done      (march_done[bank])
    );
  end

  // Sequence table
  plaice_march #(
    .WIDTH      (16),
    .ADDR_WIDTH (9)
  ) u_seq_march (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (march_start),
    .keep_fail (1'b0),
    .bist_en   (seq_bist_en),
    .mem_en    (seq_bist_men),
    .mem_we    (seq_bist_we),
    .mem_addr  (seq_bist_addr),
    .mem_wdata (seq_bist_wdata),
    .rdata     (seq_rdata),
    .fail      (march_fail[4]),
    .done      (march_done[4])
  );

  // Reorder buffer
  plaice_march #(
    .WIDTH      (32),
    .ADDR_WIDTH (9)
  ) u_reorder_march (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (march_start),
    .keep_fail (1'b0),
    .bist_en   (reorder_bist_en),
    .mem_en    (reorder_bist_men),
    .mem_we    (reorder_bist_we),
    .mem_addr  (reorder_bist_addr),
    .mem_wdata (reorder_bist_wdata),
    .rdata     (reorder_rdata),
    .fail      (march_fail[5]),
    .done      (march_done[5])
  );

endmodule
