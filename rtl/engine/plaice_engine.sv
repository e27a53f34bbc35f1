// Decoding engine partition: LLR buffer, even and odd extrinsic banks, load, decoder,
// drain and the memory BIST of its three macros. A granted frame is loaded, waits until
// the previous drain has ended, is decoded and then drained, and the next grant may come
// as soon as decoding has ended, so a load can overlap the drain before it.
module plaice_engine #(
  parameter int WINDOW = 12
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        bist_rst_n,
  input  logic        test_mode,
  input  logic        ld_start,
  input  logic [3:0]  ld_size,
  input  logic [4:0]  ld_tag,
  input  logic        ld_valid,
  input  logic [63:0] ld_data,
  output logic        ld_ready,
  output logic        dr_valid,
  output logic [31:0] dr_data,
  output logic        dr_last,
  output logic [4:0]  dr_tag,
  input  logic        dr_ready,
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out,
  input  logic        bist_start,
  output logic        bist_done,
  output logic [2:0]  bist_fail
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Frame length in bytes
  logic [7:0] ld_length;

  always_comb begin
    case (ld_size)
      4'd0: ld_length = 8'd12;
      4'd1: ld_length = 8'd16;
      4'd2: ld_length = 8'd53;
      4'd3: ld_length = 8'd55;
      4'd4: ld_length = 8'd57;
      4'd5: ld_length = 8'd106;
      4'd6: ld_length = 8'd108;
      4'd7: ld_length = 8'd110;
      4'd8: ld_length = 8'd188;
      4'd9: ld_length = 8'd212;
      4'd10: ld_length = 8'd214;
      default: ld_length = 8'd216;
    endcase
  end

  // Frame control
  logic       grant;
  logic       load_complete;
  logic       loaded;
  logic       decoding;
  logic       decode_start;
  logic       decode_done;
  logic       drain_busy;
  logic [3:0] frame_size;
  logic [4:0] frame_tag;
  logic [7:0] frame_length;
  logic [7:0] drain_length;

  assign grant = ld_start && ld_ready;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_ready <= 1'b1;
      loaded <= 1'b0;
      decoding <= 1'b0;
      decode_start <= 1'b0;
    end else begin
      if (grant) begin
        ld_ready <= 1'b0;
      end else if (decode_done) begin
        ld_ready <= 1'b1;
      end
      decode_start <= loaded && !decoding && !drain_busy;
      if (loaded && !decoding && !drain_busy) begin
        loaded <= 1'b0;
        decoding <= 1'b1;
      end else begin
        if (load_complete) begin
          loaded <= 1'b1;
        end
        if (decode_done) begin
          decoding <= 1'b0;
        end
      end
    end
  end

  // The reset also opens the gates of flops that have one, so that they take their reset value at the
  // clock edges in reset even where the reset net never falls in simulation.

  // Frame size, tag and length
  logic frame_clk;

  plaice_clock_gate u_frame_gate (
    .clk     (core_clk),
    .enable  (!rst_n || grant),
    .scan_en (scan_en),
    .gclk    (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_size <= '0;
      frame_tag <= '0;
      frame_length <= '0;
    end else begin
      frame_size <= ld_size;
      frame_tag <= ld_tag;
      frame_length <= ld_length;
    end
  end

  // Drain length and tag
  logic drain_clk;

  plaice_clock_gate u_drain_gate (
    .clk     (core_clk),
    .enable  (!rst_n || decode_done),
    .scan_en (scan_en),
    .gclk    (drain_clk)
  );

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_length <= '0;
      dr_tag <= '0;
    end else begin
      drain_length <= frame_length;
      dr_tag <= frame_tag;
    end
  end

  // Load
  logic        load_we;
  logic [8:0]  load_addr;
  logic [63:0] load_wdata;

  plaice_load u_load (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (grant),
    .length    (ld_length),
    .valid     (ld_valid),
    .data      (ld_data),
    .llr_we    (load_we),
    .llr_addr  (load_addr),
    .llr_wdata (load_wdata),
    .complete  (load_complete)
  );

  // Decoder
  logic        decoder_llr_en;
  logic [8:0]  decoder_llr_addr;
  logic [63:0] llr_rdata;
  logic        even_rd_en;
  logic [8:0]  even_rd_addr;
  logic        even_wr_en;
  logic [8:0]  even_wr_addr;
  logic [15:0] even_wr_data;
  logic        odd_rd_en;
  logic [8:0]  odd_rd_addr;
  logic        odd_wr_en;
  logic [8:0]  odd_wr_addr;
  logic [15:0] odd_wr_data;
  logic [15:0] even_a_rdata;
  logic [15:0] even_b_rdata;
  logic [15:0] odd_a_rdata;
  logic [15:0] odd_b_rdata;

  plaice_decoder #(
    .WINDOW (WINDOW)
  ) u_decoder (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (decode_start),
    .size         (frame_size),
    .llr_en       (decoder_llr_en),
    .llr_addr     (decoder_llr_addr),
    .llr_rdata    (llr_rdata),
    .even_rd_en   (even_rd_en),
    .even_rd_addr (even_rd_addr),
    .even_rdata   (even_a_rdata),
    .even_wr_en   (even_wr_en),
    .even_wr_addr (even_wr_addr),
    .even_wr_data (even_wr_data),
    .odd_rd_en    (odd_rd_en),
    .odd_rd_addr  (odd_rd_addr),
    .odd_rdata    (odd_a_rdata),
    .odd_wr_en    (odd_wr_en),
    .odd_wr_addr  (odd_wr_addr),
    .odd_wr_data  (odd_wr_data),
    .done         (decode_done),
    .busy         ()
  );

  // Drain
  logic       drain_en;
  logic [7:0] drain_byte;

  plaice_drain u_drain (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (decode_done),
    .length       (drain_length),
    .bank_en      (drain_en),
    .bank_byte    (drain_byte),
    .even_a_hard  (even_a_rdata[1:0]),
    .even_b_hard  (even_b_rdata[1:0]),
    .odd_a_hard   (odd_a_rdata[1:0]),
    .odd_b_hard   (odd_b_rdata[1:0]),
    .dr_valid     (dr_valid),
    .dr_data      (dr_data),
    .dr_last      (dr_last),
    .dr_ready     (dr_ready),
    .busy         (drain_busy)
  );

  // BIST
  // The top must hold rst_n low from the cycle of bist_start on, because BIST_EN rises in
  // the next cycle and the functional enables have to be low on both sides of that edge.
  logic        llr_bist_en;
  logic        llr_bist_men;
  logic        llr_bist_we;
  logic [8:0]  llr_bist_addr;
  logic [63:0] llr_bist_wdata;
  logic        even_bist_a_en;
  logic        even_bist_a_men;
  logic        even_bist_b_en;
  logic        even_bist_b_men;
  logic        even_bist_we;
  logic [8:0]  even_bist_addr;
  logic [15:0] even_bist_wdata;
  logic        odd_bist_a_en;
  logic        odd_bist_a_men;
  logic        odd_bist_b_en;
  logic        odd_bist_b_men;
  logic        odd_bist_we;
  logic [8:0]  odd_bist_addr;
  logic [15:0] odd_bist_wdata;

  plaice_engine_bist u_bist (
    .clk             (core_clk),
    .rst_n           (bist_rst_n),
    .start           (bist_start),
    .done            (bist_done),
    .fail            (bist_fail),
    .llr_bist_en     (llr_bist_en),
    .llr_bist_men    (llr_bist_men),
    .llr_bist_we     (llr_bist_we),
    .llr_bist_addr   (llr_bist_addr),
    .llr_bist_wdata  (llr_bist_wdata),
    .llr_rdata       (llr_rdata),
    .even_bist_a_en  (even_bist_a_en),
    .even_bist_a_men (even_bist_a_men),
    .even_bist_b_en  (even_bist_b_en),
    .even_bist_b_men (even_bist_b_men),
    .even_bist_we    (even_bist_we),
    .even_bist_addr  (even_bist_addr),
    .even_bist_wdata (even_bist_wdata),
    .even_a_rdata    (even_a_rdata),
    .even_b_rdata    (even_b_rdata),
    .odd_bist_a_en   (odd_bist_a_en),
    .odd_bist_a_men  (odd_bist_a_men),
    .odd_bist_b_en   (odd_bist_b_en),
    .odd_bist_b_men  (odd_bist_b_men),
    .odd_bist_we     (odd_bist_we),
    .odd_bist_addr   (odd_bist_addr),
    .odd_bist_wdata  (odd_bist_wdata),
    .odd_a_rdata     (odd_a_rdata),
    .odd_b_rdata     (odd_b_rdata)
  );

  // LLR buffer, port A
  // Load and decoder never overlap, so the load's write flop selects the address.
  logic       llr_en;
  logic [8:0] llr_addr;

  assign llr_en = load_we || decoder_llr_en;
  assign llr_addr = load_we ? load_addr : decoder_llr_addr;

  plaice_sram_512x64 u_llr (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .en         (llr_en),
    .we         (load_we),
    .addr       (llr_addr),
    .wdata      (load_wdata),
    .rdata      (llr_rdata),
    .bist_en    (llr_bist_en),
    .bist_men   (llr_bist_men),
    .bist_we    (llr_bist_we),
    .bist_addr  (llr_bist_addr),
    .bist_wdata (llr_bist_wdata)
  );

  // Extrinsic banks
  // Port A serves decoder reads and port B decoder writes, and the drain reads both ports
  // of both banks. Decoding and draining never overlap, so the drain's enable flop selects.
  logic       even_a_en;
  logic [8:0] even_a_addr;
  logic       even_b_en;
  logic [8:0] even_b_addr;
  logic       odd_a_en;
  logic [8:0] odd_a_addr;
  logic       odd_b_en;
  logic [8:0] odd_b_addr;

  assign even_a_en = even_rd_en || drain_en;
  assign even_a_addr = drain_en ? {drain_byte, 1'b0} : even_rd_addr;
  assign even_b_en = even_wr_en || drain_en;
  assign even_b_addr = drain_en ? {drain_byte, 1'b1} : even_wr_addr;
  assign odd_a_en = odd_rd_en || drain_en;
  assign odd_a_addr = drain_en ? {drain_byte, 1'b0} : odd_rd_addr;
  assign odd_b_en = odd_wr_en || drain_en;
  assign odd_b_addr = drain_en ? {drain_byte, 1'b1} : odd_wr_addr;

  plaice_sram_2p_512x16 u_even (
    .clk          (core_clk),
    .test_mode    (test_mode),
    .a_en         (even_a_en),
    .a_we         (1'b0),
    .a_addr       (even_a_addr),
    .a_wdata      ('0),
    .a_rdata      (even_a_rdata),
    .b_en         (even_b_en),
    .b_we         (even_wr_en),
    .b_addr       (even_b_addr),
    .b_wdata      (even_wr_data),
    .b_rdata      (even_b_rdata),
    .bist_a_en    (even_bist_a_en),
    .bist_a_men   (even_bist_a_men),
    .bist_a_we    (even_bist_we),
    .bist_a_addr  (even_bist_addr),
    .bist_a_wdata (even_bist_wdata),
    .bist_b_en    (even_bist_b_en),
    .bist_b_men   (even_bist_b_men),
    .bist_b_we    (even_bist_we),
    .bist_b_addr  (even_bist_addr),
    .bist_b_wdata (even_bist_wdata)
  );

  plaice_sram_2p_512x16 u_odd (
    .clk          (core_clk),
    .test_mode    (test_mode),
    .a_en         (odd_a_en),
    .a_we         (1'b0),
    .a_addr       (odd_a_addr),
    .a_wdata      ('0),
    .a_rdata      (odd_a_rdata),
    .b_en         (odd_b_en),
    .b_we         (odd_wr_en),
    .b_addr       (odd_b_addr),
    .b_wdata      (odd_wr_data),
    .b_rdata      (odd_b_rdata),
    .bist_a_en    (odd_bist_a_en),
    .bist_a_men   (odd_bist_a_men),
    .bist_a_we    (odd_bist_we),
    .bist_a_addr  (odd_bist_addr),
    .bist_a_wdata (odd_bist_wdata),
    .bist_b_en    (odd_bist_b_en),
    .bist_b_men   (odd_bist_b_men),
    .bist_b_we    (odd_bist_we),
    .bist_b_addr  (odd_bist_addr),
    .bist_b_wdata (odd_bist_wdata)
  );

endmodule
