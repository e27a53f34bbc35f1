# Clock gates' branches: the register clock pins below a gate, and their arrival at the slow corner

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

proc clock_gates {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match spare_* [$inst getName]]} continue
    set inst
  }
}

proc net_loads {net} {
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Mean arrival of a gate's registers, or {} for a gate without any
proc gate_mean {gate} {
  set arrivals {}
  foreach sink [gate_sinks $gate] {
    set time [slow_rise_arrival $sink]
    if {$time ne {}} {
      lappend arrivals $time
    }
  }
  if {![llength $arrivals]} {
    return {}
  }
  return [mean_of $arrivals]
}

proc ungated_mean {} {
  set gated [dict create]
  foreach gate [clock_gates] {
    foreach sink [gate_sinks $gate] {
      dict set gated [get_full_name [sta::find_pin $sink]] 1
    }
  }
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    if {[::clock_arrival::active_edge $vertex] eq ""} continue
    set name [get_full_name $pin]
    if {[dict exists $gated $name]} continue
    set edges [::clock_arrival::edges $vertex rise max]
    if {[dict exists $edges [list $::gate_balance_clock slow rise]]} {
      lappend times [sta::time_sta_ui [dict get $edges [list $::gate_balance_clock slow rise]]]
    }
  }
  return [mean_of $times]
}

# Nets of the tree below the clock port, through buffers and inverters, with the gates' own branches left out
proc tree_nets {port} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
      if {$output eq "NULL"} continue
      lappend nets $output
      if {![regexp {^(trunk_|gate_delay_)} [$inst getName]]} {
        lappend found $output
      }
    }
  }
  return $found
}

# Nets of one gate's branch: its clock output and the buffers below it
proc branch_nets {gate} {
  set nets [list [[$gate findITerm GCLK] getNet]]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return $found
}
