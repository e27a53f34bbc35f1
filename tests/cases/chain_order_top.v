// Top chain for the scan description's own test: the engine segment first,
// then a lockup latch, then the top segment with one inverter, and on no chain a TAP flop and a
// spare flop with its clock tied low
module plaice_top (core_clk,
    host_clk,
    tck,
    scan_in,
    scan_out);
 input core_clk;
 input host_clk;
 input tck;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire engine_in;
 wire engine_out;
 wire lockup_q;
 wire top_first_q;
 wire top_first_n;
 wire top_second_q;
 wire clock_buffered;
 wire test_mode;
 wire spare_g00_low_net_0;
 wire spare_g00_low_net_1;
 wire spare_g00_high_net_0;

 sg13g2_buf_1 input1 (.A(scan_in[0]),
    .X(engine_in));
 plaice_engine u_engine0 (.core_clk(clock_buffered),
    .scan_in(engine_in),
    .scan_out(engine_out));
 sg13g2_buf_16 clkbuf_0_core_clk (.A(core_clk),
    .X(clock_buffered));
 sg13g2_dllrq_1 lockup_0_0 (.D(engine_out),
    .GATE_N(clock_buffered),
    .RESET_B(1'b1),
    .Q(lockup_q));
 sg13g2_sdfrbpq_1 \u_regs.first_reg  (.Q(top_first_q),
    .CLK(clock_buffered),
    .RESET_B(1'b1),
    .SCD(lockup_q),
    .D(1'b0),
    .SCE(1'b1));
 sg13g2_inv_1 scan_inverter (.A(top_first_q),
    .Y(top_first_n));
 sg13g2_sdfrbpq_1 \u_regs_host.second_reg  (.Q(top_second_q),
    .CLK(host_clk),
    .RESET_B(1'b1),
    .SCD(top_first_n),
    .D(1'b0),
    .SCE(1'b1));
 sg13g2_buf_1 output1 (.A(top_second_q),
    .X(scan_out[0]));
 sg13g2_sdfrbpq_1 \u_tap.test_mode_reg  (.Q(test_mode),
    .CLK(tck),
    .RESET_B(1'b1),
    .SCD(1'b0),
    .D(test_mode),
    .SCE(1'b0));
 sg13g2_tielo spare_g00_low_0 (.L_LO(spare_g00_low_net_0));
 sg13g2_tielo spare_g00_low_1 (.L_LO(spare_g00_low_net_1));
 sg13g2_tiehi spare_g00_high_0 (.L_HI(spare_g00_high_net_0));
 sg13g2_sdfrbp_1 spare_g00_flop_0 (.Q(),
    .Q_N(),
    .CLK(spare_g00_low_net_0),
    .RESET_B(spare_g00_high_net_0),
    .SCD(spare_g00_low_net_1),
    .D(spare_g00_low_net_1),
    .SCE(spare_g00_low_net_1));
endmodule
