# Spare cells and decoupling fill on a routed level, as a base-layer ECO: spare groups in free sites on a grid,
# their tie nets routed with the rest of the layout kept, then decap in the free sites that no routed Metal1 or
# Via1 shape comes near

set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
source $flow_dir/settings/spares.tcl
set level $::env(LEVEL)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_start [clock seconds]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
puts "eco_spares: $level from $::env(FROM_DB)"

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [string match decap_* [$inst getName]]} {
    error "eco_spares: the start already holds [$inst getName]"
  }
}

# Start state
set start_places [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
proc wire_signature {net} {
  set wire [$net getWire]
  expr {$wire eq "NULL" ? {} : [list [$wire length] [$wire count]]}
}
set start_wires [dict create]
foreach net [$block getNets] {
  dict set start_wires [$net getName] [wire_signature $net]
}

# Timing on extracted parasitics as sign-off reads them
proc read_parasitics {db_path name} {
  exec env SPEF=$::out/$name.spef FROM_DB=$db_path openroad -exit -no_init -threads $::env(THREADS) \
    -log $::out/${name}_extract.log $::flow_dir/extract.tcl >@ stdout
  set file [open $::out/$name.spef]
  set nominal [read $file]
  close $file
  foreach corner $::corners {
    set file [open $::out/${name}_$corner.spef w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $::rc_scale($corner) PF"] $nominal]
    close $file
  }
  foreach corner $::corners {
    read_spef -corner $corner $::out/${name}_$corner.spef
  }
  read_sdc $::env(SDC)
  set_dont_use $::dont_use
  foreach corner $::corners {
    read_spef -corner $corner $::out/${name}_$corner.spef
  }
}

proc electrical_misses {} {
  set misses {}
  foreach kind {max_slew max_capacitance max_fanout} {
    sta::redirect_string_begin
    report_check_types -$kind -violators
    set text [sta::redirect_string_end]
    foreach {line pin} [regexp -all -inline -line {^(\S+)[ \t].*\(VIOLATED\)} $text] {
      lappend misses [list $pin $kind]
    }
  }
  return $misses
}

proc timing_figures {label} {
  report_slacks $label
  set figures [dict create setup_slow [worst_slack max slow]]
  foreach corner $::corners {
    dict set figures hold_$corner [worst_slack min $corner]
  }
  dict set figures electrical [llength [electrical_misses]]
  return $figures
}

read_parasitics $::env(FROM_DB) eco_spares_start
set start_timing [timing_figures eco_spares_start]
set start_misses [electrical_misses]

# Rows, all of one height and on one pitch, so a shape finds its row by division
set rows [$block getRows]
set row_height [[lindex $rows 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set row_origin [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
set site_width [[[lindex $rows 0] getSite] getWidth]
foreach row $rows {
  set box [$row getBBox]
  if {([$box yMin] - $row_origin) % $row_height || [$box yMax] - [$box yMin] != $row_height} {
    error "eco_spares: row [$row getName] is off the row pitch"
  }
  set row_orient([$box yMin]) [$row getOrient]
}

# Metal1 spacing (M1.b), by which a new cell's Metal1 must clear a routed shape
set metal1_spacing [[$tech findLayer Metal1] getSpacing]
puts "eco_spares: Metal1 spacing [expr {double($metal1_spacing) / $dbu}] um"

# Interval lists: sorted, disjoint {x0 x1} pairs
proc subtract {intervals cuts} {
  foreach cut $cuts {
    lassign $cut c0 c1
    set kept {}
    foreach interval $intervals {
      lassign $interval x0 x1
      if {$c1 <= $x0 || $c0 >= $x1} {
        lappend kept $interval
        continue
      }
      if {$c0 > $x0} {
        lappend kept [list $x0 $c0]
      }
      if {$c1 < $x1} {
        lappend kept [list $c1 $x1]
      }
    }
    set intervals $kept
  }
  return $intervals
}
proc total {intervals} {
  set sum 0
  foreach interval $intervals {
    set sum [expr {$sum + [lindex $interval 1] - [lindex $interval 0]}]
  }
  return $sum
}

# Free sites: each row less every cell, macro and block on it. Fill is taken out first and counts as free.
proc free_runs {} {
  set taken [dict create]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] && ![string match decap_* [$inst getName]]} continue
    set box [$inst getBBox]
    for {set y [expr {$::row_origin + (([$box yMin] - $::row_origin) / $::row_height) * $::row_height}]} \
        {$y < [$box yMax]} {incr y $::row_height} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
  set runs [dict create]
  foreach row $::rows {
    set box [$row getBBox]
    set y [$box yMin]
    set intervals [list [list [$box xMin] [$box xMax]]]
    if {[dict exists $taken $y]} {
      set intervals [subtract $intervals [lsort -integer -index 0 [dict get $taken $y]]]
    }
    dict set runs $y [concat [expr {[dict exists $runs $y] ? [dict get $runs $y] : {}}] $intervals]
  }
  return $runs
}

# Routed Via1 shapes of signal nets, each widened by the Metal1 spacing, by row. The signal layers start at
# Metal2, so a signal net's only Metal1 is the lower enclosure of its Via1 cuts, and each via's whole box
# stands in for it.
proc wiring_cuts {} {
  set cuts [dict create]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  set count 0
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {[[$via getBottomLayer] getName] ne "Metal1"} continue
        } elseif {[[$shape getTechLayer] getName] ne "Metal1"} {
          continue
        }
        incr count
        set y0 [expr {[$shape yMin] - $::metal1_spacing}]
        set y1 [expr {[$shape yMax] + $::metal1_spacing}]
        set first [expr {($y0 - $::row_origin) / $::row_height}]
        set last [expr {($y1 - 1 - $::row_origin) / $::row_height}]
        for {set index $first} {$index <= $last} {incr index} {
          dict lappend cuts [expr {$::row_origin + $index * $::row_height}] \
            [list [expr {[$shape xMin] - $::metal1_spacing}] [expr {[$shape xMax] + $::metal1_spacing}]]
        }
      }
    }
  }
  puts "eco_spares: $count routed Metal1 and Via1 shapes"
  return $cuts
}

