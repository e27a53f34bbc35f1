// March C- sequencer for one memory port through the macro's BIST pins.
// A run walks the six elements {up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0}
// with all-zero and all-one words, one operation a cycle, and compares each read two
// cycles later against the registered read data. The port's BIST_EN is raised and lowered
// only with the memory enable low in the cycles on both sides, and done rises one cycle
// after the last compare has reached the sticky fail flag.
module plaice_march #(
  parameter int WIDTH = 64,
  parameter int ADDR_WIDTH = 9
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic                  keep_fail,
  output logic                  bist_en,
  output logic                  mem_en,
  output logic                  mem_we,
  output logic [ADDR_WIDTH-1:0] mem_addr,
  output logic [WIDTH-1:0]      mem_wdata,
  input  logic [WIDTH-1:0]      rdata,
  output logic                  fail,
  output logic                  done
);

  typedef enum logic [2:0] {
    IDLE,
    OPEN,
    RUN,
    CLOSE,
    FLUSH,
    SETTLE
  } phase_t;

  phase_t                phase;
  logic [2:0]            element;
  logic                  second;
  logic                  data_bit;
  logic                  check_issue;
  logic                  check_return;
  logic                  expect_issue;
  logic                  expect_return;

  // Position in the march
  logic                  single_op;
  logic                  down;
  logic                  last_addr;
  logic                  step_addr;
  logic                  element_end;
  logic                  run_end;
  logic [2:0]            next_element;
  logic                  next_second;
  logic [ADDR_WIDTH-1:0] next_addr;

  assign single_op = (element == 3'd0) || (element == 3'd5);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign last_addr = down ? (mem_addr == '0) : (mem_addr == '1);
  assign step_addr = single_op || second;
  assign element_end = step_addr && last_addr;
  assign run_end = element_end && (element == 3'd5);
  assign next_element = element + {2'b00, element_end};

  always_comb begin
    next_second = 1'b0;
    next_addr = mem_addr;
    if (element_end) begin
      if ((next_element == 3'd3) || (next_element == 3'd4)) begin
        next_addr = '1;
      end else begin
        next_addr = '0;
      end
    end else if (step_addr) begin
      if (down) begin
        next_addr = mem_addr - 1'b1;
      end else begin
        next_addr = mem_addr + 1'b1;
      end
    end else begin
      next_second = 1'b1;
    end
  end

  // Operation of the next cycle
  // Reads expect the value the element before wrote, writes store its complement.
  logic next_we;
  logic next_data;

  always_comb begin
    case (next_element)
      3'd0: begin
        next_we = 1'b1;
        next_data = 1'b0;
      end
      3'd1,
      3'd3: begin
        next_we = next_second;
        next_data = next_second;
      end
      3'd2,
      3'd4: begin
        next_we = next_second;
        next_data = ~next_second;
      end
      default: begin
        next_we = 1'b0;
        next_data = 1'b0;
      end
    endcase
  end

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      bist_en <= 1'b0;
      mem_en <= 1'b0;
      mem_we <= 1'b0;
      mem_addr <= '0;
      element <= '0;
      second <= 1'b0;
      data_bit <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      phase <= OPEN;
      bist_en <= 1'b1;
      mem_en <= 1'b0;
      done <= 1'b0;
    end else begin
      case (phase)
        OPEN: begin
          phase <= RUN;
          mem_en <= 1'b1;
          mem_we <= 1'b1;
          mem_addr <= '0;
          element <= '0;
          second <= 1'b0;
          data_bit <= 1'b0;
        end
        RUN: begin
          if (run_end) begin
            phase <= CLOSE;
            mem_en <= 1'b0;
          end else begin
            mem_we <= next_we;
            mem_addr <= next_addr;
            element <= next_element;
            second <= next_second;
            data_bit <= next_data;
          end
        end
        CLOSE: begin
          phase <= FLUSH;
          bist_en <= 1'b0;
        end
        FLUSH: begin
          phase <= SETTLE;
        end
        SETTLE: begin
          phase <= IDLE;
          done <= 1'b1;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign mem_wdata = {WIDTH{data_bit}};

  // Compare pipeline
  // The wrapper registers the macro output, so a read issued in cycle c is checked in c + 2.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_issue <= 1'b0;
      check_return <= 1'b0;
      expect_issue <= 1'b0;
      expect_return <= 1'b0;
      fail <= 1'b0;
    end else begin
      check_issue <= mem_en && !mem_we;
      check_return <= check_issue;
      expect_issue <= data_bit;
      expect_return <= expect_issue;
      if (start && !keep_fail) begin
        fail <= 1'b0;
      end else if (check_return && (rdata != {WIDTH{expect_return}})) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
