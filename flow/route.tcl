# Fill, detailed routing and post-route antenna repair

set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
set stage_start [clock seconds]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Fill before routing: decap in every free run of four sites or more, plain fill in the rest. The half-density
# bands under the macros served placement only, and fill kept out of them would leave a lone sg13g2_fill_1
# that breaks pSD.k.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $fill_cells
global_connect

# Cut spacing of the router where a level keeps different nets' vias further apart than the kit's rule. The
# database keeps it, so the ECO's routing follows it too.
if {[info exists cut_spacing]} {
  foreach {layer_name spacing} $cut_spacing {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set kit_spacing [$layer getSpacing]
    foreach rule [$layer getV54SpacingRules] {
      if {[$rule getSpacing] == $kit_spacing} {
        $rule setSpacing [ord::microns_to_dbu $spacing]
      }
    }
    $layer setSpacing [ord::microns_to_dbu $spacing]
  }
}

set route_args [list -output_drc $out/route_drc.rpt -output_maze $out/route_maze.log \
  -droute_end_iter $droute_iterations -verbose 1 -drc_report_iter_step 10]
detailed_route {*}$route_args
puts [format "route: detailed routing took %d s" [expr {[clock seconds] - $stage_start}]]

# Antennas that detailed routing left, mended by diodes and another routing pass
for {set round 1} {$round <= $antenna_rounds && [check_antennas -report_file $out/route_antennas.rpt]} {incr round} {
  remove_fillers
  repair_antennas $antenna_cell -iterations 3 -ratio_margin $antenna_margin
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_args
}
check_antennas -report_file $out/route_antennas.rpt
write_db $out/routed.odb
puts [format "route: stage took %d s" [expr {[clock seconds] - $stage_start}]]