# Macro and block halos, by row
set halo [expr {round($macro_halo * $dbu)}]
proc halo_cuts {} {
  set cuts [dict create]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set y0 [expr {[$box yMin] - $::halo}]
    set y1 [expr {[$box yMax] + $::halo}]
    for {set y $::row_origin} {$y < $y1} {incr y $::row_height} {
      if {$y + $::row_height > $y0} {
        dict lappend cuts $y [list [expr {[$box xMin] - $::halo}] [expr {[$box xMax] + $::halo}]]
      }
    }
  }
  return $cuts
}

# Usable sites: fill runs without the wiring's and halos' cuts, trimmed to whole sites of each run
proc usable_sites {runs wiring halos} {
  set usable [dict create]
  dict for {y list} $runs {
    set kept {}
    foreach run $list {
      set start [lindex $run 0]
      set parts [list $run]
      if {[dict exists $halos $y]} {
        set parts [subtract $parts [dict get $halos $y]]
      }
      if {[dict exists $wiring $y]} {
        set parts [subtract $parts [dict get $wiring $y]]
      }
      foreach part $parts {
        lassign $part x0 x1
        set x0 [expr {$start + (($x0 - $start + $::site_width - 1) / $::site_width) * $::site_width}]
        set x1 [expr {$start + (($x1 - $start) / $::site_width) * $::site_width}]
        if {$x1 > $x0} {
          lappend kept [list $x0 $x1]
        }
      }
    }
    dict set usable $y $kept
  }
  return $usable
}

