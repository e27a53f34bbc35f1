# Top outline: four engines in two rows around the spine, SRAM rows back to back in the spine's middle

set site_width 0.48
set row_height 3.78
set engine_master [[ord::get_db] findMaster [lindex $block_masters 0]]
set engine_width [expr {[$engine_master getWidth] / double($dbu)}]
set engine_height [expr {[$engine_master getHeight] / double($dbu)}]
set sram_height 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $block_masters} {
    set sram_height [expr {max($sram_height, [$master getHeight] / double($dbu))}]
    set sram_area [expr {$sram_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# Width from the engine columns and the margins that carry the west and east nets
set die_width [expr {$margin_west + 2 * $engine_width + $channel + $margin_east}]
set die_width [expr {ceil($die_width / $site_width) * $site_width}]

# Spine height from the top's own cells at the target utilisation, at least the two SRAM rows and their bands
set spine_width [expr {$die_width - $margin_west - $margin_east}]
set spine_height [expr {($cell_area + $sram_area) / $target_utilisation / $spine_width}]
set spine_height [expr {max($spine_height, 2 * ($sram_height + $macro_halo + $min_band))}]
set spine_height [expr {ceil($spine_height / $row_height) * $row_height}]
set south_y [expr {ceil($margin_south / $row_height) * $row_height}]
set spine_y [expr {$south_y + ceil($engine_height / $row_height) * $row_height}]
if {[info exists outline_height]} {
  set spine_height [expr {floor(($outline_height - $spine_y - $engine_height - $margin_north) / $row_height) * $row_height}]
}
set north_y [expr {$spine_y + $spine_height}]
set die_height [expr {$north_y + $engine_height + $margin_north}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]
if {[info exists outline_height] && abs($die_height - $outline_height) > 0.001} {
  error [format "floorplan: die height %.2f um, not the outline's %.2f um" $die_height $outline_height]
}
puts [format "floorplan: spine %.2f um high, die %.2f x %.2f um, top cells and SRAMs at %.1f%% of the spine" \
  $spine_height $die_width $die_height [expr {100 * ($cell_area + $sram_area) / ($spine_width * $spine_height)}]]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $site_width $row_height [expr {$die_width - $site_width}] [expr {$die_height - $row_height}]]

# Engines: north row upright, south row mirrored so that every engine's ports face the spine
set engines [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $block_masters} continue
  $inst getName
}]]
set west_x [expr {ceil($margin_west / $site_width) * $site_width}]
set east_x [expr {$west_x + $engine_width + $channel}]
set engine_places [list [list $west_x $north_y R0] [list $east_x $north_y R0] \
  [list $west_x $south_y MX] [list $east_x $south_y MX]]
foreach name $engines place $engine_places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  puts [format "floorplan: %s at %.2f %.2f %s" $name $x $y $orientation]
}

# Queue bank e sits under the load ports of engine e, and the reassembly's SRAMs close the rows at the east end
set spine_middle [expr {$spine_y + round($spine_height / 2 / $row_height) * $row_height}]
set banks [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $queue_master} continue
  $inst getName
}]]
set row_end [dict create north 0.0 south 0.0]

# The two rows face away from each other; abutted, the Metal4 supply pins at their common
# edge short VDD to VSS, so three rows of space are left between them
set sram_row_gap [expr {3 * $row_height}]
foreach bank $banks engine $engines {
  set box [[$block findInst $engine] getBBox]
  set width [expr {[[[$block findInst $bank] getMaster] getWidth] / double($dbu)}]
  set centre [expr {[$box xMin] / double($dbu) + $load_port_centre * $engine_width}]
  set x [expr {round(($centre - $width / 2) / $site_width) * $site_width}]
  if {[[$block findInst $engine] getOrient] eq "R0"} {
    set row north
    place_macro -macro_name $bank -location [list $x $spine_middle] -orientation MX -exact
  } else {
    set row south
    place_macro -macro_name $bank -location [list $x [expr {$spine_middle - $sram_height - $sram_row_gap}]] -orientation R0 -exact
  }
  dict set row_end $row [expr {max([dict get $row_end $row], $x + $width)}]
  puts [format "floorplan: %s under %s at x %.2f, %s row" $bank $engine $x $row]
}
foreach {row master} [list north $north_row_end south $south_row_end] {
  set name [lindex [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    $inst getName
  }]] 0]
  set x [expr {ceil(([dict get $row_end $row] + $macro_gap) / $site_width) * $site_width}]
  if {$row eq "north"} {
    place_macro -macro_name $name -location [list $x $spine_middle] -orientation MX -exact
  } else {
    place_macro -macro_name $name -location [list $x [expr {$spine_middle - $sram_height - $sram_row_gap}]] -orientation R0 -exact
  }
  puts [format "floorplan: %s at x %.2f, %s row" $name $x $row]
}

# No rows under the engines and SRAMs or in their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width [expr {$macro_gap + 1.0}]

# The north and south margins carry the TopMetal1 supply bars, so they hold no rows
set row_low [expr {round($south_y * $dbu)}]
set row_high [expr {round(($north_y + $engine_height) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $row_low || [$box yMax] > $row_high} {
    odb::dbRow_destroy $row
  }
}

# The register port's pins lie on the south edge, and the placer filled the channel west of the south-west
# engine with the register block. Release 2.0's gated counters and their clock nets then overflowed its
# vertical tracks 3,009 times at global routing and pushed wires over the engine, so global placement keeps
# out of that channel and only the port's wires and legalised buffers use it.
set core [$block getCoreArea]
set channel_box [odb::dbBlockage_create $block [$core xMin] [expr {round($south_y * $dbu)}] \
  [expr {round($west_x * $dbu)}] [expr {round(($south_y + $engine_height) * $dbu)}]]
$channel_box setSoft
puts [format "floorplan: placement kept out of the channel west of the south-west engine, %.2f um wide" \
  [expr {$west_x - [$core xMin] / double($dbu)}]]
