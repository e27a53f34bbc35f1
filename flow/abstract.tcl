# Abstract of a placed block: LEF, and Liberty for the one corner that this session loads

source [file dirname [info script]]/load.tcl
set corner $::env(VIEW_CORNER)
file mkdir $out/views

estimate_parasitics -placement
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $out/views/${top_module}_$corner.lib
if {$corner eq [lindex $view_corners 0]} {
  write_abstract_lef -bloat_occupied_layers $out/views/$top_module.lef
}
