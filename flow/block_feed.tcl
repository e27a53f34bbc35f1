# Trunk to the hardened blocks' clock pins and the balance against the top's tree, after the tree is built

# Cells held off the clock ports go back on them
foreach entry $port_loads {
  lassign $entry port iterm
  $iterm connect [[$block findBTerm $port] getNet]
}

# A tree of close sinks can leave its root driving every leaf buffer (16 on tck), over the kit's fanout
# limit, which holds on clocks too. Such a net gets one more level: a copy of its driver for each group of
# up to clock_fanout loads, taken in order across the die, placed at the group's centre.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getBTerms] ne {}} continue
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    list $iterm $x $y
  }]
  set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getInst }]
  if {[llength $loads] <= $clock_fanout || [llength $drivers] != 1} continue
  set master [[lindex $drivers 0] getMaster]
  if {![string match *_buf_* [$master getName]]} {
    error "cts: [$net getName] has [llength $loads] loads behind [$master getName]"
  }
  set loads [lsort -integer -index 1 $loads]
  set groups [expr {int(ceil([llength $loads] / double($clock_fanout)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set name [format "%s_split_%d" [[lindex $drivers 0] getName] [expr {$first / $size}]]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  puts "cts: [$net getName] drove [llength $loads] loads, now $groups buffers"
}

# The trunk and the tree are balanced and repaired on the clock wire figures of a layer that matches
# their extracted delays. The tree itself is built on the platform's figures.
if {[info exists clock_wire_layer]} {
  set_wire_rc -clock -layer $clock_wire_layer
}

# Trunk: down the west margin to the band beside the north engines, east to the middle of the die, then west
# and east to the two north pins. A branch from the middle runs down the free stretch of the spine to the
# band beside the south engines and serves their pins alike.
set die [$block getDieArea]
set middle_x [expr {([$die xMax] + [$die xMin]) / 2.0 / $dbu}]
set middle_y [expr {([$die yMax] + [$die yMin]) / 2.0 / $dbu}]
set north {}
set south {}
foreach iterm $block_pins {
  lassign [$iterm getAvgXY] found x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  if {$y > $middle_y} {
    lappend north [list $iterm $x [expr {$y - $trunk_inset}]]
  } else {
    lappend south [list $iterm $x [expr {$y + $trunk_inset}]]
  }
}
set north_y [lindex $north 0 2]
set south_y [lindex $south 0 2]
set port_pin [lindex [[lindex [$clock_net getBTerms] 0] getBPins] 0]
set port_y [expr {[[$port_pin getBBox] yMin] / double($dbu)}]
set trunk_root [trunk_run $clock_net [list [list 0 $port_y] [list $trunk_margin $trunk_top] \
  [list $trunk_margin $north_y] [list $middle_x $north_y]]]
set trunk_first [lindex [lmap iterm [$clock_net getITerms] {
  if {![string match trunk_* [[$iterm getInst] getName]]} continue
  set iterm
}] 0]
set south_root [trunk_run $trunk_root [list [list $middle_x $north_y] [list $middle_x $south_y]]]
foreach {root pins} [list $trunk_root $north $south_root $south] {
  lassign [lindex $pins 0] iterm x y
  foreach entry $pins {
    lassign $entry iterm x y
    set net [trunk_run $root [list [list $middle_x $y] [list $x $y]]]
    $iterm connect $net
  }
}
detailed_placement
estimate_parasitics -placement

# Balance: blocks among themselves, then the blocks against the top's registers and SRAMs
set insertion [block_insertion [[[[lindex $block_pins 0] getInst] getMaster] getName] [[[lindex $block_pins 0] getMTerm] getName]]
for {set round 1} {$round <= 2} {incr round} {
  set arrivals [lmap iterm $block_pins {
    slow_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }]
  set latest [tcl::mathfunc::max {*}$arrivals]
  foreach iterm $block_pins arrival $arrivals {
    delay_net [$iterm getNet] [expr {int(round(($latest - $arrival) / $trunk_stage_delay))}]
  }
  detailed_placement
  estimate_parasitics -placement

  set report_stage cts_top_$round
  set report_clock $clock_port
  source $flow_dir/report_clock.tcl
  set top_mean 0.0
  set top_count 0
  dict for {name time} $latency {
    if {[regexp {^u_engine} $name]} continue
    set top_mean [expr {$top_mean + $time}]
    incr top_count
  }
  set top_mean [expr {$top_mean / $top_count}]
  set block_mean [expr {[tcl::mathop::+ {*}[lmap iterm $block_pins {
    slow_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }]] / [llength $block_pins]}]
  set offset [expr {$block_mean + $insertion - $top_mean}]
  puts [format "cts: round %d, block pins at %.3f ns plus %.3f ns inside, top sinks at %.3f ns, offset %+.3f ns" \
    $round $block_mean $insertion $top_mean $offset]
  set stages [expr {int(round(abs($offset) / $trunk_stage_delay))}]
  if {$offset > 0} {
    delay_net $clock_net $stages [list $trunk_first]
  } else {
    delay_net $trunk_root $stages
  }
  detailed_placement
  estimate_parasitics -placement
}
