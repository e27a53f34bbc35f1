# Scan chains stitched by placement, with lockup latches between clock branches

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::lockup_master [$db findMaster $lockup_cell]
set ::tie_master [$db findMaster [lindex $tie_high 0]]
set tie_low_master [$db findMaster [lindex $tie_low 0]]

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return [$bterm getNet]
}

proc lockup {name data clock location} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block $::lockup_master $name]
  set tie [odb::dbInst_create $block $::tie_master tie_$name]
  set high [odb::dbNet_create $block tie_${name}_high]
  set latch_out [odb::dbNet_create $block ${name}_q]
  [$tie findITerm [lindex $::tie_high 1]] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect $clock
  [$latch findITerm Q] connect $latch_out
  foreach cell [list $latch $tie] {
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
  }
  return $latch_out
}

# Whether a net is the given one or follows it through buffers alone, as timing-driven placement leaves them
proc behind_buffers {net source} {
  while {$net ne $source} {
    set drivers [lmap iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      $iterm getInst
    }]
    if {[llength $drivers] != 1 || ![string match *_buf_* [[[lindex $drivers 0] getMaster] getName]]} {
      return 0
    }
    set net [[[lindex $drivers 0] findITerm A] getNet]
  }
  return 1
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops and their clock branches
set flops {}
set excluded 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set name [$inst getName]
  set skip 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} { set skip 1 }
  }
  if {$skip} {
    # Held out of the chains: plain flops in every mode
    set tie [odb::dbInst_create $block $tie_low_master ${name}_scan_tie]
    set net [odb::dbNet_create $block ${name}_scan_off]
    [$tie findITerm [lindex $tie_low 1]] connect $net
    [$inst findITerm SCE] connect $net
    [$inst findITerm SCD] connect $net
    $tie setLocation {*}[centre $inst]
    $tie setPlacementStatus PLACED
    incr excluded
    continue
  }
  lappend flops $inst
}

# A synchronizer's first stage travels with its second, so that it never ends a chain
# and its output still feeds only the next stage.
set follower [dict create]
foreach inst $flops {
  if {![regexp $scan_sync_first_stage [$inst getName]]} continue
  set q [[$inst findITerm Q] getNet]
  set next {}
  foreach iterm [$q getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      lappend next [$iterm getInst]
    }
  }
  if {[llength $next] != 1} {
    error "scan: [$inst getName] does not feed exactly one flop"
  }
  dict set follower [$inst getName] [lindex $next 0]
}
set followers [lmap {first next} $follower {$next getName}]
set units {}
foreach inst $flops {
  if {[$inst getName] in $followers} continue
  if {[dict exists $follower [$inst getName]]} {
    lappend units [list $inst [dict get $follower [$inst getName]]]
  } else {
    lappend units [list $inst]
  }
}

# Chains that continue into a hardened block: chain i enters block i / n at its chain i % n
set block_chain [dict create]
foreach {master count} $scan_blocks {
  set instances [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    $inst getName
  }]]
  foreach name $instances {
    for {set inner 0} {$inner < $count} {incr inner} {
      dict set block_chain [dict size $block_chain] [list [$block findInst $name] $inner]
    }
  }
}
if {[dict size $block_chain] && [dict size $block_chain] != $scan_chains} {
  error "scan: [dict size $block_chain] block chains for $scan_chains chains"
}

# Chains take equal shares of the flops in vertical stripes from west to east. A chain that starts in a block
# takes the stripe that matches the west-to-east order of its block's scan output.
set order [lsort -integer -index 1 [lmap index [lsearch -all [lrepeat $scan_chains x] x] {
  if {[dict exists $block_chain $index]} {
    lassign [dict get $block_chain $index] inst inner
    set pin [$inst findITerm [format $scan_out_port $inner]]
    list $index [lindex [$pin getAvgXY] 1]
  } else {
    list $index $index
  }
}]]
set units [lsort -command {apply {{a b} {
  expr {[lindex [centre [lindex $a 0]] 0] - [lindex [centre [lindex $b 0]] 0]}
}}} $units]
set total [llength $flops]
set chains [lrepeat $scan_chains {}]
set count 0
foreach unit $units {
  set stripe [expr {min($scan_chains - 1, $count * $scan_chains / $total)}]
  set chain [lindex $order $stripe 0]
  lset chains $chain [concat [lindex $chains $chain] [list $unit]]
  incr count [llength $unit]
}

