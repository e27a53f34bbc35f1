# Gated branches against the rest of the tree. The tree builder balances a clock gate's branch by an estimate
# of its insertion delay, and small branches of a few leaf buffers come out early. Each gate whose registers
# see the clock more than gate_balance_margin before the mean of all registers gets buffers in a row in front
# of its clock pin, so that its registers' last stages match the others'.

proc slow_rise_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "gate_balance: no pin $pin_name"
  }
  set edges [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  dict for {key time} $edges {
    lassign $key clock corner edge
    if {$corner eq "slow" && $edge eq "rise"} {
      return [sta::time_sta_ui $time]
    }
  }
  return {}
}

# Register clock pins below a gate, through the tree's buffers and inverters
proc gate_sinks {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[regexp {^sg13g2_(s?dfr|dllr)} $master]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc all_register_arrivals {} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    if {[::clock_arrival::active_edge $vertex] eq ""} continue
    set edges [::clock_arrival::edges $vertex rise max]
    if {[dict exists $edges [list $::gate_balance_clock slow rise]]} {
      lappend times [sta::time_sta_ui [dict get $edges [list $::gate_balance_clock slow rise]]]
    }
  }
  return $times
}

set gate_buffer_master [[ord::get_db] findMaster $cts_leaf_buffer]
set times [all_register_arrivals]
set mean_all [mean_of $times]
puts [format "gate_balance: registers at %.3f to %.3f ns (mean %.3f)" [tcl::mathfunc::min {*}$times] \
  [tcl::mathfunc::max {*}$times] $mean_all]

set delayed 0
set added 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1" || [string match spare_* [$gate getName]]} continue
  set arrivals {}
  foreach sink [gate_sinks $gate] {
    set time [slow_rise_arrival $sink]
    if {$time ne {}} {
      lappend arrivals $time
    }
  }
  if {![llength $arrivals]} continue
  set deficit [expr {$mean_all - [mean_of $arrivals]}]
  if {$deficit <= $gate_balance_margin} continue
  set stages [expr {max(1, int(round($deficit / $gate_stage_delay)))}]

  # Buffers in a row beside the gate, between its clock pin and the net that fed it
  set clock_pin [$gate findITerm CLK]
  set tail [$clock_pin getNet]
  $clock_pin disconnect
  lassign [$gate getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name [format "gate_delay_%d_%d" $delayed $stage]
    set buffer [odb::dbInst_create $block $gate_buffer_master $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $tail
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set tail $output
    incr added
  }
  $clock_pin connect $tail
  puts [format "gate_balance: %s, %d registers at %.3f ns, %d buffers" [$gate getName] [llength $arrivals] \
    [mean_of $arrivals] $stages]
  incr delayed
}
detailed_placement
global_connect
estimate_parasitics -placement
set times [all_register_arrivals]
puts [format "gate_balance: %d gates delayed by %d buffers, registers now at %.3f to %.3f ns (mean %.3f)" \
  $delayed $added [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean_of $times]]
