# Top grid: TopMetal2 straps north to south over the engines' TopMetal1 straps, TopMetal1 bars along the
# north and south edges, and supply taps on TopMetal2 at both edges

# Straps on TopMetal2 run north to south here, and bars on TopMetal1 east to west, against the LEF's
# directions. pdngen draws a layer only in its preferred direction, so the two are swapped while it runs.
set tech [[ord::get_db] getTech]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
$top_metal1 setDirection HORIZONTAL
$top_metal2 setDirection VERTICAL

# Strap offset from the engines' own ground straps, so that each top strap lies over one of them
set core [$block getCoreArea]
set engine [$block findInst [lindex [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $block_masters} continue
  $inst getName
}]] 0]]
set ground_x {}
foreach mpin [[[$engine getMaster] findMTerm VSS] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getName] eq "TopMetal1"} {
      lappend ground_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set first_ground [expr {[lindex [lsort -integer $ground_x] 0] + [lindex [$engine getLocation] 0]}]
set strap_offset [expr {fmod(($first_ground - [$core xMin]) / double($dbu), $tm1_pitch)}]
puts [format "pdn: first ground strap of %s at %.2f um, strap offset %.2f um" \
  [$engine getName] [expr {$first_ground / double($dbu)}] $strap_offset]

# Bars: the north pair ends as far inside the core's north edge as the south pair starts above its south edge.
# pdngen's offset is to a stripe's centre line.
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set bar_pitch [expr {$core_height - 2 * $bar_offset - 2 * $bar_width - $bar_spacing}]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm1_pitch -offset $strap_offset \
  -starts_with GROUND -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -width $bar_width -spacing $bar_spacing -pitch $bar_pitch \
  -offset [expr {$bar_offset + $bar_width / 2}] -number_of_straps 2 -starts_with GROUND -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal2}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Engines joined along their TopMetal1 straps
define_pdn_grid -name engines -macro -cells $block_masters -grid_over_boundary
add_pdn_connect -grid engines -layers {TopMetal1 TopMetal2}

# SRAMs
define_pdn_grid -name sram -macro -cells $macro_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $m5_sram_width -spacing $m5_sram_spacing \
  -pitch $m5_sram_pitch -offset $m5_sram_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
# The stack's TopVia1 array is kept narrower than its TopVia2 array, so that the TopMetal1 pads nest. With
# the strap's full four columns the lower pad stood 0.07 um past the upper one (8,190 TM1.a slivers on G9).
add_pdn_connect -grid sram -layers {Metal5 TopMetal2} -max_columns $m5_sram_via_columns

# Supply pins are the taps below, not the whole straps
pdngen -dont_add_pins
$top_metal1 setDirection VERTICAL
$top_metal2 setDirection HORIZONTAL

# Taps: three a rail at each of the north and south edges, on the straps' ends
set die [$block getDieArea]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set ends {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      if {[$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
        lappend ends [list [$box xMin] [$box xMax]]
      }
    }
  }
  set ends [lsort -integer -index 0 $ends]
  foreach fraction $tap_fractions {
    lassign [lindex $ends [expr {int($fraction * ([llength $ends] - 1) + 0.5)}]] x_min x_max
    foreach {y_min y_max} [list [$die yMin] [expr {[$die yMin] + round($tap_length * $dbu)}] \
                                [expr {[$die yMax] - round($tap_length * $dbu)}] [$die yMax]] {
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top_metal2 $x_min $y_min $x_max $y_max
      $pin setPlacementStatus FIRM
    }
  }
  puts "pdn: $net_name taps on straps of [llength $ends], [expr {2 * [llength $tap_fractions]}] in all"
}
