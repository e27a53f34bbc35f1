# plaice_top timing constraints for the modes func, shift, capture, bist and the flow's own

source /opt/signoff/sdc.tcl

# Setup uncertainty is 3% of the period, rounded up to the picosecond
proc setup_margin {period} {
  return [expr {ceil(30.0 * $period) / 1000.0}]
}

# Mode
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift capture bist flow}} {
  error "plaice_top.sdc: unknown mode '$mode'"
}
set scan_mode [expr {$mode in {shift capture}}]

# Periods
if {$mode eq "shift"} {
  set core_period 40.0
  set host_period 40.0
} elseif {$mode eq "flow"} {
  set core_period 8.695
  set host_period [expr {2 * $core_period}]
} else {
  set core_period 8.695
  set host_period 20.0
}
set tck_period 50.0
set crossing_bound 8.695

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [setup_margin $core_period] [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# host_clk
create_clock -name host_clk -period $host_period [get_ports host_clk]
set_clock_uncertainty -setup [setup_margin $host_period] [get_clocks host_clk]
set_clock_uncertainty -hold 0.05 [get_clocks host_clk]

# tck
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup [setup_margin $tck_period] [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan-mode register
# test_mode is a flop of the TAP, not a port. Its name must match exactly one register, or reading stops here.
set test_mode_registers {}
foreach register [all_registers -cells] {
  if {[string match {u_tap*test_mode*} [get_full_name $register]]} {
    lappend test_mode_registers [get_full_name $register]
  }
}
if {[llength $test_mode_registers] != 1} {
  error "plaice_top.sdc: expected one test_mode register in u_tap, found [llength $test_mode_registers]: $test_mode_registers"
}
set test_mode_pin [get_pins [lindex $test_mode_registers 0]/Q]

# Case analysis by mode
if {$mode eq "shift"} {
  # Shift: scan muxes select the chains, and each reset comes from its pin held inactive
  set_case_analysis 1 $test_mode_pin
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports core_rst_n]
  set_case_analysis 1 [get_ports host_rst_n]
} elseif {$mode eq "capture"} {
  # Capture: functional paths with resets from their pins held inactive and SRAMs disabled
  set_case_analysis 1 $test_mode_pin
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 1 [get_ports core_rst_n]
  set_case_analysis 1 [get_ports host_rst_n]
} elseif {$mode eq "flow"} {
  # Implementation: scan_en stays free so that shift paths get hold repair with the functional ones
  set_case_analysis 0 $test_mode_pin
} else {
  # Functional and BIST: test logic off
  set_case_analysis 0 $test_mode_pin
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set clock_ports [get_ports {core_clk host_clk tck}]
set data_inputs [get_ports {in_valid in_data* out_ready reg_req reg_we reg_addr* reg_wdata* tap_tms tap_tdi scan_en scan_in* core_rst_n host_rst_n trst_n}]
if {!([info exists ::env(SDC_FOR_VIEWS)] && $::env(SDC_FOR_VIEWS))} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $clock_ports
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
}
set_load 0.010 [all_outputs]

# core_clk: ingress
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 3.9 [get_ports {in_valid in_data*}]
set_input_delay {*}$outside -min 0.0 [get_ports {in_valid in_data*}]
set_output_delay {*}$outside -max 3.9 [get_ports in_ready]
set_output_delay {*}$outside -min 0.0 [get_ports in_ready]

# core_clk: output
set_input_delay {*}$outside -max 4.3 [get_ports out_ready]
set_input_delay {*}$outside -min 0.0 [get_ports out_ready]
set_output_delay {*}$outside -max 4.3 [get_ports {out_valid out_data* out_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {out_valid out_data* out_last}]

# core_clk: scan
# The tester drives and samples the scan pins on core_clk edges. Every chain begins in an engine, so scan_in
# reaches only core_clk flops.
set scan_inputs [get_ports scan_in*]
if {$mode eq "flow"} {
  set scan_inputs [get_ports {scan_en scan_in*}]
}
set_input_delay {*}$outside -max 16.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 16.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
if {$mode eq "flow"} {
  # Scan pins shift at 40 ns on the tester, so they get four core periods (34.8 ns), a little tighter
  set_multicycle_path 4 -setup -from $scan_inputs -to [get_clocks core_clk]
  set_multicycle_path 3 -hold -from $scan_inputs -to [get_clocks core_clk]
  # scan_en also reaches the SCE pins of the host_clk flops, which shift on core_clk's edges. It gets the same
  # four core periods there in place of the one-period crossing bound, and hold stays on the common edge.
  set_max_delay [expr {4 * $core_period}] -from [get_ports scan_en] -to [get_clocks host_clk]
  set_multicycle_path 4 -setup -to [get_ports scan_out*]
  set_multicycle_path 3 -hold -to [get_ports scan_out*]
} elseif {$mode ne "shift"} {
  # scan_in drives only the engines' scan inputs, where each chain begins. scan_en is held 0 here and selects
  # the functional input of every scan mux inside the engines, so scan_in never reaches a Q. The engine's
  # view still checks the pin, so cut it.
  set_false_path -from [get_ports scan_in*] -to [get_clocks core_clk]
  # scan_out is sampled only in shift cycles. Its paths hold no cell that the mode switches, so shift times
  # exactly these arcs at 40 ns.
  set_false_path -to [get_ports scan_out*]
}

# host_clk: register port
set outside [at_mean_arrival host_clk]
set_input_delay {*}$outside -max 9.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$outside -min 0.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$outside -max 9.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -min 0.0 [get_ports {reg_ack reg_rdata*}]

# tck: TAP data pins
# tap_tdo is launched on the falling edge and sampled outside on the next rising one.
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max 20.0 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$outside -min 0.0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$outside -max 20.0 [get_ports tap_tdo]
set_output_delay {*}$outside -min 0.0 [get_ports tap_tdo]

# Asynchronous resets
# Each reset pin asserts at once in its own domain and is released through its own synchronizer, so the pin
# has no clock. host_rst_n reaches core_clk only at the first flop of a three-flop chain. One core period
# bounds its skew across the synchronizers' flops.
if {$mode in {func bist flow}} {
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n host_rst_n}]
  set_false_path -hold -from [get_ports {core_rst_n host_rst_n}]
}
# trst_n stays free in every mode, because the TAP must work while scan is under way.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# Crossings between host_clk and core_clk
# The register handshake passes reg_req and reg_ack as levels through two-flop synchronizers, and the address,
# write data and read data are held until the other side has seen the level. One core period keeps every
# bit well inside the two cycles that the synchronizer takes. In shift both clocks share edges and are timed together.
if {$mode in {func capture bist}} {
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
  set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]
} elseif {$mode eq "flow"} {
  # The flow runs host_clk at twice the core period on the same edges, so hold stays timed on the scan links
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
}

# Crossings between tck and core_clk
# BIST run is a level from the TAP into a two-flop synchronizer on core_clk. BIST done comes back through a
# two-flop synchronizer on tck, and the fail flags are quasi-static: they settle before done rises and the
# TAP captures them only with the synchronized done. The bound is one core period, as for the register port.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
