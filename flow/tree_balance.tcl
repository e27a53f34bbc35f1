# The top's own tree balanced on extracted parasitics: early branches get buffers in front of them.
#
# On run P2 the tree stage put the top's own sinks within 0.52 ns on the placement estimate, but extraction of
# the routed top spread them over 0.85 ns. The east branch of the gated tree, whose wires run about 1,000 um
# out and back, came 0.4 ns later against the ungated registers than the estimate had it, and no branch can be
# made earlier here. So every branch is lifted towards the latest sink instead: walking the tree from its root,
# a node whose sinks all lie early of the latest one, and some of them more than eco_tree_window early, gets a
# chain of eco_tree_buffer cells in front of its clock input, as many as its distance to the latest sink holds.
# The timer then reads the new arrivals (the new short nets without wires, the rest as extracted), a chain
# that took its branch past the latest sink loses a buffer, and a second walk lifts what is still early.
# The blocks' trunk is then set against the new span by eco_clock.tcl.
#
# Reads: latency (sink pin -> slow rising arrival, from report_clock.tcl), block_masters, block.
# Nodes are the tree's buffers and gates and the sink pins themselves.
# Sets: tree_stages, the number of buffers added.

source $flow_dir/clock_gates.tcl

set tree_serial 0
set tree_chains [dict create]
set tree_master [[ord::get_db] findMaster $eco_tree_buffer]
if {$tree_master eq "NULL"} {
  error "tree_balance: no cell $eco_tree_buffer"
}

# The clock input of a tree node: a buffer's or inverter's A, a gate's CLK
proc tree_input {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv)_} $master]} {
    return [$inst findITerm A]
  }
  if {$master eq "sg13g2_slgcp_1"} {
    return [$inst findITerm CLK]
  }
  return NULL
}

# The top's own sinks and the nodes above each, up to the blocks' shared trunk or the clock port
proc tree_walk {} {
  set block [ord::get_db_block]
  set parent [dict create]
  set below [dict create]
  set depth [dict create]
  dict for {name time} $::latency {
    set inst [$block findInst [file dirname $name]]
    if {$inst ne "NULL" && [[$inst getMaster] getName] in $::block_masters} continue
    set pin [sta::find_pin $name]
    set dbinst [sta::sta_to_db_inst [$pin instance]]
    set net [[$dbinst findITerm [get_property $pin lib_pin_name]] getNet]
    set child {}
    set chain {}
    while {$net ne "NULL"} {
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq {} || [string match trunk_* [$driver getName]] || [string match eco_clock_* [$driver getName]]} break
      set input [tree_input $driver]
      if {$input eq "NULL"} break
      lappend chain [$driver getName]
      set net [$input getNet]
    }
    # The sink itself is the last node, since the tree's trim hangs single sinks on upper nets
    set chain [concat [lreverse $chain] [list $name]]
    for {set index 0} {$index < [llength $chain]} {incr index} {
      set node [lindex $chain $index]
      dict lappend below $node $name
      dict set depth $node $index
      if {$index > 0} {
        dict set parent $node [lindex $chain [expr {$index - 1}]]
      }
    }
  }
  return [list $parent $below $depth]
}

proc tree_arrivals {} {
  sta::worst_slack_cmd max
  set times [dict create]
  dict for {name time} $::latency {
    set inst [[ord::get_db_block] findInst [file dirname $name]]
    if {$inst ne "NULL" && [[$inst getMaster] getName] in $::block_masters} continue
    dict set times $name [slow_rise_arrival $name]
  }
  return $times
}

# A node's clock input: a tree cell's, or the sink pin itself
proc tree_node_input {node} {
  if {[string first / $node] >= 0} {
    set pin [sta::find_pin $node]
    set inst [sta::sta_to_db_inst [$pin instance]]
    return [list $inst [$inst findITerm [get_property $pin lib_pin_name]]]
  }
  set inst [[ord::get_db_block] findInst $node]
  return [list $inst [tree_input $inst]]
}

