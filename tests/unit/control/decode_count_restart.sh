#!/bin/sh
# Decode cycle bench on the RTL, which must pass, and on a copy whose decode counters restart at 8, which must fail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/control/decode_count_restart}
cd "$root"
rm -rf "$out/mutant"
mkdir -p "$out/mutant"
cp -r rtl "$out/mutant/rtl"
patch -s -p1 -d "$out/mutant" < tests/cases/decode_count_restart.patch || { echo "FAIL: the patch does not apply"; exit 1; }
if cmp -s rtl/top/plaice_scheduler.sv "$out/mutant/rtl/top/plaice_scheduler.sv"; then
  echo "FAIL: the patch changed nothing"
  exit 1
fi

status=0
echo "RTL:"
if ! sh tests/unit/control/run_tb_decode.sh "$out/rtl"; then
  echo "FAIL: the RTL fails the bench, see $out/rtl/sim.log"
  status=1
fi

# The mutant must run to the bench's end and fail on a count, not on a build or a timeout
echo "mutant:"
if sh tests/unit/control/run_tb_decode.sh "$out/mutant/obj" "$out/mutant/rtl"; then
  echo "FAIL: the bench passes the decode counters that restart at 8"
  status=1
elif ! grep -q '^FAIL tb_decode_cycles: [0-9]* errors$' "$out/mutant/obj/sim.log" ||
     ! grep -q '^FAIL decode_cycles at cycle' "$out/mutant/obj/sim.log"; then
  echo "FAIL: the mutant run did not end on a decode count mismatch, see $out/mutant/obj"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "decode_count_restart: PASS, the RTL passes and the restart at 8 is caught"
fi
exit $status
