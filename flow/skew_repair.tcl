# Setup endpoints under the floor whose capture register sits behind a clock gate, mended by a later clock: the
# gate gets as many buffers in front of its clock pin as the deficit asks for and its other paths allow, so
# that paths launched from its registers keep the floor and paths into them keep their hold. Read on extracted
# parasitics.

source $flow_dir/clock_gates.tcl

proc gate_of {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL" || $inst eq ""} {
    return {}
  }
  set clock_pin {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GATE_N}} {
      set clock_pin $iterm
    }
  }
  if {$clock_pin eq {} || [$clock_pin getNet] eq "NULL"} {
    return {}
  }
  set net [$clock_pin getNet]
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      return $driver
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

proc worst_of {ends} {
  set worst 1e9
  foreach end $ends {
    set worst [expr {min($worst, [sta::time_sta_ui [$end slack]])}]
  }
  return $worst
}

# Gates behind the failing captures, with the largest deficit of each
set deficits [dict create]
foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $setup_floor] {
  set gate [gate_of [$end pin]]
  if {$gate eq {}} continue
  set deficit [expr {$setup_floor - [sta::time_sta_ui [$end slack]]}]
  set name [$gate getName]
  if {![dict exists $deficits $name] || [dict get $deficits $name] < $deficit} {
    dict set deficits $name $deficit
  }
}

set skew_master [[ord::get_db] findMaster $cts_leaf_buffer]
set skewed 0
dict for {name deficit} $deficits {
  set gate [$block findInst $name]
  set sinks [gate_sinks $gate]
  set clock_pins [lmap sink $sinks {sta::find_pin $sink}]
  set cells [lmap sink $sinks {sta::find_instance [file dirname $sink]}]

  # What the later clock costs: setup of paths launched from the gate's registers, hold of paths into them
  set launch [worst_of [find_timing_paths -path_delay max -corner slow -from $clock_pins -group_path_count 1]]
  set hold 1e9
  foreach corner $corners {
    set hold [expr {min($hold, [worst_of [find_timing_paths -path_delay min -corner $corner -to $cells \
      -group_path_count 1]])}]
  }
  # As many stages as the deficit asks for and the gate's other paths allow
  set stages [expr {min(int(ceil($deficit / $gate_stage_delay)), int(floor(($launch - $setup_floor) / $gate_stage_delay)), \
    int(floor(($hold - $hold_keep) / $gate_stage_delay)))}]
  if {$stages < 1} {
    puts [format "skew_repair: %s short by %.3f ns, left: launch slack %.3f ns, hold slack %.3f ns" \
      $name $deficit $launch $hold]
    continue
  }

  set clock_pin [$gate findITerm CLK]
  set tail [$clock_pin getNet]
  $clock_pin disconnect
  lassign [$gate getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer_name [format "skew_delay_%d_%d" $skewed $stage]
    set buffer [odb::dbInst_create $block $skew_master $buffer_name]
    set output [odb::dbNet_create $block ${buffer_name}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $tail
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set tail $output
  }
  $clock_pin connect $tail
  puts [format "skew_repair: %s short by %.3f ns, %d buffers; launch slack %.3f ns, hold slack %.3f ns" \
    $name $deficit $stages $launch $hold]
  incr skewed
}
detailed_placement
global_connect
puts "skew_repair: $skewed of [dict size $deficits] gates behind setup endpoints under $setup_floor ns delayed"
