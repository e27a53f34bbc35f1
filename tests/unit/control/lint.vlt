`verilator_config
// Waivers for plaice_top under verilator -Wall

// Engine chains are stitched after placement
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/plaice_top.sv" -match "*scan_out*"

// Byte-address bits and unused write-data bits of the register port
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/plaice_top.sv" -match "*reg_addr*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/plaice_top.sv" -match "*reg_wdata*"
