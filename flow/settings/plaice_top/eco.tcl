# Antennas, those that the route stage left among them, are repaired once after the last edit, in up to two
# passes. Each pass routes the whole top again (510 to 930 s on run P3), and P3's edits took 3,107 s of
# antenna repair between them.
set antenna_rounds 2
set antennas_last 1

# The ECO gives an SRAM input pin a new antenna cell only where its net has none within this distance (um).
# Detailed placement put the engine's cells of global routing up to 110 um from their pins on run B9.
set sram_antenna_reach 150.0

# One repair round before the SRAM pin buffers. Each round routes its changes again, which takes most of its
# time. On run P2 the second round ended worse than the first (-1.223 against -0.946 ns over the floors), and
# the final rounds repaired both.
set eco_repair_rounds 1

# A driver within 10% of its capacitance limit on the extracted wires of a final round gets a buffer beside it
set capacitance_buffer sg13g2_buf_4

# The top's own tree on extraction (flow/tree_balance.tcl). Run P2's routed top put its own sinks at 3.425 to
# 4.277 ns where the tree stage's estimate had them within 0.52 ns: the east branch of the gated tree read
# 0.4 ns later than the estimate against the ungated registers. Branches with sinks more than 0.25 ns early of
# the latest sink get sg13g2_buf_4 cells in front, one for each 0.13 ns of room (its delay into one buffer
# input at the slow corner, read with report_dcalc on run P2's extraction), and a chain that takes
# its branch more than 0.02 ns past the latest sink gives a buffer back.
set eco_tree_window 0.25
set eco_tree_buffer sg13g2_buf_4
set eco_tree_stage_delay 0.13
set eco_tree_overshoot 0.02

# Clock pin slew (flow/clock_pin_slew.tcl), in the final rounds. Sign-off allows 150 ps at the typical corner.
# On run P3's routed top the clock pins read 1.4 to 1.65 times their typical slew at the slow corner, and the
# eleven pins over sign-off's limit were the only ones over 0.18 ns there (the next read 0.158 ns, 0.096 ns
# typical). Pins over 0.18 ns at the slow corner are repaired to 0.15 ns, about 0.10 ns typical. A group of
# pins behind a new buffer spans at most 150 um, as the tree stage's clock_reach_group, and takes at most the
# kit's fanout limit of 8.
set clock_pin_slew 0.18
set clock_pin_target 0.15
set clock_pin_group 150.0
set clock_pin_fanout 8
set clock_pin_buffer sg13g2_buf_8
