# plaice_engine timing constraints for the modes func, shift, capture, bist and the flow's own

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
  error "plaice_engine.sdc: unknown mode '$mode'"
}

# core_clk
if {$mode eq "shift"} {
  set core_period 40.0
} else {
  set core_period 8.695
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [setup_margin $core_period] [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Case analysis by mode
if {$mode eq "shift"} {
  # Shift: scan muxes select the chains, and the top holds both resets inactive from the core_rst_n pin
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports rst_n]
  set_case_analysis 1 [get_ports bist_rst_n]
} elseif {$mode eq "capture"} {
  # Capture: functional paths with both resets held inactive and the SRAMs disabled
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 1 [get_ports rst_n]
  set_case_analysis 1 [get_ports bist_rst_n]
} elseif {$mode eq "flow"} {
  # Implementation: scan_en stays free so that shift paths get hold repair with the functional ones
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Functional and BIST: test logic off
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
if {!([info exists ::env(SDC_FOR_VIEWS)] && $::env(SDC_FOR_VIEWS))} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Each side of a port path gets 40% of the period outside the engine: the top's flop, its wire and the engine's
# pin on one side, the engine's logic and flop on the other. This leaves the engine 60% less uncertainty.
set budget [expr {0.4 * $core_period}]
set outside [at_mean_arrival core_clk]

# core_clk: load
set_input_delay {*}$outside -max $budget [get_ports {ld_start ld_size* ld_tag* ld_valid ld_data*}]
set_input_delay {*}$outside -min 0.0 [get_ports {ld_start ld_size* ld_tag* ld_valid ld_data*}]
set_output_delay {*}$outside -max $budget [get_ports ld_ready]
set_output_delay {*}$outside -min 0.0 [get_ports ld_ready]

# core_clk: drain
set_input_delay {*}$outside -max $budget [get_ports dr_ready]
set_input_delay {*}$outside -min 0.0 [get_ports dr_ready]
set_output_delay {*}$outside -max $budget [get_ports {dr_valid dr_data* dr_last dr_tag*}]
set_output_delay {*}$outside -min 0.0 [get_ports {dr_valid dr_data* dr_last dr_tag*}]

# core_clk: BIST
set_input_delay {*}$outside -max $budget [get_ports bist_start]
set_input_delay {*}$outside -min 0.0 [get_ports bist_start]
set_output_delay {*}$outside -max $budget [get_ports {bist_done bist_fail*}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_done bist_fail*}]

# core_clk: resets
# Both resets come from flops of the top on core_clk, so they are ordinary synchronous inputs here.
if {$mode in {func bist flow}} {
  set_input_delay {*}$outside -max $budget [get_ports {rst_n bist_rst_n}]
  set_input_delay {*}$outside -min 0.0 [get_ports {rst_n bist_rst_n}]
}

# core_clk: scan
set scan_budget [expr {0.4 * 40.0}]
set scan_inputs [get_ports scan_in*]
if {$mode eq "flow"} {
  set scan_inputs [get_ports {scan_en scan_in*}]
}
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
if {$mode eq "flow"} {
  # Scan ports shift at 40 ns on the tester. Four core periods (34.8 ns) are held here, a little tighter.
  set_multicycle_path 4 -setup -from [get_ports {scan_en scan_in*}]
  set_multicycle_path 3 -hold -from [get_ports {scan_en scan_in*}]
  set_multicycle_path 4 -setup -to [get_ports scan_out*]
  set_multicycle_path 3 -hold -to [get_ports scan_out*]
} elseif {$mode ne "shift"} {
  # scan_in drives only the SCD pins of the chains' first flops. scan_en is held 0 here and drives every SCE pin
  # through buffers alone, so each mux selects D and scan_in never reaches a Q. The cell still checks SCD, so cut it.
  set_false_path -from [get_ports scan_in*]
  # scan_out is sampled only in shift cycles. Its paths hold no cell that the mode switches, so shift times
  # exactly these arcs at 40 ns.
  set_false_path -to [get_ports scan_out*]
}
