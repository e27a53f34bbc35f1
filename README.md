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

![plaice_top, placed](runs/plaice_top_placed.png)

The specification is in `doc/` (reStructuredText, starting at
`doc/index.rst`); what the ports and registers do is in `doc/interface.rst`.

## Status

Figures come from commit `STATUS_COMMIT` unless a row names another run.
The design is **not signed off**: the levels are placed, not routed, and
`signoff run` has only judged the function, the constraints and the bench.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 115 MHz at 1.08 V, 125 C | placed: engine WNS +0.16 ns, top core_clk +0.01 ns (ideal clocks) | runs/engine_placement.rst, runs/top_floorplan.rst |
| Decode time, 216-byte frame | 15,500 cycles | 14,913 cycles | signoff bench, `bench_decode_cycles` |
| Pool throughput | 50 Mbit/s | 54.5 Mbit/s | signoff bench, `bench_pool_kbps` |
| Setup and hold, four modes, slow and fast | met | not yet judged (no routed layout) | |
| Port delays | per the specification | constrained; judged at sign-off | constraints/ |
| Partition utilisation | 54% | 53.9% at floorplan, 58% placed | runs/engine_placement.rst |
| Channels between partitions | 40 um | 40 um | doc/floorplan.rst |
| Insertion delay, skew | 5.1 ns, 0.7 ns | not yet (no clock tree) | |
| Hold buffers | under 10% of cell area | not yet | |
| Scan chains | 24, within 2% | 24 chains of 794 or 795 flops | runs/scan_stitch.rst |
| Memory BIST | 12,000 cycles | 10,259 cycles (RTL) | tests/unit/control |
| Static IR drop | 2% at 1.25 x power | not yet | |
| Cells | about 86,000 | about 150,000 (engine 31,300, top 25,500) | runs/engine_synthesis.rst |

## Using it

Tools: the installed `signoff` command (the project's sign-off, required),
Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, rumur (for `make model`) and the IHP SG13G2 kit under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench and mutants through `signoff`, the engine flow through global placement with its checks, early constraint runs on both levels, the floorplan check |
| `make engine top` | both levels through placement |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` and the project's own checks |
| `make model` | the Murphi models of the ordering protocol |

`build/` holds every result and is never committed.
