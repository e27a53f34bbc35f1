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

![plaice_top, routed (run G9)](runs/plaice_top_routed.png)

The specification is in `doc/` (reStructuredText, starting at
`doc/index.rst`); what the ports and registers do is in `doc/interface.rst`,
and the hand-off to chip integration in `doc/integration.rst`.

## Status

**Not signed off.** The engine signs off: `signoff run
signoff/plaice_engine.toml` gives SIGNOFF PASS on its routed layout (run
G4, repeated at commit `22a3987` on the same databases and a GDS written
without timestamps). The top's latest sign-off, on run G9 (pictured
above), ended SIGNOFF FAIL with 21 checks passed. Its timing, clock,
equivalence and IR checks passed every item and failed only on pending
rows of G8's misses that no longer applied (rows since removed). What
still fails at the top:

- DRC: 8,190 TM1.a markers, the same as on G8. They lie over the spine's
  SRAM rows, where the power grid's via stacks from the SRAMs' Metal5
  straps to TopMetal2 leave TopMetal1 pads under 1.64 um; the top's grid
  needs TopMetal1 there (record `runs/top_drc.rst`).
- Capacitance: 4 pins at the slow corner, up to 37 fF over 300 fF, on long
  nets that repair's estimate keeps under the limit.
- Mutants: 24 of 30 over all modules (26 needed); 15 of 20 in control
  logic (met).
- Crossings and exceptions, from the new chain order: 24 unlisted
  crossings from `scan_in` into the engines and one `set_max_delay` that
  matched no path. The configuration and SDC were mended after the run,
  and `signoff run --only crossings,exceptions` on the same layout then
  passed both; the whole run was not repeated.

The project's own checks pass on G9's final netlists (`make checks`): scan
shift through all 24 chains of 833 or 834 flops, BIST on every macro with
a fault at its last address, the four-state reset check, flat timing in
all four modes at both corners, and the targets script. One `make signoff`
from a clean checkout has not been run.

Figures come from the sign-off of run G9 (commit `efcaeac`: RTL
`2fd7519`, flow `22a3987`), the engine's sign-off at `3c657a2` (layout of
run G4), the bench of commit `970fa76`, and `make checks` on G9's final
netlists with the sign-off runs' parasitics.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, slow corner | 115 MHz (8.695 ns), all four modes | engine setup +0.328 ns, hold +0.052 ns; top setup +0.182 ns, hold +0.050 ns | engine and top sign-off | met |
| Decode time, 216-byte frame | 15,500 cycles | 14,913 cycles | bench `decode_cycles` | met |
| Pool throughput | 50 Mbit/s | 54.5 Mbit/s | bench `pool_kbps` | met |
| Partition utilisation | 54% | 54.0% routed (50.5% placed) | engine sign-off, run G1 | met |
| Channels between partitions | 40 um | 40 um | floorplan of G9 | met |
| Core clock insertion, flat | 5.1 ns | 3.383 to 3.923 ns over 20,029 sinks, engines' flops included | flat timing, G9 | met |
| Core clock skew, flat | 0.7 ns | 0.539 ns | flat timing, G9 | met |
| Flat setup and hold | all modes, slow and fast | setup +0.154 ns (func, capture, bist), hold +0.050 ns | flat timing, G9 | met |
| Hold buffers | under 10% of cell area | engine 0.6%, top 2.0% | runs G4, G9 | met |
| Scan chains | 24, within 2% | 24 chains of 833 or 834 flops (0.12%), each engine first; shift simulation passes | checks, G9 | met |
| Memory BIST | 12,000 cycles | 10,259 cycles; a stuck bit at the last address of each macro is caught | checks, G9 | met |
| Static IR drop | engine 0.7%, top 0.9% | engine 0.057%; top 0.871% (VDD) and 0.832% (VSS), fed at its 6 taps a rail; 275.3 mW | engine and top sign-off | met |
| Slew, capacitance, fanout | Liberty and SDC limits | engine clean; top slew and fanout clean, capacitance over at 4 pins (worst 337.4 fF against 300 fF) | sign-off | engine met; top open |
| DRC, LVS, antennas, routing | clean | engine 0, 0, 0, 0; top 8,190 (TM1.a, power grid over the SRAMs), 0, 0, 0 | sign-off | engine met; top DRC open |
| Mutants, coverage | 85% and 70%; 90% | engine draw 86.7% and 75%; top draw 80% (24 of 30) and 75% (15 of 20); top lines 99.4% and branches 96.9% | sign-off | engine met; top all-modules draw open |
| Outline | engine 1,840,000 um2, top 10,200,000 um2 | engine 1,818,558 um2; top 10,129,568 um2 (3,540.00 x 2,861.46 um) | sign-off goals | met |
| Cells | about 86,000 | 158,611 logic cells over all levels (engine 37,125 synthesised, top 21,455) | sign-off | recorded, not padded or cut |

What is closed: the specification, the reference model and the Murphi
models of the ordering protocol, the RTL of both levels with the bench on
RTL and on both netlists, the engine's layout and sign-off, the top's
layout through GDS with timing, clocks, IR, LVS, equivalence and
gate-level simulation passing at sign-off, the product-test descriptions
with the scan and BIST simulations that read them, flat timing, and the
hand-off views with their check (`make handoff`, run on G8's layout). What
is open at the top: the TopMetal1 pads of the power grid over the SRAMs,
four capacitance misses, the all-modules mutant draw (each survivor's
reason is on the verification page; one has no directed test yet), the
the whole sign-off run after the crossings and exceptions fix, and the
hand-off LEF of the top, whose obstructions cover its west and
east pins and reach 0.5 um past the outline.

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
