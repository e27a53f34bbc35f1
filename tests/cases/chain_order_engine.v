// Engine chain for the scan description's own test: two flops behind a buffer
module plaice_engine (core_clk,
    scan_in,
    scan_out);
 input core_clk;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire first_q;
 wire second_q;
 wire chain_in;

 sg13g2_buf_1 in_buffer (.A(scan_in[0]),
    .X(chain_in));
 sg13g2_sdfrbpq_1 \u_decoder.first_reg  (.Q(first_q),
    .CLK(core_clk),
    .RESET_B(1'b1),
    .SCD(chain_in),
    .D(1'b0),
    .SCE(1'b1));
 sg13g2_sdfrbpq_1 \u_decoder.second_reg  (.Q(second_q),
    .CLK(core_clk),
    .RESET_B(1'b1),
    .SCD(first_q),
    .D(1'b0),
    .SCE(1'b1));
 sg13g2_buf_1 out_buffer (.A(second_q),
    .X(scan_out[0]));
endmodule
