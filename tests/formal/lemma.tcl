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

setundef -undriven -zero
setundef -zero -init
stat
write_rtlil $::env(LEMMA_OUT)
