// Ingress framing: descriptor search, format check and the hand-shake with admission.
// The pin words pass a skid buffer, and the port may take only the words that we have
// granted: one word looked at while held at the pin (a descriptor once admission has
// decided it, or an unmarked or illegal word), then the 2 x L words after a descriptor.
// The count of granted words and the events follow the port's transfers a cycle late,
// from a flop, so that in_valid reaches no deeper logic.
module plaice_ingress
  import plaice_frames_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_marker,
  input  logic [27:0] in_fields,
  output logic        in_ready,

  // port side of the skid buffer
  input  logic        port_held,
  input  logic        port_taken,
  output logic        port_allow,
  output logic        port_allow_after,

  input  logic        seq_ready,

  // descriptor under admission
  output logic        desc_valid,
  output logic [8:0]  desc_terminal,
  output logic [7:0]  desc_sequence,
  output logic [3:0]  desc_size,
  output logic [2:0]  desc_rate,

  // decision from the reassembly controller
  input  logic        decide_valid,
  input  logic [1:0]  decide_kind,
  input  logic [1:0]  decide_bank,

  // data words of an admitted frame
  output logic        write_valid,
  output logic        write_last,
  input  logic [3:0]  read_soon,
  output logic        take_pending,

  output logic        event_admitted,
  output logic        event_drop_format,
  output logic        event_drop_late,
  output logic        event_drop_duplicate,
  output logic        event_drop_word
);

  localparam logic [1:0] KIND_ADMIT = 2'd0;
  localparam logic [1:0] KIND_DUPLICATE = 2'd1;
  localparam logic [1:0] KIND_LATE = 2'd2;

  typedef enum logic [2:0] {
    DUE,
    TAKE_WORD,
    TAKE_ILLEGAL,
    ADMISSION,
    TAKE_DESCRIPTOR,
    DATA,
    DISCARD
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic        ready_next;
  logic        transfer;
  logic [1:0]  kind_q;
  logic [1:0]  bank_q;
  logic [8:0]  left_q;
  logic [4:0]  length_size;
  logic        legal;
  logic [8:0]  grant_q;
  logic        grant_load;
  logic [8:0]  grant_words;
  logic        descriptor_q;

  assign transfer = in_valid && in_ready;
  assign length_size = size_of_length(in_fields[24:17]);
  assign legal = !length_size[4] && in_fields[27:25] != 3'd7;

  always_comb begin
    state_next = state_q;
    case (state_q)
      DUE: begin
        if (port_held && seq_ready) begin
          if (!in_marker) begin
            state_next = TAKE_WORD;
          end else if (!legal) begin
            state_next = TAKE_ILLEGAL;
          end else begin
            state_next = ADMISSION;
          end
        end
      end
      TAKE_WORD, TAKE_ILLEGAL: begin
        if (transfer) begin
          state_next = DUE;
        end
      end
      ADMISSION: begin
        if (decide_valid && decide_kind != 2'd3) begin
          state_next = TAKE_DESCRIPTOR;
        end
      end
      TAKE_DESCRIPTOR: begin
        if (transfer) begin
          state_next = (kind_q == KIND_ADMIT) ? DATA : DISCARD;
        end
      end
      DATA, DISCARD: begin
        if (transfer && left_q == 9'd1) begin
          state_next = DUE;
        end
      end
      default: begin
        state_next = DUE;
      end
    endcase
  end

  // An admitted word in cycle t is written in t + 1, where a load read of its bank would win
  always_comb begin
    case (state_next)
      TAKE_WORD, TAKE_ILLEGAL, TAKE_DESCRIPTOR, DISCARD: ready_next = 1'b1;
      DATA: ready_next = !read_soon[bank_q];
      default: ready_next = 1'b0;
    endcase
  end

  // Words the port may still take
  always_comb begin
    grant_load = 1'b0;
    grant_words = 9'd1;
    if (state_q == DUE && (state_next == TAKE_WORD || state_next == TAKE_ILLEGAL)) begin
      grant_load = 1'b1;
    end
    if (state_q == ADMISSION && state_next == TAKE_DESCRIPTOR) begin
      grant_load = 1'b1;
      grant_words = words_of_size(desc_size) + 9'd1;
    end
  end

  // A transfer in the last cycle is not yet in the count
  assign port_allow = grant_load || (port_taken ? grant_q > 9'd1 : grant_q != 9'd0);
  assign port_allow_after = port_taken ? grant_q > 9'd2 : grant_q > 9'd1;

  // The reset also opens each gate in front of flops with a reset, so that they still take
  // their reset value at the clock edges in reset, even where the reset net never falls in
  // simulation.

  // granted words
  logic grant_clk;

  plaice_clock_gate u_grant_gate (
    .clk     (clk),
    .enable  (!rst_n || grant_load || port_taken),
    .scan_en (scan_en),
    .gclk    (grant_clk)
  );

  always_ff @(posedge grant_clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_q <= '0;
      descriptor_q <= 1'b0;
    end else if (grant_load) begin
      grant_q <= grant_words;
      descriptor_q <= state_next == TAKE_DESCRIPTOR;
    end else begin
      grant_q <= grant_q - 9'd1;
      descriptor_q <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= DUE;
      in_ready <= 1'b0;
      kind_q <= '0;
      bank_q <= '0;
    end else begin
      state_q <= state_next;
      in_ready <= ready_next;
      if (state_q == ADMISSION && decide_valid) begin
        kind_q <= decide_kind;
        bank_q <= decide_bank;
      end
    end
  end

  // descriptor fields
  logic descriptor_clk;

  plaice_clock_gate u_descriptor_gate (
    .clk     (clk),
    .enable  (!rst_n || (state_q == DUE && state_next == ADMISSION)),
    .scan_en (scan_en),
    .gclk    (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_terminal <= '0;
      desc_sequence <= '0;
      desc_size <= '0;
      desc_rate <= '0;
    end else begin
      desc_terminal <= in_fields[8:0];
      desc_sequence <= in_fields[16:9];
      desc_size <= length_size[3:0];
      desc_rate <= in_fields[27:25];
    end
  end

  // data words left
  logic left_clk;

  plaice_clock_gate u_left_gate (
    .clk     (clk),
    .enable  (!rst_n || state_q == TAKE_DESCRIPTOR || transfer),
    .scan_en (scan_en),
    .gclk    (left_clk)
  );

  always_ff @(posedge left_clk or negedge rst_n) begin
    if (!rst_n) begin
      left_q <= '0;
    end else if (state_q == TAKE_DESCRIPTOR) begin
      left_q <= words_of_size(desc_size);
    end else begin
      left_q <= left_q - 9'd1;
    end
  end

  assign desc_valid = state_q == ADMISSION;
  assign write_valid = state_q == DATA && transfer;
  assign write_last = left_q == 9'd1;

  // An admitted descriptor that the port has not taken yet, kept out of the BIST drop count
  assign take_pending = descriptor_q && !port_taken && kind_q == KIND_ADMIT;

  // Events, one per word or descriptor taken at the pin. They are decoded from the taken
  // flop rather than registered again, so a word taken just before a BIST hold still
  // reaches its counter.
  assign event_admitted = port_taken && descriptor_q && kind_q == KIND_ADMIT;
  assign event_drop_format = port_taken && state_q == TAKE_ILLEGAL;
  assign event_drop_late = port_taken && descriptor_q && kind_q == KIND_LATE;
  assign event_drop_duplicate = port_taken && descriptor_q && kind_q == KIND_DUPLICATE;
  assign event_drop_word = port_taken && state_q == TAKE_WORD;

endmodule
