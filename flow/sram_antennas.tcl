# Antenna cells beside the SRAMs' input pins
# An SRAM input's own wiring is up to 85 times its gate area in the macro's LEF, 42% of the ratio limit of
# 200, and check_antennas passes such nets that the GDS shows over the limit. Every input pin therefore gets an
# sg13g2_antennanp on its net, beside it. A repair buffer put between a pin and its cell leaves the cell on
# the other net, so a pin gets one only where its net has no antenna cell within sram_antenna_reach of the
# pin. The caller places and routes the new cells.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set antenna_master [[ord::get_db] findMaster $antenna_cell]
set reach [expr {round($sram_antenna_reach * $dbu)}]

# Numbers go on from the cells of earlier calls
set sram_antenna_count 0
foreach inst [$block getInsts] {
  if {[regexp {^sram_antenna_([0-9]+)$} [$inst getName] -> number]} {
    set sram_antenna_count [expr {max($sram_antenna_count, $number + 1)}]
  }
}

set sram_antennas_added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    lassign [$iterm getAvgXY] found x y

    set covered 0
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {[[$cell getMaster] getType] ne "CORE_ANTENNACELL"} continue
      lassign [$cell getLocation] cell_x cell_y
      if {abs($cell_x - $x) + abs($cell_y - $y) <= $reach} {
        set covered 1
        break
      }
    }
    if {$covered} continue

    set diode [odb::dbInst_create $block $antenna_master [format "sram_antenna_%d" $sram_antenna_count]]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr sram_antenna_count
    incr sram_antennas_added
  }
}
puts "antennas: $sram_antennas_added SRAM input pins given an antenna cell"
