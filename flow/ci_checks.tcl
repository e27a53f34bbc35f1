# Flow checks for continuous integration: global placement of a level, then its constraints, macros and supplies

source [file dirname [info script]]/load.tcl
set out $out/ci
file mkdir $out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {message} {
  puts "ci: FAIL $message"
  incr ::failures
}

# Global placement and scan chains, as in the flow
set place_args [list -density $place_density]
if {$timing_driven} {
  lappend place_args -timing_driven
}
global_placement {*}$place_args
source $flow_dir/scan_stitch.tcl
global_connect

# Every endpoint constrained
check_setup -verbose -unconstrained_endpoints > $out/ci_unconstrained.rpt
set report [open $out/ci_unconstrained.rpt]
set unconstrained [string trim [read $report]]
close $report
if {$unconstrained ne ""} {
  fail "unconstrained endpoints, see $out/ci_unconstrained.rpt"
}

# Macros fixed, on the grid, inside the core, upright or mirrored, and apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro $name has orientation [$inst getOrient]"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}
puts "ci: [llength $macros] macros checked"

# Every supply pin on a net, and both grids connected
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $out/ci_$net.rpt} message]} {
    fail "power grid of $net: $message"
  }
}
puts "ci: $open_supplies unconnected supply pins"

if {$failures} {
  puts "ci: $failures checks failed"
  exit 1
}
puts "ci: all flow checks passed"
