# Tree balance chains moved beside the clock pins that they feed, on the routed top

set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
source $flow_dir/settings/$::env(LEVEL)/trim.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_start [clock seconds]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set edit_stage trim
source $flow_dir/route_changes.tcl

# The ECO's tree balance puts a chain at its node's lower left corner, which for an SRAM lies up to 500 um
# from the clock pin. The last buffer of such a chain then drives that wire and the antenna diodes on it:
# on run P9 the chain in front of u_queue1's A_CLK, an sg13g2_buf_4 on 0.153 pF, took the pin 0.25 ns past
# every register sink and the flat skew to 0.766 ns. Each chain whose last buffer lies further than
# tree_trim_reach from its pin moves to the pin, which gives the parent's wire back its old route.
proc chain_load {buffer} {
  set loads {}
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
    lappend loads $iterm
  }
  return $loads
}

snapshot
remove_fillers
global_route -start_incremental
set moved 0
set chains 0
foreach inst [$block getInsts] {
  if {![string match eco_tree_* [$inst getName]]} continue
  set loads [chain_load $inst]
  if {[llength $loads] != 1 || [string match eco_tree_* [[[lindex $loads 0] getInst] getName]]} continue

  # The chain, from its last buffer up to the first
  set chain [list $inst]
  while 1 {
    set feed [[[lindex $chain end] findITerm A] getNet]
    set driver NULL
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match eco_tree_* [$driver getName]] || [llength [chain_load $driver]] != 1} break
    lappend chain $driver
  }

  lassign [[lindex $loads 0] getAvgXY] found x y
  lassign [$inst getLocation] buffer_x buffer_y
  set distance [expr {(abs($buffer_x - $x) + abs($buffer_y - $y)) / double($dbu)}]
  if {$distance <= $tree_trim_reach} continue
  foreach buffer $chain {
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict unset ::masters_before [$buffer getName]
    incr moved
  }
  incr chains
  puts [format "trim: %d buffers in front of %s/%s moved %.0f um" [llength $chain] \
    [[[lindex $loads 0] getInst] getName] [[[lindex $loads 0] getMTerm] getName] $distance]
}
puts "trim: $moved buffers of $chains chains moved beside their pins"

if {$moved > 0} {
  place_and_route_changes chains
} else {
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
}
write_db $out/trim.odb
puts [format "trim: stage took %d s" [expr {[clock seconds] - $stage_start}]]
