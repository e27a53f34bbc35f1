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

![plaice_top, routed, release 2.0 development run P9 (commit 4e41d0a; decap in green)](runs/plaice_top_routed.png)

The specification is in `doc/` (reStructuredText, starting at
`doc/index.rst`); what the ports and registers do is in `doc/interface.rst`,
and the hand-off to chip integration in `doc/integration.rst`.

## Status

**Not signed off.** The latest runs are release 2.0's development runs
B9 (the engine) and P9 (the top), each stage of which ran on the scripts
that commit `4e41d0a` holds for it. Both levels have an antenna cell beside every
SRAM input pin (commit `7763477`, record `runs/sram_antennas.rst`). B9 is
a whole build from an empty `build/` at commit `7763477`, and its engine
came out the same to the byte at `4e41d0a`. P9 carries the top on from
that build, from P8's routed database through the ECO with the clock-pin
fix of `883f295`, the trim stage of `4e41d0a`, the finish stage and the
GDS. The engine gives SIGNOFF PASS (30 checks). The top gives SIGNOFF OPEN with 30 checks
passed, LVS, DRC, `frozen`, `crossings`, IR drop, gate-level simulation
and timing in all four modes at the slow and fast corners among them, and
one item open, the mutant draw below. `make checks` passes all its 27
checks on P9's final netlists and GDS. Thirteen judge the layouts (the
scan shift through all 24 chains, the BIST simulation with a fault in
each macro, flat timing in all four modes, every target, and the strict
copy of the kit's antenna deck on both levels' GDS with the SRAMs and
engines merged in), and fourteen are bad inputs that they refuse, which
`make checks-selftest` also passes alone. `make handoff` rebuilt every
hand-off view from P9, and its check passes.
Release 2.0 has no clean `make release` and no tag yet.

Sign-off's antenna check reads the routed database, where an SRAM or an
engine is only its LEF, so it cannot see an antenna fault that the
macros' own wiring completes. The strict deck (verification page,
Antennas in the GDS) reads the GDS and finds no gate at or over the ratio
of 200 in B9's engine or P9's top. The last layout before the SRAM
antenna cells, run P7 at commit `00f175e`, breaks the rule in its GDS: its
engine, rebuilt as run B8s, has one address input of the odd extrinsic
bank at 252.8 on Metal4, and P7's top holds that engine four times.

The top's RTL of release 2.0 mends three faults of release 1.2 (Interface
page, Resets and Test access port). In release 1.2 the TAP acts on the
rising edge that leaves Test-Logic-Reset, Update-IR or Update-DR, so five
`tap_tms` ones leave `test_mode` set, and with it every SRAM disabled, and
a BIST run never starts while `tck` stops in Update-DR. Its `host_rst_n`
also clears the register port's core side at once, so a reset inside the
setup window of the core edge that takes a write can leave TIMEOUT,
CONTROL or a counter neither old nor new. Release 2.0's TAP loads its
instruction, `run` and `test_mode` on the falling edge of `tck`, and
`host_rst_n` reaches the core side only at `core_clk` edges. Unit benches
of each mend fail on the old behaviour and pass on the new
(`tests/unit/tap`, `tests/unit/port_reset`).

The top's route stage keeps cuts of different nets on Via1 to Via4 at
least 0.23 um apart, because the kit's Magic input rules join two cuts
0.22 um apart, the kit's least spacing, into one contact. Run P5's layout
had one such pair, which sign-off's LVS found as a short.

Release 1.2 (tag `v1.2`) is the latest release. It has the three faults
above, and its GDS has not been judged by the strict antenna deck. It was
built by one clean `make release` from a fresh clone of
commit `d6a0e70` with `build/` empty, on 2026-12-23 in 2 h 59 min (record
`runs/release_1_2.rst`): the engine gives SIGNOFF PASS in its plain and
its release run, and the top SIGNOFF OPEN on the mutant draw alone in its
plain run, which fails it at the release bars. Releases
1.0 and 1.1 (tags `v1.0` and `v1.1`, `runs/release_1_0.rst`,
`runs/release_1_1.rst`) were built the same way, and each release is
built again from its tag by `make release-from-tag`.

