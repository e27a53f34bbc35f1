# Worst setup paths at the slow corner, one line each: slack, arrival, gates, buffers, start, end

set path_ends [find_timing_paths -path_delay max -corner slow -group_path_count $report_path_count \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
set rows {}
foreach path_end $path_ends {
  # Pins from the start of the data path: the launching register's clock pin, or the input port
  set pins [lreverse [[$path_end path] pins]]
  set first 0
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      set first [lsearch $pins $pin]
    }
  }
  set pins [lrange $pins $first end]
  set start [lindex $pins 0]
  set cells {}
  foreach pin $pins {
    set inst [$pin instance]
    if {![$pin is_top_level_port] && $inst ni $cells} {
      lappend cells $inst
    }
  }
  if {![$start is_top_level_port]} {
    set start [$start instance]
    set cells [lrange $cells 1 end]
  }
  set buffers [llength [lsearch -all [lmap cell $cells {get_property $cell ref_name}] sg13g2_buf_*]]
  lappend rows [list [sta::time_sta_ui [$path_end slack]] [sta::time_sta_ui [$path_end data_arrival_time]] \
    [expr {[llength $cells] - $buffers - 1}] $buffers [get_full_name $start] [get_full_name [lindex $pins end]]]
}

set report [open $out/${report_stage}_worst_paths.txt w]
puts $report [format "%-8s %-8s %-6s %-8s %-50s %s" slack arrival gates buffers start end]
foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$report_path_count - 1}]] {
  puts $report [format "%-8.2f %-8.2f %-6d %-8d %-50s %s" {*}$row]
}
close $report
