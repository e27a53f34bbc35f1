# ECO on the routed database: setup and hold repair on extracted parasitics, then the changed nets routed again

set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
set block [ord::get_db_block]
set stage_start [clock seconds]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The half-density bands under the macros served placement only. Fill kept out of them leaves a lone
# sg13g2_fill_1 at the start of their rows, which breaks pSD.k, so the bands go and the rows are filled again.
if {[llength [$block getBlockages]]} {
  foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
  }
  remove_fillers
  filler_placement $fill_cells
  global_connect
}

# Parasitics as the finish stage extracts them, from a session of their own
exec env SPEF=$out/eco.spef openroad -exit -no_init -threads $::env(THREADS) -log $out/eco_extract.log \
  $flow_dir/extract.tcl >@ stdout
set file [open $out/eco.spef]
set nominal [read $file]
close $file
foreach corner $corners {
  set file [open $out/eco_$corner.spef w]
  puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $rc_scale($corner) PF"] $nominal]
  close $file
  read_spef -corner $corner $out/eco_$corner.spef
}
unset nominal
report_slacks eco_before

# Repair margin on extracted parasitics
set eco_margin 0.05
set worst [tcl::mathfunc::min [worst_slack max slow] {*}[lmap corner $corners {worst_slack min $corner}]]

if {$worst < 0} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]]
  }
  remove_fillers
  global_route -start_incremental
  # Rebuffering on the routed database can stop with RSZ-0074 where a net's global route
  # misses a pin; sizing and swaps alone still serve, so the repair is run again without it.
  if {[catch {repair_timing -setup -setup_margin $eco_margin -max_utilization $max_utilisation} message]} {
    puts "eco: setup repair stopped ($message), again without rebuffering"
    repair_timing -setup -setup_margin $eco_margin -max_utilization $max_utilisation -skip_buffering
  }
  repair_timing -hold -hold_margin $eco_margin -max_buffer_percent $hold_buffer_percent \
    -max_utilization $max_utilisation

  # Only new and resized cells move
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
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
  puts "eco: [llength $changed] cells new or resized"

  # Nets of moved cells, and nets whose pins changed (new, merged or swapped), lose their wires
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || $net in $nets} continue
    set pins [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]]
    if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne $pins} {
      lappend nets $net
    }
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $nets] nets to route again"
  global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
  filler_placement $fill_cells
  global_connect
  set route_args [list -output_drc $out/eco_drc.rpt -droute_end_iter $droute_iterations -verbose 1]
  detailed_route {*}$route_args

  # Rerouted nets can break the antenna rules again
  for {set round 1} {$round <= $antenna_rounds && [check_antennas -report_file $out/eco_antennas.rpt]} {incr round} {
    remove_fillers
    repair_antennas $antenna_cell -iterations 3 -ratio_margin $antenna_margin
    detailed_placement
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_args
  }
  check_antennas -report_file $out/eco_antennas.rpt
}
write_db $out/eco.odb
puts [format "eco: stage took %d s" [expr {[clock seconds] - $stage_start}]]