The open item is the mutant draw. The top's draw catches 24 of 30 over
all modules, where 26 are needed (14 of 20 in control logic, met), on
release 2.0's RTL, as on the RTL of releases 1.1 and 1.2. Five survivors
are release 1.2's, and four attempts have missed them: directed tests at
commits `970fa76` and `9b34e4d`, traces through the RTL and the memory
model, model checks (`make -f tests/formal/formal.mk survivors`), and
simulations beside the RTL (`tests/unit`, `tests/shadow`; verification
page, Mutants). The sixth, the scheduler's decode counter restarting at 8,
is caught by the unit bench `tests/unit/control/tb_decode_cycles.sv`,
which is not part of the locked bench. The design and the draw were not
changed. At the release bars nothing may stand open, so the top fails
there on that item.

The figures below come from runs B9 (engine sign-off) and P9 (top
sign-off, `make checks` on both levels), at commit `4e41d0a`.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, slow corner | 115 MHz (8.695 ns), all four modes | engine setup +0.409 ns, hold +0.050 ns; top setup +0.216 ns, hold +0.031 ns (signoff timing reports) | engine and top sign-off | met |
| Power at the workload | release 2.0 goals: engine 53.0 mW, pool 248.0 mW | engine 51.28 mW; pool 235.28 mW (release 1.2: 58.89 and 275.6) | engine and top sign-off | met |
| Decode time, 216-byte frame | 15,500 cycles | 14,913 cycles | bench `decode_cycles` | met |
| Pool throughput | 50 Mbit/s | 54.5 Mbit/s | bench `pool_kbps` | met |
| Partition utilisation | 54% | 52.9% routed, spare cells counted | targets script | met (54 +- 4) |
| Channels between partitions | 40 um | 40 um | targets script | met |
| Core clock insertion, flat | 5.1 ns | 4.333 to 4.959 ns over 20,033 sinks, engines' flops included | flat timing | met |
| Core clock skew, flat | 0.7 ns | 0.626 ns | flat timing | met |
| Flat setup and hold | all modes, slow and fast | setup +0.195 ns (func, capture, bist), hold +0.030 ns | flat timing | met |
| Hold buffers | under 10% of cell area | engine 0.65%, top 3.71%, whole block 1.20% | targets script | met |
| Scan chains | 24, within 2% | 24 chains of 834 to 835 flops (0.12%), each engine first; shift simulation passes | checks | met |
| Memory BIST | 12,000 cycles | 10,259 cycles; a stuck bit at the last address of each macro is caught | checks | met |
| Static IR drop | engine 0.7%, top 0.9% | engine 0.075% (VDD); top 0.75% (VSS, 9.01 mV) and 0.71% (VDD, 8.53 mV), fed at its 6 taps a rail | engine and top sign-off | met |
| Slew, capacitance, fanout | Liberty and SDC limits | engine and top clean in every mode and corner | sign-off | met |
| DRC, LVS, antennas, routing | clean | engine and top 0, 0, 0, 0 | sign-off | met |
| Antennas in the GDS, macros included | ratio 200 (220 may stand) | engine and top: no gate at 200 or over, no item of another antenna rule | `scripts/check_antennas.py` in `make checks` | met |
| Mutants, coverage | 85% and 70%; 90% | engine draw 90% (27 of 30) and 75% (15 of 20); top draw 80% (24 of 30) and 70% (14 of 20); top lines 99.4% and branches 97.5% | sign-off | engine met; top all-modules draw open |
| Outline | engine 1,840,000 um2, top 10,200,000 um2 | engine 1,818,558 um2; top 10,129,568 um2 (3,540.00 x 2,861.46 um), release 1.2's pins and outline | sign-off goals and `frozen` | met |
| Cells | about 86,000 | 156,858 logic cells over all levels (engine 34,463, top 19,006), by sign-off's count; the layouts also hold 4,578 cells named `spare_` with their tie cells (861 an engine, 1,134 at the top) | sign-off and final DEF | recorded, not padded or cut |

