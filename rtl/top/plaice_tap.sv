// IEEE 1149.1 TAP with IDCODE, BYPASS, BIST control and status, and scan mode select.
// The instruction picks one 32-bit shift register cut to the selected length, and TDO
// leaves through a falling-edge flop. The instruction, run and test_mode load on the
// falling edge in Test-Logic-Reset, Update-IR and Update-DR, as the standard asks, so
// they act even when tck stops low in that state. The BIST fail flags come from the core domain
// and are only captured while the synchronized done flag is high, since they are
// stable from done to the end of the next run.
module plaice_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        run,
  output logic        test_mode,
  input  logic        bist_done,
  input  logic [17:0] bist_fail
);

  localparam logic [31:0] IDCODE_VALUE = 32'h17DC0001;

  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL   = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_SCAN_MODE   = 4'b0110;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic        done_sync;

  // State machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // BIST done from the core clock
  plaice_sync u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_done),
    .q     (done_sync)
  );

  // Data registers, least significant bit out first
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE:      dr_shift <= IDCODE_VALUE;
        IR_BIST_CTRL:   dr_shift[0] <= run;
        IR_BIST_STATUS: dr_shift[19:0] <= done_sync ? {bist_fail, 2'b01} : {18'b0, 2'b10};
        IR_SCAN_MODE:   dr_shift[0] <= test_mode;
        default:        dr_shift[0] <= 1'b0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE:      dr_shift <= {tdi, dr_shift[31:1]};
        IR_BIST_STATUS: dr_shift[19:0] <= {tdi, dr_shift[19:1]};
        default:        dr_shift[0] <= tdi;
      endcase
    end
  end

  // Run and scan mode
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      run <= 1'b0;
      test_mode <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      run <= 1'b0;
      test_mode <= 1'b0;
    end else if (state == UPDATE_DR) begin
      if (ir == IR_BIST_CTRL) begin
        run <= dr_shift[0];
      end
      if (ir == IR_SCAN_MODE) begin
        test_mode <= dr_shift[0];
      end
    end
  end

  // TDO on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
