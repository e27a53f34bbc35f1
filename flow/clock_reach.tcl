# Clock sinks far from the buffer that drives them get a buffer of their own beside them.
#
# On run P2 the tree hung four host_clk registers at the die's south-west corner on a net whose buffer stood
# 1,000 um north, with ten antenna diodes added later, and their clock pins read 223 ps of slew at the typical
# corner against the 150 ps that sign-off allows. Sinks more than clock_reach from their driver are grouped,
# at most clock_fanout sinks within clock_reach_group of the group's first, and each group is driven by a
# cts_leaf_buffer at its centre, so that the long wire ends on one buffer input.
#
# Reads: clock_reach, clock_reach_group, clock_fanout, cts_leaf_buffer.

set reach_master [[ord::get_db] findMaster $cts_leaf_buffer]
if {$reach_master eq "NULL"} {
  error "clock_reach: no cell $cts_leaf_buffer"
}

# Clock pins of registers, latches and clock gates, by net
set reach_sinks [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  dict lappend reach_sinks [$net getName] $iterm
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  dict lappend reach_sinks [$net getName] $iterm
}

set reach_serial 0
set reach_moved 0
dict for {net_name iterms} $reach_sinks {
  set net [$block findNet $net_name]
  set driver [lindex [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
  if {$driver eq ""} continue

  # Spare flops' clock pins hang on their group's tie cell, which is no clock
  if {[$net isDoNotTouch] || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$driver getAvgXY] found driver_x driver_y

  # Far sinks, farthest first
  set far {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    if {$distance > $clock_reach} {
      lappend far [list $iterm $x $y $distance]
    }
  }
  set far [lsort -real -decreasing -index 3 $far]

  while {[llength $far]} {
    lassign [lindex $far 0] seed seed_x seed_y
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry iterm x y
      set spread [expr {(abs($x - $seed_x) + abs($y - $seed_y)) / double($dbu)}]
      if {[llength $group] < $clock_fanout && $spread <= $clock_reach_group} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest

    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry iterm x y
      incr sum_x $x
      incr sum_y $y
    }
    set name clock_reach_$reach_serial
    incr reach_serial
    set buffer [odb::dbInst_create $block $reach_master $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $output
    }
    incr reach_moved [llength $group]
    puts [format "clock_reach: %s, %d sinks %.0f um from the driver of %s" \
      $name [llength $group] [lindex $group 0 3] $net_name]
  }
}
puts [format "clock_reach: %d buffers for %d sinks beyond %.0f um" $reach_serial $reach_moved $clock_reach]
if {$reach_serial} {
  detailed_placement
  global_connect
  estimate_parasitics -placement
}