What is closed: the specification, the reference model and the Murphi
models of the ordering protocol, the RTL of both levels with the bench on
RTL and on both netlists, both levels' layouts through GDS with every
sign-off check but the top's mutant draw passing and both GDS clean in the
strict antenna deck (runs B9 and P9), the product-test descriptions with
the scan and BIST simulations that read them, flat timing, the hand-off
views with their check, and one clean build of each of releases 1.0, 1.1
and 1.2. What is open: the top's all-modules mutant draw, and release
2.0's clean `make release`, record and tag. The block is not signed off.

### Release 2.0 (in progress)

Release 2.0 draws less power at the workload with the same function,
outline, pins, floorplan and grid, so that chip integration can drop it in
(Plan, Release 2.0; Design review, P1 to P5). Its goals are 248.0 mW for
the pool and 53.0 mW for an engine, at least 10% under release 1.2's 275.6
and 58.89 mW. The breakdown of release 1.2 (`runs/power_1_2.rst`) put 60%
of the power in the clock network and the registers, mostly in clock
buffers of the largest size and in flops that hold their value, while every
SRAM access is in use. So the clock tree now takes `sg13g2_buf_8` every
200 um in place of `sg13g2_buf_16` every 100 um, and 66 clock gates in the
`core_clk` domain (9 in each engine, 57 at the top) stop the holding
register banks; their enables are the banks' old load conditions, so every
port gives release 1.2's values in every cycle (`make compare-ports`) and
every changed module is proved equal to release 1.2's with the gates as
enables (`make equiv-units`). Spare groups are placed with the cells after
global placement, decap goes in with the fill, and sign-off's `frozen`
check holds ports, pins, pin order and outline to release 1.2's
(`signoff/start`, written by `flow/frozen_start.tcl`).

Power by group of one engine, from sign-off's power check (`runs/power_2_0.rst`; run B6 in `runs/top_tap_reset.rst`, from `make power-breakdown`):

| Group | Release 1.2 | Tree only (run T1) | Release 2.0 engine (run B3) | Release 2.0 engine (run B6, as B5) |
|---|---|---|---|---|
| clock network | 15.78 mW | 8.83 mW | 9.44 mW | 8.92 mW |
| registers | 16.84 mW | 16.80 mW | 16.25 mW | 16.17 mW |
| combinational logic | 13.04 mW | 13.00 mW | 13.07 mW | 12.89 mW |
| SRAMs | 13.23 mW | 13.23 mW | 13.22 mW | 13.22 mW |
| fill, decap, antenna and spare cells | - | - | - | 0.05 mW |
| total | 58.89 mW | 51.85 mW | 51.98 mW | 51.25 mW |

What is open in release 2.0: the clean `make release` with its record and
the tag. The top's mutant draw stands at 24 of 30 on the present RTL, as
before the mends. The engine's part is closed (B6, rebuilt as B7 and B8,
and as B9 with the SRAM antenna cells), with its power breakdown above;
the breakdown was not run again on B9.

### Release 1.2

Release 1.2 adds spare cells for later metal-only changes and decoupling
fill to both levels, as base-layer ECOs that change no RTL and move no
placed cell (`flow/eco_spares.tcl`, record `runs/eco_1_2.rst`; Design
review, F1 to F5). Each spare group holds 14 gates, two scan flops and
their tie cells, every input tied and every output open: 40 groups in
each engine and 46 at the top, 4,326 cells in all, within 169 um of every
engine cell and 189 um of every top cell. Decap fills every free site that
no routed Metal1 or Via1 comes near, about 734,000 um2 at each level. The
chain description lists the spare flops as unchained with their clock tied
low. The engine starts from release 1.0's engine and the top from release
1.1's top, checked against their digests (`runs/release_1_0.sha256`,
`runs/release_1_1.sha256`), and release 1.2's `make` builds both in `build/release_1_2`.
The integration page lists the spares by region and how to find one.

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

