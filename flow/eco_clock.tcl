# Clock balance of the blocks against the top's own sinks, on extracted parasitics
# The tree stage balances the trunk on the placement estimate, which put the engines' registers about 0.4 ns
# after the top's own sinks once the top was extracted (run T11). A row of trunk buffers at the port now moves
# whichever side is early, so that the two spans share one centre.

set report_stage eco_clock_before
set report_clock $clock_port
source $flow_dir/report_clock.tcl

# The top's own branches against its latest sink first (flow/tree_balance.tcl), and the blocks against the result
set tree_stages 0
if {[info exists eco_tree_window]} {
  source $flow_dir/tree_balance.tcl
  set report_stage eco_tree
  source $flow_dir/report_clock.tcl
}

set block_times {}
dict for {name time} $latency {
  set inst [$block findInst [file dirname $name]]
  if {$inst ne "NULL" && [[$inst getMaster] getName] in $block_masters} {
    lappend block_times $time
  }
}
set block_low [expr {[tcl::mathfunc::min {*}$block_times] + [lindex $inside 0]}]
set block_high [expr {[tcl::mathfunc::max {*}$block_times] + [lindex $inside 1]}]
set own_low [tcl::mathfunc::min {*}$own]
set own_high [tcl::mathfunc::max {*}$own]
set clock_offset [expr {(($block_low + $block_high) - ($own_low + $own_high)) / 2.0}]
set clock_stages [expr {int(round(abs($clock_offset) / $trunk_stage_delay))}]
puts [format "eco: blocks' registers %.3f to %.3f ns, top sinks %.3f to %.3f ns, offset %+.3f ns, %d buffers" \
  $block_low $block_high $own_low $own_high $clock_offset $clock_stages]

# The trunk leaves the port through its first buffer, the top's own tree through the rest
set clock_net [$block findNet $clock_port]
set trunk_first [[$block findInst trunk_${clock_port}_0] findITerm A]
if {[$trunk_first getNet] ne $clock_net} {
  error "eco: the clock trunk does not start at $clock_port"
}
# Where the top's own sinks are late, the row of trunk buffers that the tree stage put at the port in front of
# the top's own tree goes first, down to its last buffer, which drives the tree's first wire, and only the rest
# of the offset delays the blocks. On run P5 that row held five buffers while the ECO gave the blocks eleven
# more, which put the latest top sinks at 5.227 ns against the 5.1 ns limit.
set trunk_removed 0
if {$clock_offset < 0 && $clock_stages > 0} {
  set own_loads [lmap iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal] || $iterm eq $trunk_first} continue
    set iterm
  }]
  set port_box [[lindex [[lindex [$clock_net getBTerms] 0] getBPins] 0] getBBox]
  set row_x [expr {max([$port_box xMin], round($trunk_margin * $dbu))}]
  set row_y [expr {min([$port_box yMin], round($trunk_top * $dbu))}]
  set row {}
  if {[llength $own_loads] == 1} {
    set iterm [lindex $own_loads 0]
    while {[string match trunk_${clock_port}_* [[$iterm getInst] getName]]} {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      if {abs($x - $row_x) > $trunk_margin * $dbu || abs($y - $row_y) > $trunk_margin * $dbu} break
      lappend row $inst
      set loads [lmap load [[[$inst findITerm X] getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set load
      }]
      if {[llength $loads] != 1} break
      set iterm [lindex $loads 0]
    }
  }
  set trunk_removed [expr {min($clock_stages, max(0, [llength $row] - 1))}]
  foreach inst [lrange $row 0 [expr {$trunk_removed - 1}]] {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set loads [lmap load [$output getITerms] {
      if {![$load isInputSignal]} continue
      set load
    }]
    foreach load $loads {
      $load disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    foreach load $loads {
      $load connect $input
    }
  }
  set clock_stages [expr {$clock_stages - $trunk_removed}]
  puts "eco: $trunk_removed trunk buffers taken out in front of the top's own tree, $clock_stages buffers for the blocks"
}

if {$clock_offset > 0} {
  set late_loads [lmap iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal] || $iterm eq $trunk_first} continue
    set iterm
  }]
} else {
  set late_loads [list $trunk_first]
}

if {$clock_stages > 0} {
  set chain_master [[ord::get_db] findMaster $trunk_buffer]
  set port_box [[lindex [[lindex [$clock_net getBTerms] 0] getBPins] 0] getBBox]
  set x [expr {max([$port_box xMin], round($trunk_margin * $dbu))}]
  set y [expr {min([$port_box yMin], round($trunk_top * $dbu))}]
  foreach iterm $late_loads {
    $iterm disconnect
  }
  set tail $clock_net
  for {set index 0} {$index < $clock_stages} {incr index} {
    set buffer [odb::dbInst_create $block $chain_master eco_clock_$index]
    set output [odb::dbNet_create $block eco_clock_${index}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $tail
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set tail $output
  }
  foreach iterm $late_loads {
    $iterm connect $tail
  }
}
