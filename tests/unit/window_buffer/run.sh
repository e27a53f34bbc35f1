#!/bin/bash
# Window buffer bench on the RTL and on the inverted alpha-slot clock, in Icarus and Verilator
set -e
cd "$(dirname "$0")/../../.."
out=build/window_buffer
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p $out/rtl $out/mutant
cp rtl/engine/plaice_window_buffer.sv $out/rtl/
sed -f tests/formal/alpha_slot_clock.sed rtl/engine/plaice_window_buffer.sv > $out/mutant/plaice_window_buffer.sv
if cmp -s $out/rtl/plaice_window_buffer.sv $out/mutant/plaice_window_buffer.sv; then
  echo "FAIL: tests/formal/alpha_slot_clock.sed changed nothing" >&2
  exit 1
fi

# Icarus 13 takes no genvar in the select of a port expression, so its copy of the mutant names the
# condition in a localparam first. The clock that each slot sees is the same.
cp $out/rtl/plaice_window_buffer.sv $out/rtl/icarus.sv
sed -e 's/((WIDTH == 88 \&\& k == DEPTH - 1) ? ~clk : clk)/(inverted ? ~clk : clk)/' \
    -e 's/^    logic \[WIDTH-1:0\] value;$/&\n    localparam bit inverted = WIDTH == 88 \&\& k == DEPTH - 1;/' \
    $out/mutant/plaice_window_buffer.sv > $out/mutant/icarus.sv
grep -q 'inverted ? ~clk' $out/mutant/icarus.sv

# Icarus with the kit's cell model, Verilator with the project's
for variant in rtl mutant; do
  iverilog -g2012 -o $out/$variant/icarus.vvp -s tb_window_buffer \
    $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v rtl/common/plaice_clock_gate.sv \
    $out/$variant/icarus.sv tests/unit/window_buffer/tb_window_buffer.sv 2> $out/$variant/iverilog.log
  vvp -n $out/$variant/icarus.vvp > $out/$variant/icarus.log
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_window_buffer \
    -Mdir $out/$variant/obj tests/models/sg13g2_slgcp_1.v rtl/common/plaice_clock_gate.sv \
    $out/$variant/plaice_window_buffer.sv tests/unit/window_buffer/tb_window_buffer.sv > $out/$variant/build.log 2>&1
  $out/$variant/obj/Vtb_window_buffer > $out/$variant/verilator.log
done

# Both simulators must agree, the RTL must pass and the mutant must fail
status=0
for variant in rtl mutant; do
  if ! diff <(grep -E '^(CYCLE|PASS|FAIL)' $out/$variant/icarus.log) \
            <(grep -E '^(CYCLE|PASS|FAIL)' $out/$variant/verilator.log) > $out/$variant/simulators.diff; then
    echo "FAIL: Icarus and Verilator differ on $variant, see $out/$variant/simulators.diff"
    status=1
  fi
done
echo "Slot 11 of the 88-bit buffer in Icarus, at a quarter and three quarters of each cycle"
printf '%-6s %-6s %-6s %-13s %-13s %s\n' cycle write data "RTL" "mutant" ""
paste <(grep '^CYCLE' $out/rtl/icarus.log) <(grep '^CYCLE' $out/mutant/icarus.log) | \
  awk -F'\t' '{ split($1, a, " +"); split($2, b, " +"); note = ""
                 for (i = 13; i <= length(a); i++) note = note " " a[i]
                 printf "%-6s %-6s %-6s %-13s %-13s%s\n", a[2], a[4], a[6], a[9] "," a[12], b[9] "," b[12], note }'
grep -q '^PASS' $out/rtl/icarus.log || { echo "FAIL: the RTL fails its own bench"; status=1; }
grep -q '^FAIL' $out/mutant/icarus.log || { echo "FAIL: the bench does not tell the mutant apart"; status=1; }
grep -H -E '^(PASS|FAIL)' $out/rtl/icarus.log $out/mutant/icarus.log
exit $status
