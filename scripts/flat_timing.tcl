# Flat timing of plaice_top with its four engines, one mode a session, in sta

proc fail {message} {
  puts "flat_timing: FAIL: $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "missing file $path"
  }
  return $path
}

foreach name {MODE TOP_NETLIST ENGINE_NETLIST RESULT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set mode $::env(MODE)
if {$mode ni {func shift capture bist}} {
  fail "unknown mode $mode"
}
set top_spef_dir [expr {[info exists ::env(TOP_SPEF_DIR)] ? $::env(TOP_SPEF_DIR) : ""}]
set engine_spef_dir [expr {[info exists ::env(ENGINE_SPEF_DIR)] ? $::env(ENGINE_SPEF_DIR) : ""}]
set engines {u_engine0 u_engine1 u_engine2 u_engine3}

# Kit views at the slow and fast corners, bound to a scene each once the parasitics are read
set ::env(LEVEL) plaice_top
source flow/settings/common.tcl
set corners {slow fast}
# The flow's mended copies where the platform ships the SRAM's view, as in the flow and sign-off
if {![info exists ::env(KIT_LIB_DIR)]} {
  fail "KIT_LIB_DIR is not set"
}
foreach corner $corners {
  set libraries($corner) {}
  set files [list $cell_lib($corner)]
  foreach master $sram_masters {
    set lib_dir [expr {$master in $platform_srams ? $::env(KIT_LIB_DIR) : "$sram_dir/lib"}]
    lappend files $lib_dir/${master}_$sram_suffix($corner).lib
  }
  foreach path $files {
    read_liberty [need_file $path]
    lappend libraries($corner) [file rootname [file tail $path]]
  }
}

# Both levels' netlists, the engine linked under each instance
read_verilog [need_file $::env(ENGINE_NETLIST)]
read_verilog [need_file $::env(TOP_NETLIST)]
if {![link_design plaice_top]} {
  fail "link_design plaice_top failed"
}
foreach engine $engines {
  set instance [get_cells -quiet $engine]
  if {[llength $instance] != 1 || [get_property $instance ref_name] ne "plaice_engine"} {
    fail "$engine is not linked to the engine netlist"
  }
}

# Parasitics of each level, or none before extraction
set extracted 0
if {$top_spef_dir ne "" || $engine_spef_dir ne ""} {
  if {$top_spef_dir eq "" || $engine_spef_dir eq ""} {
    fail "parasitics are given for one level only"
  }
  # Every file of a corner goes into one named set. With -corner alone, each read_spef starts a new set for the
  # corner and drops what was read before, so that only the last engine kept its parasitics.
  foreach corner $corners {
    read_spef -name $corner [need_file $top_spef_dir/$corner_suffix($corner).spef]
    foreach engine $engines {
      read_spef -name $corner -path $engine [need_file $engine_spef_dir/$corner_suffix($corner).spef]
    }
  }
  set extracted 1
}

# One scene a corner
foreach corner $corners {
  if {$extracted} {
    define_scene $corner -liberty $libraries($corner) -spef $corner
  } else {
    define_scene $corner -liberty $libraries($corner)
  }
}
if {[llength [get_scenes *]] != [llength $corners]} {
  fail "scenes [get_scenes *] do not match the corners $corners"
}

# Every driver with a load must carry parasitics, or the figures are estimates
proc load_count {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return -1
  }
  set count 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    if {[[$connected next] is_load]} {
      incr count
    }
  }
  $connected finish
  return $count
}
if {$extracted} {
  foreach corner $corners {
    sta::redirect_string_begin
    report_parasitic_annotation -name $corner -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
      fail "no annotation count in report_parasitic_annotation at $corner"
    }
    if {$partial > 0} {
      fail "$partial drivers at $corner have parasitics to only some of their loads"
    }

    # A driver that reaches no load has no wire to extract (clock-tree dummy loads, spare ports)
    set names {}
    set listed 0
    foreach line [split $annotation "\n"] {
      if {[regexp {^Found (\d+) unannotated} $line]} {
        set listed 1
        continue
      }
      if {[regexp {^Found } $line]} {
        set listed 0
        continue
      }
      if {$listed && [string trim $line] ne ""} {
        lappend names [string trim $line]
      }
    }
    if {[llength $names] != $unannotated} {
      fail "$unannotated unannotated drivers at $corner, but [llength $names] listed"
    }
    set loaded {}
    foreach name $names {
      if {[load_count $name] != 0} {
        lappend loaded $name
      }
    }
    if {[llength $loaded] > 0} {
      fail "[llength $loaded] drivers at $corner have no parasitics, first [lrange $loaded 0 4]"
    }
    set unloaded($corner) $unannotated
  }
}

# The mode's constraints; after the tree, port budgets follow the propagated clock
set ::SIGNOFF_MODE $mode
if {$extracted} {
  set ::clock_tree_built 1
}
read_sdc [need_file constraints/plaice_top.sdc]
if {$extracted} {
  set_propagated_clock [all_clocks]
}

set result [open $::env(RESULT) w]
proc record {line} {
  puts $::result $line
  puts "flat_timing: $line"
}
record "mode $mode"
record "parasitics [expr {$extracted ? {extracted} : {none, estimated}}]"
record "clocks [expr {$extracted ? {propagated} : {ideal}}]"
if {$extracted} {
  foreach corner $corners {
    record "drivers without load $corner $unloaded($corner)"
  }
}

# Setup and hold at each corner
set negative 0
foreach corner $corners {
  foreach side {max min} check {setup hold} {
    set wns [sta::worst_slack -corner $corner -$side]
    set tns [sta::total_negative_slack -corner $corner -$side]
    if {abs($wns) > 1e6} {
      fail "$check at $corner has no constrained path"
    }
    record [format "%s %s wns %.3f tns %.3f" $check $corner $wns $tns]
    if {$wns < 0} {
      incr negative
    }
  }
}
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3 > $::env(RESULT).setup_slow.rpt
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3 > $::env(RESULT).hold_fast.rpt

# core_clk insertion delay and skew over every sink, flops, latches and SRAM clock pins alike
set_propagated_clock [all_clocks]
set sinks [get_pins -quiet [all_registers -clock core_clk -edge_triggered -clock_pins]]
foreach instance [get_cells -hierarchical -quiet -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -quiet [get_full_name $instance]/*CLK] {
    lappend sinks $pin
  }
}
if {[llength $sinks] == 0} {
  fail "no sink of core_clk"
}
set latest -1e30
set earliest 1e30
set latest_pin ""
set earliest_pin ""
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e20} continue
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_pin [get_full_name $pin]
  }
}
if {$latest_pin eq ""} {
  fail "no clock arrival at the sinks of core_clk"
}
record [format "clock core_clk sinks %d insertion %.3f skew %.3f corner slow" [llength $sinks] $latest [expr {$latest - $earliest}]]
record [format "clock core_clk insertion min %.3f max %.3f corner slow" $earliest $latest]
record "clock latest $latest_pin"
record "clock earliest $earliest_pin"

# Without parasitics the figures are estimates, never a pass
if {!$extracted} {
  record "verdict ESTIMATED, no parasitics"
  close $result
  exit 0
}
record "verdict [expr {$negative ? {FAIL} : {PASS}}]"
close $result
exit [expr {$negative ? 1 : 0}]
