# Gated branches against the rest of the tree. The tree builder hangs each clock gate on a leaf net like a
# register, so the gate's registers come a gate and a subtree later than their neighbours, while its estimate
# for small branches puts others early. Each gate's clock pin moves, in two rounds, to the tree net near it
# whose arrival brings the gate's registers to the mean of the ungated ones; a gate that stays early gets
# buffers in front of its clock pin. Last, single sinks outside a window round the mean move to a net of
# their own branch that lies inside it. Nets of the trunk, of delay buffers and at the fanout limit take
# nothing. All of it is judged on the placement's wire estimates.

source $flow_dir/clock_gates.tcl

# One round of moves. Each net's arrival is the mean over its loads, and a net is charged 0.2 ps for
# each um between its driver and the gate, which its longer wire will cost.
proc retap_round {round} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::worst_slack_cmd max
  set target [ungated_mean]
  set nets {}
  foreach net [tree_nets $::gate_balance_clock] {
    set loads [net_loads $net]
    if {![llength $loads]} continue
    set driver [lindex [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
    lassign [$driver getAvgXY] found x y
    set times [lmap iterm $loads { slow_rise_arrival [iterm_name $iterm] }]
    lappend nets [list $net [mean_of $times] $x $y [llength $loads]]
  }
  set moved 0
  set spread {}
  foreach gate [clock_gates] {
    set mean [gate_mean $gate]
    if {$mean eq {}} continue
    set clock_pin [$gate findITerm CLK]
    set pin_time [slow_rise_arrival [iterm_name $clock_pin]]
    set wanted [expr {$pin_time - ($mean - $target)}]
    lassign [$clock_pin getAvgXY] found gate_x gate_y
    set current [$clock_pin getNet]
    set best {}
    set best_cost [expr {abs($pin_time - $wanted)}]
    # A gate still far late may look farther up the tree, where a level's buffers lie farther apart
    set reaches [list $::gate_tap_reach]
    if {[info exists ::gate_far_reach] && $mean - $target > $::gate_far_margin} {
      lappend reaches $::gate_far_reach
    }
    foreach reach $reaches {
      foreach entry $nets {
        lassign $entry net time x y fanout
        if {$net eq $current || $fanout >= $::clock_fanout} continue
        set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
        if {$distance > $reach} continue
        set cost [expr {abs($time + 0.0002 * $distance - $wanted)}]
        if {$cost < $best_cost - $::gate_balance_margin} {
          set best $net
          set best_cost $cost
        }
      }
      if {[llength $reaches] == 1 || $best_cost <= $::gate_far_margin} break
    }
    if {$best ne {}} {
      $clock_pin disconnect
      $clock_pin connect $best
      incr moved
      set index [lsearch -index 0 $nets $best]
      lset nets $index 4 [expr {[lindex $nets $index 4] + 1}]
      lappend spread [format "%s %+.3f" [$gate getName] [expr {$mean - $target}]]
    }
  }
  estimate_parasitics -placement
  puts "gate_balance: round $round, target [format %.3f $target] ns, $moved gates moved: [join $spread {, }]"
}

# Leaf buffers of the tree whose sinks sit more than leaf_window off the ungated mean move the same way, so
# that a late or early corner of the tree (an SRAM's neighbours, say) joins the rest
proc leaf_round {round} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::worst_slack_cmd max
  set target [ungated_mean]
  set nets {}
  set leaves {}
  foreach net [tree_nets $::gate_balance_clock] {
    set loads [net_loads $net]
    if {![llength $loads]} continue
    set driver [lindex [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
    lassign [$driver getAvgXY] found x y
    set times [lmap iterm $loads { slow_rise_arrival [iterm_name $iterm] }]
    lappend nets [list $net [mean_of $times] $x $y [llength $loads]]
    set sinks_only 1
    foreach iterm $loads {
      set master [[$iterm getInst] getMaster]
      if {![regexp {^sg13g2_(s?dfr|dllr)} [$master getName]] && ![$master isBlock]} {
        set sinks_only 0
      }
    }
    if {$sinks_only && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      lappend leaves [list [$driver getInst] [mean_of $times]]
    }
  }
  set moved 0
  foreach leaf $leaves {
    lassign $leaf buffer mean
    if {abs($mean - $target) <= $::leaf_window} continue
    set input [$buffer findITerm A]
    set output [[$buffer findITerm X] getNet]
    set pin_time [slow_rise_arrival [iterm_name $input]]
    set wanted [expr {$pin_time - ($mean - $target)}]
    lassign [$input getAvgXY] found buffer_x buffer_y
    set current [$input getNet]
    set best {}
    set best_cost [expr {abs($pin_time - $wanted)}]
    foreach entry $nets {
      lassign $entry net time x y fanout
      if {$net eq $current || $net eq $output || $fanout >= $::clock_fanout} continue
      set distance [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu)}]
      if {$distance > $::gate_tap_reach} continue
      set cost [expr {abs($time + 0.0002 * $distance - $wanted)}]
      if {$cost < $best_cost - $::gate_balance_margin} {
        set best $net
        set best_cost $cost
      }
    }
    if {$best ne {}} {
      $input disconnect
      $input connect $best
      incr moved
      set index [lsearch -index 0 $nets $best]
      lset nets $index 4 [expr {[lindex $nets $index 4] + 1}]
    }
  }
  estimate_parasitics -placement
  puts [format "gate_balance: leaf round %d, target %.3f ns, %d of %d leaf buffers moved" $round $target $moved [llength $leaves]]
}

