# Trunk to the hardened blocks' clock pins and the balance against the top's tree, after the tree is built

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
