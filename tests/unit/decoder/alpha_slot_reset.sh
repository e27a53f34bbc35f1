#!/bin/bash
# Decoder cases after a reset inside a write of the last alpha slot, on the RTL and with that slot's clock inverted
set -e
cd "$(dirname "$0")/../../.."
out=build/decoder/alpha_slot
cases="engine_s00_r2_noisy engine_s01_r4_noisy engine_s04_r6_noisy engine_s11_r0_noisy"
mkdir -p $out
sed -f tests/formal/alpha_slot_clock.sed rtl/engine/plaice_window_buffer.sv > $out/plaice_window_buffer.sv
cmp -s rtl/engine/plaice_window_buffer.sv $out/plaice_window_buffer.sv && { echo "FAIL: the sed script changed nothing"; exit 1; }

# Bad input: without the bypass the first couple of every window takes the slot's old alpha
sed 's/alpha_bypass <= forward_active_4 \&\& slot_4 == slot_3;/alpha_bypass <= 1'"'"'b0;/' \
  rtl/engine/plaice_decoder.sv > $out/plaice_decoder.sv
cmp -s rtl/engine/plaice_decoder.sv $out/plaice_decoder.sv && { echo "FAIL: the bypass sed changed nothing"; exit 1; }

status=0
for pass in 0 7; do
  tests/unit/decoder/run_cases.py --work $out/rtl_$pass --cut-pass $pass $cases > $out/rtl_$pass.log || status=1
  tests/unit/decoder/run_cases.py --work $out/mutant_$pass --cut-pass $pass --replace $out/plaice_window_buffer.sv \
    $cases > $out/mutant_$pass.log || status=1
  for tag in $cases; do
    rtl_slot=$(grep "^$tag: CUT" $out/rtl_$pass.log | awk '{print $NF}')
    mutant_slot=$(grep "^$tag: CUT" $out/mutant_$pass.log | awk '{print $NF}')
    if [ -z "$rtl_slot" ] || [ "$rtl_slot" = "$mutant_slot" ]; then
      echo "FAIL $tag pass $pass: the reset left the same slot contents ($rtl_slot), so the case shows nothing"
      status=1
    elif ! cmp -s $out/rtl_$pass/w12/$tag.out $out/mutant_$pass/w12/$tag.out; then
      echo "FAIL $tag pass $pass: banks differ between the RTL and the inverted slot clock"
      status=1
    else
      echo "PASS $tag pass $pass: slot $rtl_slot against $mutant_slot after the reset, all 16 banks alike"
    fi
  done
  grep -h -E '^(FAIL|[0-9]+ of)' $out/rtl_$pass.log $out/mutant_$pass.log
done

if tests/unit/decoder/run_cases.py --work $out/no_bypass --replace $out/plaice_decoder.sv $cases > $out/no_bypass.log; then
  echo "FAIL: the decoder without its alpha bypass still matches the model"
  status=1
else
  echo "PASS bad input: $(grep -c '^FAIL' $out/no_bypass.log) cases fail without the alpha bypass"
fi
exit $status
