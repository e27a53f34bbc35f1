# Clock tree, then setup and hold repair against the port budgets that the tree sets

source [file dirname [info script]]/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_start [clock seconds]

# Hardened blocks get their clock from a trunk of their own, built after the tree
if {$block_masters ne {}} {
  source $flow_dir/block_clock.tcl
}

# Tree
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take at most 8 sinks.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_buffer $cts_leaf_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets
detailed_placement
puts [format "cts: tree built in %d s" [expr {[clock seconds] - $stage_start}]]

# Port budgets count from the mean clock arrival once the tree exists
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_dont_use $dont_use
estimate_parasitics -placement
if {$block_masters ne {}} {
  source $flow_dir/block_feed.tcl
}
if {[info exists gate_balance_margin]} {
  source $flow_dir/gate_balance.tcl
}
if {[info exists balanced_clocks]} {
  source $flow_dir/clock_balance.tcl
}
if {[info exists clock_reach]} {
  source $flow_dir/clock_reach.tcl
}
if {[info exists port_reference_on_wires]} {
  read_sdc $::env(SDC)
  set_dont_use $dont_use
  estimate_parasitics -placement
}
set report_stage cts_tree
set report_clock core_clk
source $flow_dir/report_clock.tcl
report_slacks cts_before_repair

# Setup first, then hold at both corners
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $max_utilisation
detailed_placement
estimate_parasitics -placement
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent \
  -max_utilization $max_utilisation
# Delay cells in front of the SRAMs can leave their pins a little over the slew limit
repair_design
detailed_placement
check_placement -verbose
global_connect

# Hold buffers and their share of the standard cell area
set hold_area 0.0
set hold_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $before [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
puts [format "cts: %d hold buffers, %.0f um2, %.1f%% of %.0f um2 of standard cells" \
  $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]

# Reports at both corners
estimate_parasitics -placement
set report_stage cts
source $flow_dir/report_clock.tcl
report_design_area
report_slacks cts

# Power with the tool's default switching activity, so that only the clock network's figure means much here
report_power -corner slow
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -sort_by_slack -format full -fields {fanout} > $out/cts_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -sort_by_slack -format full > $out/cts_hold_paths.rpt
set report_path_count 40
source $flow_dir/report_paths.tcl
write_db $out/cts.odb
puts [format "cts: stage took %d s" [expr {[clock seconds] - $stage_start}]]
