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

![plaice_top, routed (run G11)](runs/plaice_top_routed.png)

The specification is in `doc/` (reStructuredText, starting at
`doc/index.rst`); what the ports and registers do is in `doc/interface.rst`,
and the hand-off to chip integration in `doc/integration.rst`.

## Status

**Not signed off.** Release 1.1 (tag `v1.1`) was built by `make release`
from a fresh clone of commit `939abc3` with `build/` empty (record
`runs/release_1_1.rst`); release 1.0 (tag `v1.0`) was rebuilt inside it
and matched all 15 of its digests. The engine gives SIGNOFF PASS, at the
release bars too. The top gives SIGNOFF OPEN: 30 checks pass, among them
`frozen` against release 1.0's layout, timing in all four modes, clocks,
slew, capacitance and fanout, IR, DRC, LVS, equivalence and gate-level
simulation, and one item stands open in `signoff/pending`:

- Mutants: 25 of 30 over all modules in release 1.0, where 26 are needed
  (16 of 20 in control logic, met), and 24 of 30 on the RTL of release 1.1
  (below). Four attempts have missed the 26th: directed
  tests at commits `970fa76` and `9b34e4d`, traces through the RTL and the
  memory model, model checks of four of the five survivors
  (`make -f tests/formal/formal.mk survivors`), and simulations of the two
  that the checks left undecided, each beside the RTL. The model checks
  prove that `access_valid` and `frame_length` without reset change no
  output under any inputs. In simulation the inverted alpha-slot clock
  never puts another word into a bank, also with four frames of stronger
  noise added to the `sizes` run, and `ingress_block` stuck at 0 in
  `frames_in_held` changes no port and no state that outlives a BIST run
  (`tests/shadow`). The inverted BIST clock of the sequence table, traced
  through the memory model but not model-checked, changes no compare of a
  good memory (verification page, Mutants). The draw on commit `ec2c16d`
  is 25 of 30 as before. No further attempt is planned on this draw, and
  the design and the draw were not changed.

The top's run at the release bars fails on that item alone, since nothing
may stand open there, so `make release` ends with an error. In the same
build the project's own checks pass (`make checks`, 20 passed): scan shift
through all 24 chains of 833 to 836 flops, BIST on every macro with a
fault at its last address, the four-state reset check, flat timing in all
four modes at both corners, and the targets script. Every hand-off view was
built and its check passed.

