// Frame-handling stand-in for the control bench.
// Ingress words drive the counter events and frames_in_flight, and a free-running LFSR
// keeps every SRAM port busy so that BIST entry and exit meet live traffic.
module plaice_frames (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [63:0]  in_data,
  output logic         in_ready,
  output logic         out_valid,
  output logic [31:0]  out_data,
  output logic         out_last,
  input  logic         out_ready,
  output logic [3:0]   ld_start,
  output logic [15:0]  ld_size,
  output logic [19:0]  ld_tag,
  output logic [3:0]   ld_valid,
  output logic [255:0] ld_data,
  input  logic [3:0]   ld_ready,
  input  logic [3:0]   dr_valid,
  input  logic [127:0] dr_data,
  input  logic [3:0]   dr_last,
  input  logic [19:0]  dr_tag,
  output logic [3:0]   dr_ready,
  output logic [3:0]   queue_en,
  output logic [3:0]   queue_we,
  output logic [35:0]  queue_addr,
  output logic [255:0] queue_wdata,
  input  logic [255:0] queue_rdata,
  output logic         seq_en,
  output logic         seq_we,
  output logic [8:0]   seq_addr,
  output logic [15:0]  seq_wdata,
  output logic [15:0]  seq_mask,
  input  logic [15:0]  seq_rdata,
  output logic         reorder_en,
  output logic         reorder_we,
  output logic [8:0]   reorder_addr,
  output logic [31:0]  reorder_wdata,
  input  logic [31:0]  reorder_rdata,
  input  logic         admit_enable,
  input  logic [15:0]  timeout,
  input  logic         stop,
  output logic         out_idle,
  output logic         event_admitted,
  output logic         event_released,
  output logic         event_drop_format,
  output logic         event_drop_late,
  output logic         event_drop_duplicate,
  output logic         event_gap,
  output logic         event_drop_word,
  output logic         decode_valid,
  output logic [15:0]  decode_cycles,
  output logic [3:0]   engine_busy,
  output logic [5:0]   frames_admitted,
  output logic         seq_ready,
  output logic [5:0]   frames_in_flight
);

  logic [31:0] lfsr;
  logic        take;
  logic [15:0] abort_count;

  assign take = in_valid & in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr <= 32'hACE1_2345;
      in_ready <= 1'b0;
      out_valid <= 1'b0;
      out_data <= '0;
      out_last <= 1'b0;
      abort_count <= '0;
      event_admitted <= 1'b0;
      event_released <= 1'b0;
      event_drop_format <= 1'b0;
      event_drop_late <= 1'b0;
      event_drop_duplicate <= 1'b0;
      event_gap <= 1'b0;
      event_drop_word <= 1'b0;
      decode_valid <= 1'b0;
      decode_cycles <= '0;
      frames_in_flight <= '0;
      queue_en <= '0;
      queue_we <= '0;
      seq_en <= 1'b0;
      seq_we <= 1'b0;
      reorder_en <= 1'b0;
      reorder_we <= 1'b0;
    end else begin
      lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      in_ready <= 1'b1;

      // one abort word after reset, then idle
      if (abort_count == 0) begin
        out_valid <= 1'b1;
        out_data <= 32'h8000_0000;
        out_last <= 1'b1;
        abort_count <= 16'd1;
      end else if (out_valid && out_ready) begin
        out_valid <= 1'b0;
      end

      event_admitted <= take & in_data[0];
      event_released <= take & in_data[1];
      event_drop_format <= take & in_data[2];
      event_drop_late <= take & in_data[3];
      event_drop_duplicate <= take & in_data[4];
      event_gap <= take & in_data[5];
      event_drop_word <= take & in_data[6];
      decode_valid <= take & in_data[7];
      decode_cycles <= in_data[31:16];
      if (take && in_data[8]) begin
        frames_in_flight <= in_data[37:32];
      end

      queue_en <= lfsr[3:0];
      queue_we <= lfsr[7:4];
      seq_en <= lfsr[8];
      seq_we <= lfsr[9];
      reorder_en <= lfsr[10];
      reorder_we <= lfsr[11];
    end
  end

  assign queue_addr = {4{lfsr[20:12]}};
  assign queue_wdata = {8{lfsr}};
  assign seq_addr = lfsr[28:20];
  assign seq_wdata = lfsr[15:0];
  assign seq_mask = lfsr[31:16];
  assign reorder_addr = lfsr[24:16];
  assign reorder_wdata = lfsr;

  assign ld_start = '0;
  assign ld_size = '0;
  assign ld_tag = '0;
  assign ld_valid = '0;
  assign ld_data = '0;
  assign dr_ready = '1;
  assign engine_busy = 4'hA;
  assign frames_admitted = frames_in_flight;
  assign seq_ready = rst_n;
  assign out_idle = !out_valid;

endmodule
