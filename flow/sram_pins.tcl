# A buffer beside every switching SRAM input pin, behind the BIST multiplexers and the hold delay cells
# Hold repair ends the path into an SRAM pin with delay cells, whose weak output gave slews of up to 3.6 ns
# against the macro's 0.6 ns in run G8. A buffer next to the pin drives its short last wire instead.

set pin_master [[ord::get_db] findMaster $sram_pin_buffer]
set ties [list [lindex $tie_high 0] [lindex $tie_low 0]]
set pin_count [llength [lmap inst [$block getInsts] {
  if {![string match sram_pin_* [$inst getName]]} continue
  set inst
}]]
set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [string match *CLK [[$iterm getMTerm] getName]]} continue
    set drivers [lmap other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      $other getInst
    }]
    if {[llength $drivers] != 1} continue
    set driver [lindex $drivers 0]
    if {[[$driver getMaster] getName] in $ties} continue
    if {[string match sram_pin_* [$driver getName]] && [llength [$net getITerms]] == 2} continue

    set name [format "sram_pin_%d" $pin_count]
    set buffer [odb::dbInst_create $block $pin_master $name]
    set output [odb::dbNet_create $block ${name}_out]
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr pin_count
    incr added
  }
}
puts "eco: $added SRAM input pins given a buffer of their own"
