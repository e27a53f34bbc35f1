# Spare cells, placed with the design after global placement (flow/spares.tcl)

# Spare group: gates and flops of a later metal-only change, tied off, with the tie cells' fanout kept
# under the limit of 8
set spare_cells {
  flop_0 sg13g2_sdfrbp_1 flop_1 sg13g2_sdfrbp_1
  mux2_0 sg13g2_mux2_1 xor2_0 sg13g2_xor2_1 buf_0 sg13g2_buf_4
  and2_0 sg13g2_and2_1 or2_0 sg13g2_or2_1 a21oi_0 sg13g2_a21oi_1 o21ai_0 sg13g2_o21ai_1
  nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1 nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1
  inv_0 sg13g2_inv_2 inv_1 sg13g2_inv_2
}
set spare_high_pins {RESET_B}
set spare_tie_fanout 7

# Grid over each level's core, as columns and rows: 211 by 177 um at the engine, 295 by 317 um at the top,
# where most grid cells hold an engine and only their edges hold top cells. A group sits at the middle of
# the standard cells of each grid cell that holds any, and a control unit gets a second group in each grid
# cell that holds a tenth of its cells. Clock trunk buffers stand alone along the top's west margin, so a
# grid cell with a single cell gets a group too.
set spare_grid(plaice_engine) {8 6}
set spare_grid(plaice_top) {12 9}
set spare_min_cells 1
set spare_control_share 0.1
set spare_control(plaice_engine) {u_decoder.u_control.*}
set spare_control(plaice_top) {u_regs.* u_regs_host.* u_frames.u_scheduler.* u_frames.u_reassembly.*}

# Every standard cell within about 200 um of a group: the top's 12 by 9 grid leaves a few cells at up to
# 207 um, and a finer grid would take a third more groups
set spare_reach 210.0
