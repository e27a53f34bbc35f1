# Decap as the stock flow would place it, in every free site of a routed level after routing, for the
# KLayout Metal1 rules alone. The layout is a trial and is never used.

set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
source $flow_dir/settings/spares.tcl

# Decap with only the fill cells narrower than it, since the placer takes the widest cell that fits and
# fill_8 is wider than decap_8
remove_fillers
filler_placement [concat $decap_cells sg13g2_fill_2 sg13g2_fill_1]
global_connect
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_decap* [[$inst getMaster] getName]]} {
    incr count
  }
}
puts "decap_trial: $count decap cells"
write_def $out/final.def
