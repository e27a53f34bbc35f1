#!/bin/sh
# Builds and runs the control bench with the kit SRAM models
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=${1:-$root/build/control/obj_tb}
cd "$root"
verilator --binary --timing -j 2 --top-module tb_control --timescale 1ns/1ps +define+FUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style --Mdir "$out" -o tb_control \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
  rtl/common/plaice_sync.sv rtl/common/plaice_reset_sync.sv rtl/common/plaice_march.sv \
  rtl/common/plaice_sram_512x64.sv rtl/common/plaice_sram_512x32.sv rtl/common/plaice_sram_512x16.sv \
  rtl/top/plaice_tap.sv rtl/top/plaice_regs_host.sv rtl/top/plaice_regs.sv \
  rtl/top/plaice_top_bist.sv rtl/top/plaice_top.sv \
  tests/unit/control/plaice_frames.sv tests/unit/control/plaice_engine.sv \
  tests/unit/control/tb_control.sv
"$out/tb_control"
