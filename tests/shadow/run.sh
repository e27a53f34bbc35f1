#!/bin/sh
# Shadow simulation of the frames_in_held mutant beside the RTL, from the repository root:
#   sh tests/shadow/run.sh [build folder] [bench models from signoff's bench check]
# Needs the macro models that 'signoff run signoff/plaice_top.toml --only design,bench' writes.
set -e
out=${1:-build/shadow}
models=${2:-build/so_bench/bench/models.sv}
test -f "$models" || { echo "FAIL: no macro models at $models"; exit 1; }
mkdir -p "$out/tb"

# RTL and mutant under their own names, and the bench with the sweep added
sed 's/^module plaice_top (/module plaice_top_real (/' rtl/top/plaice_top.sv > "$out/top_real.sv"
sed -f tests/formal/top_frames_in_held.sed rtl/top/plaice_top.sv \
  | sed 's/^module plaice_top (/module plaice_top_mutant (/' > "$out/top_mutant.sv"
if cmp -s "$out/top_real.sv" "$out/top_mutant.sv" || ! grep -q 'assign frames_in_held = port_in_held;' "$out/top_mutant.sv"; then
  echo "FAIL: the mutation did not apply"; exit 1
fi
cp tb/*.sv tests/shadow/drain_sweep.svh "$out/tb/"
sed -i -e 's|^  // Tests$|  `include "drain_sweep.svh"\n\n  // Tests|' \
  -e 's|^\(      "bist": *test_bist();\)$|\1\n      "sweep":         exp_drain_sweep();|' \
  -e 's|^\(      default: *watchdog_cycles = 200000;\)$|      "sweep":         watchdog_cycles = 4000000;\n\1|' "$out/tb/plaice_tb.sv"
grep -q 'exp_drain_sweep();' "$out/tb/plaice_tb.sv" || { echo "FAIL: the sweep was not added to the bench"; exit 1; }

verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe \
  --prefix Vbench --top-module plaice_tb -o bench --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000 -I"$out/tb" -Irtl/common -Irtl/engine \
  "$models" rtl/common/*.sv rtl/engine/*.sv $(ls rtl/top/*.sv | grep -v '/plaice_top.sv$') \
  "$out/top_real.sv" "$out/top_mutant.sv" tests/shadow/plaice_top_shadow.sv "$out"/tb/plaice_tb*.sv > "$out/build.log" 2>&1
make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$out/compile.log" 2>&1

# The twelve bench runs and the sweep must show no port difference; the sweep in scan mode must show one
status=0
run() {
  name=$1
  shift
  "$out/obj/bench" +verilator+seed+1 +verilator+rand+reset+1 "$@" +period_ns=8.695 > "$out/$name.log" 2>&1 || true
  summary=$(grep '^DIFFSUMMARY' "$out/$name.log" || echo "DIFFSUMMARY missing")
  echo "$name: $summary"
}
for args in "test=workload" "test=sizes" "test=order_load" "test=order_release" "test=order_cases" \
    "test=errors seed=3" "test=backpressure seed=2" "test=resets seed=4" "test=host_resets period_ns=17.39" \
    "test=registers" "test=tap" "test=bist seed=5" "test=sweep seed=5"; do
  name=$(echo "$args" | tr ' =' ',-')
  run "$name" $(for a in $args; do printf '+%s ' "$a"; done)
  grep -q 'BENCH PASS' "$out/$name.log" || { echo "FAIL: $name did not pass the bench"; status=1; }
  grep -q 'port or counter differences 0,' "$out/$name.log" || { echo "FAIL: $name shows the mutant"; status=1; }
  grep -q 'elsewhere with the frame logic running 0$' "$out/$name.log" || { echo "FAIL: $name keeps the mutant's state"; status=1; }
done
run sweep_scan +test=sweep +scan +seed=5
if grep -q 'port or counter differences 0,' "$out/sweep_scan.log"; then
  echo "FAIL: in scan mode, where a run does not reset the frame logic, no difference was seen"; status=1
fi
exit $status
