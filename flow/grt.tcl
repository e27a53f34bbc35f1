# Global routing, repair on its parasitics, and antenna repair

set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_start [clock seconds]

# Layers and their capacity
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Antenna cells beside the pins of hardened blocks, whose abstracts carry no antenna figures
if {$block_masters ne {}} {
  source $flow_dir/block_antennas.tcl
}

global_route -congestion_iterations 100 -congestion_report_file $out/grt_congestion.rpt -allow_congestion -verbose
puts [format "grt: first routing took %d s" [expr {[clock seconds] - $stage_start}]]

# Repair on the routed estimate: electrical, setup, then hold at both corners
estimate_parasitics -global_routing
if {[info exists port_reference_on_wires]} {
  read_sdc $::env(SDC)
  set_dont_use $dont_use
  estimate_parasitics -global_routing
}
report_slacks grt_before_repair
repair_design
repair_timing -setup -setup_margin $grt_setup_margin -max_utilization $max_utilisation
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent \
  -max_utilization $max_utilisation
# Delay cells in front of the SRAMs can leave their pins a little over the slew limit
repair_design

# Antenna cells beside the SRAM inputs, once the repairs have put their cells in front of them
source $flow_dir/sram_antennas.tcl
detailed_placement

# Routed afresh: at the top an incremental pass over the repaired nets took longer than this
global_route -congestion_iterations 100 -congestion_report_file $out/grt_congestion_repair.rpt -allow_congestion -verbose

# Antennas
repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $out/grt_antennas.rpt
global_connect

# Reports
estimate_parasitics -global_routing
set report_stage grt
set report_clock core_clk
source $flow_dir/report_clock.tcl
report_design_area
report_slacks grt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -sort_by_slack -format full -fields {fanout} > $out/grt_paths.rpt
set report_path_count 40
source $flow_dir/report_paths.tcl
write_guides $out/route.guide
write_db $out/grt.odb
puts [format "grt: stage took %d s" [expr {[clock seconds] - $stage_start}]]
