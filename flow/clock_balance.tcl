# Clocks that shift together on the tester (host_clk with core_clk) get the same mean insertion delay, so
# that the scan links between their domains keep hold. The earlier tree's root gets buffers in a row.

proc mean_register_latency {clock_name} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    if {[::clock_arrival::active_edge $vertex] eq ""} continue
    set edges [::clock_arrival::edges $vertex rise max]
    if {[dict exists $edges [list $clock_name slow rise]]} {
      lappend times [sta::time_sta_ui [dict get $edges [list $clock_name slow rise]]]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

foreach {early_clock late_clock} $balanced_clocks {
  set early [mean_register_latency $early_clock]
  set late [mean_register_latency $late_clock]
  set stages [expr {int(round(($late - $early) / $trunk_stage_delay))}]
  puts [format "cts: %s registers at %.3f ns, %s at %.3f ns, %d buffers at the root of %s" \
    $early_clock $early $late_clock $late $stages $early_clock]
  delay_net [$block findNet $early_clock] $stages
  detailed_placement
  estimate_parasitics -placement
  puts [format "cts: %s registers now at %.3f ns" $early_clock [mean_register_latency $early_clock]]
}
