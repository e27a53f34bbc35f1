#!/bin/sh
# Lint and run the plaice_frames unit testbench
set -e
cd "$(dirname "$0")/../../.."
RTL="rtl/common/plaice_clock_gate.sv tests/models/sg13g2_slgcp_1.v rtl/top/plaice_frames_pkg.sv rtl/top/plaice_ingress.sv rtl/top/plaice_scheduler.sv rtl/top/plaice_frame_table.sv rtl/top/plaice_reassembly.sv rtl/top/plaice_reorder.sv rtl/top/plaice_frames.sv"
TB="tests/unit/frames/tb_sram.sv tests/unit/frames/tb_engine.sv tests/unit/frames/tb_frames.sv"
mkdir -p build/frames/sim
verilator --lint-only -Wall tests/unit/frames/lint.vlt $RTL --top-module plaice_frames
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_frames -Mdir build/frames/sim $RTL $TB > build/frames/sim/build.log
build/frames/sim/Vtb_frames
