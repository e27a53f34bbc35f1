# Clock tree alone on a placed engine, for judging tree settings before a run: the tree, its insertion delay
# and skew at the slow corner, buffer counts and power with the tool's default activity. From the repository
# root, with LEVEL, OUT (whose parent holds kit/), SDC, THREADS, FROM_DB and the settings ROOT, BUFS, DIST, LEAF:
#   openroad -exit -no_init scripts/cts_trial.tcl

source flow/load.tcl
set block [ord::get_db_block]

clock_tree_synthesis -root_buf $::env(ROOT) -buf_list $::env(BUFS) -sink_clustering_buffer $::env(LEAF) \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers $::env(DIST) -repair_clock_nets
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
set report_stage trial
set report_clock core_clk
source $flow_dir/report_clock.tcl

set counts [dict create]
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    dict incr counts [[$inst getMaster] getName]
  }
}
puts "cts_trial: tree cells $counts"
report_power -corner slow
report_check_types -max_slew -max_capacitance -max_fanout -violators
