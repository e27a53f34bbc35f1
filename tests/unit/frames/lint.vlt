`verilator_config
// Bits 15:9 of the sequence table word are always zero
lint_off -rule UNUSEDSIGNAL -file "*plaice_reassembly.sv" -match "*seq_rdata*"
