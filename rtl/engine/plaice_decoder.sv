// Max-log-MAP decoder core of one engine. Three recursions run one couple a
// cycle on three consecutive windows: forward on window t, acquisition on
// window t + 1 and backward on window t - 1, the last one fed from flop
// buffers that the forward stream fills. The backward stream produces the
// extrinsic words, or the hard decisions in the last half-iteration, and
// writes them back to the two banks.
module plaice_decoder #(
  parameter int WINDOW = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [3:0]  size,
  output logic        llr_en,
  output logic [8:0]  llr_addr,
  input  logic [63:0] llr_rdata,
  output logic        even_rd_en,
  output logic [8:0]  even_rd_addr,
  input  logic [15:0] even_rdata,
  output logic        even_wr_en,
  output logic [8:0]  even_wr_addr,
  output logic [15:0] even_wr_data,
  output logic        odd_rd_en,
  output logic [8:0]  odd_rd_addr,
  input  logic [15:0] odd_rdata,
  output logic        odd_wr_en,
  output logic [8:0]  odd_wr_addr,
  output logic [15:0] odd_wr_data,
  output logic        done,
  output logic        busy
);

  localparam int SLOT_BITS = $clog2(WINDOW);
  localparam int INPUT_BITS = 35;

  // Size
  logic [3:0]      size_index;
  logic [9:0]      couples;
  logic [9:0]      stride;
  logic [9:0]      stride_wrap;
  logic [3:0][9:0] offset;
  logic [3:0][9:0] offset_wrap;
  logic [9:0]      window_stride;
  logic [9:0]      window_stride_wrap;
  logic [9:0]      first_product;
  logic [9:0]      second_product;
  logic [6:0]      last_window;
  logic [4:0]      last_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      size_index <= '0;
    end else if (start && !busy) begin
      size_index <= size;
    end
  end

  plaice_size_table #(
    .WINDOW (WINDOW)
  ) u_size_table (
    .size               (size_index),
    .couples            (couples),
    .stride             (stride),
    .stride_wrap        (stride_wrap),
    .offset             (offset),
    .offset_wrap        (offset_wrap),
    .window_stride      (window_stride),
    .window_stride_wrap (window_stride_wrap),
    .first_product      (first_product),
    .second_product     (second_product),
    .last_window        (last_window),
    .last_length        (last_length)
  );

  // Control
  logic                 clear;
  logic                 pass_init;
  logic                 decoder_2;
  logic                 prior_zero;
  logic                 decide;
  logic                 forward_load;
  logic                 forward_step;
  logic                 acquisition_load;
  logic                 acquisition_step;
  logic                 forward_active_1;
  logic                 acquisition_active_1;
  logic [SLOT_BITS-1:0] slot_3;
  logic                 forward_active_4;
  logic [SLOT_BITS-1:0] slot_4;
  logic                 forward_active_5;
  logic                 acquisition_active_5;
  logic                 acquisition_restart_5;
  logic                 acquisition_last_5;
  logic                 backward_active_5;
  logic                 load_acquisition_5;
  logic                 load_start_5;
  logic                 capture_start_6;
  logic                 seed_6;
  logic                 swap_5;
  logic                 rotate_5;
  logic [SLOT_BITS-1:0] slot_5;
  logic                 write_load_7;
  logic                 write_step_7;
  logic                 write_active_8;

  plaice_decoder_control #(
    .WINDOW (WINDOW)
  ) u_control (
    .clk                  (clk),
    .rst_n                (rst_n),
    .start                (start),
    .couples              (couples),
    .last_window          (last_window),
    .last_length          (last_length),
    .busy                 (busy),
    .done                 (done),
    .clear                (clear),
    .pass_init            (pass_init),
    .decoder_2            (decoder_2),
    .prior_zero           (prior_zero),
    .decide               (decide),
    .forward_load         (forward_load),
    .forward_step         (forward_step),
    .acquisition_load     (acquisition_load),
    .acquisition_step     (acquisition_step),
    .forward_active_1     (forward_active_1),
    .acquisition_active_1 (acquisition_active_1),
    .slot_3               (slot_3),
    .forward_active_4     (forward_active_4),
    .slot_4               (slot_4),
    .forward_active_5     (forward_active_5),
    .acquisition_active_5  (acquisition_active_5),
    .acquisition_restart_5 (acquisition_restart_5),
    .acquisition_last_5    (acquisition_last_5),
    .backward_active_5    (backward_active_5),
    .load_acquisition_5   (load_acquisition_5),
    .load_start_5         (load_start_5),
    .capture_start_6      (capture_start_6),
    .seed_6               (seed_6),
    .swap_5               (swap_5),
    .rotate_5             (rotate_5),
    .slot_5               (slot_5),
    .write_load_7         (write_load_7),
    .write_step_7         (write_step_7),
    .write_active_8       (write_active_8)
  );

  // Address streams
  logic [9:0] forward_position;
  logic [9:0] forward_couple;
  logic [9:0] acquisition_top;
  logic [9:0] acquisition_top_product;
  logic [9:0] acquisition_position;
  logic [9:0] acquisition_position_next;
  logic [9:0] acquisition_couple;
  logic [9:0] write_top;
  logic [9:0] write_top_product;
  logic [9:0] write_position;
  logic [9:0] write_couple;

  plaice_interleaver #(
    .DESCENDING (1'b0)
  ) u_forward_stream (
    .clk           (clk),
    .rst_n         (rst_n),
    .interleave    (decoder_2),
    .load          (forward_load),
    .step          (forward_step),
    .load_position (10'd0),
    .load_product  (10'd0),
    .stride        (stride),
    .stride_wrap   (stride_wrap),
    .offset        (offset),
    .offset_wrap   (offset_wrap),
    .position      (forward_position),
    .position_next (),
    .couple        (forward_couple)
  );

  plaice_window_tracker #(
    .WINDOW (WINDOW)
  ) u_acquisition_windows (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .init               (pass_init),
    .init_position      (10'(2 * WINDOW - 1)),
    .init_product       (second_product),
    .advance            (acquisition_load),
    .couples            (couples),
    .stride_wrap        (stride_wrap),
    .window_stride      (window_stride),
    .window_stride_wrap (window_stride_wrap),
    .position           (acquisition_top),
    .product            (acquisition_top_product)
  );

  plaice_interleaver #(
    .DESCENDING (1'b1)
  ) u_acquisition_stream (
    .clk           (clk),
    .rst_n         (rst_n),
    .interleave    (decoder_2),
    .load          (acquisition_load),
    .step          (acquisition_step),
    .load_position (acquisition_top),
    .load_product  (acquisition_top_product),
    .stride        (stride),
    .stride_wrap   (stride_wrap),
    .offset        (offset),
    .offset_wrap   (offset_wrap),
    .position      (acquisition_position),
    .position_next (acquisition_position_next),
    .couple        (acquisition_couple)
  );

  plaice_window_tracker #(
    .WINDOW (WINDOW)
  ) u_write_windows (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .init               (pass_init),
    .init_position      (10'(WINDOW - 1)),
    .init_product       (first_product),
    .advance            (write_load_7),
    .couples            (couples),
    .stride_wrap        (stride_wrap),
    .window_stride      (window_stride),
    .window_stride_wrap (window_stride_wrap),
    .position           (write_top),
    .product            (write_top_product)
  );

  plaice_interleaver #(
    .DESCENDING (1'b1)
  ) u_write_stream (
    .clk           (clk),
    .rst_n         (rst_n),
    .interleave    (decoder_2),
    .load          (write_load_7),
    .step          (write_step_7),
    .load_position (write_top),
    .load_product  (write_top_product),
    .stride        (stride),
    .stride_wrap   (stride_wrap),
    .offset        (offset),
    .offset_wrap   (offset_wrap),
    .position      (write_position),
    .position_next (),
    .couple        (write_couple)
  );

  // LLR buffer fetches: forward on odd ticks, acquisition one cycle early on even ticks
  logic acquisition_fetch;
  logic forward_fetch;
  assign acquisition_fetch = (acquisition_load || acquisition_step) && acquisition_position_next[0];
  assign forward_fetch = forward_active_1 && !forward_position[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_en <= 1'b0;
      llr_addr <= '0;
    end else begin
      llr_en <= acquisition_fetch || forward_fetch;
      if (acquisition_fetch) begin
        llr_addr <= acquisition_position_next[9:1];
      end else if (forward_fetch) begin
        llr_addr <= forward_position[9:1];
      end
    end
  end

  // Bank reads, forward and acquisition always on opposite banks
  logic forward_even_read;
  logic forward_odd_read;
  logic acquisition_even_read;
  logic acquisition_odd_read;
  assign forward_even_read = forward_active_1 && !forward_couple[0];
  assign forward_odd_read = forward_active_1 && forward_couple[0];
  assign acquisition_even_read = acquisition_active_1 && !acquisition_couple[0];
  assign acquisition_odd_read = acquisition_active_1 && acquisition_couple[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_rd_en <= 1'b0;
      even_rd_addr <= '0;
      odd_rd_en <= 1'b0;
      odd_rd_addr <= '0;
    end else begin
      even_rd_en <= !prior_zero && (forward_even_read || acquisition_even_read);
      odd_rd_en <= !prior_zero && (forward_odd_read || acquisition_odd_read);
      even_rd_addr <= forward_even_read ? forward_couple[9:1] : acquisition_couple[9:1];
      odd_rd_addr <= forward_odd_read ? forward_couple[9:1] : acquisition_couple[9:1];
    end
  end

  // Stream details from the read stage to the branch stage
  logic [2:0] forward_odd_bank;
  logic [2:0] forward_even_position;
  logic [2:0] acquisition_odd_bank;
  logic [2:0] acquisition_even_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_odd_bank <= '0;
      forward_even_position <= '0;
      acquisition_odd_bank <= '0;
      acquisition_even_position <= '0;
    end else begin
      forward_odd_bank <= {forward_odd_bank[1:0], forward_couple[0]};
      forward_even_position <= {forward_even_position[1:0], !forward_position[0]};
      acquisition_odd_bank <= {acquisition_odd_bank[1:0], acquisition_couple[0]};
      acquisition_even_position <= {acquisition_even_position[1:0], !acquisition_position[0]};
    end
  end

  // Local copies of the pass controls for the LLR and prior selects, so that the
  // pass counter's flops keep a small load. Each copy lags by a cycle, which is
  // harmless because no stream reads data within three cycles of a pass start.
  logic second_fields;
  logic forward_exchange;
  logic acquisition_exchange;
  logic prior_off;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_fields <= 1'b0;
      forward_exchange <= 1'b0;
      acquisition_exchange <= 1'b0;
      prior_off <= 1'b0;
    end else begin
      second_fields <= decoder_2;
      forward_exchange <= decoder_2 && forward_even_position[1];
      acquisition_exchange <= decoder_2 && acquisition_even_position[1];
      prior_off <= prior_zero;
    end
  end

  // LLR fields of a couple as {W, Y, B, A}; decoder 2 takes Y2, W2 and no systematic part
  function automatic logic [19:0] select_fields(input logic [29:0] couple, input logic second);
    return second ? {couple[29:20], 10'd0} : couple[19:0];
  endfunction

  // Read data shows for one cycle, since the two streams fetch in turn. The
  // forward stream takes the lower couple at once and the upper one held; the
  // acquisition stream, one cycle early, takes the upper held and the lower
  // held twice.
  logic [19:0] upper_hold;
  logic [19:0] lower_hold;
  logic [19:0] lower_delay;

  always_ff @(posedge clk) begin
    upper_hold <= select_fields(llr_rdata[59:30], second_fields);
    lower_hold <= select_fields(llr_rdata[29:0], second_fields);
    lower_delay <= lower_hold;
  end

  logic [19:0] forward_fields;
  logic [19:0] acquisition_fields;
  assign forward_fields = forward_even_position[2] ? select_fields(llr_rdata[29:0], second_fields) : upper_hold;
  assign acquisition_fields = acquisition_even_position[2] ? lower_delay : upper_hold;

  // Bank word as a-priori values; decoder 2 exchanges 1 and 2 at even positions
  function automatic logic [14:0] select_prior(input logic [14:0] word, input logic exchange, input logic zero);
    logic [14:0] prior;
    prior = exchange ? {word[14:10], word[4:0], word[9:5]} : word[14:0];
    return zero ? 15'd0 : prior;
  endfunction

  logic [14:0] forward_word;
  logic [14:0] acquisition_word;
  assign forward_word = forward_odd_bank[2] ? odd_rdata[14:0] : even_rdata[14:0];
  assign acquisition_word = acquisition_odd_bank[2] ? odd_rdata[14:0] : even_rdata[14:0];

  // Branch inputs {W, Y, prior 3, prior 2, prior 1, B, A}
  logic [INPUT_BITS-1:0] forward_inputs;
  logic [INPUT_BITS-1:0] acquisition_inputs;
  logic [INPUT_BITS-1:0] backward_inputs;
  assign forward_inputs = {forward_fields[19:10],
                           select_prior(forward_word, forward_exchange, prior_off),
                           forward_fields[9:0]};
  assign acquisition_inputs = {acquisition_fields[19:10],
                               select_prior(acquisition_word, acquisition_exchange, prior_off),
                               acquisition_fields[9:0]};

  plaice_window_buffer #(
    .WIDTH (INPUT_BITS),
    .DEPTH (WINDOW)
  ) u_input_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write          (forward_active_4),
    .slot           (slot_4),
    .write_data     (forward_inputs),
    .read_next_slot (slot_3),
    .read_data      (backward_inputs)
  );

  // Branch metrics, registered in front of the recursions
  logic [15:0][7:0] forward_metric;
  logic [15:0][7:0] acquisition_metric;
  logic [15:0][7:0] backward_metric;
  logic [15:0][7:0] forward_branch;
  logic [15:0][7:0] acquisition_branch;
  logic [15:0][7:0] backward_branch;
  logic [9:0]       backward_systematic;

  plaice_branch_metrics u_forward_metrics (
    .systematic_a (forward_inputs[4:0]),
    .systematic_b (forward_inputs[9:5]),
    .prior_1      (forward_inputs[14:10]),
    .prior_2      (forward_inputs[19:15]),
    .prior_3      (forward_inputs[24:20]),
    .parity_y     (forward_inputs[29:25]),
    .parity_w     (forward_inputs[34:30]),
    .metric       (forward_metric)
  );

  plaice_branch_metrics u_acquisition_metrics (
    .systematic_a (acquisition_inputs[4:0]),
    .systematic_b (acquisition_inputs[9:5]),
    .prior_1      (acquisition_inputs[14:10]),
    .prior_2      (acquisition_inputs[19:15]),
    .prior_3      (acquisition_inputs[24:20]),
    .parity_y     (acquisition_inputs[29:25]),
    .parity_w     (acquisition_inputs[34:30]),
    .metric       (acquisition_metric)
  );

  plaice_branch_metrics u_backward_metrics (
    .systematic_a (backward_inputs[4:0]),
    .systematic_b (backward_inputs[9:5]),
    .prior_1      (backward_inputs[14:10]),
    .prior_2      (backward_inputs[19:15]),
    .prior_3      (backward_inputs[24:20]),
    .parity_y     (backward_inputs[29:25]),
    .parity_w     (backward_inputs[34:30]),
    .metric       (backward_metric)
  );

  always_ff @(posedge clk) begin
    forward_branch <= forward_metric;
    acquisition_branch <= acquisition_metric;
    backward_branch <= backward_metric;
    backward_systematic <= backward_inputs[9:0];
  end

  // Forward recursion; the swap at the end of the frame parks this decoder's
  // final alpha and brings back the other decoder's. The copy carries the
  // buffer and parking loads, so the loop register drives only the adders.
  // The copy has its own clock gate because synthesis merges flops that share
  // clock and data, and it would keep one flop for both jobs.
  logic [7:0][10:0] forward_state;
  logic [7:0][10:0] forward_copy;
  logic [7:0][10:0] forward_update;
  logic [7:0][10:0] forward_parked;
  logic [7:0][10:0] forward_next;
  logic             forward_clk;
  logic             forward_copy_clk;
  logic             parked_clk;

  plaice_acs #(
    .BACKWARD (1'b0)
  ) u_forward_acs (
    .metric (forward_state),
    .branch (forward_branch),
    .update (forward_update)
  );

  assign forward_next = (swap_5 || clear) ? (forward_parked & {88{!clear}}) : forward_update;

  plaice_clock_gate u_forward_gate (
    .clk     (clk),
    .enable  (forward_active_5 || swap_5 || clear),
    .scan_en (scan_en),
    .gclk    (forward_clk)
  );

  plaice_clock_gate u_forward_copy_gate (
    .clk     (clk),
    .enable  (forward_active_5 || swap_5 || clear),
    .scan_en (scan_en),
    .gclk    (forward_copy_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_state <= forward_next;
  end

  always_ff @(posedge forward_copy_clk) begin
    forward_copy <= forward_next;
  end

  plaice_clock_gate u_parked_gate (
    .clk     (clk),
    .enable  (swap_5 || clear),
    .scan_en (scan_en),
    .gclk    (parked_clk)
  );

  always_ff @(posedge parked_clk) begin
    forward_parked <= forward_copy & {88{!clear}};
  end

  // Alpha of the window, read back by the backward stream one cycle ahead of
  // its use. The first couple of a window is still in the forward copy then,
  // because the forward stream wrote it into the same slot in that very cycle.
  logic [7:0][10:0] stored_alpha;
  logic [7:0][10:0] window_alpha;
  logic             alpha_bypass;

  plaice_window_buffer #(
    .WIDTH (88),
    .DEPTH (WINDOW)
  ) u_alpha_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write          (forward_active_5),
    .slot           (slot_5),
    .write_data     (forward_copy),
    .read_next_slot (slot_3),
    .read_data      (stored_alpha)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha_bypass <= 1'b0;
    end else begin
      alpha_bypass <= forward_active_4 && slot_4 == slot_3;
    end
  end

  always_ff @(posedge clk) begin
    window_alpha <= alpha_bypass ? forward_copy : stored_alpha;
  end

  // Beta at couple 0: this half-iteration's value and the previous one of each decoder
  logic [7:0][10:0] start_current;
  logic [7:0][10:0] start_this;
  logic [7:0][10:0] start_other;
  logic             start_current_clk;
  logic             start_clk;

  // Acquisition recursion, from zero or, over the last window, from B0. The
  // start value is loaded in the cycle before the window, so no select sits
  // in front of the adders.
  logic [7:0][10:0] acquisition_state;
  logic [7:0][10:0] acquisition_update;
  logic             acquisition_clk;

  plaice_acs #(
    .BACKWARD (1'b1)
  ) u_acquisition_acs (
    .metric (acquisition_state),
    .branch (acquisition_branch),
    .update (acquisition_update)
  );

  plaice_clock_gate u_acquisition_gate (
    .clk     (clk),
    .enable  (acquisition_active_5 || acquisition_restart_5),
    .scan_en (scan_en),
    .gclk    (acquisition_clk)
  );

  always_ff @(posedge acquisition_clk) begin
    acquisition_state <= acquisition_restart_5 ? (start_this & {88{acquisition_last_5}}) : acquisition_update;
  end

  // Backward recursion. At a window end the acquisition's result, or before the
  // last window this half-iteration's beta at couple 0, goes into the seed
  // register and the loop register is cleared, so the adders see the seed
  // through an OR for one cycle and no select sits in the loop. The seed is
  // cleared again after that cycle.
  logic [7:0][10:0] backward_state;
  logic [7:0][10:0] backward_seed;
  logic [7:0][10:0] backward_metric_in;
  logic [7:0][10:0] backward_update;
  logic             backward_restart;
  logic             backward_clk;
  logic             seed_clk;

  assign backward_restart = load_acquisition_5 || load_start_5;
  assign backward_metric_in = backward_state | backward_seed;

  plaice_acs #(
    .BACKWARD (1'b1)
  ) u_backward_acs (
    .metric (backward_metric_in),
    .branch (backward_branch),
    .update (backward_update)
  );

  plaice_clock_gate u_backward_gate (
    .clk     (clk),
    .enable  (backward_active_5 || backward_restart),
    .scan_en (scan_en),
    .gclk    (backward_clk)
  );

  always_ff @(posedge backward_clk) begin
    backward_state <= backward_update & {88{!backward_restart}};
  end

  plaice_clock_gate u_seed_gate (
    .clk     (clk),
    .enable  (backward_restart || seed_6),
    .scan_en (scan_en),
    .gclk    (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    if (load_acquisition_5) begin
      backward_seed <= acquisition_update;
    end else if (load_start_5) begin
      backward_seed <= start_current;
    end else begin
      backward_seed <= '0;
    end
  end

  // Beta for the symbol output, kept apart from the loop: the copy follows the
  // recursion, and in a window's first cycle the seed stands in for it
  logic [7:0][10:0] backward_copy;
  logic [7:0][10:0] backward_beta;
  logic             backward_copy_clk;

  plaice_clock_gate u_backward_copy_gate (
    .clk     (clk),
    .enable  (backward_active_5),
    .scan_en (scan_en),
    .gclk    (backward_copy_clk)
  );

  always_ff @(posedge backward_copy_clk) begin
    backward_copy <= backward_update;
  end

  assign backward_beta = seed_6 ? backward_seed : backward_copy;

  // Beta at couple 0 is still in the copy in the cycle after the first window ends
  plaice_clock_gate u_start_current_gate (
    .clk     (clk),
    .enable  (capture_start_6),
    .scan_en (scan_en),
    .gclk    (start_current_clk)
  );

  always_ff @(posedge start_current_clk) begin
    start_current <= backward_copy;
  end

  plaice_clock_gate u_start_gate (
    .clk     (clk),
    .enable  (rotate_5 || clear),
    .scan_en (scan_en),
    .gclk    (start_clk)
  );

  always_ff @(posedge start_clk) begin
    start_this <= start_other & {88{!clear}};
    start_other <= start_current & {88{!clear}};
  end

  // Extrinsic output and write-back
  logic [15:0] word;

  plaice_extrinsic u_extrinsic (
    .clk          (clk),
    .alpha        (window_alpha),
    .beta         (backward_beta),
    .branch       (backward_branch),
    .systematic_a (backward_systematic[4:0]),
    .systematic_b (backward_systematic[9:5]),
    .exchange     (decoder_2 && !write_position[0]),
    .decide       (decide),
    .word         (word)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_wr_en <= 1'b0;
      odd_wr_en <= 1'b0;
      even_wr_addr <= '0;
    end else begin
      even_wr_en <= write_active_8 && !write_couple[0];
      odd_wr_en <= write_active_8 && write_couple[0];
      even_wr_addr <= write_couple[9:1];
    end
  end

  assign odd_wr_addr = even_wr_addr;
  assign even_wr_data = word;
  assign odd_wr_data = word;

  // Schedule promises
  assert property (@(posedge clk) disable iff (!rst_n) !(acquisition_fetch && forward_fetch));
  assert property (@(posedge clk) disable iff (!rst_n) !(forward_even_read && acquisition_even_read));
  assert property (@(posedge clk) disable iff (!rst_n) !(forward_odd_read && acquisition_odd_read));

endmodule
