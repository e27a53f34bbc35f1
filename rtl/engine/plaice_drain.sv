// Drain of the hard decisions as 32-bit payload words.
// Each slot reads word 2b on port A and 2b + 1 on port B of both banks, which gives the
// four couples of payload byte b. Slots run through a three-stage pipeline (issue, macro
// access, registered data) and bytes past the frame length are padded with zero without a
// read. Only the last slot of a word can stall: it is issued once the output register is
// sure to be free when its data returns, so nothing in flight ever needs to be held.
module plaice_drain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [7:0]  length,
  output logic        bank_en,
  output logic [7:0]  bank_byte,
  input  logic [1:0]  even_a_hard,
  input  logic [1:0]  even_b_hard,
  input  logic [1:0]  odd_a_hard,
  input  logic [1:0]  odd_b_hard,
  output logic        dr_valid,
  output logic [31:0] dr_data,
  output logic        dr_last,
  input  logic        dr_ready,
  output logic        busy
);

  // Issue
  logic       issuing;
  logic [7:0] next_byte;
  logic [8:0] following;
  logic       word_end;
  logic       frame_end;
  logic       output_free;
  logic       completion_pending;
  logic       issue;

  assign following = {1'b0, next_byte} + 1'b1;
  assign word_end = next_byte[1:0] == 2'd3;
  assign frame_end = word_end && (following >= {1'b0, length});
  assign output_free = !dr_valid || dr_ready;
  assign issue = issuing && (!word_end || (!completion_pending && output_free));

  // The reset also opens the gates of flops that have one, so that they take their reset value at the
  // clock edges in reset even where the reset net never falls in simulation.

  // Issue position
  logic issue_clk;

  plaice_clock_gate u_issue_gate (
    .clk     (clk),
    .enable  (!rst_n || start || issue),
    .scan_en (scan_en),
    .gclk    (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      next_byte <= '0;
    end else if (start) begin
      issuing <= 1'b1;
      next_byte <= '0;
    end else begin
      issuing <= !frame_end;
      next_byte <= following[7:0];
    end
  end

  // Bank byte
  logic byte_clk;

  plaice_clock_gate u_byte_gate (
    .clk     (clk),
    .enable  (!rst_n || issue),
    .scan_en (scan_en),
    .gclk    (byte_clk)
  );

  always_ff @(posedge byte_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_byte <= '0;
    end else begin
      bank_byte <= next_byte;
    end
  end

  // Slot pipeline
  logic       access_valid;
  logic       access_pad;
  logic       access_word_end;
  logic       access_frame_end;
  logic       data_valid;
  logic       data_pad;
  logic       data_word_end;
  logic       data_frame_end;
  logic       return_valid;
  logic       return_pad;
  logic       return_word_end;
  logic       return_frame_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_en <= 1'b0;
      access_valid <= 1'b0;
      access_pad <= 1'b0;
      access_word_end <= 1'b0;
      access_frame_end <= 1'b0;
      data_valid <= 1'b0;
      data_pad <= 1'b0;
      data_word_end <= 1'b0;
      data_frame_end <= 1'b0;
      return_valid <= 1'b0;
      return_pad <= 1'b0;
      return_word_end <= 1'b0;
      return_frame_end <= 1'b0;
    end else begin
      bank_en <= issue && (next_byte < length);
      access_valid <= issue;
      access_pad <= next_byte >= length;
      access_word_end <= word_end;
      access_frame_end <= frame_end;
      data_valid <= access_valid;
      data_pad <= access_pad;
      data_word_end <= access_word_end;
      data_frame_end <= access_frame_end;
      return_valid <= data_valid;
      return_pad <= data_pad;
      return_word_end <= data_word_end;
      return_frame_end <= data_frame_end;
    end
  end

  assign completion_pending = (access_valid && access_word_end) ||
                              (data_valid && data_word_end) ||
                              (return_valid && return_word_end);

  // Byte assembly
  // Bit 7 is A of the first couple, which lies in the even bank at port A.
  logic [7:0]  byte_value;
  logic [23:0] assembly;
  logic        assembly_clk;

  assign byte_value = return_pad ? 8'h00 : {even_a_hard, odd_a_hard, even_b_hard, odd_b_hard};

  // Assembly shift
  plaice_clock_gate u_assembly_gate (
    .clk     (clk),
    .enable  (return_valid && !return_word_end),
    .scan_en (scan_en),
    .gclk    (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    assembly <= {assembly[15:0], byte_value};
  end

  // Output word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dr_valid <= 1'b0;
      dr_last <= 1'b0;
      busy <= 1'b0;
    end else begin
      if (return_valid && return_word_end) begin
        dr_valid <= 1'b1;
        dr_last <= return_frame_end;
      end else if (dr_ready) begin
        dr_valid <= 1'b0;
      end
      if (start) begin
        busy <= 1'b1;
      end else if (dr_valid && dr_ready && dr_last) begin
        busy <= 1'b0;
      end
    end
  end

  // Output data
  logic data_clk;

  plaice_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (return_valid && return_word_end),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    dr_data <= {assembly, byte_value};
  end

endmodule
