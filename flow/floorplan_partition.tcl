# Partition outline and macro row, sourced by floorplan.tcl

# Outline
# The macro row sets the width, rounded up so that an engine and its channel span whole strap pitches of the
# top's grid. The height follows from the utilisation.
set site_width 0.48
set row_height 3.78
set row_width [expr {2 * $row_end_margin + $macro_gap * ([llength $macro_row] - 1)}]
set row_depth 0.0
foreach master_name $macro_row {
  set master [[ord::get_db] findMaster $master_name]
  set row_width [expr {$row_width + [$master getWidth] / double($dbu)}]
  set row_depth [expr {max($row_depth, [$master getHeight] / double($dbu))}]
}
set span [expr {ceil(($row_width + 2 * $die_margin_x + $channel) / $tm1_pitch) * $tm1_pitch}]
set die_width [expr {$span - $channel}]
set core_width [expr {floor(($die_width - 2 * $die_margin_x) / $site_width) * $site_width}]
set core_lx [expr {floor(($die_width - $core_width) / 2 / $site_width) * $site_width}]
set core_height [expr {max($core_area / $core_width, $row_depth + $macro_halo + $min_logic_height)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
if {[info exists outline_height]} {
  set core_height [expr {round(($outline_height - 2 * $die_margin_y) / $row_height) * $row_height}]
}
set die_height [expr {$core_height + 2 * $die_margin_y}]
puts [format "floorplan: macro row %.2f um, die %.2f x %.2f um, core %.2f x %.2f um, utilisation %.1f%%" \
  $row_width $die_width $die_height $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $die_margin_y \
    [expr {$core_lx + $core_width}] [expr {$die_margin_y + $core_height}]]

# Macro row along the north edge of the core, pins facing the logic below
set core [$block getCoreArea]
set core_uy [expr {[$core yMax] / double($dbu)}]
set placed_macros {}
set x [expr {$core_lx + ($core_width - $row_width) / 2 + $row_end_margin}]
foreach master_name $macro_row {
  set candidates [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name || [lsearch $placed_macros [$inst getName]] >= 0} continue
    $inst getName
  }]]
  if {$candidates eq {}} {
    error "floorplan: no unplaced instance of $master_name for the macro row"
  }
  set name [lindex $candidates 0]
  set master [[ord::get_db] findMaster $master_name]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set x [expr {ceil(($x - $core_lx) / $site_width) * $site_width + $core_lx}]
  set y [expr {$core_uy - $height}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  puts [format "floorplan: %s (%s) at %.2f %.2f R0" $name $master_name $x $y]
  lappend placed_macros $name
  set x [expr {$x + $width + $macro_gap}]
}
set unplaced [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getName] in $placed_macros} continue
  $inst getName
}]
if {$unplaced ne {}} {
  error "floorplan: macros outside the row: $unplaced"
}

# Rows end a halo short of each macro, and no row is left in the gaps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width [expr {$macro_gap + 1.0}]

# Half-density band along the macros' pin edges, so that their capture flops and wires find room
foreach name $placed_macros {
  set box [[$block findInst $name] getBBox]
  set lx [expr {[$box xMin] / double($dbu) - $macro_halo}]
  set ux [expr {[$box xMax] / double($dbu) + $macro_halo}]
  set uy [expr {[$box yMin] / double($dbu) - $macro_halo}]
  create_blockage -region [list $lx [expr {$uy - $pin_band_depth}] $ux $uy] -max_density $pin_band_density
}