# A chain of buffers in front of a node's clock input, beside the node
proc tree_lift {node count} {
  set block [ord::get_db_block]
  lassign [tree_node_input $node] inst input
  set net [$input getNet]
  set box [$inst getBBox]
  $input disconnect
  set tail $net
  for {set index 0} {$index < $count} {incr index} {
    set name eco_tree_$::tree_serial
    incr ::tree_serial
    set buffer [odb::dbInst_create $block $::tree_master $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $tail
    [$buffer findITerm X] connect $output
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    dict lappend ::tree_chains $node $name
    set tail $output
  }
  $input connect $tail
}

# The last buffer of a node's chain taken out again
proc tree_unlift {node} {
  set block [ord::get_db_block]
  set chain [dict get $::tree_chains $node]
  set last [$block findInst [lindex $chain end]]
  set feed [[$last findITerm A] getNet]
  set output [[$last findITerm X] getNet]
  set loads [lmap iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $last
  odb::dbNet_destroy $output
  foreach iterm $loads {
    $iterm connect $feed
  }
  dict set ::tree_chains $node [lrange $chain 0 end-1]
}

proc tree_span {times} {
  set values [dict values $times]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

lassign [tree_walk] tree_parent tree_below tree_depth
set times [tree_arrivals]
lassign [tree_span $times] low high
set tree_latest $high
puts [format "tree: top sinks %.3f to %.3f ns on extraction, %d nodes" $low $high [dict size $tree_below]]

for {set walk 1} {$walk <= 2} {incr walk} {
  # Nodes from the root down; a node lifted in this walk lifts all below it
  set lifted [dict create]
  set added 0
  foreach node [lsort -command {apply {{a b} {
    expr {[dict get $::tree_depth $a] - [dict get $::tree_depth $b]}
  }}} [dict keys $tree_below]] {
    set sinks [dict get $tree_below $node]
    set arrivals [lmap sink $sinks {dict get $times $sink}]
    set shift 0.0
    set up $node
    while {[dict exists $tree_parent $up]} {
      set up [dict get $tree_parent $up]
      if {[dict exists $lifted $up]} {
        set shift [expr {$shift + [dict get $lifted $up]}]
      }
    }
    set node_low [expr {[tcl::mathfunc::min {*}$arrivals] + $shift}]
    set node_high [expr {[tcl::mathfunc::max {*}$arrivals] + $shift}]
    if {$node_low >= $tree_latest - $eco_tree_window} continue
    set count [expr {int(floor(($tree_latest - $node_high) / $eco_tree_stage_delay))}]
    if {$count < 1} continue
    tree_lift $node $count
    dict set lifted $node [expr {$count * $eco_tree_stage_delay}]
    incr added $count
  }
  set before $times
  set times [tree_arrivals]
  lassign [tree_span $times] low high
  set gains {}
  dict for {node shift} $lifted {
    set sinks [dict get $tree_below $node]
    set gain [expr {[mean_of [lmap sink $sinks {dict get $times $sink}]] - [mean_of [lmap sink $sinks {dict get $before $sink}]]}]
    lappend gains [expr {$gain / ($shift / $eco_tree_stage_delay)}]
  }
  if {[llength $gains]} {
    puts [format "tree: walk %d, each buffer moved its branch by %.3f ns on average (%.3f to %.3f)" $walk \
      [mean_of $gains] [tcl::mathfunc::min {*}$gains] [tcl::mathfunc::max {*}$gains]]
  }

  # A chain that took its branch past the latest sink gives back a buffer at a time
  set removed 0
  foreach node [dict keys $tree_chains] {
    while {[llength [dict get $tree_chains $node]]} {
      set node_high [tcl::mathfunc::max {*}[lmap sink [dict get $tree_below $node] {dict get $times $sink}]]
      if {$node_high <= $tree_latest + $eco_tree_overshoot} break
      tree_unlift $node
      incr removed
      set times [tree_arrivals]
    }
  }
  lassign [tree_span $times] low high
  puts [format "tree: walk %d, %d buffers added, %d taken out, top sinks %.3f to %.3f ns (new nets without wires)" \
    $walk $added $removed $low $high]
  if {$added == 0} break
}
set tree_stages [tcl::mathop::+ 0 {*}[lmap chain [dict values $tree_chains] {llength $chain}]]
puts "tree: $tree_stages buffers in front of [llength [lmap {node chain} $tree_chains {
  if {![llength $chain]} continue
  set node
}]] nodes"
