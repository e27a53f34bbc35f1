# Power grid

source [file dirname [info script]]/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply nets, SRAM pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $flow_dir/pdn_$level_kind.tcl

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $out/pdn_$net.rpt
}
write_db $out/pdn.odb
