# Clock pins over the slew limit on the routed wires get a stronger driver, or a buffer beside them, in the
# ECO's final rounds; the finish stage reports the worst pin.
#
# Sign-off allows 150 ps of slew at the clock pins of registers, latches and clock gates at the typical corner.
# On run P3's routed top seven falling-edge TAP flops read 248 ps behind the one sg13g2_inv_1 of tck, which the
# tree builder leaves off the tree, and four DECODE_MAX flops read 158 to 180 ps at the far end of a 300 um leaf
# wire. Those pins read 1.4 to 1.65 times their typical slew at the slow corner, so the check reads the slow
# corner against clock_pin_slew. The driver of such pins, where it is an inverter or a buffer, takes the
# smallest size of its kind that brings them to clock_pin_target on the same wires. Where no size does, the
# pins are grouped, at most clock_pin_fanout within clock_pin_group of the group's first, and each group gets a
# clock_pin_buffer at its centre, so that the long wire ends on one buffer input.
#
# Reads: edit_stage, clock_pin_slew, clock_pin_target, clock_pin_group, clock_pin_fanout, clock_pin_buffer, dont_use.

# Clock pins of registers, latches and clock gates. Macros are left out, and so are clock pins on a tie cell's
# net (the spare flops'), which carry no clock and which sign-off leaves out too. A tie net is dont_touch, so a
# buffer in front of such pins stops the ECO with RSZ-3006.
proc clock_pins {} {
  set ties [list [lindex $::tie_high 0] [lindex $::tie_low 0]]
  set pins [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [llength [lmap iterm [$net getITerms] {
        if {![$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] ni $ties} continue
        set iterm
      }]]} continue
    dict set pins [get_full_name $pin] $pin
  }
  foreach inst [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp_*" *] {
    dict set pins [get_full_name $inst]/CLK [get_pins [get_full_name $inst]/CLK]
  }
  return [dict values $pins]
}

proc pin_slew {pin} {
  return [get_property $pin slew_max]
}

# Pins over a limit, worst first, as {pin slew} pairs
proc clock_pin_misses {limit} {
  set misses {}
  foreach pin [clock_pins] {
    set slew [pin_slew $pin]
    if {$slew > $limit} {
      lappend misses [list $pin $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $misses]
}

proc worst_clock_pin {} {
  set worst {{} 0.0}
  foreach pin [clock_pins] {
    set slew [pin_slew $pin]
    if {$slew > [lindex $worst 1]} {
      set worst [list [get_full_name $pin] $slew]
    }
  }
  return $worst
}

# Repairs the misses, net by net, and returns the number of cells resized or inserted
proc repair_clock_pins {misses} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set by_net [dict create]
  foreach miss $misses {
    set pin [lindex $miss 0]
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set edits 0
  set serial 0
  dict for {net_name pins} $by_net {
    set net [get_nets $net_name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts "$::edit_stage: clock net $net_name has no single driving pin, left alone"
      continue
    }
    set inst [$driver instance]
    set cell [get_property $inst ref_name]
    set worst [tcl::mathfunc::max {*}[lmap pin $pins {pin_slew $pin}]]

    # Stronger sizes of the same inverter or buffer, smallest first
    set sized 0
    if {[regexp {^(sg13g2_(?:inv|buf))_([0-9]+)$} $cell -> family size]} {
      set sizes {}
      foreach master [get_lib_cells -quiet */${family}_*] {
        set name [get_name $master]
        if {[regexp "^${family}_(\[0-9\]+)\$" $name -> other] && $other > $size && $name ni $::dont_use} {
          lappend sizes $other
        }
      }
      foreach other [lsort -integer -unique $sizes] {
        replace_cell $inst ${family}_$other
        set after [tcl::mathfunc::max {*}[lmap pin $pins {pin_slew $pin}]]
        if {$after <= $::clock_pin_target} {
          puts [format "$::edit_stage: %s %s to %s_%d, clock pin slew %.3f to %.3f ns on %d pins" \
            [get_full_name $inst] $cell $family $other $worst $after [llength $pins]]
          set sized 1
          incr edits
          break
        }
      }
      if {!$sized} {
        replace_cell $inst $cell
      }
    }
    if {$sized} continue

    # Groups of pins near each other, each behind a buffer at its centre
    set left $pins
    while {[llength $left]} {
      set first [lindex $left 0]
      set first_location [[sta::sta_to_db_inst [$first instance]] getLocation]
      set group {}
      set rest {}
      foreach pin $left {
        set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
        set distance [expr {(abs([lindex $location 0] - [lindex $first_location 0]) \
          + abs([lindex $location 1] - [lindex $first_location 1])) / double($dbu)}]
        if {[llength $group] < $::clock_pin_fanout && $distance <= $::clock_pin_group} {
          lappend group $pin
        } else {
          lappend rest $pin
        }
      }
      set left $rest
      set x 0.0
      set y 0.0
      foreach pin $group {
        set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
        set x [expr {$x + [lindex $location 0]}]
        set y [expr {$y + [lindex $location 1]}]
      }
      set x [expr {$x / [llength $group] / $dbu}]
      set y [expr {$y / [llength $group] / $dbu}]
      incr serial
      insert_buffer -buffer_cell $::clock_pin_buffer -load_pins $group -location [list $x $y] \
        -buffer_name clock_pin_buffer_${serial}_ -net_name clock_pin_net_${serial}_
      puts [format "$::edit_stage: %s, %d clock pins of %s (worst %.3f ns) behind a %s at (%.1f, %.1f) um" \
        clock_pin_buffer_${serial}_ [llength $group] $net_name $worst $::clock_pin_buffer $x $y]
      incr edits
    }
  }
  return $edits
}
