#!/bin/sh
# Builds and runs the decode cycle bench on an RTL tree, rtl/ unless given
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=${1:-$root/build/control/obj_tb_decode}
rtl=$(cd "${2:-$root/rtl}" && pwd)
mkdir -p "$out"
cd "$root"
verilator --binary --timing -j 2 --top-module tb_decode_cycles --timescale 1ns/1ps +define+FUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style --Mdir "$out" -o tb_decode_cycles \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
  tests/unit/control/sg13g2_slgcp_1.sv \
  "$rtl/top/plaice_frames_pkg.sv" "$rtl"/common/*.sv "$rtl"/engine/*.sv \
  $(ls "$rtl"/top/*.sv | grep -v plaice_frames_pkg) \
  tests/unit/control/tb_decode_cycles.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
"$out/tb_decode_cycles" > "$out/sim.log" 2>&1 || true
grep -E '^(FAIL|PASS)' "$out/sim.log" || true
grep -q '^PASS tb_decode_cycles$' "$out/sim.log"
