# Synthesis of one level: yosys -c flow/synth.tcl, with LEVEL, RTL_FILES and OUT set
yosys -import

set flow_dir [file dirname [info script]]
source $flow_dir/settings/common.tcl
source $flow_dir/settings/$::env(LEVEL)/synth.tcl
set out $::env(OUT)
set lib $cell_lib(slow)

# Cell and macro views
read_liberty -lib -overwrite $lib
foreach master $sram_masters {
  set lib_dir [expr {$master in $platform_srams ? "[file dirname $out]/kit" : "$sram_dir/lib"}]
  read_liberty -lib -overwrite $lib_dir/${master}_$sram_suffix(slow).lib
}

# RTL
set slang_args [list --top $top_module --keep-hierarchy]
if {[info exists ::env(PARAMETERS)]} {
  # Sizing runs only: the flow itself keeps every default
  foreach parameter $::env(PARAMETERS) {
    lappend slang_args -G $parameter
  }
}
foreach module $blackbox_modules {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top_module

# Assertions stay in simulation
chformal -remove

# Coarse synthesis, each module kept so that cells can be counted by module
synth -top $top_module -run :check
opt -purge

# Flops keep their RTL names
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Flops, then logic mapped for delay
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $lib {*}$dont_use_args
opt
setundef -zero

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -D $clock_period_ps -liberty $lib {*}$dont_use_args \
  -script $flow_dir/abc_delay.script -constr $out/abc.constr

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

# A hardened block keeps its defaults, and OpenROAD reads no parameters on an instance
foreach module $blackbox_modules {
  foreach parameter $blackbox_parameters {
    setparam -unset $parameter t:$module
  }
}

# Reports by module, then one flat netlist
tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat -liberty $lib
check -assert -mapped
flatten
opt_clean -purge
tee -o $out/synth_stat_flat.txt stat -liberty $lib
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
