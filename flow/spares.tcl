# Spare groups as ordinary cells after global placement, legalised with the rest: each group at the middle of
# the placed cells of a grid cell, every input tied and every output open

source $flow_dir/settings/spares.tcl
set level $::env(LEVEL)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spares: the placement already holds [$inst getName]"
  }
}

# Standard cells by their centres, and their area
set cell_centres {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set box [$inst getBBox]
  lappend cell_centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [$inst getName]]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

# Grid points: in each grid cell that holds standard cells, their middle
set core [$block getCoreArea]
lassign $spare_grid($level) columns grid_rows
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($grid_rows)}]
proc grid_key {x y} {
  set column [expr {min($::columns - 1, int(($x - [$::core xMin]) / $::pitch_x))}]
  set grid_row [expr {min($::grid_rows - 1, int(($y - [$::core yMin]) / $::pitch_y))}]
  return $column,$grid_row
}
array set grid_count {}
array set grid_x {}
array set grid_y {}
foreach centre $cell_centres {
  lassign $centre x y
  set key [grid_key $x $y]
  incr grid_count($key)
  set grid_x($key) [expr {[info exists grid_x($key)] ? $grid_x($key) + $x : $x}]
  set grid_y($key) [expr {[info exists grid_y($key)] ? $grid_y($key) + $y : $y}]
}
set points {}
foreach key [lsort -dictionary [array names grid_count]] {
  if {$grid_count($key) < $spare_min_cells} continue
  lappend points [list [expr {round($grid_x($key) / $grid_count($key))}] [expr {round($grid_y($key) / $grid_count($key))}] grid]
}
puts [format "spares: %d grid points of %d, pitch %.0f by %.0f um" [llength $points] [expr {$columns * $grid_rows}] \
  [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]

# Control logic: a second group in each grid cell that holds at least spare_control_share of a control unit's
# cells, at their middle
foreach pattern $spare_control($level) {
  array unset control_count
  array unset control_x
  array unset control_y
  set cells 0
  foreach centre $cell_centres {
    lassign $centre x y name
    if {![string match $pattern $name]} continue
    incr cells
    set key [grid_key $x $y]
    incr control_count($key)
    set control_x($key) [expr {[info exists control_x($key)] ? $control_x($key) + $x : $x}]
    set control_y($key) [expr {[info exists control_y($key)] ? $control_y($key) + $y : $y}]
  }
  if {!$cells} {
    error "spares: no cell matches $pattern"
  }
  set added 0
  foreach key [lsort -dictionary [array names control_count]] {
    if {$control_count($key) < $spare_control_share * $cells} continue
    lappend points [list [expr {round($control_x($key) / $control_count($key))}] \
      [expr {round($control_y($key) / $control_count($key))}] $pattern]
    incr added
  }
  puts "spares: $pattern, $cells cells, $added groups"
}

# Reach: a cell farther than spare_reach from every point gets a group of its own, at its place, until none
# is left. At the top, before the tree exists, the cells along the margins are few and far from the middles of
# their grid cells.
proc farthest_cell {points} {
  set far {}
  set far_distance 0.0
  foreach centre $::cell_centres {
    lassign $centre x y
    set nearest 1e18
    foreach point $points {
      lassign $point px py
      set nearest [expr {min($nearest, hypot($x - $px, $y - $py))}]
    }
    if {$nearest > $far_distance} {
      set far_distance $nearest
      set far [list $x $y]
    }
  }
  return [list $far $far_distance]
}
set reach_groups 0
while 1 {
  lassign [farthest_cell $points] far far_distance
  if {$far_distance <= $spare_reach * $dbu} break
  lappend points [list {*}$far reach]
  incr reach_groups
}
puts "spares: $reach_groups groups added for cells beyond $spare_reach um"

# Input pins of each spare master, the flops' clock pins among them, tied low but for the flops' resets
set spare_pins [dict create]
foreach {suffix master_name} $spare_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  dict set spare_pins $master_name $pins
}

