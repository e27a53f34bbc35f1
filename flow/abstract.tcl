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

  # The occupied layers' obstructions reach 0.5 um past the outline and cover the pins, which leaves a router
  # no access point (DRT-0073). They are clipped to the outline, and on each edge that has pins of a layer a
  # band as deep as the pins keeps a window of pin_window on either side of every pin.
  set file [open $out/views/$top_module.lef]
  set lef [read $file]
  close $file
  regexp {SIZE (\S+) BY (\S+) ;} $lef -> width height
  # Pin shapes on an edge. A supply strap that spans the block is reached from above and keeps its obstruction,
  # while its stubs at the edges get windows.
  set pins {}
  set start [string first "\n  PIN " $lef]
  set finish [string first "\n  OBS\n" $lef]
  foreach line [split [string range $lef $start $finish] \n] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} continue
    if {![regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} continue
    if {($y1 == 0 && $y2 == $height) || ($x1 == 0 && $x2 == $width)} continue
    if {$y1 == 0} {
      dict lappend pins [list $layer south] [list $x1 $x2 $y2]
    } elseif {$y2 == $height} {
      dict lappend pins [list $layer north] [list $x1 $x2 [expr {$height - $y1}]]
    } elseif {$x1 == 0} {
      dict lappend pins [list $layer west] [list $y1 $y2 $x2]
    } elseif {$x2 == $width} {
      dict lappend pins [list $layer east] [list $y1 $y2 [expr {$width - $x1}]]
    }
  }

  # Pieces of an edge's band between the pins' windows, as {from to} along the edge
  proc band_pieces {edge_pins from to} {
    set pieces {}
    foreach pin [lsort -real -index 0 $edge_pins] {
      lassign $pin pin_from pin_to
      set end [expr {$pin_from - $::pin_window}]
      if {$end > $from} {
        lappend pieces [list $from $end]
      }
      set from [expr {max($from, $pin_to + $::pin_window)}]
    }
    if {$from < $to} {
      lappend pieces [list $from $to]
    }
    return $pieces
  }

  set start [string first "\n  OBS\n" $lef]
  set finish [string first "\n  END\n" $lef $start]
  set obstructions "\n  OBS\n"
  foreach {match layer x1 y1 x2 y2} [regexp -all -inline \
      {LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} [string range $lef $start $finish]] {
    set x1 [expr {max($x1, 0)}]
    set y1 [expr {max($y1, 0)}]
    set x2 [expr {min($x2, $width)}]
    set y2 [expr {min($y2, $height)}]
    set depth {south 0 north 0 west 0 east 0}
    set layer_pins {}
    foreach edge {south north west east} {
      if {[dict exists $pins [list $layer $edge]]} {
        dict set layer_pins $edge [dict get $pins [list $layer $edge]]
      }
    }
    dict for {edge edge_pins} $layer_pins {
      dict set depth $edge [expr {[tcl::mathfunc::max {*}[lmap pin $edge_pins {lindex $pin 2}]] + $pin_window}]
    }
    set rects {}
    set inner_x1 [expr {max($x1, [dict get $depth west])}]
    set inner_x2 [expr {min($x2, $width - [dict get $depth east])}]
    set inner_y1 [expr {max($y1, [dict get $depth south])}]
    set inner_y2 [expr {min($y2, $height - [dict get $depth north])}]
    lappend rects [list $inner_x1 $inner_y1 $inner_x2 $inner_y2]
    dict for {edge edge_pins} $layer_pins {
      switch $edge {
        south {
          foreach piece [band_pieces $edge_pins $inner_x1 $inner_x2] {
            lappend rects [list [lindex $piece 0] $y1 [lindex $piece 1] $inner_y1]
          }
        }
        north {
          foreach piece [band_pieces $edge_pins $inner_x1 $inner_x2] {
            lappend rects [list [lindex $piece 0] $inner_y2 [lindex $piece 1] $y2]
          }
        }
        west {
          foreach piece [band_pieces $edge_pins $y1 $y2] {
            lappend rects [list $x1 [lindex $piece 0] $inner_x1 [lindex $piece 1]]
          }
        }
        east {
          foreach piece [band_pieces $edge_pins $y1 $y2] {
            lappend rects [list $inner_x2 [lindex $piece 0] $x2 [lindex $piece 1]]
          }
        }
      }
    }
    append obstructions "    LAYER $layer ;\n"
    foreach rect $rects {
      lassign $rect rect_x1 rect_y1 rect_x2 rect_y2
      if {$rect_x2 > $rect_x1 && $rect_y2 > $rect_y1} {
        append obstructions [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}$rect]
      }
    }
  }
  set file [open $out/views/$top_module.lef w]
  puts -nonewline $file "[string range $lef 0 $start-1]$obstructions[string range $lef $finish+1 end]"
  close $file
}
