// Engine chain for the scan description's own test: two flops behind a buffer, and a spare flop on no chain
module plaice_engine (core_clk,
    scan_in,
    scan_out);
 input core_clk;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire first_q;
 wire second_q;
 wire chain_in;
 wire spare_g03_low_net_0;
 wire spare_g03_high_net_0;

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
 sg13g2_tielo spare_g03_low_0 (.L_LO(spare_g03_low_net_0));
 sg13g2_tiehi spare_g03_high_0 (.L_HI(spare_g03_high_net_0));
 sg13g2_sdfrbp_1 spare_g03_flop_1 (.CLK(spare_g03_low_net_0),
    .RESET_B(spare_g03_high_net_0),
    .SCD(spare_g03_low_net_0),
    .D(spare_g03_low_net_0),
    .SCE(spare_g03_low_net_0));
endmodule
