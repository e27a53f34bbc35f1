# Edits on a routed database: new and resized cells are placed with the rest locked, and only the nets that an
# edit touched lose their wires and are routed again, with antenna repair after.
#
# Reads: edit_stage (the stage's name, which prefixes its messages and reports), fill_cells, droute_iterations,
# antenna_rounds, antenna_cell, antenna_margin, and antennas_last where a level repairs antennas once after its
# last edit.

# Cells and pins before an edit, so that only new and resized cells move and only changed nets lose their wires
proc snapshot {} {
  set block [ord::get_db_block]
  set ::masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set ::masters_before [$inst getName] [[$inst getMaster] getName]
  }
  set ::pins_before [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set ::pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]]
  }
}

proc place_and_route_changes {label} {
  set start [clock seconds]
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::masters_before $name] && [dict get $::masters_before $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  puts "$::edit_stage: $label, [llength $changed] cells new or resized"

  # Nets of moved cells, and nets whose pins changed (new, merged or swapped), lose their wires
  set nets {}
  set listed [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $listed $net]} {
        lappend nets $net
        dict set listed $net 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $listed $net]} continue
    set pins [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]]
    if {![dict exists $::pins_before [$net getName]] || [dict get $::pins_before [$net getName]] ne $pins} {
      lappend nets $net
    }
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$::edit_stage: $label, [llength $nets] nets to route again"
  global_route -end_incremental -congestion_report_file $::out/${::edit_stage}_congestion_$label.rpt
  filler_placement $::fill_cells
  global_connect
  set route_args [list -output_drc $::out/${::edit_stage}_drc_$label.rpt -droute_end_iter $::droute_iterations -verbose 1]
  puts [format "$::edit_stage: %s, placement and global route took %d s" $label [expr {[clock seconds] - $start}]]
  set start [clock seconds]
  detailed_route {*}$route_args
  puts [format "$::edit_stage: %s, detailed route took %d s" $label [expr {[clock seconds] - $start}]]
  if {![info exists ::antennas_last] || !$::antennas_last} {
    repair_routed_antennas $label
  }
}

# Rerouted nets can break the antenna rules again. Each pass routes the whole block again.
proc repair_routed_antennas {label} {
  set start [clock seconds]
  set route_args [list -output_drc $::out/${::edit_stage}_drc_$label.rpt -droute_end_iter $::droute_iterations -verbose 1]
  for {set pass 1} {$pass <= $::antenna_rounds && [check_antennas -report_file $::out/${::edit_stage}_antennas.rpt]} {incr pass} {
    remove_fillers
    repair_antennas $::antenna_cell -iterations 3 -ratio_margin $::antenna_margin
    detailed_placement
    filler_placement $::fill_cells
    global_connect
    detailed_route {*}$route_args
  }
  set left [check_antennas -report_file $::out/${::edit_stage}_antennas.rpt]
  puts [format "$::edit_stage: %s, antenna repair took %d s, %d nets left" $label [expr {[clock seconds] - $start}] $left]
}
