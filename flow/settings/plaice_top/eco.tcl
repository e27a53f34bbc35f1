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
