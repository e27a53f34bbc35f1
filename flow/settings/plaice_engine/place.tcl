# Global placement
set place_density 0.62
set timing_driven 1

# Setup repair after legalisation
set repair_setup 1
set setup_margin 0.0
set max_utilisation 70

# Scan
set scan_chains 6
set scan_band 40.0
set scan_exclude {}
set scan_first_clocks {}
set scan_blocks {}
# First stage of a synchronizer: the register stage1 of plaice_sync or plaice_reset_sync
set scan_sync_first_stage {\.stage1(\\\[[0-9]+\\\])?_reg$}
set scan_enable_port scan_en
set scan_in_port {scan_in[%d]}
set scan_out_port {scan_out[%d]}