# Inside a stripe, bands of rows in alternate directions, grouped by clock branch. Branches of the clocks in
# scan_first_clocks lead their chain's top segment, so that the chain leaves them only once, into the core
# domain, and the scan output is driven from the core domain.
set band [expr {round($scan_band * $dbu)}]
set lockups 0
set lengths {}
set order_file [open $out/scan_chains.txt w]
set scan_enable [port_net $scan_enable_port]
foreach flop $flops {
  [$flop findITerm SCE] connect $scan_enable
}
for {set index 0} {$index < $scan_chains} {incr index} {
  set keyed {}
  set branches {}
  foreach unit [lindex $chains $index] {
    lassign [centre [lindex $unit 0]] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    set branch [[[lindex $unit 0] findITerm CLK] getNet]
    if {[lsearch $branches $branch] < 0} {
      lappend branches $branch
    }
    set rank [lsearch $branches $branch]
    if {[$branch getName] in $scan_first_clocks} {
      set rank -1
    }
    lappend keyed [list $rank $row $along $unit]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]

  set previous [port_net [format $scan_in_port $index]]
  set previous_branch {}
  set length 0
  set elements [list [format $scan_in_port $index]]

  # A chain through a block begins with the block's chain, whose scan input keeps the port that the RTL gives
  # it. The block's scan output reaches the top segment through a lockup latch on the block's clock.
  if {[dict exists $block_chain $index]} {
    lassign [dict get $block_chain $index] inst inner
    set pin [$inst findITerm [format $scan_in_port $inner]]
    if {![behind_buffers [$pin getNet] $previous]} {
      error "scan: [$inst getName]/[format $scan_in_port $inner] is not on port [format $scan_in_port $index]"
    }
    set pin [$inst findITerm [format $scan_out_port $inner]]
    set location [list [lindex [$pin getAvgXY] 1] [lindex [$pin getAvgXY] 2]]
    set name [format "lockup_%d_%d" $index $lockups]
    set previous [lockup $name [net_of $inst [format $scan_out_port $inner]] \
      [[$inst findITerm $scan_block_clock] getNet] $location]
    incr lockups
    lappend elements "[$inst getName]/[format $scan_in_port $inner]" "[$inst getName]/[format $scan_out_port $inner]" $name
  }
  foreach entry $keyed {
    foreach flop [lindex $entry 3] {
      set branch [[$flop findITerm CLK] getNet]
      if {$previous_branch ne {} && $branch ne $previous_branch} {
        # Lockup latch, open while the launching branch is low
        set name [format "lockup_%d_%d" $index $lockups]
        set previous [lockup $name $previous $previous_branch [centre $flop]]
        lappend elements $name
        incr lockups
      }
      [$flop findITerm SCD] connect $previous
      lappend elements [$flop getName]
      set previous [net_of $flop Q]
      set previous_branch $branch
      incr length
    }
  }

  # A net that already drives a port reaches the scan output through a buffer of its own
  if {[$previous getBTerms] ne {}} {
    set name [format "scan_out_buffer_%d" $index]
    set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] $name]
    set buffered [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $buffered
    $buffer setLocation {*}[centre [[lindex [$previous getITerms] 0] getInst]]
    $buffer setPlacementStatus PLACED
    set previous $buffered
  }

  # The chain's last stage drives the scan output port
  set port [$block findBTerm [format $scan_out_port $index]]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old ne "NULL" && [$old getBTerms] eq {}} {
    set ties [lmap iterm [$old getITerms] {
      if {[[[$iterm getInst] getMaster] getName] ni [list [lindex $tie_high 0] [lindex $tie_low 0]]} continue
      $iterm getInst
    }]
    if {[llength $ties] == [llength [$old getITerms]]} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }
  lappend lengths $length
  lappend elements [format $scan_out_port $index]
  puts $order_file "chain $index length $length: [join $elements { }]"
}
close $order_file

puts [format "scan: %d chains of %s flops, %d lockup latches, %d flops held out" \
  $scan_chains [join $lengths /] $lockups $excluded]
set report [open $out/scan_chains.rpt w]
puts $report "chains $scan_chains"
puts $report "lengths [join $lengths { }]"
puts $report "lockups $lockups"
puts $report "excluded $excluded"
close $report
