# Placement: global, scan stitching, repair, legalisation

source [file dirname [info script]]/load.tcl

# Global placement
set place_args [list -density $place_density]
if {$timing_driven} {
  lappend place_args -timing_driven
}
global_placement {*}$place_args

# Scan chains by location, buffer trees of static nets, spare groups off the chains, then supplies of the new
# cells
source $flow_dir/scan_stitch.tcl
if {[info exists static_registers]} {
  source $flow_dir/static_tree.tcl
}
source $flow_dir/spares.tcl
global_connect

# A buffer at every port, then electrical repair, legalisation and setup repair on the legal placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
estimate_parasitics -placement
repair_design
detailed_placement
if {$repair_setup} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilisation
  detailed_placement
}
check_placement -verbose
global_connect

# Reports at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -sort_by_slack -format full -fields {fanout} > $out/place_paths.rpt
set report_path_count 40
set report_stage place
source $flow_dir/report_paths.tcl
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/place_$net.rpt
}
write_db $out/placed.odb
write_def $out/placed.def
