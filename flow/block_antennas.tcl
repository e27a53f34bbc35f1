# Antenna cells beside the hardened blocks' pins
# A block's abstract carries no antenna figures, so the router cannot see the gates behind its inputs or
# the diffusion behind its outputs. Each input pin of a block, and each gate that a block output drives,
# gets an sg13g2_antennanp of its own before global routing.

set block [ord::get_db_block]
set antenna_master [[ord::get_db] findMaster $antenna_cell]
set count 0
proc add_antenna {net x y} {
  set name [format "block_antenna_%d" $::count]
  set diode [odb::dbInst_create [ord::get_db_block] $::antenna_master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr ::count
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $block_masters} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_antenna $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} continue
        set box [[$load getInst] getBBox]
        add_antenna $net [$box xMin] [$box yMin]
      }
    }
  }
}
puts "grt: $count antenna cells beside the pins of $block_masters"
detailed_placement
global_connect
