# Buffer trees for static nets, which case analysis holds constant, so that repair never sees them

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set static_master [[ord::get_db] findMaster $static_buffer]
set static_count 0

proc static_buffer {input x y} {
  set block [ord::get_db_block]
  set name [format "static_%d" $::static_count]
  set buffer [odb::dbInst_create $block $::static_master $name]
  set output [odb::dbNet_create $block ${name}_out]
  if {$input ne ""} {
    [$buffer findITerm A] connect $input
  }
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $buffer setPlacementStatus PLACED
  incr ::static_count
  return $output
}

# A run of buffers from one point to another, none more than static_step apart
proc static_run {net from to} {
  lassign $from x y
  lassign $to to_x to_y
  set steps [expr {int(ceil((abs($to_x - $x) + abs($to_y - $y)) / $::static_step))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set net [static_buffer $net [expr {$x + ($to_x - $x) * $step / double($steps)}] \
      [expr {$y + ($to_y - $y) * $step / double($steps)}]]
  }
  return $net
}

# Loads as {iterm x y}, split at the median of the longer side until a group has at most static_fanout loads
# within static_span. Each such group gets a buffer at its centre, fed by a run from its parent's centre.
proc static_group {net from loads} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set feed [static_run $net $from $centre]
  if {[llength $loads] <= $::static_fanout && $width + $height <= $::static_span} {
    set feed [static_buffer $feed {*}$centre]
    foreach load $loads {
      [lindex $load 0] connect $feed
    }
    return
  }
  set index [expr {$width > $height ? 1 : 2}]
  set loads [lsort -real -index $index $loads]
  set half [expr {[llength $loads] / 2}]
  static_group $feed $centre [lrange $loads 0 $half-1]
  static_group $feed $centre [lrange $loads $half end]
}

foreach pattern $static_registers {
  set registers [lmap inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || [$inst findITerm Q] eq "NULL"} continue
    set inst
  }]
  if {[llength $registers] != 1} {
    error "static: $pattern matches [llength $registers] registers"
  }
  set driver [[lindex $registers 0] findITerm Q]
  set net [$driver getNet]

  # Every load leaves the net: a hardened block's pin gets a buffer of its own beside it
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  foreach load $loads {
    [lindex $load 0] disconnect
  }
  set groups {}
  foreach load $loads {
    lassign $load iterm x y
    if {[[[$iterm getInst] getMaster] isBlock]} {
      $iterm connect [static_buffer "" $x $y]
      set input [[$block findInst [format "static_%d" [expr {$static_count - 1}]]] findITerm A]
      lappend groups [list $input $x $y]
    } else {
      lappend groups $load
    }
  }
  lassign [$driver getAvgXY] found x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  static_group [static_buffer $net $x $y] [list $x $y] $groups
  puts "static: [$net getName] from [[lindex $registers 0] getName], [llength $loads] loads behind $static_count buffers"
}
