# Plaice-TDP

Plaice-TDP is a pool of four DVB-RCS duo-binary turbo decoders for the
return link of a satellite hub's burst demodulator, in IHP SG13G2 at
115 MHz. It takes depunctured frames of 12 to 216 bytes on a 64-bit
valid/ready port, queues them in four SRAM banks, decodes them in four
identical engines (sliding-window max-log-MAP, eight iterations) and returns
each terminal's frames in sequence order on a 32-bit port. A register port
on its own host clock configures it, and an IEEE 1149.1 TAP runs memory
BIST over all 18 SRAM macros and selects scan mode. The engine is hardened
once as `plaice_engine` and placed four times under `plaice_top`.

![plaice_top, routed (run G8)](runs/plaice_top_routed.png)

The specification is in `doc/` (reStructuredText, starting at
`doc/index.rst`); what the ports and registers do is in `doc/interface.rst`,
and the hand-off to chip integration in `doc/integration.rst`.

## Status

**Not signed off.** The engine signs off: `signoff run
signoff/plaice_engine.toml` gives SIGNOFF PASS on its routed layout (run
G4, repeated at commit `22a3987` on the same databases and a GDS written
without timestamps). The top's last completed sign-off is that of run G8,
which ended SIGNOFF FAIL on DRC (8,190 TopMetal1 width markers), setup
(-0.026 ns on the ingress port paths), clock slew on the TAP's tree, the
engines' rewired scan inputs and the frame table's flop names (equiv and
rtl), with slew and the mutant draw open.

Run G9 answers each of those at its cause: port
registers with skid buffers (RTL commit `2fd7519`), chains that begin in
their engine, per-entry frame table flops, a designed `test_mode` tree, a
`tck` tree without the `tap_tdo` inverter, the clock trunk balanced on
wire figures that match extraction, a buffer at each SRAM input pin after
hold repair, and the top's signals kept off TopMetal1 (flow commit
`22a3987`; records in `runs/`). Its flow ends with setup +0.183 ns and
hold +0.050 ns on extraction, no routing or antenna violation, and five
capacitance misses of 0.01 to 0.04 pF. **The sign-off of G9 had not been
run at this commit**, so its DRC, clock-slew, equivalence and IR verdicts
are unknown here; `signoff/pending` lists every open item with G8's
sign-off figure and G9's flow figure.

Figures: engine from its sign-off at `3c657a2` (layout of run G4); top
from the sign-off of G8 (RTL `b3bdc3c`, flow `8c6b16a`) where marked
"G8 sign-off", and from the flow of G9 (RTL `2fd7519`, flow `22a3987`)
where marked "G9 flow"; bench figures from commit `970fa76`; the checks
("checks") are `make checks` on G8's final netlists with the sign-off
runs' parasitics, and flat timing from `scripts/flat_timing.tcl` on the
same.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, slow corner | 115 MHz (8.695 ns), all four modes | engine setup +0.328 ns, hold +0.052 ns; top setup -0.026 ns on G8 (4 ingress endpoints), +0.183 ns and hold +0.050 ns on G9 | engine sign-off; G8 sign-off; G9 flow | engine met; top not signed off |
| Decode time, 216-byte frame | 15,500 cycles | 14,913 cycles | bench `decode_cycles` | met |
| Pool throughput | 50 Mbit/s | 54.5 Mbit/s | bench `pool_kbps` | met |
| Partition utilisation | 54% | 54.0% routed (50.5% placed) | engine sign-off, run G1 | met |
| Channels between partitions | 40 um | 40 um | floorplan of G9 | met |
| Core clock insertion, flat | 5.1 ns | 3.357 to 3.923 ns over 19,822 sinks, engines' flops included | flat timing on G8 | met |
| Core clock skew, flat | 0.7 ns | 0.567 ns (G8); 0.530 ns in G9's flow with the engines' Liberty tree delays | flat timing on G8; G9 flow | met on G8 |
| Hold buffers | under 10% of cell area | engine 0.6%, top 2.6% | runs G4, G8 | met |
| Scan chains | 24, within 2% | G8: 24 chains of 825 or 826 flops, shift simulation passes; G9: 24 chains of 833 or 834 flops (0.12%), engine first | checks; G9 placement | met on G8 |
| Memory BIST | 12,000 cycles | 10,259 cycles; a stuck bit at the last address of each macro is caught | checks, G8's final netlists | met |
| Static IR drop | engine 0.7%, top 0.9% | engine 0.057%, top 0.89% (VDD) and 0.87% (VSS) on G8, fed at its 6 taps a rail; 273 mW | engine sign-off, G8 sign-off | met on G8 |
| Slew, capacitance, fanout | Liberty and SDC limits | engine clean; top 68 slew misses on G8, 5 capacitance misses (0.01 to 0.04 pF) in G9's flow | sign-off; G9 flow | engine met; top open |
| DRC, LVS, antennas, routing | clean | engine 0, 0, 0, 0; top 8,190 (TM1.a), 0, 0, 0 on G8; G9 routes no signal on TopMetal1 | sign-off | engine met; top open |
| Mutants, coverage | 85% and 70%; 90% | engine draw 86.7% and 75%; top draw 80% (24 of 30) and 80% (16 of 20) on G9's RTL; top lines 99.4% and branches 96.9% | sign-off | engine met; top all-modules draw open |
| Outline | engine 1,840,000 um2, top 10,200,000 um2 | engine 1,818,558 um2; top 10,129,568 um2 (3,540.00 x 2,861.46 um, G9) | engine sign-off; G9 floorplan | met |
| Cells | about 86,000 | 157,710 logic cells over all levels on G8 (engine 37,125 synthesised, top 20,493); the top has 21,468 after synthesis on G9 | G8 sign-off; G9 synthesis | recorded, not padded or cut |

What is closed: the specification, the reference model and the Murphi
models of the ordering protocol, the RTL of both levels with the bench on
RTL and on both netlists, the engine's layout and sign-off, the top's
layout through GDS (G9), the hand-off views and their check (`make
handoff`, on G8), the product-test descriptions with the scan and BIST
simulations that read them, flat timing with every driver annotated, and
the project's scan, BIST and reset checks on G8's final netlists. What is
open at the top: its sign-off on G9 (DRC, slack, clocks, electrical,
equiv, rtl and IR all wait on it), five capacitance misses at the end of
G9's ECO, the all-modules mutant draw (24 of 30; each survivor's reason is
on the verification page, and one new survivor has no directed test yet),
flat setup on G8 (-0.115 ns on the ingress port path that G9 registers),
and the hand-off LEF of the top, whose obstructions cover its west and
east pins and reach 0.5 um past the outline. One `make signoff` from a
clean checkout has not been run.

## Using it

Tools: the installed `signoff` command (the project's sign-off, required),
Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, rumur (for `make model`) and the IHP SG13G2 kit under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the engine flow through global placement with its checks, early constraint runs on both levels, the floorplan check and its bad-input test |
| `make engine top` | both levels from RTL to GDS |
| `make handoff` | the hand-off views under `build/handoff` |
| `make signoff` | every level from a clean checkout to GDS, the project's own checks, then `signoff run` at both levels |
| `make checks` | scan shift, BIST and reset checks on the netlists, flat timing and the targets that `signoff` does not measure |
| `make model` | the Murphi models of the ordering protocol |

`build/` holds every result and is never committed; `runs/` keeps the run
table, the run records and the layout pictures.
