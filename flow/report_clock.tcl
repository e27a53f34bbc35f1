# Clock insertion delay and skew at the slow corner over every sink: register clock pins and macro clock pins

set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  if {[::clock_arrival::active_edge [lindex [$pin vertices] 0]] ne ""} {
    lappend sinks $pin
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && [sta::is_clock $pin] && $pin ni $sinks} {
      lappend sinks $pin
    }
  }
}

# Latest rising arrival of core_clk at each sink
sta::worst_slack_cmd max
set latency {}
foreach pin $sinks {
  set edges [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  dict for {key time} $edges {
    lassign $key clock corner edge
    if {$clock eq $report_clock && $corner eq "slow" && $edge eq "rise"} {
      dict set latency [get_full_name $pin] [sta::time_sta_ui $time]
    }
  }
}
set times [dict values $latency]
set sorted [lsort -real -stride 2 -index 1 $latency]
set low [tcl::mathfunc::min {*}$times]
set high [tcl::mathfunc::max {*}$times]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set report [open $out/${report_stage}_clock.txt w]
puts $report [format "clock %s at the slow corner, %d sinks" $report_clock [llength $times]]
puts $report [format "insertion min %.3f mean %.3f max %.3f ns, skew %.3f ns" $low $mean $high [expr {$high - $low}]]
puts $report "earliest sinks"
foreach {name time} [lrange $sorted 0 19] {
  puts $report [format "  %.3f %s" $time $name]
}
puts $report "latest sinks"
foreach {name time} [lrange $sorted end-19 end] {
  puts $report [format "  %.3f %s" $time $name]
}
close $report
puts [format "clock: %s insertion %.3f to %.3f ns (mean %.3f), skew %.3f ns over %d sinks" \
  $report_clock $low $high $mean [expr {$high - $low}] [llength $times]]

# With hardened blocks: the top's own sinks, and the flat figures with each block's own tree from its Liberty
if {$block_masters ne {}} {
  set own {}
  set flat {}
  dict for {name time} $latency {
    set inst [[ord::get_db_block] findInst [file dirname $name]]
    if {$inst ne "NULL" && [[$inst getMaster] getName] in $block_masters} {
      set master [[$inst getMaster] getName]
      set file [open $build/$master/views/${master}_slow.lib]
      set text [read $file]
      close $file
      set at [string first "pin(\"[file tail $name]\")" $text]
      set inside {}
      foreach kind {min_clock_tree_path max_clock_tree_path} {
        set found [string first "timing_type : $kind" $text $at]
        regexp {cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} [string range $text $found [expr {$found + 300}]] -> value
        lappend inside $value
      }
      lappend flat [expr {$time + [lindex $inside 0]}] [expr {$time + [lindex $inside 1]}]
      set report [open $out/${report_stage}_clock.txt a]
      puts $report [format "block pin %s at %.3f ns, its own tree %.3f to %.3f ns" $name $time {*}$inside]
      close $report
    } else {
      lappend own $time
      lappend flat $time
    }
  }
  set report [open $out/${report_stage}_clock.txt a]
  foreach {label times} [list "top sinks" $own "flat, with the blocks' trees" $flat] {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set line [format "clock: %s insertion %.3f to %.3f ns, skew %.3f ns" $label $low $high [expr {$high - $low}]]
    puts $report $line
    puts $line
  }
  close $report
}
