# Views, design and constraints for one OpenROAD session of a level

set flow_dir [file dirname [info script]]
source $flow_dir/settings/common.tcl
foreach stage {synth floorplan pdn place cts route finish abstract} {
  if {[file exists $flow_dir/settings/$::env(LEVEL)/$stage.tcl]} {
    source $flow_dir/settings/$::env(LEVEL)/$stage.tcl
  }
}

# A timing view is written with its own corner alone
if {[info exists ::env(VIEW_CORNER)]} {
  set corners [list $::env(VIEW_CORNER)]
}
set out $::env(OUT)
set build [file dirname $out]
set_thread_count $::env(THREADS)

# Corners, with the SRAMs and hardened blocks in each
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $cell_lib($corner)
  foreach master $macro_masters {
    set lib_dir [expr {$master in $platform_srams ? "$build/kit" : "$sram_dir/lib"}]
    read_liberty -corner $corner $lib_dir/${master}_$sram_suffix($corner).lib
  }
  foreach master $block_masters {
    read_liberty -corner $corner $build/$master/views/${master}_$corner.lib
  }
}

# Netlist on the kit's LEFs, or the previous stage's database
if {[info exists ::env(FROM_DB)]} {
  read_db $::env(FROM_DB)
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
  }
  foreach master $block_masters {
    read_lef $build/$master/views/$master.lef
  }
  read_verilog $out/synth.v
  link_design $top_module
}

read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# Worst setup slack at the slow corner, worst hold at each corner, and the setup TNS
proc report_slacks {stage} {
  set figures [list setup_slow [worst_slack max slow]]
  foreach corner $::corners {
    lappend figures hold_$corner [worst_slack min $corner]
  }
  lappend figures tns [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts "$stage: slack [join $figures { }]"
}
proc worst_slack {delay corner} {
  set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1]
  set worst 1e9
  foreach end $ends {
    set worst [expr {min($worst, [$end slack])}]
  }
  return [format %.3f [sta::time_sta_ui $worst]]
}
