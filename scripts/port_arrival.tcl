# Mean clock arrival at the port registers of plaice_top, one corner a session, every sign-off mode

proc fail {message} {
  puts "port_arrival: FAIL: $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "missing file $path"
  }
  return $path
}

# Settings and inputs
# The settings loop over every corner under the name corner, so the session's own is taken after them.
set ::env(LEVEL) plaice_top
source flow/settings/common.tcl
source flow/settings/plaice_top/synth.tcl
foreach name {CORNER RESULT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
if {$corner ni $corners} {
  fail "unknown corner $corner"
}
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build/plaice_top/final.v"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build/plaice_top/final_$corner.spef"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/plaice_top.sdc"}]

# Views of this corner, as flow/load.tcl reads them
read_liberty [need_file $cell_lib($corner)]
foreach master $macro_masters {
  set lib_dir [expr {$master in $platform_srams ? "$build/kit" : "$sram_dir/lib"}]
  read_liberty [need_file $lib_dir/${master}_$sram_suffix($corner).lib]
}
foreach master $block_masters {
  read_liberty [need_file $build/$master/views/${master}_$corner.lib]
}

# Netlist on the LEFs, so that the SRAMs and engines count as macros and not as registers
read_lef [need_file $tech_lef]
read_lef [need_file $cell_lef]
foreach master $macro_masters {
  read_lef [need_file $sram_dir/lef/$master.lef]
}
foreach master $block_masters {
  read_lef [need_file $build/$master/views/$master.lef]
}
read_verilog [need_file $netlist]
if {[catch {link_design plaice_top} message] || [ord::get_db_block] eq "NULL"} {
  fail "link_design plaice_top failed: $message"
}
read_spef [need_file $spef]

# Every mode in turn, after the parasitics, as sign-off reads it
# The SDC takes one reference register a clock from at_mean_arrival, so the clocks that the ports use are
# the ones it leaves in clock_arrival::chosen. Case analysis of an earlier mode stays set, which moves no clock pin.
set ::clock_tree_built 1
set modes [expr {[info exists ::env(MODES)] ? $::env(MODES) : {func shift capture bist}}]
set clocks {core_clk host_clk tck}
set lines {}
need_file $sdc
foreach mode $modes {
  if {$mode ni {func shift capture bist}} {
    fail "unknown mode $mode"
  }
  set ::SIGNOFF_MODE $mode
  array unset ::clock_arrival::chosen
  if {[catch {read_sdc $sdc} message]} {
    fail "$sdc in mode $mode: $message"
  }
  set referenced {}
  foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock reference
    dict set referenced $clock $reference
  }
  foreach clock $clocks {
    if {![dict exists $referenced $clock]} {
      fail "no port budget of mode $mode counts from $clock"
    }
    set mean [mean_clock_arrival $clock]
    if {![string is double -strict $mean] || $mean <= 0.0} {
      fail "mean arrival of $clock in mode $mode is '$mean'"
    }
    lappend lines [format "%s %s %s %.3f %s" $corner $mode $clock $mean [dict get $referenced $clock]]
  }
}

set file [open $::env(RESULT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
puts "port_arrival: $corner written to $::env(RESULT)"
