# Global placement
set place_density 0.60
set timing_driven 1

# Setup repair after legalisation
set repair_setup 1
set setup_margin 0.0
# The engines count in the core's utilisation here
set max_utilisation 95

# Scan: each of the 24 chains runs one engine chain and then a top segment
# The TAP's flops hold test_mode, so they stay off the chains.
set scan_chains 24
set scan_band 40.0
set scan_exclude {u_tap.*}
set scan_first_clocks {host_clk}
set scan_block_clock core_clk
set scan_blocks {plaice_engine 6}
# First stage of a synchronizer: the register stage1 of plaice_sync or plaice_reset_sync
set scan_sync_first_stage {\.stage1(\\\[[0-9]+\\\])?_reg$}
set scan_enable_port scan_en
set scan_in_port {scan_in[%d]}
set scan_out_port {scan_out[%d]}

# Static nets: test_mode from the TAP, held by case analysis in every mode, gets a tree of its own. Groups of
# at most 8 loads within 400 um, a buffer beside each engine pin, and repeaters at most 600 um apart.
set static_registers {u_tap*test_mode*}
set static_buffer sg13g2_buf_4
set static_fanout 8
set static_span 400.0
set static_step 600.0
