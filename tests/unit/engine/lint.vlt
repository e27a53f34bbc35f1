`verilator_config
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/engine/plaice_engine.sv" -match "*scan_in*"
lint_off -rule PINCONNECTEMPTY -file "*/rtl/engine/plaice_engine.sv" -match "*busy*"
lint_off -file "*plaice_decoder_stub.sv"
lint_off -file "*sg13g2_slgcp_1.sv"