proc add_cell {name master_name x y} {
  if {[$::block findInst $name] ne "NULL"} {
    error "spares: name $name already exists"
  }
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Groups, numbered from the south-west. A group's cells start side by side on two rows around its point, and
# the legaliser moves them into the nearest free sites.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set points [lsort -integer -index 0 [lsort -integer -index 1 $points]]
set group_index 0
set added 0
set tie_nets 0
set spare_area 0.0
set group_points {}
set untouched {}
foreach point $points {
  lassign $point px py kind
  set group [format g%02d $group_index]
  set widths [lmap {suffix master_name} $spare_cells {[$db findMaster $master_name] getWidth}]
  set half [expr {[tcl::mathop::+ {*}$widths] / 4}]
  set x [expr {$px - $half}]
  set y [expr {$py - $row_height}]
  set low_pins {}
  set high_pins {}
  foreach {suffix master_name} $spare_cells width $widths {
    if {$x > $px + $half} {
      set x [expr {$px - $half}]
      set y [expr {$y + $row_height}]
    }
    set inst [add_cell spare_${group}_$suffix $master_name $x $y]
    if {![string match *dfr* $master_name]} {
      lappend untouched $inst
    }
    set spare_area [expr {$spare_area + $width * double([[$inst getMaster] getHeight]) / ($dbu * $dbu)}]
    incr added
    foreach pin [dict get $spare_pins $master_name] {
      set entry [list [$inst findITerm $pin] [expr {$x + $width / 2}] $y]
      if {$pin in $spare_high_pins} {
        lappend high_pins $entry
      } else {
        lappend low_pins $entry
      }
    }
    set x [expr {$x + $width}]
  }

  # Tie cells, each for at most spare_tie_fanout neighbouring pins and placed among them
  foreach {tie_kind pins cell} [list low $low_pins $tie_low high $high_pins $tie_high] {
    lassign $cell tie_master tie_pin
    set pins [lsort -integer -index 2 [lsort -integer -index 1 $pins]]
    for {set first 0; set index 0} {$first < [llength $pins]} {incr first $spare_tie_fanout; incr index} {
      set chunk [lrange $pins $first [expr {$first + $spare_tie_fanout - 1}]]
      set cx [expr {[tcl::mathop::+ {*}[lmap entry $chunk {lindex $entry 1}]] / [llength $chunk]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap entry $chunk {lindex $entry 2}]] / [llength $chunk]}]
      set tie [add_cell spare_${group}_tie${tie_kind}_$index $tie_master $cx $cy]
      lappend untouched $tie
      set spare_area [expr {$spare_area + [[$tie getMaster] getWidth] * double([[$tie getMaster] getHeight]) / ($dbu * $dbu)}]
      incr added
      set net [odb::dbNet_create $block spare_${group}_$tie_kind$index]
      [$tie findITerm $tie_pin] connect $net
      foreach entry $chunk {
        [lindex $entry 0] connect $net
      }
      lappend untouched $net
      incr tie_nets
    }
  }
  lappend group_points [list $px $py]
  incr group_index
}

# Gates, tie cells and tie nets stay as they are through repair. The flops are left free, since a flop that
# must not be touched stops the tree builder, and their clock pins are tied off all the same. The supplies go
# on first, because no pin of an untouchable cell can be connected afterwards.
global_connect
foreach object $untouched {
  $object setDoNotTouch 1
}

# Reach: the farthest standard cell from its nearest group
set reach 0.0
foreach centre $cell_centres {
  lassign $centre x y
  set nearest 1e18
  foreach group_point $group_points {
    lassign $group_point gx gy
    set nearest [expr {min($nearest, hypot($x - $gx, $y - $gy))}]
  }
  set reach [expr {max($reach, $nearest)}]
}
puts [format "spares: %d groups, %d cells, %d tie nets, %.0f um2, %.2f%% of %.0f um2 of standard cells, reach %.0f um" \
  $group_index $added $tie_nets $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area [expr {$reach / $dbu}]]
if {$reach > $spare_reach * $dbu} {
  error [format "spares: a cell lies %.0f um from the nearest group, more than %.0f" [expr {$reach / $dbu}] $spare_reach]
}