The figures below come from the release 1.1 clean build at commit
`939abc3` (RTL `9b7188d`; its records written at the commit tagged
`v1.1`): both levels' sign-off and its `make checks`. Its top equals the
ECO build of `runs/eco_1_1.rst` byte for byte, and its engine is release
1.0's (run G4).

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, slow corner | 115 MHz (8.695 ns), all four modes | engine setup +0.328 ns, hold +0.052 ns; top setup +0.182 ns, hold +0.054 ns | engine and top sign-off, release 1.1 | met |
| Decode time, 216-byte frame | 15,500 cycles | 14,913 cycles | bench `decode_cycles` | met |
| Pool throughput | 50 Mbit/s | 54.5 Mbit/s | bench `pool_kbps` | met |
| Partition utilisation | 54% | 54.0% routed (50.5% placed, release 1.0's same engine) | targets script, release 1.1 | met |
| Channels between partitions | 40 um | 40 um | targets script, release 1.1 | met |
| Core clock insertion, flat | 5.1 ns | 3.383 to 3.923 ns over 20,032 sinks, engines' flops included | flat timing, release 1.1 | met |
| Core clock skew, flat | 0.7 ns | 0.540 ns | flat timing, release 1.1 | met |
| Flat setup and hold | all modes, slow and fast | setup +0.154 ns (func, capture, bist), hold +0.054 ns | flat timing, release 1.1 | met |
| Hold buffers | under 10% of cell area | engine 0.59%, top 1.96%, whole block 0.83% | targets script, release 1.1 | met |
| Scan chains | 24, within 2% | 24 chains of 833 to 836 flops (0.36%), each engine first; shift simulation passes | checks, release 1.1 | met |
| Memory BIST | 12,000 cycles | 10,259 cycles; a stuck bit at the last address of each macro is caught | checks, release 1.1 | met |
| Static IR drop | engine 0.7%, top 0.9% | engine 0.057%; top 0.872% (VDD), fed at its 6 taps a rail; 275.3 mW | engine and top sign-off, release 1.1 | met |
| Slew, capacitance, fanout | Liberty and SDC limits | engine and top clean in every mode and corner (the top's 3 capacitance pins of G10 buffered in G11) | sign-off | met |
| DRC, LVS, antennas, routing | clean | engine 0, 0, 0, 0; top 0, 0, 0, 0 | sign-off | met |
| Mutants, coverage | 85% and 70%; 90% | engine draw 90% and 75%; top draw 80% (24 of 30) and 80% (16 of 20); top lines 99.4% and branches 97.4% | sign-off, release 1.1 | engine met; top all-modules draw open |
| Outline | engine 1,840,000 um2, top 10,200,000 um2 | engine 1,818,558 um2; top 10,129,568 um2 (3,540.00 x 2,861.46 um) | sign-off goals | met |
| Cells | about 86,000 | 158,634 logic cells over all levels (engine 37,125 synthesised, top 21,448) | sign-off, release 1.1 | recorded, not padded or cut |

What is closed: the specification, the reference model and the Murphi
models of the ordering protocol, the RTL of both levels with the bench on
RTL and on both netlists, the engine's layout and sign-off, the top's
layout through GDS with timing, clocks, slew, capacitance and fanout, IR,
DRC, LVS, equivalence and gate-level simulation passing at sign-off, the
product-test descriptions with the scan and BIST simulations that read
them, flat timing, the hand-off views with their check, and one clean
build of every result (releases 1.0 and 1.1), with release 1.1's register
port made as a functional ECO that `frozen` passes. What is open: the
all-modules mutant draw at the top, one mutant short in release 1.0 and
two on the RTL of release 1.1, so the block is not signed off.

### Release 1.1

Release 1.1 changes the register port's handshake so that it serves every
request at any ratio of `core_clk` to `host_clk` (Interface page, Resets;
Design review, E1 to E4). A reset of either side now disarms the port's
core side until it sees the request low, the host side starts a request
only once the core side says so and repeats one that a core reset left
unanswered, and `host_rst_n` also clears the core side of the handshake
through a synchronizer on `core_clk`. The bench's `host_resets` run covers
`core_clk` from 8.695 to 1,000 ns against a 20 ns `host_clk`, and a
100 ns `host_clk`; on release 1.0's RTL it fails 27 checks, with `core_clk`
at 60 and 1,000 ns.

The engines are not touched: `make` rebuilds release 1.0 from its tagged
commit under `build/base`, checks its files against the digests of the
release 1.0 build (`runs/release_1_0.sha256`), takes the engine from it,
and makes the top by a functional ECO on release 1.0's routed top
(`flow/eco_regs.tcl`, record `runs/eco_1_1.rst`): 22 cells added, 5
removed, none resized or moved, 137 nets rerouted. The stage repairs a
miss that its edit leaves, locally and once, or stops (`runs/eco_repair.rst`,
tested by `make eco-regs-test`); in release 1.1 nothing needed repair. The
layout picture above is release 1.0's (run G11); the ECO's region is in
`runs/eco_1_1_region.png`.

## Using it

Tools: the installed `signoff` command (the project's sign-off, required),
Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, rumur (for `make model`), SymbiYosys with ABC (for the model
checks) and the IHP SG13G2 kit under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the engine flow through global placement with its checks, early constraint runs on both levels, the floorplan check and its bad-input test |
| `make engine top` | release 1.0 rebuilt from its tagged commit under `build/base` and checked against its digests, its engine linked as `build/plaice_engine`, and the top made by the register port's ECO on release 1.0's top |
| `make eco-regs-test` | the top's ECO stage on two bad inputs beside the build: a hold miss that its local repair must mend, and a setup miss beyond repair that must stop it (about 80 minutes; `runs/eco_repair.rst`) |
| `make base-check`, `make base-check-test` | the digest check of the rebuilt release 1.0, and its test on a file changed by one byte |
| `make handoff` | the hand-off views under `build/handoff` |
| `make signoff` | `make engine top`, `signoff run` at both levels (the engine's beside the base top's flow), then the project's own checks; it fails unless both verdicts are SIGNOFF PASS and the checks pass |
| `make release` | `make signoff` with a run at the release bars of each level on the same build (into `build/signoff/release`), the hand-off views and the digest check's test |
| `make checks` | scan shift, BIST and reset checks on the netlists, flat timing and the targets that `signoff` does not measure |
| `make model` | the Murphi models of the ordering protocol |
| `make -f tests/formal/formal.mk survivors` | model checks of the top's mutant survivors and their bad inputs (SymbiYosys, up to 90 minutes each) |
| `tests/unit/window_buffer/run.sh`, `tests/unit/decoder/alpha_slot_reset.sh`, `sh tests/shadow/run.sh` | simulations of two mutant survivors beside the RTL: the alpha buffer and the decoder with the inverted slot clock, and the top with `ingress_block` stuck at 0 through a BIST drain sweep |

`build/` holds every result and is never committed; `runs/` keeps the run
table, the run records and the layout pictures.