# The free slot nearest a point for a cell of a width, taken out of the usable sites
proc take_slot {x y width {reach 1}} {
  set search [expr {round($reach * $::spare_search * $::dbu)}]
  set best {}
  set best_distance 1e18
  dict for {row_y list} $::usable {
    set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
    if {$dy > $search || $dy >= $best_distance} continue
    foreach interval $list {
      lassign $interval x0 x1
      if {$x1 - $x0 < $width} continue
      set place [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
      set place [expr {$x0 + (($place - $x0) / $::site_width) * $::site_width}]
      set distance [expr {abs($place + $width / 2 - $x) + $dy}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $place $row_y]
      }
    }
  }
  if {$best eq {}} {
    return {}
  }
  lassign $best place row_y
  dict set ::usable $row_y [subtract [dict get $::usable $row_y] [list [list $place [expr {$place + $width}]]]]
  return $best
}

proc add_cell {name master_name x y} {
  if {[$::block findInst $name] ne "NULL" || [$::block findNet $name] ne "NULL"} {
    error "eco_spares: name $name already exists"
  }
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_spares: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient $::row_orient($y)
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Standard cells by their centres, for the grid and for the reach of the groups
set cell_centres {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set box [$inst getBBox]
  lappend cell_centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [$inst getName]]
}

# Grid points: in each grid cell that holds enough standard cells, the middle of those cells, so that a cell
# that macros or blocks cut keeps its group among its own cells
set core [$block getCoreArea]
lassign $spare_grid($level) columns grid_rows
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($grid_rows)}]
array set grid_count {}
array set grid_x {}
array set grid_y {}
foreach centre $cell_centres {
  lassign $centre x y
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / $pitch_x))}]
  set grid_row [expr {min($grid_rows - 1, int(($y - [$core yMin]) / $pitch_y))}]
  incr grid_count($column,$grid_row)
  set grid_x($column,$grid_row) [expr {[info exists grid_x($column,$grid_row)] ? $grid_x($column,$grid_row) + $x : $x}]
  set grid_y($column,$grid_row) [expr {[info exists grid_y($column,$grid_row)] ? $grid_y($column,$grid_row) + $y : $y}]
}
set points {}
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
  for {set column 0} {$column < $columns} {incr column} {
    if {![info exists grid_count($column,$grid_row)] || $grid_count($column,$grid_row) < $spare_min_cells} continue
    lappend points [list [expr {round($grid_x($column,$grid_row) / $grid_count($column,$grid_row))}] \
      [expr {round($grid_y($column,$grid_row) / $grid_count($column,$grid_row))}] grid]
  }
}
puts [format "eco_spares: %d grid points of %d, pitch %.0f by %.0f um" [llength $points] [expr {$columns * $grid_rows}] \
  [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]

# Control logic: a second group in each grid cell that holds at least spare_control_share of a control
# unit's cells, at their middle, which doubles the density there
foreach pattern $spare_control($level) {
  array unset control_count
  array unset control_x
  array unset control_y
  set cells 0
  foreach centre $cell_centres {
    lassign $centre x y name
    if {![string match $pattern $name]} continue
    incr cells
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $pitch_x))}]
    set grid_row [expr {min($grid_rows - 1, int(($y - [$core yMin]) / $pitch_y))}]
    incr control_count($column,$grid_row)
    set control_x($column,$grid_row) [expr {[info exists control_x($column,$grid_row)] ? $control_x($column,$grid_row) + $x : $x}]
    set control_y($column,$grid_row) [expr {[info exists control_y($column,$grid_row)] ? $control_y($column,$grid_row) + $y : $y}]
  }
  if {!$cells} {
    error "eco_spares: no cell matches $pattern"
  }
  set added 0
  foreach key [lsort [array names control_count]] {
    if {$control_count($key) < $spare_control_share * $cells} continue
    lappend points [list [expr {round($control_x($key) / $control_count($key))}] \
      [expr {round($control_y($key) / $control_count($key))}] $pattern]
    incr added
  }
  puts "eco_spares: $pattern, $cells cells, $added groups"
}

