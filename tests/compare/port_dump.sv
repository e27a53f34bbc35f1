// Port values of plaice_top at every edge of its clocks, for the comparison against another release
module port_dump (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        in_valid,
  input logic [63:0] in_data,
  input logic        in_ready,
  input logic        out_valid,
  input logic [31:0] out_data,
  input logic        out_last,
  input logic        out_ready,
  input logic        host_clk,
  input logic        host_rst_n,
  input logic        reg_req,
  input logic        reg_we,
  input logic [7:0]  reg_addr,
  input logic [31:0] reg_wdata,
  input logic        reg_ack,
  input logic [31:0] reg_rdata,
  input logic        tck,
  input logic        trst_n,
  input logic        tap_tms,
  input logic        tap_tdi,
  input logic        tap_tdo,
  input logic        scan_en,
  input logic [23:0] scan_in,
  input logic [23:0] scan_out
);

  localparam string NAMES = {"in:core_rst_n in:in_valid in:in_data in:out_ready in:host_rst_n in:reg_req in:reg_we ",
                             "in:reg_addr in:reg_wdata in:trst_n in:tap_tms in:tap_tdi in:scan_en in:scan_in ",
                             "out:in_ready out:out_valid out:out_data out:out_last out:reg_ack out:reg_rdata ",
                             "out:tap_tdo out:scan_out"};

  int file = 0;
  string path;

  initial begin
    if ($value$plusargs("port_dump=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0)
        $fatal(1, "port_dump: cannot open %s", path);
      $fdisplay(file, "# time clock %s", NAMES);
    end
  end

  // Values as they stand at the end of the edge's time step, after every flop and every testbench
  // process of that step has run, so that the order of processes within the step cannot matter.
  function automatic string values();
    return $sformatf("%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                     core_rst_n, in_valid, in_data, out_ready, host_rst_n, reg_req, reg_we, reg_addr,
                     reg_wdata, trst_n, tap_tms, tap_tdi, scan_en, scan_in,
                     in_ready, out_valid, out_data, out_last, reg_ack, reg_rdata, tap_tdo, scan_out);
  endfunction

  always @(posedge core_clk)
    if (file != 0) $fstrobe(file, "%0.3f core_clk %s", $realtime, values());

  always @(posedge host_clk)
    if (file != 0) $fstrobe(file, "%0.3f host_clk %s", $realtime, values());

  always @(posedge tck)
    if (file != 0) $fstrobe(file, "%0.3f tck_rise %s", $realtime, values());

  always @(negedge tck)
    if (file != 0) $fstrobe(file, "%0.3f tck_fall %s", $realtime, values());

  final
    if (file != 0) $fclose(file);

endmodule

bind plaice_top port_dump u_port_dump (.*);
