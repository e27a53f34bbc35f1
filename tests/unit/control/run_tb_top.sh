#!/bin/sh
# Builds and runs the control bench on the real frame logic and engines
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=${1:-$root/build/control/obj_tb_top}
cd "$root"
verilator --binary --timing -j 2 --top-module tb_control_top --timescale 1ns/1ps +define+FUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style --Mdir "$out" -o tb_control_top \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
  tests/unit/control/sg13g2_slgcp_1.sv \
  rtl/top/plaice_frames_pkg.sv rtl/common/*.sv rtl/engine/*.sv \
  $(ls rtl/top/*.sv | grep -v plaice_frames_pkg) \
  tests/unit/control/tb_control_top.sv
"$out/tb_control_top"
