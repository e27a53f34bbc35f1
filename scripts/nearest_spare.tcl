# Nearest free spare cell of a type to a point: openroad -exit scripts/nearest_spare.tcl with DB, CELL
# (sg13g2_nand2_1, ...) and X, Y in um. A spare is free while no output of it is connected.

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell $::env(CELL)
set x $::env(X)
set y $::env(Y)

set best {}
set best_distance 1e12
set free 0
set used 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $cell} continue
  set connected 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set connected 1
    }
  }
  if {$connected} {
    incr used
    continue
  }
  incr free
  set box [$inst getBBox]
  set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x, ([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set best $inst
  }
}
if {$best eq {}} {
  puts "nearest_spare: FAIL: no free spare $cell ($used in use)"
  exit 1
}
lassign [$best getLocation] left bottom
puts [format "nearest_spare: %s at %.2f %.2f um, %.1f um away (%d free, %d in use)" [$best getName] \
  [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] $best_distance $free $used]
