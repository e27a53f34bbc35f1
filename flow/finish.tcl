# Final database, DEF and netlist, then timing on extracted parasitics as sign-off extracts them

set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_start [clock seconds]

# Nets that extraction splits. On run P3 the routed wire of a spare group's tie net reached every pin, yet
# extraction gave it two RC trees, one without the driver, which sign-off's parasitics check fails. Such nets
# lose their wires and are routed again.
proc split_nets {spef} {
  set file [open $spef]
  set section {}
  set split {}
  while {[gets $file line] >= 0} {
    switch -glob -- $line {
      {\*NAME_MAP} { set section map }
      {\*D_NET *} {
        set section conn
        set net [lindex [split $line] 1]
        set pins {}
        array unset parent
      }
      {\*RES} { set section res }
      {\*CAP} { set section cap }
      {\*END} {
        if {$section eq "res" && [llength $pins] > 1} {
          set roots {}
          foreach pin $pins {
            set node $pin
            while {[info exists parent($node)]} {
              set node $parent($node)
            }
            lappend roots $node
          }
          if {[llength [lsort -unique $roots]] > 1} {
            lappend split $names($net)
          }
        }
        set section {}
      }
      default {
        set fields [split $line]
        switch $section {
          map {
            if {[llength $fields] == 2} {
              set names([lindex $fields 0]) [lindex $fields 1]
            }
          }
          conn {
            if {[lindex $fields 0] in {*I *P}} {
              lappend pins [lindex $fields 1]
            }
          }
          res {
            if {[llength $fields] >= 3} {
              set roots {}
              foreach node [lrange $fields 1 2] {
                while {[info exists parent($node)]} {
                  set node $parent($node)
                }
                lappend roots $node
              }
              if {[lindex $roots 0] ne [lindex $roots 1]} {
                set parent([lindex $roots 0]) [lindex $roots 1]
              }
            }
          }
        }
      }
    }
  }
  close $file
  return $split
}

exec env SPEF=$out/finish_check.spef FROM_DB=$::env(FROM_DB) openroad -exit -no_init -threads $::env(THREADS) \
  -log $out/finish_check_extract.log $flow_dir/extract.tcl >@ stdout
set split [split_nets $out/finish_check.spef]
puts "finish: [llength $split] nets split by extraction[expr {[llength $split] ? ": [join $split {, }]" : ""}]"
if {[llength $split]} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  foreach name $split {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out/finish_drc.rpt -droute_end_iter $droute_iterations -verbose 1
  puts [format "finish: split nets routed again after %d s" [expr {[clock seconds] - $stage_start}]]
}

# Outputs, written before extraction, which drops the router's patches
global_connect
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# Parasitics: the kit's rules at nominal, with capacitance scaled for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/final.spef
set file [open $out/final.spef]
set nominal [read $file]
close $file
foreach corner $corners {
  set file [open $out/final_$corner.spef w]
  puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $rc_scale($corner) PF"] $nominal]
  close $file
  read_spef -corner $corner $out/final_$corner.spef
}
unset nominal

# Port budgets on the extracted tree, as sign-off reads them. The SDC was read before any parasitics, when its
# mean clock arrival took reference registers on a tree without wires (0.09 ns early on run G8). The SPEF is
# read once more after it, since a load set after an arrival query is timed wrongly until then.
read_sdc $::env(SDC)
foreach corner $corners {
  read_spef -corner $corner $out/final_$corner.spef
}

# Reports
set report_stage final
set report_clock core_clk
source $flow_dir/report_clock.tcl
report_slacks final
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -sort_by_slack -format full -fields {fanout} > $out/final_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -sort_by_slack -format full > $out/final_hold_paths.rpt
set report_path_count 40
source $flow_dir/report_paths.tcl
puts "finish: [check_antennas -report_file $out/final_antennas.rpt] antenna violations"
source $flow_dir/clock_pin_slew.tcl
set worst [worst_clock_pin]
puts [format "finish: worst clock pin slew at the slow corner %.3f ns, %s" [lindex $worst 1] [lindex $worst 0]]

# Hold buffers (named hold* by the resizer) as a share of the standard cell area
set hold_area 0.0
set hold_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_ANTENNACELL"} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
puts [format "finish: %d hold buffers, %.0f um2, %.1f%% of %.0f um2 of standard cells" \
  $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
puts [format "finish: stage took %d s" [expr {[clock seconds] - $stage_start}]]
