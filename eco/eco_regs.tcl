# Functional ECO of the register port on the routed top: the new handshake as netlist edits, placed in
# freed sites beside the register block and routed with the rest of the layout kept

set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_start [clock seconds]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
puts "eco_regs: patch from $::env(FROM_DB) towards $::env(SYNTH)"

# The change as the two syntheses give it: registers that the new RTL adds and removes. Gate names differ
# between any two syntheses, so gates are not compared; equivalence with the new synthesis is sign-off's.
proc synth_registers {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set names {}
  foreach {match name} [regexp -all -inline -line {^\s*sg13g2_\w+\s+\\?(\S+_reg)\s*\(} $text] {
    lappend names $name
  }
  return [lsort -unique $names]
}
set base_registers [synth_registers [file dirname $::env(FROM_DB)]/synth.v]
set new_registers [synth_registers $::env(SYNTH)]
set registers_added [lmap name $new_registers {expr {$name in $base_registers ? [continue] : $name}}]
set registers_removed [lmap name $base_registers {expr {$name in $new_registers ? [continue] : $name}}]
set patch_added [lsort {u_port_reset_sync.stage1_reg u_port_reset_sync.stage2_reg u_regs.ready_reg u_regs_host.retry_reg
  u_regs_host.u_ready_sync.q_reg u_regs_host.u_ready_sync.stage1_reg}]
set patch_removed [lsort {u_regs_host.settle[0]_reg u_regs_host.settle[1]_reg}]
set file [open $out/eco_netlist_difference.txt w]
puts $file "# Registers of $::env(SYNTH) against [file dirname $::env(FROM_DB)]/synth.v"
puts $file "base [llength $base_registers] new [llength $new_registers]"
foreach name [lsort $registers_added] {
  puts $file "added $name"
}
foreach name [lsort $registers_removed] {
  puts $file "removed $name"
}
close $file
if {[lsort $registers_added] ne $patch_added || [lsort $registers_removed] ne $patch_removed} {
  error "eco_regs: the new synthesis adds [lsort $registers_added] and removes [lsort $registers_removed], not what the patch does"
}
puts "eco_regs: the new synthesis adds [llength $registers_added] registers and removes [llength $registers_removed], as the patch does"

# Start state
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
proc wire_signature {net} {
  set wire [$net getWire]
  expr {$wire eq "NULL" ? {} : [list [$wire length] [$wire count]]}
}
set start_wires [dict create]
foreach net [$block getNets] {
  dict set start_wires [$net getName] [wire_signature $net]
}
set fanout_limit $clock_fanout

# Checked names and recorded edits
set added {}
set removed {}
set rewired {}
set touched {}

proc existing_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_regs: no instance $name"
  }
  return $inst
}

proc existing_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco_regs: no net $name"
  }
  return $net
}

