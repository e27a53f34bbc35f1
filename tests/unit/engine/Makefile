# Engine benches: unit runs the decoder stand-in, lint and cases take rtl/engine (DECODER=stub for the stand-in)
ROOT   := ../../..
BUILD  := $(ROOT)/build/engine_shell
SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
DECODER ?= rtl

MODELS := sg13g2_slgcp_1.sv \
          $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
          $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
          $(SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
          $(SRAM)/RM_IHPSG13_2P_512x16_c2_bm_bist.v

SHELL_RTL := $(ROOT)/rtl/common/plaice_sram_512x64.sv \
             $(ROOT)/rtl/common/plaice_clock_gate.sv \
             $(ROOT)/rtl/common/plaice_sram_2p_512x16.sv \
             $(ROOT)/rtl/common/plaice_march.sv \
             $(ROOT)/rtl/engine/plaice_load.sv \
             $(ROOT)/rtl/engine/plaice_drain.sv \
             $(ROOT)/rtl/engine/plaice_engine_bist.sv \
             $(ROOT)/rtl/engine/plaice_engine.sv

ifeq ($(DECODER),stub)
DECODER_RTL := plaice_decoder_stub.sv
else
DECODER_RTL := $(filter-out $(ROOT)/rtl/engine/plaice_engine%.sv $(ROOT)/rtl/engine/plaice_load.sv $(ROOT)/rtl/engine/plaice_drain.sv, \
                 $(wildcard $(ROOT)/rtl/engine/*.sv))
endif

VFLAGS := --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL

.PHONY: unit unit-icarus lint cases

unit:
	verilator $(VFLAGS) --top-module tb_plaice_engine -Mdir $(BUILD)/obj_unit \
	  $(MODELS) $(SHELL_RTL) plaice_decoder_stub.sv tb_plaice_engine.sv
	$(BUILD)/obj_unit/Vtb_plaice_engine

lint:
	verilator --lint-only -Wall --timescale 1ns/1ps +define+FUNCTIONAL --top-module plaice_engine \
	  lint.vlt \
	  $(MODELS) $(SHELL_RTL) $(DECODER_RTL)

CASES := $(patsubst %_load.hex,%,$(wildcard $(ROOT)/tests/cases/engine_*_load.hex))

cases:
	verilator $(VFLAGS) --top-module tb_plaice_engine_cases -Mdir $(BUILD)/obj_cases \
	  $(MODELS) $(SHELL_RTL) $(DECODER_RTL) tb_plaice_engine_cases.sv
	for c in $(CASES); do \
	  size=$$(basename $$c | sed -E 's/engine_s0*([0-9]+)_.*/\1/'); \
	  $(BUILD)/obj_cases/Vtb_plaice_engine_cases +case=$$c +size=$$size +ready=60 | grep -E "PASS|FAIL|ERROR|cycles"; \
	done

# Four-state run of the unit bench; Icarus has no default timescale option, hence the one-line file
unit-icarus:
	printf '`timescale 1ns / 1ps\n' > $(BUILD)/timescale.v
	iverilog -g2012 -DFUNCTIONAL -s tb_plaice_engine -o $(BUILD)/tb_plaice_engine.vvp $(BUILD)/timescale.v \
	  $(filter-out sg13g2_slgcp_1.sv,$(MODELS)) $(filter-out %plaice_clock_gate.sv,$(SHELL_RTL)) plaice_decoder_stub.sv tb_plaice_engine.sv
	vvp -n $(BUILD)/tb_plaice_engine.vvp
