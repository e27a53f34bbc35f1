# Abstract of a routed block: LEF, and Liberty for the one corner that this session loads

set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
set corner $::env(VIEW_CORNER)
file mkdir $out/views

# The finish stage's nominal extraction, scaled for this corner as sign-off scales it
set file [open $out/final.spef]
set nominal [read $file]
close $file
set file [open $out/views/${top_module}_$corner.spef w]
puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $rc_scale($corner) PF"] $nominal]
close $file
unset nominal
read_spef -corner $corner $out/views/${top_module}_$corner.spef

write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $out/views/${top_module}_$corner.lib
file delete $out/views/${top_module}_$corner.spef
if {$corner eq [lindex $view_corners 0]} {
  write_abstract_lef -bloat_occupied_layers $out/views/$top_module.lef

  # The occupied layers' obstructions reach 0.5 um past the edge and cover the pins, which leaves the top's
  # router no access point (DRT-0073). They are clipped to the outline, and on each pin layer a band along
  # the pins' edge keeps a window of pin_window on either side of every pin.
  set file [open $out/views/$top_module.lef]
  set lef [read $file]
  close $file
  set pins {}
  foreach {match layer x1 y1 x2 y2} [regexp -all -inline \
      {PORT\s+LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $lef] {
    if {$y1 == 0} {
      dict lappend pins $layer [list $x1 $x2 $y2]
    }
  }
  set start [string first "\n  OBS\n" $lef]
  set finish [string first "\n  END\n" $lef $start]
  set obstructions "\n  OBS\n"
  foreach {match layer x1 y1 x2 y2} [regexp -all -inline \
      {LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} [string range $lef $start $finish]] {
    append obstructions "    LAYER $layer ;\n"
    if {![dict exists $pins $layer]} {
      append obstructions [format "     RECT  %s %s %s %s ;\n" $x1 [expr {max($y1, 0)}] $x2 $y2]
      continue
    }
    set band [expr {[tcl::mathfunc::max {*}[lmap pin [dict get $pins $layer] {lindex $pin 2}]] + $pin_window}]
    append obstructions [format "     RECT  %s %.3f %s %s ;\n" $x1 $band $x2 $y2]
    set from $x1
    foreach pin [lsort -real -index 0 [dict get $pins $layer]] {
      lassign $pin pin_x1 pin_x2
      set to [expr {$pin_x1 - $pin_window}]
      if {$to > $from} {
        append obstructions [format "     RECT  %.3f 0 %.3f %.3f ;\n" $from $to $band]
      }
      set from [expr {max($from, $pin_x2 + $pin_window)}]
    }
    if {$from < $x2} {
      append obstructions [format "     RECT  %.3f 0 %s %.3f ;\n" $from $x2 $band]
    }
  }
  set file [open $out/views/$top_module.lef w]
  puts -nonewline $file "[string range $lef 0 $start-1]$obstructions[string range $lef $finish+1 end]"
  close $file
}