# Input pins of each spare master, the flops' clock pins among them, tied low but for the flops' resets
set spare_pins [dict create]
foreach {suffix master_name} $spare_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_spares: no master $master_name"
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  dict set spare_pins $master_name $pins
}

# Cells on paths with little setup slack, each with a margin, by row. A tie net routed beside such a path
# couples into it: on the engine, groups among the forward recursion's cells took 46 ps from its worst path.
proc critical_cuts {} {
  set margin [expr {round($::spare_critical_margin * $::dbu)}]
  set cuts [dict create]
  set names {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count $::spare_critical_paths \
      -endpoint_path_count 1 -slack_max $::spare_critical_slack] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} continue
      set inst [$::block findInst [get_full_name [$pin instance]]]
      if {$inst eq "NULL" || [dict exists $names [$inst getName]]} continue
      dict set names [$inst getName] 1
      set box [$inst getBBox]
      for {set y [expr {$::row_origin + (([$box yMin] - $margin - $::row_origin) / $::row_height) * $::row_height}]} \
          {$y < [$box yMax] + $margin} {incr y $::row_height} {
        dict lappend cuts $y [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
      }
    }
  }
  puts "eco_spares: [dict size $names] cells on paths with less than $::spare_critical_slack ns of setup slack kept clear"
  return $cuts
}
proc merge_cuts {first second} {
  dict for {y list} $second {
    dict set first $y [concat [expr {[dict exists $first $y] ? [dict get $first $y] : {}}] $list]
  }
  return $first
}

# Free sites for the groups, clear of routed Metal1 and Via1, of the halos and of near-critical cells. The
# fill goes first and is placed again at the end around the new cells.
set removed_fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    odb::dbInst_destroy $inst
    incr removed_fill
  }
}
set halos [halo_cuts]
set usable [usable_sites [free_runs] [merge_cuts [wiring_cuts] [critical_cuts]] $halos]

global_route -start_incremental

# Groups, numbered from the south-west. Flops first, since they need the longest free runs.
set points [lsort -integer -index 0 [lsort -integer -index 1 $points]]
set groups {}
set added {}
set new_nets {}
set tie_low_width [[$db findMaster [lindex $tie_low 0]] getWidth]
set group_index 0
foreach point $points {
  lassign $point px py kind
  set group [format g%02d $group_index]
  set placed {}
  set low_pins {}
  set high_pins {}
  foreach {suffix master_name} $spare_cells {
    set width [[$db findMaster $master_name] getWidth]

    # A group among full rows spreads further
    foreach reach {1 2 3} {
      set slot [take_slot $px $py $width $reach]
      if {$slot ne {}} break
    }
    if {$slot eq {}} {
      error [format "eco_spares: no free run of %.2f um for %s within %.0f um of %.0f %.0f" \
        [expr {double($width) / $dbu}] spare_${group}_$suffix [expr {3 * $spare_search}] [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
    }
    lassign $slot x y
    set inst [add_cell spare_${group}_$suffix $master_name $x $y]
    lappend placed $inst
    foreach pin [dict get $spare_pins $master_name] {
      set entry [list [$inst findITerm $pin] [expr {$x + $width / 2}] $y]
      if {$pin in $spare_high_pins} {
        lappend high_pins $entry
      } else {
        lappend low_pins $entry
      }
    }
  }

  # Tie cells of the group, each under the fanout limit, for neighbouring pins and placed among them, so
  # that no tie net runs across the group
  foreach {tie_kind pins cell} [list low $low_pins $tie_low high $high_pins $tie_high] {
    lassign $cell tie_master tie_pin
    set tie_width [[$db findMaster $tie_master] getWidth]
    set pins [lsort -integer -index 2 [lsort -integer -index 1 $pins]]
    for {set first 0; set index 0} {$first < [llength $pins]} {incr first $spare_tie_fanout; incr index} {
      set chunk [lrange $pins $first [expr {$first + $spare_tie_fanout - 1}]]
      set cx [expr {[tcl::mathop::+ {*}[lmap entry $chunk {lindex $entry 1}]] / [llength $chunk]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap entry $chunk {lindex $entry 2}]] / [llength $chunk]}]
      foreach reach {1 2 3} {
        set slot [take_slot $cx $cy $tie_width $reach]
        if {$slot ne {}} break
      }
      if {$slot eq {}} {
        error "eco_spares: no free site for a tie cell of group $group"
      }
      lassign $slot x y
      set tie [add_cell spare_${group}_tie${tie_kind}_$index $tie_master $x $y]
      lappend placed $tie
      set net [odb::dbNet_create $block spare_${group}_$tie_kind$index]
      lappend new_nets [$net getName]
      [$tie findITerm $tie_pin] connect $net
      foreach entry $chunk {
        [lindex $entry 0] connect $net
      }
    }
  }

  # Group centre, for the reach and the region
  set xs [lmap inst $placed {expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}}]
  set ys [lmap inst $placed {expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}}]
  set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  lappend groups [list $group [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}] $kind $spread]
  foreach inst $placed {
    lappend added $inst
  }
  incr group_index
}
puts "eco_spares: [llength $groups] groups, [llength $added] cells, [llength $new_nets] tie nets"

