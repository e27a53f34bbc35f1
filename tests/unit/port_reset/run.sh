#!/bin/sh
# Host reset bench on the RTL, which must pass, and on the RTL with tests/cases/port_reset_async.patch, which must fail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/unit/port_reset}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cd "$root"

build() {
  rtl=$1
  obj=$2
  rm -rf "$obj"
  mkdir -p "$obj"
  verilator --binary --timing -j 2 --top-module tb_port_reset --timescale 1ns/1ps +define+FUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style --Mdir "$obj" -o tb_port_reset \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
    tests/unit/control/sg13g2_slgcp_1.sv \
    "$rtl/top/plaice_frames_pkg.sv" "$rtl"/common/*.sv "$rtl"/engine/*.sv \
    $(ls "$rtl"/top/*.sv | grep -v plaice_frames_pkg) \
    tests/unit/port_reset/tb_port_reset.sv > "$obj/build.log" 2>&1
}

# Patched copy
rm -rf "$out/patched"
mkdir -p "$out/patched"
cp -r rtl "$out/patched/rtl"
if ! patch -s -p1 -d "$out/patched" < tests/cases/port_reset_async.patch; then
  echo "port_reset_async: FAIL, tests/cases/port_reset_async.patch does not apply"
  exit 1
fi
if cmp -s rtl/top/plaice_top.sv "$out/patched/rtl/top/plaice_top.sv"; then
  echo "port_reset_async: FAIL, the patch changes nothing"
  exit 1
fi

status=0

echo "RTL:"
if ! build "$root/rtl" "$out/rtl"; then
  tail -20 "$out/rtl/build.log"
  echo "port_reset_async: FAIL, the RTL bench does not build"
  exit 1
fi
timeout 120 "$out/rtl/tb_port_reset" > "$out/rtl/sim.log" 2>&1
rc=$?
grep -E '^(port_reset:|write edge|[0-9]+ offsets|TIMEOUT written)' "$out/rtl/sim.log"
if [ $rc -ne 0 ] || ! grep -q '^port_reset: PASS$' "$out/rtl/sim.log"; then
  echo "port_reset_async: FAIL, the RTL run ended with code $rc, see $out/rtl/sim.log"
  status=1
fi

# The patched copy must reach the bench's own verdict, not crash or time out
echo "patched:"
if ! build "$out/patched/rtl" "$out/patched/obj"; then
  tail -20 "$out/patched/obj/build.log"
  echo "port_reset_async: FAIL, the patched bench does not build"
  exit 1
fi
timeout 120 "$out/patched/obj/tb_port_reset" > "$out/patched/obj/sim.log" 2>&1
rc=$?
grep -E '^(port_reset:|write edge|[0-9]+ offsets|TIMEOUT written)' "$out/patched/obj/sim.log"
if [ $rc -eq 0 ] || [ $rc -eq 124 ] || ! grep -q '^port_reset: FAIL' "$out/patched/obj/sim.log" ||
   grep -q 'time-out' "$out/patched/obj/sim.log"; then
  echo "port_reset_async: FAIL, the patched RTL was not caught (code $rc), see $out/patched/obj/sim.log"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "port_reset_async: PASS, the RTL passes and the asynchronous port reset fails"
fi
exit $status
