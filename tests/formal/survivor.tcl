# Miter of an RTL level against a copy with one mutated file, for the model checker
yosys -import

set flow_dir [file normalize [file join [file dirname [info script]] ../../flow]]
source $flow_dir/settings/common.tcl

set top $::env(SURVIVOR_TOP)
set mutant [file normalize $::env(SURVIVOR_MUTANT)]
set models [expr {[info exists ::env(SURVIVOR_MODELS)] ? $::env(SURVIVOR_MODELS) : ""}]
set cut [expr {[info exists ::env(SURVIVOR_CUT)] ? $::env(SURVIVOR_CUT) : ""}]
set tie [expr {[info exists ::env(SURVIVOR_TIE)] ? $::env(SURVIVOR_TIE) : ""}]
set ungate [expr {[info exists ::env(SURVIVOR_UNGATE)] && $::env(SURVIVOR_UNGATE) eq "1"}]

# Both copies
foreach copy {gold gate} {
  if {$models eq ""} {
    read_liberty -lib -overwrite $cell_lib(slow)
  }
  foreach master $sram_masters {
    read_liberty -lib -overwrite $sram_dir/lib/${master}_$sram_suffix(slow).lib
  }

  set files {}
  foreach file $::env(SURVIVOR_RTL) {
    if {$copy eq "gate" && [file tail $file] eq [file tail $mutant]} {
      set file $mutant
    }
    lappend files $file
  }
  set slang_args [list --top $top]
  foreach module $cut {
    lappend slang_args --blackboxed-module $module
  }
  read_slang {*}$slang_args {*}$files {*}$models

  hierarchy -check -top $top
  chformal -remove
  yosys proc
  flatten
  memory
  # Cut instances: what they drive becomes an input shared by both copies, and what drives
  # them an output that must match, so a difference that reaches one counts as seen
  set boxes [list t:RM_*]
  foreach module $cut {
    lappend boxes t:$module
  }
  if {$models eq "" && !$ungate} {
    lappend boxes t:sg13g2_*
  }
  expose -evert {*}$boxes
  opt_clean
  yosys rename $top $copy
  design -stash $copy
}

# Miter, every output compared in every cycle
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter

# Gated flops as flops with an enable, so that one clock and one step a cycle remain
if {$ungate} {
  set json [file rootname $::env(SURVIVOR_OUT)]
  write_json $json.gated.json
  exec python3 [file join [file dirname [info script]] ungate.py] $json.gated.json $json.json >@ stdout
  design -reset
  read_json $json.json
  hierarchy -top miter
}

# Inputs held by the specification in functional mode
yosys cd miter
foreach port $tie {
  yosys connect -set in_$port 1'b0
  yosys delete -port w:in_$port
}
yosys cd

# Both copies start from zeros, as the mutants' draw does. Gated clocks need the clock
# as data, and the latches of the gates then become flops that take an initial value too.
if {$models ne ""} {
  clk2fflogic
}
setundef -undriven -zero
setundef -zero -init
stat
write_rtlil $::env(SURVIVOR_OUT)
