// Engine stand-in: takes a grant and its load words, waits the decode time carried in
// bits 31:0 of load word 0, then drains ceil(L / 4) words, word w being the XOR of the
// two halves of load word w. The next frame may load while the previous one drains.
module tb_engine #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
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
  output int          errors,
  output int          grants
);

  import plaice_frames_pkg::*;

  // frame being loaded or decoded
  logic        loading;
  int          load_need;
  int          load_count;
  logic [4:0]  load_tag;
  logic [3:0]  load_size;
  logic [63:0] load_words [432];
  int          start_cycle;
  int          cycle;
  logic        decoding;
  int          decode_left;

  // frame being drained
  logic        draining;
  logic [31:0] drain_words [64];
  int          drain_count;
  int          drain_index;
  int          drain_gap;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_ready <= 1'b1;
      loading <= 1'b0;
      decoding <= 1'b0;
      draining <= 1'b0;
      dr_valid <= 1'b0;
      dr_last <= 1'b0;
      cycle <= 0;
      load_count <= 0;
    end else begin
      cycle <= cycle + 1;

      if (ld_start) begin
        if (!ld_ready || loading || decoding) begin
          $display("ERROR engine %0d: grant while not ready", INDEX);
          errors <= errors + 1;
        end
        grants <= grants + 1;
        loading <= 1'b1;
        load_tag <= ld_tag;
        load_size <= ld_size;
        load_need <= int'(words_of_size(ld_size));
        load_count <= 0;
        start_cycle <= cycle;
        ld_ready <= 1'b0;
      end

      if (ld_valid) begin
        if (!loading || ld_start) begin
          $display("ERROR engine %0d: load word without a grant", INDEX);
          errors <= errors + 1;
        end else begin
          if (load_count == 0 && cycle - start_cycle > 4) begin
            $display("ERROR engine %0d: first load word %0d cycles after the grant", INDEX, cycle - start_cycle);
            errors <= errors + 1;
          end
          load_words[load_count] <= ld_data;
          load_count <= load_count + 1;
        end
      end

      // decoding starts once the load is complete and the previous drain has ended
      if (loading && !ld_start && load_count == load_need && !draining && !decoding) begin
        loading <= 1'b0;
        decoding <= 1'b1;
        decode_left <= int'(load_words[0][15:0]);
      end

      if (decoding) begin
        if (decode_left > 0) begin
          decode_left <= decode_left - 1;
        end else begin
          decoding <= 1'b0;
          ld_ready <= 1'b1;
          draining <= 1'b1;
          drain_count <= int'(payload_of_size(load_size));
          drain_index <= 0;
          drain_gap <= 0;
          for (int w = 0; w < 64; w++) begin
            drain_words[w] <= load_words[w][31:0] ^ load_words[w][63:32];
          end
          dr_tag <= load_tag;
        end
      end

      // one word every four cycles or slower, held until dr_ready
      if (draining) begin
        if (dr_valid) begin
          if (dr_ready) begin
            dr_valid <= 1'b0;
            drain_gap <= 3;
            if (dr_last) begin
              draining <= 1'b0;
              dr_last <= 1'b0;
            end
          end
        end else if (drain_gap > 0) begin
          drain_gap <= drain_gap - 1;
        end else begin
          dr_valid <= 1'b1;
          dr_data <= drain_words[drain_index];
          dr_last <= drain_index == drain_count - 1;
          drain_index <= drain_index + 1;
        end
      end
    end
  end

  initial begin
    errors = 0;
    grants = 0;
  end

endmodule
