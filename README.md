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

![plaice_top, routed](runs/plaice_top_routed.png)

The specification is in `doc/` (reStructuredText, starting at
`doc/index.rst`); what the ports and registers do is in `doc/interface.rst`,
and the hand-off to chip integration in `doc/integration.rst`.

## Status

**Not signed off.** The engine signs off: `signoff run
signoff/plaice_engine.toml` gives SIGNOFF PASS on its routed layout (run
G4). The top is routed and finished (run G8, pictured above), and its
`signoff run` ended SIGNOFF FAIL: 23 checks passed (LVS, IR drop, gate-level
simulation, hold, levels and the rest), and it failed on 8,190 TopMetal1
width markers in DRC, a 0.026 ns setup miss on the ingress port paths, clock
slew in the TAP's tree, and two checks that the command cannot apply to
this design, with slew and the mutant draw open. Each of these stands in
`signoff/pending` with its figure and cause; the rows for the failed checks
were written after that run, which was not repeated.

The RTL was frozen at `bec65ce`; one change followed, for a failing bench
run (`b3bdc3c`, a release that waits for a stalled output now lets
admissions through). Engine figures come from run G4, built with the flow
of commit `8c6b16a`; top figures from run G8, built with the same flow
and the RTL of `b3bdc3c`; the bench and mutant figures from the bench of
commit `5503f26`.
"Engine sign-off" and "top sign-off" are `signoff run` (signoff 1.6d) on
those layouts; "checks" is `make checks` on both final netlists with the
sign-off runs' parasitics.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, slow corner | 115 MHz (8.695 ns), all four modes | engine setup +0.328 ns, hold +0.052 ns; top setup -0.026 ns (4 ingress endpoints), hold met | engine and top sign-off | engine met; top missed by 0.026 ns |
| Decode time, 216-byte frame | 15,500 cycles | 14,913 cycles | bench `decode_cycles` | met |
| Pool throughput | 50 Mbit/s | 54.5 Mbit/s | bench `pool_kbps` | met |
| Partition utilisation | 54% | 54.0% routed (50.5% placed) | engine sign-off, run G1 | met |
| Channels between partitions | 40 um | 40 um | floorplan of G5 | met |
| Core clock insertion, flat | 5.1 ns | 3.36 to 3.92 ns | run G8, engines by their Liberty tree delays | met (estimate: the flat script could not annotate the engines) |
| Core clock skew, flat | 0.7 ns | 0.566 ns | run G8, engines by their Liberty tree delays | met (estimate, as above) |
| Hold buffers | under 10% of cell area | engine 0.6%, top 2.6% | runs G4, G8 | met |
| Scan chains | 24, within 2% | 24 chains of 825 or 826 flops (0.12%), shift simulation passes on the final netlists | checks | met |
| Memory BIST | 12,000 cycles | 10,259 cycles; a stuck bit at the last address of one macro is caught | checks, final netlists | met |
| Static IR drop | engine 0.7%, top 0.9% | engine 0.057%, top 0.89% (VDD) and 0.87% (VSS), fed at its 6 taps a rail; 273 mW | engine and top sign-off | met |
| Slew, capacitance, fanout | Liberty and SDC limits | engine clean; top 68 slew misses (test_mode net, SRAM enables and write data) | sign-off | engine met; top open |
| DRC, LVS, antennas, routing | clean | engine 0, 0, 0, 0; top 8,190 (TM1.a), 0, 0, 0 | sign-off | engine met; top DRC open |
| Mutants, coverage | 85% and 70%; 90% | engine draw 86.7% and 75%; top draw 80% (24 of 30) and 80% (16 of 20); top lines and branches over 90% | sign-off | engine met; top all-modules draw open |
| Cells | about 86,000 | 157,710 logic cells over all levels (engine 37,125 synthesised, top 20,493) | sign-off | recorded, not padded or cut |

What is closed: the specification, the reference model and the Murphi
models of the ordering protocol, the RTL of both levels with the bench on
RTL and on both netlists, the engine's layout and sign-off, the top's
layout through GDS, and the project's scan, BIST and reset checks on the
final netlists. What is open at the top: 8,190 TopMetal1 width markers
where the router's TopMetal1 wires meet their vias, slew on the
`test_mode` net and on the spine SRAMs' enable and write-data pins, a
0.026 ns setup miss on the ingress port paths, clock slew on the TAP's
`tck` tree, the all-modules mutant draw (24 of 30; five survivors change no
port, and one shows only with the core clock slowed below the stated
ratio), and three items where the command cannot serve the design: the engines'
scan inputs, which scan stitching rewires and `[[inserted]]` cannot name,
and the frame table's timestamp flops, whose netlist names Yosys splits
(`signoff/pending`, rows marked `tool:`). The project's flat timing script
fails too: with the four engines linked it leaves 159,655 drivers without
parasitics, so the flat insertion and skew above are the top flow's
figures with the engines' Liberty tree delays, and flat setup and hold
across the levels are unchecked.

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
