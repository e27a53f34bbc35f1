# Clock feed of the hardened blocks, built by hand beside the tree of the top's own sinks
# Each block carries its own tree, whose insertion delay its Liberty gives as max_clock_tree_path. The
# blocks' clock pins are taken off the clock net before the tree is built, and fed afterwards from the port by
# a trunk down the west margin and along the spine, so that they see the clock that much earlier than the
# top's registers. Delay is then added to whichever side is early, first between the blocks, then between
# the blocks and the top.

set buffer_master [[ord::get_db] findMaster $trunk_buffer]
set clock_net [$block findNet $clock_port]
set trunk_count 0

proc trunk_buffer {input x y} {
  set block [ord::get_db_block]
  set name [format "trunk_%s_%d" $::clock_port $::trunk_count]
  set buffer [odb::dbInst_create $block $::buffer_master $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $buffer setPlacementStatus PLACED
  incr ::trunk_count
  return $output
}

# Buffers along straight runs through the given points (um), one every trunk_step
proc trunk_run {input points} {
  set net $input
  lassign [lindex $points 0] x y
  foreach point [lrange $points 1 end] {
    lassign $point to_x to_y
    set length [expr {abs($to_x - $x) + abs($to_y - $y)}]
    set steps [expr {max(1, int(ceil($length / $::trunk_step)))}]
    for {set step 1} {$step <= $steps} {incr step} {
      set net [trunk_buffer $net [expr {$x + ($to_x - $x) * $step / double($steps)}] \
        [expr {$y + ($to_y - $y) * $step / double($steps)}]]
    }
    lassign $point x y
  }
  return $net
}

# Extra delay: buffers in a row next to the driver of a net, moving its loads (all but those kept) behind them
proc delay_net {net count {kept {}}} {
  if {$count <= 0} return
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal] || $iterm in $kept} continue
    set iterm
  }]
  set driver [lindex [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
  if {$driver ne ""} {
    lassign [$driver getAvgXY] found x y
  } else {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set x [expr {max([$box xMin], round($::trunk_margin * $::dbu))}]
    set y [expr {min([$box yMin], round($::trunk_top * $::dbu))}]
  }
  foreach iterm $loads { $iterm disconnect }
  set tail $net
  for {set index 0} {$index < $count} {incr index} {
    set tail [trunk_buffer $tail [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
  }
  foreach iterm $loads { $iterm connect $tail }
}

# Latest rising arrival at the slow corner, in ns
proc slow_arrival {pin} {
  sta::worst_slack_cmd max
  set edges [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  return [sta::time_sta_ui [dict get $edges [list $::clock_port slow rise]]]
}

# The blocks' own insertion delay at the slow corner, midway between the Liberty's min and max tree paths
proc block_insertion {master pin} {
  set file [open $::build/$master/views/${master}_slow.lib]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    regexp {cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} [string range $text $at [expr {$at + 300}]] -> value
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Blocks' pins off the clock net while the top's own tree is built
set block_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] in $block_masters} {
    lappend block_pins $iterm
  }
}
foreach iterm $block_pins {
  $iterm disconnect
}

# Cells other than registers on the clock ports listed in cts_port_loads leave them too, and go back on the
# port after the tree. The inverter of the TAP's falling-edge flop sits beside tap_tdo at the south edge, and
# as a sink it stretched the tck tree from there to the TAP, 1.4 mm away, with leaf buffers far from their flops.
set port_loads {}
if {[info exists cts_port_loads]} {
  foreach port $cts_port_loads {
    set net [$block findNet $port]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK GATE GATE_N}} continue
      lappend port_loads [list $port $iterm]
    }
  }
  foreach entry $port_loads {
    [lindex $entry 1] disconnect
  }
  puts "cts: [llength $port_loads] cells off the ports $cts_port_loads while the tree is built"
}