proc pin {inst_name pin_name} {
  set iterm [[existing_inst $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco_regs: no pin $inst_name/$pin_name"
  }
  return $iterm
}

proc net_on {inst_name pin_name} {
  set net [[pin $inst_name $pin_name] getNet]
  if {$net eq "NULL"} {
    error "eco_regs: $inst_name/$pin_name is not connected"
  }
  return [$net getName]
}

proc touch {net} {
  if {$net ne "NULL" && [$net getName] ni $::touched} {
    lappend ::touched [$net getName]
  }
}

proc loads {net_name} {
  set count 0
  foreach iterm [[existing_net $net_name] getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Verilog keeps cells and nets in one name space, so a new name must be free in both
proc add_net {name} {
  if {[$::block findNet $name] ne "NULL" || [$::block findInst $name] ne "NULL"} {
    error "eco_regs: name $name already exists"
  }
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $name
}

# A new cell starts beside its target and is legalised later. Its pins are given as PIN NET pairs.
proc add_cell {name master_name x y connections} {
  if {[$::block findInst $name] ne "NULL" || [$::block findNet $name] ne "NULL"} {
    error "eco_regs: name $name already exists"
  }
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_regs: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  foreach {pin_name net_name} $connections {
    set net [existing_net $net_name]
    [pin $name $pin_name] connect $net
    touch $net
  }
  lappend ::added [list $name $master_name $connections]
}

# Moves a pin of a start cell, which must sit on the net that the patch expects
proc rewire {inst_name pin_name from to} {
  set iterm [pin $inst_name $pin_name]
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] ne $from} {
    error "eco_regs: $inst_name/$pin_name is on [expr {$old eq "NULL" ? "no net" : [$old getName]}], not $from"
  }
  set net [existing_net $to]
  $iterm disconnect
  $iterm connect $net
  touch $old
  touch $net
  lappend ::rewired "$inst_name/$pin_name: $from -> $to"
}

proc remove_cell {name} {
  set inst [existing_inst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  lappend ::removed [list $name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}

proc location {name} {
  lmap value [[existing_inst $name] getLocation] {expr {double($value) / $::dbu}}
}

# Start cells named by the patch
set settle_first_reg {u_regs_host.settle\[0\]_reg}
set settle_last_reg {u_regs_host.settle\[1\]_reg}
set port_sync_scan_before {u_regs.count\[181\]_reg}
set port_sync_scan_after {u_regs.count\[19\]_reg}
set ready_scan_after {u_regs.rdata\[19\]_reg}
set retry_scan_after {u_regs_host.reg_rdata\[22\]_reg}

# Flop type of the neighbours
set flop_master [[[existing_inst u_regs.ack_level_reg] getMaster] getName]
if {[[[existing_inst u_regs_host.req_level_reg] getMaster] getName] ne $flop_master} {
  error "eco_regs: the handshake flops differ in type"
}
foreach name {u_port_reset_sync.stage1_reg u_port_reset_sync.stage2_reg u_regs.ready_reg u_regs_host.retry_reg
  u_regs_host.u_ready_sync.stage1_reg u_regs_host.u_ready_sync.q_reg} {
  if {[$block findInst $name] ne "NULL"} {
    error "eco_regs: register $name already exists"
  }
}

# Nets that the patch joins
set host_leaf [net_on $settle_last_reg CLK]
set host_reset [net_on $settle_last_reg RESET_B]
set host_scan_enable [net_on $settle_last_reg SCE]
set settle_first [net_on $settle_first_reg Q]
set settle_last [net_on $settle_last_reg Q]
set req_level [net_on u_regs_host.req_level_reg Q]
set req_level_next [net_on u_regs_host.req_level_reg D]
set ack_sync [net_on u_regs_host.u_ack_sync.q_reg Q]
set reg_ack [net_on u_regs_host.reg_ack_reg Q]
set ack_level [net_on u_regs.ack_level_reg Q]
set req_sync [net_on u_regs.u_req_sync.q_reg Q]
set core_reset [net_on u_regs.ack_level_reg RESET_B]
set req_sync_first_reset [net_on u_regs.u_req_sync.stage1_reg RESET_B]
set host_pin_reset [net_on u_host_reset_sync.stage1_reg RESET_B]

# reg_req and host_rst_n as their port buffers give them
foreach port {reg_req host_rst_n} {
  set port_net [[$block findBTerm $port] getNet]
  set buffers [lmap iterm [$port_net getITerms] {$iterm getInst}]
  if {[llength $buffers] != 1} {
    error "eco_regs: port $port does not meet a single buffer"
  }
  set port_buffer_net($port) [[[lindex $buffers 0] findITerm X] getNet]
}
set reg_req [$port_buffer_net(reg_req) getName]
if {[$port_buffer_net(host_rst_n) getName] ne $host_pin_reset} {
  error "eco_regs: u_host_reset_sync is not reset from the host_rst_n buffer"
}

# Placement targets beside the register block
lassign [location u_regs.ack_level_reg] core_x core_y
lassign [location u_regs_host.req_level_reg] host_x host_y

# The scan enable branch of the request synchronizer is full, so the new core flops take that of the
# flops before ack_level on its chain
set core_scan_enable [net_on $port_sync_scan_before SCE]

# The core leaf of the handshake flops is full, so the new core flops take the nearest leaf with room
set core_leaf [net_on $ready_scan_after CLK]
if {[loads $core_leaf] + 3 > $fanout_limit} {
  error "eco_regs: leaf $core_leaf has no room for three flops"
}

# test_mode from the static tree: the nearest branch with room, traced back to the TAP's register
set test_mode {}
set best 1e12
foreach net [$block getNets] {
  if {![string match static_*_out [$net getName]] || [loads [$net getName]] + 2 > $fanout_limit} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x / double($dbu) - $core_x) + abs($y / double($dbu) - $core_y)}]
      if {$distance < $best} {
        set best $distance
        set test_mode [$net getName]
      }
    }
  }
}
set trace [existing_net $test_mode]
for {set depth 0} {$depth < 40} {incr depth} {
  set driver [lindex [lmap iterm [$trace getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}] 0]
  set driver_inst [$driver getInst]
  if {[string match u_tap*test_mode* [$driver_inst getName]]} break
  if {![string match static_* [$driver_inst getName]]} {
    error "eco_regs: $test_mode is not a branch of test_mode"
  }
  set trace [[$driver_inst findITerm A] getNet]
}
if {![string match u_tap*test_mode* [$driver_inst getName]]} {
  error "eco_regs: $test_mode does not reach the TAP's test_mode register"
}
puts [format "eco_regs: test_mode taken from %s, %.0f um from the register block" $test_mode $best]

