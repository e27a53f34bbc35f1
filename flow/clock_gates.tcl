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
