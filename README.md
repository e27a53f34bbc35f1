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

**Not signed off.** The RTL is frozen at `bec65ce`. The engine on the
frozen RTL is routed and passes every `signoff` check but `electrical`
(slew and capacitance on three pins) and `record`. The top on the frozen
RTL is routed and finished (run F8, pictured above): setup +0.244 ns, hold
-0.016 ns at the slow and -0.082 ns at the fast corner, no router
violation. No top-level `signoff run` on it exists yet; the routed top of
the previous RTL (T11) and its partial sign-off are described in
`runs/top_layout.rst`. Every miss stands in
`signoff/pending` with its figure.

Figures come from the RTL of commit `bec65ce` built with the flow of commit
`db8ce0c`. "Engine sign-off" is `signoff run
signoff/plaice_engine.toml` on the engine of run F4 (frozen RTL); "bench" is
the same run's bench; "top T11" is the routed top of the previous RTL.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, slow corner | 115 MHz (8.695 ns) | engine setup +0.119 ns, hold +0.031 ns, all four modes, slow, typical and fast; top (flow, F8) setup +0.244 ns, hold -0.082 ns | engine sign-off; runs F8 | engine met; top hold missed |
| Decode time, 216-byte frame | 15,500 cycles | 14,913 cycles | bench `decode_cycles` | met |
| Pool throughput | 50 Mbit/s | 54.5 Mbit/s | bench `pool_kbps` | met |
| Partition utilisation | 54% | 61.9% routed (53.9% at floorplan) | engine sign-off | missed: the floorplan was sized before the tree and repair added 8 points |
| Channels between partitions | 40 um | 40 um | `make checks` on the placed top | met |
| Core clock insertion, flat | 5.1 ns | 3.69 to 4.62 ns | top T11 | met on the previous RTL |
| Core clock skew, flat | 0.7 ns | 0.93 ns (engine alone 0.39 ns) | top T11, engine sign-off | missed |
| Hold buffers | under 10% of cell area | engine 0.9%, top 1.9% | runs E3, T11 | met on the previous RTL |
| Scan chains | 24, within 2% | 24 chains of 793 to 795 flops (0.25%) | `make checks` | met |
| Memory BIST | 12,000 cycles | 10,259 cycles, fault at the last address caught | `make checks` on the placed netlists | met |
| Static IR drop | engine 0.7%, top 0.9% | engine 0.061% | engine sign-off | engine met; top open |
| Cells | about 86,000 | engine 37,125 synthesised, top 25,500 | engine sign-off, runs | recorded, not padded or cut |
| DRC, LVS, antennas, routing | clean | engine 0, 0, 0, 0 | engine sign-off | engine met; top open |
| Mutants, coverage | 85% and 70%; 90% | engine draw 90% and 75%; lines 99.7%, branches 99.5%; top draw 22 of 30 and 15 of 20 on a copy of the bench | engine sign-off; bench copy | met at the engine; open at the top |

The bench has one listed miss of the design: while ``out_ready`` is low,
the reassembly controller stays in its release state and admits nothing,
so a 57-byte frame waited 512 cycles with 26 granules free (run
``backpressure``). Until it is fixed, coverage and mutants at the top cannot
be scored; on a copy of the bench without that check, 22 of 30 mutants were
caught (85% needed) and 15 of 20 in control logic.

What is closed: the specification, the reference model and the Murphi
models of the ordering protocol, the RTL of both levels with the bench on
RTL and on the Yosys netlist, the engine's layout apart from three
electrical pins, and the project's own netlist checks. What is open: the
top's hold misses and its sign-off run, the engine's
electrical misses, the partition utilisation, the flat clock skew, the
admission stall behind a stalled output, and the top's mutant draw
(`signoff/pending`).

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