# Fill windows around the register port's flops, found before any flop goes
set window_margin 20.0
set windows {}
foreach anchors [list \
  [list $settle_first_reg $settle_last_reg u_regs_host.req_level_reg u_regs_host.reg_ack_reg \
    u_regs_host.u_ack_sync.stage1_reg u_regs_host.u_ack_sync.q_reg] \
  {u_regs.u_req_sync.stage1_reg u_regs.u_req_sync.q_reg u_regs.ack_level_reg}] {
  set boxes [lmap name $anchors {[existing_inst $name] getBBox}]
  set margin [expr {round($window_margin * $dbu)}]
  lappend windows [list \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin}]]
}

global_route -start_incremental

# Port reset synchronizer, a copy of u_host_reset_sync on core_clk
set x [expr {$core_x - 20}]
set y [expr {$core_y + 10}]
add_net u_port_reset_sync.stage1
add_net u_port_reset_sync.stage2
add_net port_reset_n
add_net eco_port_reset_high
add_net eco_port_reset_select_n
add_net eco_port_reset_sync_n
add_net eco_port_reset_pin_n
add_cell eco_port_reset_tie sg13g2_tiehi $x $y {L_HI eco_port_reset_high}
add_cell u_port_reset_sync.stage1_reg $flop_master $x $y [list D eco_port_reset_high CLK $core_leaf \
  RESET_B $host_pin_reset Q u_port_reset_sync.stage1 SCD $ack_level SCE $core_scan_enable]
add_cell u_port_reset_sync.stage2_reg $flop_master $x $y [list D u_port_reset_sync.stage1 CLK $core_leaf \
  RESET_B $host_pin_reset Q u_port_reset_sync.stage2 SCD u_port_reset_sync.stage1 SCE $core_scan_enable]
add_cell eco_port_reset_select sg13g2_inv_2 $x $y [list A $test_mode Y eco_port_reset_select_n]
add_cell eco_port_reset_sync sg13g2_nand2_2 $x $y \
  {A eco_port_reset_select_n B u_port_reset_sync.stage2 Y eco_port_reset_sync_n}
add_cell eco_port_reset_pin sg13g2_nand2_2 $x $y [list A $host_pin_reset B $test_mode Y eco_port_reset_pin_n]
add_cell eco_port_reset sg13g2_nand2_2 $x $y {A eco_port_reset_sync_n B eco_port_reset_pin_n Y port_reset_n}
rewire $port_sync_scan_after SCD $ack_level u_port_reset_sync.stage2

# Core side: request synchronizer on the port reset, handshake reset, ready and the request seen
rewire u_regs.u_req_sync.stage1_reg RESET_B $req_sync_first_reset port_reset_n
rewire u_regs.u_req_sync.q_reg RESET_B $core_reset port_reset_n
set x [expr {$core_x + 10}]
set y $core_y
add_net u_regs.handshake_rst_n
add_net u_regs.ready
add_net u_regs.req_seen
add_net eco_ready_next_out
add_cell eco_handshake_reset sg13g2_and2_1 $x $y [list A $core_reset B port_reset_n X u_regs.handshake_rst_n]
rewire u_regs.ack_level_reg RESET_B $core_reset u_regs.handshake_rst_n
add_cell eco_ready_next sg13g2_nand2b_1 $x $y [list A_N u_regs.ready B $req_sync Y eco_ready_next_out]
add_cell u_regs.ready_reg $flop_master $x $y [list D eco_ready_next_out CLK $core_leaf RESET_B u_regs.handshake_rst_n \
  Q u_regs.ready SCD $req_sync SCE $core_scan_enable]
