# One property of a unit, checked on its RTL with every input free and a start from zeros
yosys -import

set flow_dir [file normalize [file join [file dirname [info script]] ../../flow]]
source $flow_dir/settings/common.tcl

read_liberty -lib -overwrite $cell_lib(slow)
foreach master $sram_masters {
  read_liberty -lib -overwrite $sram_dir/lib/${master}_$sram_suffix(slow).lib
}
read_slang --top $::env(LEMMA_TOP) {*}$::env(LEMMA_RTL) $::env(LEMMA_HARNESS)
hierarchy -check -top $::env(LEMMA_TOP)

# The units' own assertions are the bench's, so only the stated property is checked here
chformal -remove a:src=rtl/*
yosys proc
flatten
memory

# Gated flops as flops with an enable where the unit has them, so that one clock and one step a cycle remain
if {[info exists ::env(LEMMA_UNGATE)] && $::env(LEMMA_UNGATE) eq "1"} {
  set json [file rootname $::env(LEMMA_OUT)]
  write_json $json.gated.json
  exec python3 [file join [file dirname [info script]] ungate.py] $json.gated.json $json.json >@ stdout
  design -reset
  read_json $json.json
  hierarchy -top $::env(LEMMA_TOP)
}

setundef -undriven -zero
setundef -zero -init
stat
write_rtlil $::env(LEMMA_OUT)
