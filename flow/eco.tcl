# ECO on the routed database: setup and hold repair on extracted parasitics, then the changed nets routed again

set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
if {[file exists $flow_dir/settings/$::env(LEVEL)/eco.tcl]} {
  source $flow_dir/settings/$::env(LEVEL)/eco.tcl
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
proc read_parasitics {db name} {
  set start [clock seconds]
  exec env SPEF=$::out/$name.spef FROM_DB=$db openroad -exit -no_init -threads $::env(THREADS) \
    -log $::out/${name}_extract.log $::flow_dir/extract.tcl >@ stdout
  set file [open $::out/$name.spef]
  set nominal [read $file]
  close $file
  foreach corner $::corners {
    set file [open $::out/${name}_$corner.spef w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $::rc_scale($corner) PF"] $nominal]
    close $file
    read_spef -corner $corner $::out/${name}_$corner.spef
  }
  if {[info exists ::port_reference_on_wires]} {
    read_sdc $::env(SDC)
    set_dont_use $::dont_use
    foreach corner $::corners {
      read_spef -corner $corner $::out/${name}_$corner.spef
    }
  }
  puts [format "eco: %s, extraction and parasitics took %d s" $name [expr {[clock seconds] - $start}]]
}

# OpenSTA's fanout count crashes here (signal 11 in CheckFanouts), so the violators' report is counted instead.
# Antenna diodes count as loads there but not at sign-off, so a fanout miss of a net whose other loads keep
# the limit is left out: routing's diodes on long clock leaves gave the engine's tree two such nets.
proc electrical_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set misses [regexp -all {\(VIOLATED\)} $text]
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set text [sta::redirect_string_end]
  foreach {line pin limit} [regexp -all -inline -line {^(\S+)\s+([0-9]+)\s+[0-9]+\s+-[0-9]+ \(VIOLATED\)} $text] {
    set sta_pin [sta::find_pin $pin]
    if {$sta_pin eq "" || $sta_pin eq "NULL"} {
      incr misses
      continue
    }
    set iterm [sta::sta_to_db_pin $sta_pin]
    set loads 0
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        incr loads
      }
    }
    if {$loads > $limit} {
      incr misses
    }
  }
  return $misses
}