rewire $ready_scan_after SCD $req_sync u_regs.ready
add_cell eco_req_seen sg13g2_and2_1 $x $y [list A $req_sync B u_regs.ready X u_regs.req_seen]
foreach iterm [[existing_net $req_sync] getITerms] {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {![$iterm isInputSignal] || $name in {eco_ready_next eco_req_seen u_regs.ready_reg}} continue
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    error "eco_regs: $name/[[$iterm getMTerm] getName] on $req_sync is not a gate"
  }
  rewire $name [[$iterm getMTerm] getName] $req_sync u_regs.req_seen
}

# Host side: ready synchronizer in the places of settle, whose chain links it takes
set ready_sync_first_place [location $settle_first_reg]
set ready_sync_last_place [location $settle_last_reg]
set settle_first_scan [net_on $settle_first_reg SCD]
set settle_last_scan [net_on $settle_last_reg SCD]
add_net u_regs_host.u_ready_sync.stage1
add_net u_regs_host.ready_sync
add_net u_regs_host.retry
add_net eco_launch_ok_out
set settle_loads [lmap iterm [[existing_net $settle_last] getITerms] {
  if {![$iterm isInputSignal]} continue
  list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
}]
remove_cell $settle_first_reg
remove_cell $settle_last_reg
add_cell u_regs_host.u_ready_sync.stage1_reg $flop_master {*}$ready_sync_first_place [list D u_regs.ready \
  CLK $host_leaf RESET_B $host_reset Q u_regs_host.u_ready_sync.stage1 SCD $settle_first_scan SCE $host_scan_enable]
add_cell u_regs_host.u_ready_sync.q_reg $flop_master {*}$ready_sync_last_place [list D u_regs_host.u_ready_sync.stage1 \
  CLK $host_leaf RESET_B $host_reset Q u_regs_host.ready_sync SCD $settle_last_scan SCE $host_scan_enable]
rewire u_host_reset_sync.stage1_reg SCD $settle_first u_regs_host.u_ready_sync.stage1

# Functional loads of settle[1] take the launch qualifier, the chain's next flop takes ready_sync
set x [expr {$host_x + 12}]
set y $host_y
add_cell eco_launch_ok sg13g2_nor2b_1 $x $y {A u_regs_host.retry B_N u_regs_host.ready_sync Y eco_launch_ok_out}
foreach load $settle_loads {
  lassign $load name pin_name
  if {$pin_name eq "SCD"} {
    rewire $name $pin_name $settle_last u_regs_host.ready_sync
  } else {
    rewire $name $pin_name $settle_last eco_launch_ok_out
  }
}

# Retry, next to req_level on the chain. Its scan enable is that of the host reset synchronizer, since
# req_level's has no room for a ninth load.
add_net eco_ready_go_out
add_net eco_withdraw_out
add_net eco_retry_hold_out
add_net eco_retry_next_out
add_net eco_request_open_out
add_net eco_request_any_out
add_net eco_req_level_next_out
set retry_scan_enable [net_on u_host_reset_sync.stage2_reg SCE]
add_cell eco_ready_go sg13g2_nor2b_1 $x $y [list A $ack_sync B_N u_regs_host.ready_sync Y eco_ready_go_out]
add_cell eco_withdraw sg13g2_nor2_1 $x $y [list A $ack_sync B u_regs_host.ready_sync Y eco_withdraw_out]
add_cell eco_retry_hold sg13g2_nor2b_1 $x $y {A eco_ready_go_out B_N u_regs_host.retry Y eco_retry_hold_out}
add_cell eco_retry_next sg13g2_a21o_1 $x $y [list A1 $req_level A2 eco_withdraw_out B1 eco_retry_hold_out \
  X eco_retry_next_out]
add_cell u_regs_host.retry_reg $flop_master $x $y [list D eco_retry_next_out CLK $host_leaf RESET_B $host_reset \
  Q u_regs_host.retry SCD $req_level SCE $retry_scan_enable]
rewire $retry_scan_after SCD $req_level u_regs_host.retry

# req_level's next state
add_cell eco_request_open sg13g2_nor2b_1 $x $y [list A $reg_ack B_N $reg_req Y eco_request_open_out]
add_cell eco_request_any sg13g2_or3_1 $x $y [list A $req_level B u_regs_host.retry C eco_request_open_out \
  X eco_request_any_out]
