# Constraints of one level in one mode, read as the timer reads them and written back with the mode resolved

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings/common.tcl
source $flow_dir/settings/$::env(LEVEL)/synth.tcl
set out $::env(OUT)
set build [file dirname $out]

# Both extraction corners, so that each port budget's reference register is the one nearest the mean at both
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
read_db $out/final.odb
foreach corner $corners {
  read_spef -corner $corner $out/final_$corner.spef
}

# Mode as sign-off selects it, on a routed layout with propagated clocks
set ::SIGNOFF_MODE $::env(MODE)
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

write_sdc -no_timestamp $::env(RESULT)

# The timer drops comments, so the header names the source, which gives the reason for every exception
set file [open $::env(RESULT)]
set written [read $file]
close $file
set file [open $::env(RESULT) w]
puts $file "# $::env(LEVEL) in mode $::env(MODE), written by scripts/handoff_sdc.tcl from $::env(SDC) as the timer read it"
puts $file "# on the final layout. The reason for each exception is given beside it in $::env(SDC)."
puts -nonewline $file $written
close $file
puts "handoff_sdc: $::env(LEVEL) $::env(MODE) written to $::env(RESULT)"
