// Stand-in for plaice_decoder in the engine unit bench: hard decisions from the signs of A and B.
// It reads the frame from the LLR buffer, writes u of couple i into bank (i mod 2) at i / 2
// through port B, reads every word back through port A and checks it, then pulses done.
module plaice_decoder #(
  parameter int WINDOW = 16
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

  function automatic int frame_words(input logic [3:0] index);
    case (index)
      4'd0: return 24;
      4'd1: return 32;
      4'd2: return 106;
      4'd3: return 110;
      4'd4: return 114;
      4'd5: return 212;
      4'd6: return 216;
      4'd7: return 220;
      4'd8: return 376;
      4'd9: return 424;
      4'd10: return 428;
      default: return 432;
    endcase
  endfunction

  int         words;
  int         count;
  int         phase;
  logic [1:0] issued [4];
  logic [8:0] issued_addr [4];
  logic [1:0] hard [1024];
  int         errors;

  function automatic logic [1:0] decide(input logic [29:0] couple);
    logic signed [4:0] a;
    logic signed [4:0] b;
    a = couple[4:0];
    b = couple[9:5];
    return {a > 0, b > 0};
  endfunction

  initial errors = 0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 0;
      busy <= 1'b0;
      done <= 1'b0;
      llr_en <= 1'b0;
      even_rd_en <= 1'b0;
      odd_rd_en <= 1'b0;
      even_wr_en <= 1'b0;
      odd_wr_en <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        issued[i] <= 2'd0;
      end
    end else begin
      done <= 1'b0;
      llr_en <= 1'b0;
      even_rd_en <= 1'b0;
      odd_rd_en <= 1'b0;
      even_wr_en <= 1'b0;
      odd_wr_en <= 1'b0;
      issued[0] <= 2'd0;
      for (int i = 1; i < 4; i++) begin
        issued[i] <= issued[i-1];
        issued_addr[i] <= issued_addr[i-1];
      end

      // read LLR words
      if (phase == 0 && start) begin
        words <= frame_words(size);
        count <= 0;
        phase <= 1;
        busy <= 1'b1;
      end
      if (phase == 1) begin
        if (count < words) begin
          llr_en <= 1'b1;
          llr_addr <= count[8:0];
          issued[0] <= 2'd1;
          issued_addr[0] <= count[8:0];
          count <= count + 1;
        end else if (issued[1] == 2'd0 && issued[2] == 2'd0 && issued[3] == 2'd0) begin
          phase <= 2;
          count <= 0;
        end
      end
      if (issued[2] == 2'd1) begin
        even_wr_en <= 1'b1;
        even_wr_addr <= issued_addr[2];
        even_wr_data <= {14'd0, decide(llr_rdata[29:0])};
        odd_wr_en <= 1'b1;
        odd_wr_addr <= issued_addr[2];
        odd_wr_data <= {14'd0, decide(llr_rdata[59:30])};
        hard[2 * issued_addr[2]] <= decide(llr_rdata[29:0]);
        hard[2 * issued_addr[2] + 1] <= decide(llr_rdata[59:30]);
      end

      // read back through port A
      if (phase == 2) begin
        if (count < words) begin
          even_rd_en <= 1'b1;
          even_rd_addr <= count[8:0];
          odd_rd_en <= 1'b1;
          odd_rd_addr <= count[8:0];
          issued[0] <= 2'd2;
          issued_addr[0] <= count[8:0];
          count <= count + 1;
        end else if (issued[1] == 2'd0 && issued[2] == 2'd0 && issued[3] == 2'd0) begin
          phase <= 3;
          count <= 0;
        end
      end
      if (issued[2] == 2'd2) begin
        if (even_rdata !== {14'd0, hard[2 * issued_addr[2]]} || odd_rdata !== {14'd0, hard[2 * issued_addr[2] + 1]}) begin
          errors <= errors + 1;
        end
      end

      // a few idle cycles, then done
      if (phase == 3) begin
        count <= count + 1;
        if (count == 5) begin
          done <= 1'b1;
          busy <= 1'b0;
          phase <= 0;
        end
      end
    end
  end

endmodule
