// Iteration control and window schedule. A pass counter runs the sixteen
// half-iterations. Within a pass, tick n decides what ACS cycle n needs, and
// shift registers carry each decision to the stage that acts on it: the
// address generators at 0, the reads at 1, the branch metrics at 4, the
// recursions at 5, the backward start value at 6 and the write stream at 7
// and 8.
module plaice_decoder_control #(
  parameter int WINDOW = 16,
  localparam int SLOT_BITS = $clog2(WINDOW)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic [9:0]           couples,
  input  logic [6:0]           last_window,
  input  logic [4:0]           last_length,
  output logic                 busy,
  output logic                 done,
  output logic                 clear,
  output logic                 pass_init,
  output logic                 decoder_2,
  output logic                 prior_zero,
  output logic                 decide,
  output logic                 forward_load,
  output logic                 forward_step,
  output logic                 acquisition_load,
  output logic                 acquisition_step,
  output logic                 forward_active_1,
  output logic                 acquisition_active_1,
  output logic [SLOT_BITS-1:0] slot_3,
  output logic                 forward_active_4,
  output logic [SLOT_BITS-1:0] slot_4,
  output logic                 forward_active_5,
  output logic                 acquisition_active_5,
  output logic                 acquisition_restart_5,
  output logic                 acquisition_last_5,
  output logic                 backward_active_5,
  output logic                 load_acquisition_5,
  output logic                 load_start_5,
  output logic                 capture_start_6,
  output logic                 seed_6,
  output logic                 swap_5,
  output logic                 rotate_5,
  output logic [SLOT_BITS-1:0] slot_5,
  output logic                 write_load_7,
  output logic                 write_step_7,
  output logic                 write_active_8
);

  typedef enum logic [1:0] {
    IDLE,
    PREPARE,
    RUN,
    FINISH
  } state_t;

  state_t      state;
  logic [10:0] tick;
  logic [6:0]  period;
  logic [4:0]  offset;
  logic [3:0]  pass;
  logic        running;
  logic        pass_end;

  assign running = state == RUN;
  assign pass_end = running && tick == 11'({1'b0, couples} + 11'(WINDOW + 7));

  // Pass and tick counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pass <= '0;
      tick <= '0;
      period <= '0;
      offset <= '0;
      done <= 1'b0;
    end else begin
      done <= state == FINISH;
      case (state)
        IDLE: begin
          if (start) begin
            state <= PREPARE;
            pass <= '0;
          end
        end
        PREPARE: begin
          state <= RUN;
          tick <= '0;
          period <= '0;
          offset <= '0;
        end
        RUN: begin
          if (pass_end) begin
            tick <= '0;
            period <= '0;
            offset <= '0;
            if (pass == 4'd15) begin
              state <= FINISH;
            end else begin
              pass <= pass + 4'd1;
            end
          end else begin
            tick <= tick + 11'd1;
            if (offset == 5'(WINDOW - 1)) begin
              offset <= '0;
              period <= period + 7'd1;
            end else begin
              offset <= offset + 5'd1;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;
  assign clear = state == PREPARE;
  assign pass_init = clear || pass_end;
  assign decoder_2 = pass[0];
  assign prior_zero = pass == 4'd0;
  assign decide = pass == 4'd15;

  // Schedule of ACS cycle n = tick
  logic       final_period;
  logic       next_last;
  logic [4:0] acquisition_begin;
  logic       window_end;
  logic       forward_active;
  logic       acquisition_active;
  logic       acquisition_first;
  logic       backward_active;
  logic       backward_first;
  logic       load_acquisition;
  logic       load_start;
  logic       capture_start;
  logic       swap;
  logic       rotate;
  logic [SLOT_BITS-1:0] slot;

  assign final_period = period == last_window + 7'd1;
  assign next_last = period + 7'd1 == last_window;
  assign acquisition_begin = next_last ? 5'(WINDOW) - last_length : 5'd0;
  assign window_end = offset == 5'(WINDOW - 1);

  assign forward_active = running && tick < {1'b0, couples};
  assign acquisition_active = running && period < last_window && offset >= acquisition_begin;
  assign acquisition_first = acquisition_active && offset == acquisition_begin;
  assign backward_active = running && period != 7'd0
                           && (period <= last_window || (final_period && offset < last_length));
  assign backward_first = backward_active && offset == 5'd0;
  assign load_acquisition = running && window_end && period < last_window;
  // With two windows the recursion itself delivers beta at couple 0
  assign load_start = running && window_end && period == last_window && period != 7'd1;
  assign capture_start = running && window_end && period == 7'd1;
  assign swap = running && tick == {1'b0, couples};
  assign rotate = running && tick == 11'({1'b0, couples} + 11'(WINDOW));

  // Slots alternate direction by period, so the reader meets the writer in the same slot.
  // The final period reads the short last window from where it was written.
  always_comb begin
    if (period[0]) begin
      slot = SLOT_BITS'((final_period ? last_length - 5'd1 : 5'(WINDOW - 1)) - offset);
    end else begin
      slot = SLOT_BITS'((final_period ? 5'(WINDOW) - last_length : 5'd0) + offset);
    end
  end

  assign forward_load = forward_active && tick == 11'd0;
  assign forward_step = forward_active && tick != 11'd0;
  assign acquisition_load = acquisition_first;
  assign acquisition_step = acquisition_active && !acquisition_first;

  // Stage delays
  logic [4:0]           forward_delay;
  logic [4:0]           acquisition_delay;
  logic [3:0]           first_delay;
  logic [3:0]           last_delay;
  logic [7:0]           backward_delay;
  logic [6:0]           backward_first_delay;
  logic [4:0]           load_acquisition_delay;
  logic [4:0]           load_start_delay;
  logic                 seed_delay;
  logic [5:0]           capture_delay;
  logic [4:0]           swap_delay;
  logic [4:0]           rotate_delay;
  logic [SLOT_BITS-1:0] slot_delay [5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_delay <= '0;
      acquisition_delay <= '0;
      first_delay <= '0;
      last_delay <= '0;
      backward_delay <= '0;
      backward_first_delay <= '0;
      load_acquisition_delay <= '0;
      load_start_delay <= '0;
      seed_delay <= '0;
      capture_delay <= '0;
      swap_delay <= '0;
      rotate_delay <= '0;
      for (int k = 0; k < 5; k++) begin
        slot_delay[k] <= '0;
      end
    end else begin
      forward_delay <= {forward_delay[3:0], forward_active};
      acquisition_delay <= {acquisition_delay[3:0], acquisition_active};
      first_delay <= {first_delay[2:0], acquisition_first};
      last_delay <= {last_delay[2:0], acquisition_first && next_last};
      backward_delay <= {backward_delay[6:0], backward_active};
      backward_first_delay <= {backward_first_delay[5:0], backward_first};
      load_acquisition_delay <= {load_acquisition_delay[3:0], load_acquisition};
      load_start_delay <= {load_start_delay[3:0], load_start};
      seed_delay <= load_acquisition_delay[4] || load_start_delay[4];
      capture_delay <= {capture_delay[4:0], capture_start};
      swap_delay <= {swap_delay[3:0], swap};
      rotate_delay <= {rotate_delay[3:0], rotate};
      slot_delay[0] <= slot;
      for (int k = 1; k < 5; k++) begin
        slot_delay[k] <= slot_delay[k - 1];
      end
    end
  end

  assign forward_active_1 = forward_delay[0];
  assign acquisition_active_1 = acquisition_delay[0];
  assign slot_3 = slot_delay[2];
  assign forward_active_4 = forward_delay[3];
  assign slot_4 = slot_delay[3];
  assign forward_active_5 = forward_delay[4];
  assign acquisition_active_5 = acquisition_delay[4];
  // Start values go in one cycle ahead of the acquisition window
  assign acquisition_restart_5 = first_delay[3];
  assign acquisition_last_5 = last_delay[3];
  assign backward_active_5 = backward_delay[4];
  assign load_acquisition_5 = load_acquisition_delay[4];
  assign load_start_5 = load_start_delay[4];
  assign capture_start_6 = capture_delay[5];
  assign seed_6 = seed_delay;
  assign swap_5 = swap_delay[4];
  assign rotate_5 = rotate_delay[4];
  assign slot_5 = slot_delay[4];
  assign write_load_7 = backward_first_delay[6];
  assign write_step_7 = backward_delay[6] && !backward_first_delay[6];
  assign write_active_8 = backward_delay[7];

endmodule