# Routing of the tie nets, with the rest of the wiring kept
set usable [dict create]
# The gaps beside the new cells stay empty until the decap is in: the placer keeps the rows it saw at its
# first call in a session, and fill placed twice overlapped the decap between the calls.
global_route -end_incremental -congestion_report_file $out/eco_spares_congestion.rpt
global_connect
detailed_route -output_drc $out/eco_spares_drc.rpt -droute_end_iter $droute_iterations -verbose 1
set file [open $out/eco_spares_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
if {$violations} {
  error "eco_spares: $violations routing violations after the tie nets were routed"
}
# Antennas: a net that the router moved can break the ratio too. Diodes mend it locally, with every other
# cell locked, and one more routing pass must leave none.
set diodes 0
set antenna_violations [check_antennas -report_file $out/eco_spares_antennas.rpt]
if {$antenna_violations} {
  puts "eco_spares: $antenna_violations antenna violations after routing, repaired by diodes"
  set before [llength [$block getInsts]]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas $antenna_cell -iterations 3 -ratio_margin $antenna_margin
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set diodes [expr {[llength [$block getInsts]] - $before}]
  global_connect
  detailed_route -output_drc $out/eco_spares_drc_antennas.rpt -droute_end_iter $droute_iterations -verbose 1
  set file [open $out/eco_spares_drc_antennas.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  set antenna_violations [check_antennas -report_file $out/eco_spares_antennas_repaired.rpt]
  if {$violations || $antenna_violations} {
    error "eco_spares: $violations routing and $antenna_violations antenna violations after $diodes diodes"
  }
}
puts "eco_spares: tie nets routed, $diodes diodes added, no routing or antenna violation"

# Decap in the free sites that the final wiring leaves clear, widest first, then fill in the rest
set runs [free_runs]
set wiring [wiring_cuts]
set free_area [expr {[tcl::mathop::+ 0 {*}[lmap {y list} $runs {total $list}]] * double($row_height)}]
set usable [usable_sites $runs $wiring $halos]
set outside_halos [usable_sites $runs {} $halos]
set halo_area [expr {$free_area - [tcl::mathop::+ 0 {*}[lmap {y list} $outside_halos {total $list}]] * double($row_height)}]
set decap_masters [lmap name $decap_cells {$db findMaster $name}]
set decap_sites [lmap master $decap_masters {expr {[$master getWidth] / $site_width}}]
set decap_count [dict create]
set decap_area 0.0
set narrow_area 0.0
set decap_index 0
dict for {y list} $usable {
  foreach interval $list {
    lassign $interval x0 x1
    set sites [expr {($x1 - $x0) / $site_width}]

    # Widest cells first, with the count of the narrower one that leaves the fewest sites
    lassign $decap_sites wide narrow
    set best {0 0}
    set best_used 0
    for {set narrow_count 0} {$narrow_count < $wide && $narrow_count * $narrow <= $sites} {incr narrow_count} {
      set wide_count [expr {($sites - $narrow_count * $narrow) / $wide}]
      set used [expr {$wide_count * $wide + $narrow_count * $narrow}]
      if {$used > $best_used} {
        set best_used $used
        set best [list $wide_count $narrow_count]
      }
    }
    set x $x0
    foreach master $decap_masters count $best {
      for {set index 0} {$index < $count} {incr index} {
        set width [$master getWidth]
        add_cell decap_$decap_index [$master getName] $x $y
        incr decap_index
        dict incr decap_count [$master getName]
        set decap_area [expr {$decap_area + double($width) * $row_height}]
        incr x $width
      }
    }
    set narrow_area [expr {$narrow_area + double($x1 - $x) * $row_height}]
  }
}

# Fill in every site left, widest cell first, placed here rather than by the placer, whose rows would
# predate the decap
set fill_masters [lsort -integer -decreasing -index 1 [lmap name $fill_cells {
  list [$db findMaster $name] [expr {[[$db findMaster $name] getWidth] / $site_width}]
}]]
set fill_index 0
dict for {y list} [free_runs] {
  foreach interval $list {
    lassign $interval x0 x1
    set x $x0
    foreach pair $fill_masters {
      lassign $pair master sites
      while {$x + $sites * $site_width <= $x1} {
        add_cell fill_eco_$fill_index [$master getName] $x $y
        incr fill_index
        incr x [expr {$sites * $site_width}]
      }
    }
  }
}
global_connect
set wiring_area [expr {$free_area - $halo_area - $decap_area - $narrow_area}]
set square [expr {double($dbu) * $dbu}]
puts [format "eco_spares: decap %s, %.0f um2 of %.0f um2 free; left out %.0f um2 in halos, %.0f um2 near routed Metal1 and Via1, %.0f um2 in runs too short" \
  $decap_count [expr {$decap_area / $square}] [expr {$free_area / $square}] [expr {$halo_area / $square}] \
  [expr {$wiring_area / $square}] [expr {$narrow_area / $square}]]

set eco_db $out/eco_spares.odb
write_db $eco_db

# Timing and limits after the change. The timer here counts antenna diodes into fanout, which sign-off
# leaves out, so a miss that the start had too is not the change's.
read_parasitics $eco_db eco_spares
set end_timing [timing_figures eco_spares]
set misses {}
foreach miss [electrical_misses] {
  set known [expr {$miss in $start_misses}]
  puts "eco_spares: miss [join $miss { }][expr {$known ? ", as at the start" : ""}]"
  if {!$known} {
    lappend misses $miss
  }
}
if {[tcl::mathfunc::min {*}[lmap key {setup_slow hold_slow hold_fast} {dict get $end_timing $key}]] < 0 || [llength $misses]} {
  error "eco_spares: the change leaves $end_timing, against $start_timing at the start"
}

# Reach: distance from every standard cell to the nearest group
set worst_reach 0.0
set beyond 0
foreach centre $cell_centres {
  lassign $centre x y
  set nearest 1e18
  foreach group $groups {
    set distance [expr {hypot($x - [lindex $group 1], $y - [lindex $group 2])}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  set nearest [expr {$nearest / $dbu}]
  set worst_reach [expr {max($worst_reach, $nearest)}]
  if {$nearest > $spare_reach} {
    incr beyond
  }
}
puts [format "eco_spares: every standard cell within %.0f um of a group, %d beyond %.0f um" $worst_reach $beyond $spare_reach]
if {$beyond} {
  error "eco_spares: $beyond standard cells lie more than $spare_reach um from a spare group"
}

# Regions: the unit that holds most of the named cells within 50 um of a group. Synthesis names gates by
# number, so only registers and the cells named after them tell the unit.
set unit_reach [expr {50 * $dbu}]
set regions [dict create]
set file [open $out/eco_spares_groups.txt w]
puts $file "# group x y (um) placed_for spread (um) region"
foreach group $groups {
  lassign $group name gx gy kind spread
  set units [dict create]
  foreach centre $cell_centres {
    lassign $centre x y cell
    if {abs($x - $gx) > $unit_reach || abs($y - $gy) > $unit_reach} continue
    if {![string match u_* $cell]} continue
    set parts [split $cell .]
    set unit [expr {[string match u_* [lindex $parts 1]] ? "[lindex $parts 0].[lindex $parts 1]" : [lindex $parts 0]}]
    dict incr units $unit
  }
  set region [expr {[dict size $units] ? [lindex [lsort -stride 2 -index 1 -integer -decreasing $units] 0] : "none"}]
  dict incr regions $region
  puts $file [format "%s %.1f %.1f %s %.1f %s" $name [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}] $kind \
    [expr {$spread / double($dbu)}] $region]
}
close $file

# Change list: added cells with their places and pins, and the fill that made room
set file [open $out/eco_change.txt w]
puts $file "# Cells added: name, master, x, y (um)"
set spare_area 0.0
foreach inst $added {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $square}]
  puts $file [format "%s %s %.2f %.2f" [$inst getName] [$master getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $file "# Cells removed: name, master"
puts $file "# Fill: $removed_fill cells removed, $fill_index placed again"
close $file

# One group and its surroundings for the picture
set file [open $out/eco_spares_mark.txt w]
foreach inst $added {
  if {[string match spare_[lindex $groups [expr {[llength $groups] / 2}] 0]_* [$inst getName]]} {
    puts $file "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $file

# Figures as the release 1.1 ECO counts them, fill left out
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match spare_* [$inst getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $square}]
}
set moved 0
set removed 0
foreach name [dict keys $start_places] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    puts "eco_spares: start cell $name removed"
  } elseif {[dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
    puts "eco_spares: start cell $name moved"
  }
}
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {$name in $new_nets} continue
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne [wire_signature $net]} {
    incr rerouted
    puts "eco_spares: net $name rerouted"
  }
}
set figures [dict create cells_added [llength $added] cells_removed $removed cells_moved $moved \
  nets_rerouted $rerouted nets_added [llength $new_nets] spare_groups [llength $groups] \
  spare_area_um2 [format %.0f $spare_area] spare_share_pct [format %.2f [expr {100 * $spare_area / $cell_area}]] \
  reach_um [format %.0f $worst_reach] decap_cells [expr {$decap_index}] decap_area_um2 [format %.0f [expr {$decap_area / $square}]] \
  diodes_added $diodes fill_removed $removed_fill fill_added $fill_index]
dict for {name count} $decap_count {
  dict set figures $name $count
}
dict for {region count} $regions {
  dict set figures "region $region" $count
}
foreach key [dict keys $start_timing] {
  dict set figures start_$key [dict get $start_timing $key]
  dict set figures end_$key [dict get $end_timing $key]
}
set file [open $out/eco_figures.txt w]
dict for {name value} $figures {
  puts $file "$name: $value"
}
close $file
puts "eco_spares: $figures"
if {$moved || $removed} {
  error "eco_spares: $moved start cells moved and $removed removed"
}

# Final views as the finish stage writes them, and a picture of one group
exec env FROM_DB=$eco_db openroad -exit -no_init -threads $::env(THREADS) -log $out/finish.log \
  $flow_dir/finish.tcl >@ stdout
exec env DEF=$out/final.def PICTURE=$out/eco_spares_region.png MARK=$out/eco_spares_mark.txt \
  klayout -zz -r $flow_dir/picture.py >@ stdout
puts [format "eco_spares: stage took %d s" [expr {[clock seconds] - $stage_start}]]