# A gate still early gets one more buffer in front of its clock pin, beside it, in each round, while it is
# more than half a stage early
proc delay_round {round} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::cts_leaf_buffer]
  sta::worst_slack_cmd max
  set target [ungated_mean]
  set delayed {}
  foreach gate [clock_gates] {
    set mean [gate_mean $gate]
    if {$mean eq {}} continue
    set deficit [expr {$target - $mean}]
    if {$deficit <= max($::gate_balance_margin, $::gate_stage_delay / 2.0)} continue
    set clock_pin [$gate findITerm CLK]
    set tail [$clock_pin getNet]
    $clock_pin disconnect
    lassign [$gate getLocation] x y
    set name [format "gate_delay_%d" $::gate_delay_index]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $tail
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $clock_pin connect $output
    incr ::gate_delay_index
    lappend delayed [format "%s %.3f" [$gate getName] $deficit]
  }
  detailed_placement
  global_connect
  estimate_parasitics -placement
  puts "gate_balance: delay round $round, target [format %.3f $target] ns, [llength $delayed] buffers: [join $delayed {, }]"
  return [llength $delayed]
}

# Sinks outside the window around the mean of all sinks move to a net of their own branch near them whose
# arrival lies inside it. Nets are taken with their arrival at their loads and 0.2 ps for each um of new wire.
proc trim_round {round} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::worst_slack_cmd max
  set domains [dict create]
  dict set domains tree [tree_nets $::gate_balance_clock]
  foreach gate [clock_gates] {
    dict set domains [$gate getName] [branch_nets $gate]
  }
  set all {}
  set sinks {}
  set candidates [dict create]
  dict for {domain nets} $domains {
    foreach net $nets {
      set loads [net_loads $net]
      set times {}
      foreach iterm $loads {
        set time [slow_rise_arrival [iterm_name $iterm]]
        if {$time eq {}} continue
        lappend times $time
        set master [[$iterm getInst] getMaster]
        if {[regexp {^sg13g2_(s?dfr|dllr)} [$master getName]] || [$master isBlock]} {
          lappend all $time
          lappend sinks [list $iterm $time $domain]
        }
      }
      if {![llength $times]} continue
      set driver [lindex [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
      if {$driver eq ""} continue
      if {[info exists ::trim_skip_gate_outputs] && [[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1"} continue
      lassign [$driver getAvgXY] found x y
      dict lappend candidates $domain [list $net [mean_of $times] $x $y [llength $loads]]
    }
  }
  set target [mean_of $all]
  set low [expr {$target - $::trim_window}]
  set high [expr {$target + $::trim_window}]
  set moved 0
  set missed 0
  foreach entry $sinks {
    lassign $entry iterm time domain
    if {$time >= $low && $time <= $high} continue
    lassign [$iterm getAvgXY] found sink_x sink_y
    set best {}
    set best_cost 1e9
    set reach $::trim_reach
    if {[info exists ::gate_far_reach] && [[[$iterm getInst] getMaster] isBlock]} {
      set reach $::gate_far_reach
    }
    set index 0
    foreach candidate [dict get $candidates $domain] {
      lassign $candidate net net_time x y fanout
      incr index
      if {$net eq [$iterm getNet] || $fanout >= $::clock_fanout} continue
      set distance [expr {(abs($x - $sink_x) + abs($y - $sink_y)) / double($dbu)}]
      if {$distance > $reach} continue
      set expected [expr {$net_time + 0.0002 * $distance}]
      if {$expected < $low || $expected > $high} continue
      set cost [expr {abs($expected - $target)}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
        set best_index [expr {$index - 1}]
      }
    }
    if {$best eq {}} {
      incr missed
      puts [format "gate_balance: no net for %s at %.3f ns" [iterm_name $iterm] $time]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    set list [dict get $candidates $domain]
    lset list $best_index 4 [expr {[lindex $list $best_index 4] + 1}]
    dict set candidates $domain $list
    incr moved
  }
  estimate_parasitics -placement
  puts [format "gate_balance: trim round %d, sinks at %.3f ns on average, window %.3f to %.3f ns, %d moved, %d without a net" \
    $round $target $low $high $moved $missed]
}

proc report_gates {label} {
  sta::worst_slack_cmd max
  set target [ungated_mean]
  set offsets [lmap gate [clock_gates] {
    set mean [gate_mean $gate]
    if {$mean eq {}} continue
    expr {$mean - $target}
  }]
  puts [format "gate_balance: %s, ungated registers at %.3f ns, gates' registers %+.3f to %+.3f ns from them" \
    $label $target [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

set gate_delay_index 0
report_gates "after the tree"
retap_round 1
retap_round 2
report_gates "moved"
leaf_round 1
leaf_round 2
for {set round 1} {$round <= 8} {incr round} {
  if {![delay_round $round]} break
}
report_gates "balanced"
trim_round 1
trim_round 2