add_cell eco_req_level_next sg13g2_and2_1 $x $y {A eco_ready_go_out B eco_request_any_out X eco_req_level_next_out}
rewire u_regs_host.req_level_reg D $req_level_next eco_req_level_next_out

# Dead logic, swept until every remaining gate has a load. Nets that lost their last pin go too.
set sweep $touched
while {[llength $sweep]} {
  set next {}
  foreach net_name $sweep {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      odb::dbNet_destroy $net
      continue
    }
    if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} continue
    set inst [[lindex $iterms 0] getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$master isFiller]} continue
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && ![$other isSpecial]} {
        lappend next [$other getName]
      }
    }
    remove_cell [$inst getName]
  }
  set sweep [lsort -unique $next]
}
set touched [lmap name $touched {if {[$block findNet $name] eq "NULL"} continue; set name}]

# No net that the patch touched may pass the kit's fanout limit
foreach name $touched {
  if {[loads $name] > $fanout_limit} {
    error "eco_regs: $name would have [loads $name] loads"
  }
}

# Change list
set file [open $out/eco_change.txt w]
puts $file "# Cells added: name, master, pins"
foreach cell $added {
  puts $file [join $cell " "]
}
puts $file "# Cells removed: name, master"
foreach cell $removed {
  puts $file [join $cell " "]
}
puts $file "# Connections changed: pin, old net -> new net"
foreach change $rewired {
  puts $file $change
}
close $file
puts "eco_regs: [llength $added] cells added, [llength $removed] removed, [llength $rewired] pins moved"

# Scan order of the base, with the new flops in their chain places
set file [open [file dirname $::env(FROM_DB)]/scan_chains.txt]
set chains [split [string trim [read $file]] \n]
close $file
set scan_places [list \
  [list $settle_last_reg replace u_regs_host.u_ready_sync.q_reg] \
  [list $settle_first_reg replace u_regs_host.u_ready_sync.stage1_reg] \
  {u_regs_host.req_level_reg after u_regs_host.retry_reg} \
  {u_regs.u_req_sync.q_reg after u_regs.ready_reg} \
  {u_regs.ack_level_reg after {u_port_reset_sync.stage1_reg u_port_reset_sync.stage2_reg}}]
proc scan_source {name} {
  set net [existing_net [net_on $name SCD]]
  while 1 {
    set driver [lindex [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}] 0]
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}
set file [open $out/scan_chains.txt w]
set lengths {}
foreach line $chains {
  regexp {^chain (\d+) length (\d+): (.*)$} $line all index length elements
  set elements [split $elements " "]
  foreach place $scan_places {
    lassign $place anchor how names
    set at [lsearch -exact $elements $anchor]
    if {$at < 0} continue
    if {$how eq "replace"} {
      set elements [lreplace $elements $at $at {*}$names]
      incr length [expr {[llength $names] - 1}]
    } else {
      set elements [linsert $elements [expr {$at + 1}] {*}$names]
      incr length [llength $names]
    }
  }

  # Each flop's SCD must come from the flop before it on the chain, through hold buffers at most
  set previous {}
  foreach element $elements {
    set inst [$block findInst $element]
    if {$inst ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
      if {$previous ne {} && [scan_source $element] ne $previous} {
        error "eco_regs: on chain $index, $element follows [scan_source $element], not $previous"
      }
      set previous $element
    } else {
      set previous {}
    }
  }
  lappend lengths $length
  puts $file "chain $index length $length: [join $elements { }]"
}
close $file
puts "eco_regs: chain lengths of the top segments [lsort -unique -integer $lengths]"

# Legalisation of the new cells alone. Fill goes only inside the windows, and every start cell is
# locked, so that nothing else moves.
set removed_fill {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} continue
  set box [$inst getBBox]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
      lappend removed_fill [$inst getName]
      odb::dbInst_destroy $inst
      break
    }
  }
}
puts "eco_regs: [llength $removed_fill] fill cells removed"
set file [open $out/eco_change.txt a]
puts $file "# Fill removed"
puts $file [join $removed_fill \n]
close $file