# Drivers over their capacitance limit once the wire capacitance is raised by a margin, read on the extracted
# parasitics of the slow corner. The margin's file is read in place of the real one and then replaced by it.
proc capacitance_misses {name margin} {
  set file [open $::out/${name}_slow.spef]
  set text [read $file]
  close $file
  regexp {\*C_UNIT (\S+) PF} $text unit scale
  set file [open $::out/${name}_margin.spef w]
  puts -nonewline $file [string map [list $unit "*C_UNIT [expr {$scale * (1 + $margin / 100.0)}] PF"] $text]
  close $file
  read_spef -corner slow $::out/${name}_margin.spef
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set report [sta::redirect_string_end]
  read_spef -corner slow $::out/${name}_slow.spef
  set pins {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
    if {$pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
}

# repair_design judges a net by its estimate, which on a net routed round the spine's SRAM rows read under half
# of the extracted wire, so it leaves such a driver over its limit. The driver then gets a strong buffer beside
# it, which takes the whole net and has four times the limit.
proc buffer_capacitance_misses {pins label} {
  set block [ord::get_db_block]
  set count 0
  foreach pin $pins {
    set driver [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    if {[llength $driver] != 1} {
      puts "eco: capacitance miss at $pin, which no longer exists"
      continue
    }
    set inst [sta::sta_to_db_inst [$driver instance]]
    set location [lmap value [$inst getLocation] {expr {double($value) / [$block getDbUnitsPerMicron]}}]
    incr count
    insert_buffer -buffer_cell $::capacitance_buffer -net [get_nets -of_objects $driver] -location $location \
      -buffer_name cap_buffer_${label}_${count}_ -net_name cap_net_${label}_${count}_
  }
  puts "eco: $label, $count drivers over their capacitance limit given a buffer"
}

set edit_stage eco
source $flow_dir/route_changes.tcl
source $flow_dir/clock_pin_slew.tcl

set db $::env(FROM_DB)

# Blocks against the top's own sinks on extracted parasitics, where the placement estimate balanced them
if {[info exists eco_clock_balance] && $eco_clock_balance} {
  read_parasitics $db eco_clock
  snapshot
  remove_fillers
  global_route -start_incremental
  source $flow_dir/eco_clock.tcl
  if {$clock_stages > 0 || $tree_stages > 0 || $trunk_removed > 0} {
    place_and_route_changes clock
    set db $out/eco_clock.odb
    write_db $db
  } else {
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
  }
}

# Repair margins on extracted parasitics. A level may ask for more setup slack than zero (eco_setup_floor),
# and a round then also repairs setup up to it.
set eco_margin 0.05
set electrical_margin 10
set setup_floor 0.0
if {[info exists eco_setup_floor]} {
  set setup_floor $eco_setup_floor
}
set setup_margin [expr {max($eco_margin, $setup_floor + 0.03)}]

# Setup endpoints under the floor behind a clock gate get that gate's clock later, where its other paths allow
# it: on the first engine of release 2.0 the forward recursion's copy registers were captured 0.12 ns before the
# state registers that launch into them, and sizing alone did not mend the loop.
if {[info exists gate_balance_margin] && $setup_floor > 0} {
  read_parasitics $db eco_skew
  snapshot
  remove_fillers
  global_route -start_incremental
  set hold_keep 0.02
  source $flow_dir/skew_repair.tcl
  if {$skewed > 0} {
    place_and_route_changes skew
    set db $out/eco_skew.odb
    write_db $db
  } else {
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
  }
}

# Each round repairs on fresh parasitics and routes the changed nets again. The rerouted nets of one round
# can miss hold by a few tens of ps, which the next round finds.
set eco_rounds 3
if {[info exists eco_repair_rounds]} {
  set eco_rounds $eco_repair_rounds
}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  read_parasitics $db eco_$round
  report_slacks eco_before_$round
  set worst [tcl::mathfunc::min [expr {[worst_slack max slow] - $setup_floor}] {*}[lmap corner $corners {worst_slack min $corner}]]
  set electrical [electrical_misses]
  puts "eco: round $round, worst slack $worst ns over the floors, $electrical slew, capacitance and fanout misses"
  if {$worst >= 0 && $electrical == 0} break

  snapshot
  remove_fillers
  global_route -start_incremental
  # repair_design can stop with RSZ-0074 like the rebuffering below, and the next round's check then decides
  if {[catch {repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin \
      -max_utilization $max_utilisation} message]} {
    puts "eco: electrical repair stopped ($message)"
  }
  # Rebuffering on the routed database can stop with RSZ-0074 where a net's global route
  # misses a pin; sizing and swaps alone still serve, so the repair is run again without it.
  if {[catch {repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilisation} message]} {
    puts "eco: setup repair stopped ($message), again without rebuffering"
    repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilisation -skip_buffering
  }
  repair_timing -hold -hold_margin $eco_margin -max_buffer_percent $hold_buffer_percent \
    -max_utilization $max_utilisation
  if {$round == $eco_rounds && [info exists sram_pin_buffer]} {
    source $flow_dir/sram_pins.tcl
    source $flow_dir/sram_antennas.tcl
    set sram_pins_placed 1
  }
  place_and_route_changes round_$round
  set db $out/eco_round_$round.odb
  write_db $db
}
# SRAM input pins get buffers of their own after the last hold repair, in the last round's edit or, where the
# rounds ended early, in an edit of their own. Then slew, capacitance and fanout are repaired once more after
# hold, and every round starts from fresh parasitics, so that the stage ends on a check.
if {[info exists sram_pin_buffer] && ![info exists sram_pins_placed]} {
  snapshot
  remove_fillers
  global_route -start_incremental
  source $flow_dir/sram_pins.tcl
  source $flow_dir/sram_antennas.tcl
  set sram_pins_placed 1
  place_and_route_changes pins
  set db $out/eco_pins.odb
  write_db $db
}

# Hold repair puts delay cells in front of SRAM pins and leaves their antenna cells on the nets behind, so
# the pins without one get it again, in the edit above or else in an edit of its own, and in each final round
if {![info exists sram_pins_placed]} {
  snapshot
  remove_fillers
  global_route -start_incremental
  source $flow_dir/sram_antennas.tcl
  if {$sram_antennas_added > 0} {
    place_and_route_changes sram_antennas
    set db $out/eco_sram_antennas.odb
    write_db $db
  } else {
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
  }
}
# repair_design judges capacitance on its own estimate, which read up to a fifth under the extraction on long
# nets of the top, so the final rounds may ask for a wider capacitance margin. Where a level sets
# clock_pin_slew, clock pins over it on the extraction get a stronger driver or a buffer in the same edit, and
# the next round repairs the hold that this moves (flow/clock_pin_slew.tcl).
set final_cap_margin $electrical_margin
if {[info exists eco_final_cap_margin]} {
  set final_cap_margin $eco_final_cap_margin
}
if {[info exists eco_final_rounds]} {
  for {set round 1} {$round <= $eco_final_rounds + 1} {incr round} {
    read_parasitics $db eco_final_$round
    report_slacks eco_final_before_$round
    set setup [worst_slack max slow]
    set hold [tcl::mathfunc::min {*}[lmap corner $corners {worst_slack min $corner}]]
    set electrical [electrical_misses]
    puts "eco: final round $round, setup $setup ns, hold $hold ns, $electrical slew, capacitance and fanout misses"
    set cap_pins {}
    if {[info exists capacitance_buffer]} {
      set cap_pins [capacitance_misses eco_final_$round $electrical_margin]
      puts "eco: final round $round, [llength $cap_pins] drivers within $electrical_margin% of their capacitance limit"
    }
    set clock_misses {}
    if {[info exists clock_pin_slew]} {
      set clock_misses [clock_pin_misses $clock_pin_slew]
      puts [format "eco: final round %d, %d clock pins over %.3f ns of slew at the slow corner%s" $round \
        [llength $clock_misses] $clock_pin_slew [expr {[llength $clock_misses] ? [format ", worst %s %.3f ns" \
        [get_full_name [lindex $clock_misses 0 0]] [lindex $clock_misses 0 1]] : ""}]]
    }
    set clean [expr {$setup >= $setup_floor && $hold >= 0 && $electrical == 0 && [llength $cap_pins] == 0
      && [llength $clock_misses] == 0}]

    # Where a level repairs antennas once after its last edit, they are repaired when the checks pass or the
    # rounds run out, and the next round, if any is left, checks that edit as well.
    if {($clean || $round > $eco_final_rounds) && [info exists antennas_last] && $antennas_last
      && [check_antennas -report_file $out/eco_antennas.rpt]} {
      repair_routed_antennas antennas_$round
      set db $out/eco_antennas_$round.odb
      write_db $db
      if {$round > $eco_final_rounds} break
      continue
    }
    if {$clean || $round > $eco_final_rounds} break

    snapshot
    remove_fillers
    global_route -start_incremental
    buffer_capacitance_misses $cap_pins final_$round
    if {[llength $clock_misses]} {
      puts "eco: final_$round, [repair_clock_pins $clock_misses] cells sized or inserted for clock pin slew"
    }
    repair_design -slew_margin $electrical_margin -cap_margin $final_cap_margin -max_utilization $max_utilisation
    if {$setup < $setup_floor && [catch {repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilisation} message]} {
      puts "eco: setup repair stopped ($message), again without rebuffering"
      repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilisation -skip_buffering
    }
    repair_timing -hold -hold_margin $eco_margin -max_buffer_percent $hold_buffer_percent \
      -max_utilization $max_utilisation
    repair_design -slew_margin $electrical_margin -cap_margin $final_cap_margin -max_utilization $max_utilisation
    source $flow_dir/sram_antennas.tcl
    place_and_route_changes final_$round
    set db $out/eco_final_$round.odb
    write_db $db
  }
}
write_db $out/eco.odb
puts [format "eco: stage took %d s" [expr {[clock seconds] - $stage_start}]]
