// Per-size constants of the permutation and the window schedule
module plaice_size_table #(
  parameter int WINDOW = 16
) (
  input  logic [3:0]      size,
  output logic [9:0]      couples,
  output logic [9:0]      stride,
  output logic [9:0]      stride_wrap,
  output logic [3:0][9:0] offset,
  output logic [3:0][9:0] offset_wrap,
  output logic [9:0]      window_stride,
  output logic [9:0]      window_stride_wrap,
  output logic [9:0]      first_product,
  output logic [9:0]      second_product,
  output logic [6:0]      last_window,
  output logic [4:0]      last_length
);

  localparam int SIZES = 12;
  localparam int COUPLES [SIZES] = '{48, 64, 212, 220, 228, 424, 432, 440, 752, 848, 856, 864};
  localparam int P0 [SIZES] = '{11, 7, 13, 23, 17, 11, 13, 13, 19, 19, 19, 19};
  localparam int P1 [SIZES] = '{24, 34, 106, 112, 116, 6, 0, 10, 376, 2, 428, 2};
  localparam int P2 [SIZES] = '{0, 32, 108, 4, 72, 8, 4, 4, 224, 16, 224, 16};
  localparam int P3 [SIZES] = '{24, 2, 2, 116, 188, 2, 8, 2, 600, 6, 652, 6};

  // Offsets hold (P + 1) mod N, so the couple is one compare-subtract away
  always_comb begin
    couples = '0;
    stride = '0;
    stride_wrap = '0;
    offset = '0;
    offset_wrap = '0;
    window_stride = '0;
    window_stride_wrap = '0;
    first_product = '0;
    second_product = '0;
    last_window = '0;
    last_length = '0;
    for (int k = 0; k < SIZES; k++) begin
      if (size == 4'(k)) begin
        couples = 10'(COUPLES[k]);
        stride = 10'(P0[k]);
        stride_wrap = 10'(COUPLES[k] - P0[k]);
        offset[0] = 10'(1 % COUPLES[k]);
        offset[1] = 10'((COUPLES[k] / 2 + P1[k] + 1) % COUPLES[k]);
        offset[2] = 10'((P2[k] + 1) % COUPLES[k]);
        offset[3] = 10'((COUPLES[k] / 2 + P3[k] + 1) % COUPLES[k]);
        for (int q = 0; q < 4; q++) begin
          offset_wrap[q] = 10'(COUPLES[k]) - offset[q];
        end
        window_stride = 10'((P0[k] * WINDOW) % COUPLES[k]);
        window_stride_wrap = 10'(COUPLES[k] - (P0[k] * WINDOW) % COUPLES[k]);
        first_product = 10'((P0[k] * (WINDOW - 1)) % COUPLES[k]);
        second_product = 10'((P0[k] * (2 * WINDOW - 1)) % COUPLES[k]);
        last_window = 7'((COUPLES[k] + WINDOW - 1) / WINDOW - 1);
        last_length = 5'(COUPLES[k] - ((COUPLES[k] + WINDOW - 1) / WINDOW - 1) * WINDOW);
      end
    end
  end

endmodule