The engines are not touched: release 1.1's `make` rebuilds release 1.0 from its tagged
commit under `build/base`, checks its files against the digests of the
release 1.0 build (`runs/release_1_0.sha256`), takes the engine from it,
and makes the top by a functional ECO on release 1.0's routed top
(`flow/eco_regs.tcl`, record `runs/eco_1_1.rst`): 22 cells added, 5
removed, none resized or moved, 137 nets rerouted. The stage repairs a
miss that its edit leaves, locally and once, or stops (`runs/eco_repair.rst`,
tested by release 1.1's `make eco-regs-test`); in release 1.1 nothing needed repair. The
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
| `make engine top` | release 2.0 from its RTL: both levels from synthesis to GDS under `build/`, the engine's views one corner a session |
| `make signoff` | `make engine top`, `signoff run` at both levels (the engine's beside the top's flow), then the project's own checks; it fails unless both verdicts are SIGNOFF PASS and the checks pass |
| `make release` | `make signoff` with a run at the release bars of each level on the same build (into `build/signoff/release`), the top's two runs one after the other once both of the engine's have ended, then the hand-off views, the checks, the port comparison, the unit proofs and the power breakdown |
| `make release-from-tag RELEASE_TAG=v1.2` | an earlier release (`v1.0`, `v1.1`, `v1.2`) built and signed off by its own `make release` in a checkout of its tag under `build/releases` |
| `make compare-ports`, `make compare-ports-test` | every bench run on the working RTL and on release 1.2's (from tag `v1.2`), every top port compared in every cycle; the test delays `out_last` by a cycle and must be refused |
| `make equiv-units`, `make equiv-units-test` | each module that differs from release 1.2 proved equal to it with its clock gates as enables; the test drops a term from one gate's enable |
| `make power-breakdown POWER_RUN=... POWER_LABEL=...`, `make power-breakdown-test` | power by group, unit, clock tree, gated share and holding banks from a sign-off run's own power table and activity |
| `make macro-access`, `make macro-access-test` | each SRAM port's enabled reads and writes in the workload run, priced at the Liberty, for release 1.2 and the working RTL |
| `make frozen-start FROZEN_FROM=...`, `make frozen-start-test` | release 1.2's die, rows, macros and pins written from its clean build into `signoff/start`, refused for any database without that build's digest |
| `make handoff` | the hand-off views under `build/handoff` |
| `make checks` | scan shift, BIST and reset checks on the netlists, flat timing, the targets that `signoff` does not measure, and the antenna ratios of both levels' GDS by a strict copy of the kit's deck |
| `make model` | the Murphi models of the ordering protocol |
| `make -f tests/formal/formal.mk survivors` | model checks of the top's mutant survivors and their bad inputs (SymbiYosys, up to 90 minutes each) |
| `tests/unit/window_buffer/run.sh`, `tests/unit/decoder/alpha_slot_reset.sh`, `sh tests/shadow/run.sh` | simulations of two mutant survivors beside the RTL: the alpha buffer and the decoder with the inverted slot clock, and the top with `ingress_block` stuck at 0 through a BIST drain sweep |
| `sh tests/unit/control/run_tb_decode.sh`, `sh tests/unit/control/decode_count_restart.sh` | each frame's decode cycle count, from the grant to the last drained word, and `DECODE_MAX` against the engine ports on the full top; the second script also runs a copy whose decode counters restart at 8 and must see it fail |
| `sh tests/unit/tap/run.sh`, `sh tests/unit/port_reset/run.sh` | the TAP reset by five `tap_tms` ones and a BIST start with `tck` stopped in Update-DR, at the ports, and register writes cut by `host_rst_n` at 0.25 ns steps around the core edge that takes them; each script also runs a copy with the old rising-edge TAP or the old asynchronous clear and must see it fail |

`build/` holds every result and is never committed; `runs/` keeps the run
table, the run records and the layout pictures. `eco/` keeps the ECO
scripts of releases 1.1 and 1.2, which the present layout no longer needs
and which neither `make` nor CI runs: `eco_regs.tcl` (the register port's
functional ECO) and `eco_spares.tcl` (spare cells and decap), with the
decap trial `decap_trial.tcl` and `decap_trial_bad.py`. They run as
`flow/` scripts at commit `6eead79` (tag `v1.2`), whose `make release`
calls them, and `eco_regs.tcl` also at `1e8890e` (tag `v1.1`).