proc place_new_cells {new_names} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getName] ni $new_names && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
place_new_cells [lmap cell $added {lindex $cell 0}]
foreach cell $added {
  puts [format "eco_regs: %s at %.2f %.2f" [lindex $cell 0] {*}[location [lindex $cell 0]]]
}

# Routing of the changed nets, the rest kept
proc route_changes {nets label} {
  foreach name $nets {
    set wire [[existing_net $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $::out/eco_regs_congestion_$label.rpt
  filler_placement -prefix eco_fill_${label}_ $::fill_cells
  global_connect
  detailed_route -output_drc $::out/eco_regs_drc_$label.rpt -droute_end_iter $::droute_iterations -verbose 1
  set violations [check_antennas -report_file $::out/eco_regs_antennas_$label.rpt]
  puts "eco_regs: $label, [llength $nets] nets routed again, $violations antenna violations"
  return $violations
}
set rerouted $touched
if {[route_changes $touched patch]} {
  error "eco_regs: the patch's nets break antenna rules"
}
set eco_db $out/eco_regs.odb
write_db $eco_db

# Timing on extracted parasitics as sign-off reads them
proc read_parasitics {db_path name} {
  exec env SPEF=$::out/$name.spef FROM_DB=$db_path openroad -exit -no_init -threads $::env(THREADS) \
    -log $::out/${name}_extract.log $::flow_dir/extract.tcl >@ stdout
  set file [open $::out/$name.spef]
  set nominal [read $file]
  close $file
  foreach corner $::corners {
    set file [open $::out/${name}_$corner.spef w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $::rc_scale($corner) PF"] $nominal]
    close $file
  }
  foreach corner $::corners {
    read_spef -corner $corner $::out/${name}_$corner.spef
  }
  read_sdc $::env(SDC)
  if {[info exists ::env(ECO_TEST_SDC)]} {
    read_sdc $::env(ECO_TEST_SDC)
  }
  set_dont_use $::dont_use
  foreach corner $::corners {
    read_spef -corner $corner $::out/${name}_$corner.spef
  }
}

# Slew, capacitance and fanout misses, each as pin and kind
proc electrical_misses {} {
  set misses {}
  foreach kind {max_slew max_capacitance max_fanout} {
    sta::redirect_string_begin
    report_check_types -$kind -violators
    set text [sta::redirect_string_end]
    foreach {line pin} [regexp -all -inline -line {^(\S+)[ \t].*\(VIOLATED\)} $text] {
      lappend misses [list $pin $kind]
    }
  }
  return $misses
}

# Endpoints and pins that the patch reaches: its cells, and every pin on a net that it touched
proc patch_pins {} {
  set pins {}
  foreach name $::rerouted {
    set net [$::block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

# The base closed with margins in every mode, so a miss here is one that the edit made
proc check_edit {label} {
  report_slacks $label
  set ::worst [tcl::mathfunc::min [worst_slack max slow] {*}[lmap corner $::corners {worst_slack min $corner}]]
  set misses [electrical_misses]
  set patch_pins [patch_pins]
  set ::new_misses [lmap miss $misses {if {[lindex $miss 0] ni $patch_pins} continue; set miss}]
  puts "eco_regs: [llength $misses] slew, capacitance and fanout misses, [llength $::new_misses] on the patch's nets"
  foreach miss $misses {
    puts "eco_regs: miss [join $miss { }][expr {$miss in $::new_misses ? {, patch} : {}}]"
  }
  set ends [get_pins [lmap name {u_regs_host.req_level_reg u_regs_host.retry_reg u_regs_host.u_ready_sync.stage1_reg
    u_regs.ready_reg u_regs.ack_level_reg u_port_reset_sync.stage1_reg} {string cat $name /D}]]
  report_checks -path_delay max -corner slow -to $ends -group_path_count 6 -endpoint_path_count 1 -format end
  report_checks -path_delay min -corner fast -to $ends -group_path_count 6 -endpoint_path_count 1 -format end
  return [expr {$::worst < 0 || [llength $::new_misses]}]
}

# Local repair. Every start cell and every net that the patch did not touch is kept, so repair may only
# size the new cells and buffer the patch's nets, and new cells go to the windows' free sites.
proc repair_edit {round} {
  set patch_cells [lmap cell $::added {lindex $cell 0}]
  set masters [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[string match eco_fill_* $name]} {
      odb::dbInst_destroy $inst
      continue
    }
    dict set masters $name [[$inst getMaster] getName]
    if {$name ni $patch_cells} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$::block getNets] {
    if {[$net getName] ni $::rerouted && ![$net isSpecial]} {
      $net setDoNotTouch 1
    }
  }
  global_route -start_incremental
  repair_design -max_utilization $::max_utilisation
  if {[worst_slack max slow] < 0} {
    repair_timing -setup -setup_margin $::repair_margin -max_utilization $::max_utilisation -skip_buffering
  }
  repair_timing -hold -hold_margin $::repair_margin -max_buffer_percent $::hold_buffer_percent \
    -max_utilization $::max_utilisation
  foreach inst [$::block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$::block getNets] {
    $net setDoNotTouch 0
  }

  # Cells that repair added or resized, and every net on them
  set changed {}
  set nets {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq $master} continue
    if {[dict exists $masters $name]} {
      lappend ::resized [list $name [dict get $masters $name] $master]
    } else {
      lappend ::added [list $name $master [concat {*}[lmap iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
        list [[$iterm getMTerm] getName] [[$iterm getNet] getName]
      }]]]
    }
    lappend changed $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $nets} {
        lappend nets [$net getName]
      }
    }
  }
  puts "eco_regs: repair round $round, [llength $changed] cells added or resized: [join $changed { }]"
  if {![llength $changed]} {
    global_route -end_incremental
    return 0
  }
  place_new_cells $changed
  foreach name $nets {
    if {$name ni $::rerouted} {
      lappend ::rerouted $name
    }
  }
  if {[route_changes $nets repair_$round]} {
    error "eco_regs: the repaired nets break antenna rules"
  }
  return 1
}

set resized {}
set repair_rounds 1
set repair_margin 0.05
read_parasitics $eco_db eco_regs
set round 0
while {[check_edit [expr {$round ? "eco_regs_repair_$round" : "eco_regs"}]]} {
  if {[incr round] > $repair_rounds || ![repair_edit $round]} {
    error "eco_regs: the edit leaves worst slack $worst ns and [llength $new_misses] misses on its nets"
  }
  set eco_db $out/eco_regs_repair_$round.odb
  write_db $eco_db
  read_parasitics $eco_db eco_regs_repair_$round
}

# Change list again with the repair's cells. A buffer that repair put on a start net is listed with its pins,
# and the start pins that it took over are not listed as moved connections.
if {$round} {
  set file [open $out/eco_change.txt w]
  puts $file "# Cells added: name, master, pins"
  foreach cell $added {
    puts $file [join $cell " "]
  }
  puts $file "# Cells removed: name, master"
  foreach cell $removed {
    puts $file [join $cell " "]
  }
  puts $file "# Cells resized by repair: name, master before, master after"
  foreach cell $resized {
    puts $file [join $cell " "]
  }
  puts $file "# Connections changed: pin, old net -> new net"
  foreach change $rewired {
    puts $file $change
  }
  puts $file "# Fill removed"
  puts $file [join $removed_fill \n]
  close $file
}

# Figures as sign-off counts them, which leaves fill out, and fill on its own. A net counts as rerouted when
# its wire differs from the start in length or shapes, since the router also moves some neighbours' wires.
set added_fill [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] eco_fill_*]]
set figures [dict create cells_added [llength $added] cells_removed [llength $removed] cells_resized [llength $resized]]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
    puts "eco_regs: start cell $name moved"
  }
}
dict set figures cells_moved $moved
set changed_wires 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne [wire_signature $net]} {
    incr changed_wires
  }
}
dict set figures nets_rerouted $changed_wires
dict set figures nets_patched [llength $rerouted]
dict set figures fill_added $added_fill
dict set figures fill_removed [llength $removed_fill]
set file [open $out/eco_figures.txt w]
dict for {name value} $figures {
  puts $file "$name $value"
}
close $file
puts "eco_regs: $figures"

# Final views as the finish stage writes them, and a picture of the changed regions
exec env FROM_DB=$eco_db openroad -exit -no_init -threads $::env(THREADS) -log $out/finish.log \
  $flow_dir/finish.tcl >@ stdout
exec env DEF=$out/final.def PICTURE=$out/eco_region.png MARK=$out/eco_change.txt \
  klayout -zz -r $flow_dir/picture.py >@ stdout
puts [format "eco_regs: stage took %d s" [expr {[clock seconds] - $stage_start}]]
