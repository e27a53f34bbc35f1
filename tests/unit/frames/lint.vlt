`verilator_config
// Bits 15:9 of the sequence table word are always zero
lint_off -rule UNUSEDSIGNAL -file "*plaice_reassembly.sv" -match "*seq_rdata*"
// Only the three picks are taken from the root of the free-granule tree, not its count
lint_off -rule UNUSEDSIGNAL -file "*plaice_frame_table.sv" -match "*'lowest'*"
lint_off -file "*sg13g2_slgcp_1.v"
