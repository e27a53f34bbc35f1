# Floorplan: outline, rows, tracks, macros, pins and scan flops

source [file dirname [info script]]/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffers that ABC added are replaced by placement-aware repair later
remove_buffers

# Scan flops first, because scan_replace fails on IHP once the grid is built, and they count in the area
scan_replace

# Areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area * $cell_growth + $macro_area) / $target_utilisation}]
puts [format "floorplan: cells %.0f um2 (%.0f um2 routed), macros %.0f um2, core %.0f um2 at %.0f%%" \
  $cell_area [expr {$cell_area * $cell_growth}] $macro_area $core_area [expr {100 * $target_utilisation}]]

# Outline and macros
source $flow_dir/floorplan_$level_kind.tcl

# Tracks
foreach layer $signal_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# Ports by interface on their edges
proc ports_matching {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}
set edge_length(bottom) $die_width
set edge_length(top) $die_width
set edge_length(left) $die_height
set edge_length(right) $die_height
set fixed_names {}
foreach pin $fixed_pins {
  lassign $pin name side fraction
  if {$side in {bottom top}} {
    set pitch $track_pitch_x
    set layer [lindex $pin_layer_vertical 0]
    set size {0.3 1.0}
  } else {
    set pitch $track_pitch_y
    set layer [lindex $pin_layer_horizontal 0]
    set size {1.0 0.3}
  }
  set along [expr {round($edge_length($side) * $fraction / $pitch) * $pitch}]
  set location(bottom) [list $along 0]
  set location(top) [list $along $die_height]
  set location(left) [list 0 $along]
  set location(right) [list $die_width $along]
  place_pin -pin_name $name -layer $layer -location $location($side) -pin_size $size
  lappend fixed_names $name
}
set grouped $fixed_names
foreach group $pin_groups {
  lassign $group label side from to pattern
  set names [lmap name [ports_matching $block $pattern] {
    if {$name in $grouped} continue
    set name
  }]
  set low [expr {$from * $edge_length($side)}]
  set high [expr {$to * $edge_length($side)}]
  puts [format "floorplan: %d %s ports on the %s edge from %.0f to %.0f um" [llength $names] $label $side $low $high]
  set_io_pin_constraint -pin_names $names -region $side:$low-$high
  lappend grouped {*}$names
}
set stray [lmap name [ports_matching $block .] {
  if {$name in $grouped} continue
  set name
}]
if {$stray ne {}} {
  error "floorplan: ports in no pin group: $stray"
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_distance

# Tie cells next to their loads
repair_tie_fanout -separation 5 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 5 [lindex $tie_low 0]/[lindex $tie_low 1]

report_design_area
write_db $out/floorplan.odb
