The TAP's state actions and the host reset's way into the core (run P3)
=======================================================================

Two defects of the top's RTL were mended at commit ``ddab071`` and carried
into a new layout of the top, run P3, on a rebuilt engine. This record
gives the defects, the tests that show them, the layout as far as it got,
and what was not run.

The TAP acted one edge late
---------------------------

``ir``, ``run`` and ``test_mode`` were rising-edge flops that loaded while
the controller was in Test-Logic-Reset, Update-IR or Update-DR, so each
action waited for the rising edge that leaves the state. With ``test_mode``
set, five rising ``tck`` edges with ``tap_tms`` high and ``tck`` then
stopped low left ``test_mode`` at 1, the SRAMs disabled, and frames taken
but never released. A DR scan of 1 into ``BIST_CTRL`` ending with ``tck``
stopped in Update-DR started no run. IEEE 1149.1 acts in these states by
the falling edge, so the three registers now load on the falling edge of
``tck``. Synthesis of the top then counts 54 TAP flops on the rising edge
and 7 behind the ``tck`` inverter (the four instruction bits, ``run``,
``test_mode`` and ``tdo``). The paths from the state and shift registers
to them have half a period, 25 ns, which the clock definition times with
no exception.

The host reset could tear a register write
------------------------------------------

``host_rst_n`` cleared the core side of the register handshake (request
synchronizer, armed flag, acknowledge) through an asynchronous clear, and
the access term, combinational from those flops, enables the gates of
``TIMEOUT``, the counters and ``DECODE_MAX`` and the data of ``CONTROL``,
none of which that reset clears. A clear inside the setup window of the
edge that takes a write can leave some bits old and some new. The mend
went through three versions, each checked with the locked bench:

=========================================  ==================================================
core side's copy of ``host_rst_n``         locked bench, run ``test=host_resets``
=========================================  ==================================================
two-flop synchronizer of the pin           FAIL: core 60 ns, 1.5 ns pulse before host edge 6
                                           of a read of ``ID``: ``TIMEOUT`` read 0x0000146e,
                                           expected 0x0000146f (the pulse fell between core
                                           edges and the core side never saw it)
capture flop cleared by the pin, then two  FAIL: core 60 ns, pulse before host edge 9:
flops on ``core_clk``                      ``TIMEOUT`` read 0x504c0001, the cut read's ``ID``
                                           (the core answered the old request after the host
                                           had started a new one)
the same, with the reset handed over       PASS
between the two clocks
=========================================  ==================================================

``plaice_port_reset`` holds the third version. The host side is cleared at
once and stays in reset until it has seen the core side in reset
(``core_in_reset``, two flops into ``host_clk``). The core side is cleared
three ``core_clk`` edges after the pin and stays in reset until it has
seen the host side out of it (``host_ready``, two flops into
``core_clk``). No request can then start while the core side may still
answer an older one, at any ratio of the clocks.

Tests
-----

The top bench is locked, so each defect has a unit bench of its own on the
full top RTL, run beside a copy with the old behaviour restored by a patch
in ``tests/cases``, which must fail (wall times on this machine):

===================================  =====================================  =====================================
script                               RTL                                    old behaviour
===================================  =====================================  =====================================
``tests/unit/tap/run.sh``            PASS: case A, 6 frames out,            FAIL: case A, 0 of 6 frames out;
(74 s)                               ``DROP_LATE`` 0, ``IDCODE`` read;      case B, no abort word within
                                     case B, abort word 10,264 core         12,032 cycles
                                     cycles after the falling edge,
                                     ``BIST_STATUS`` 00001
``tests/unit/port_reset/run.sh``     PASS: 177 reset times, ``TIMEOUT``     FAIL: the access term changed
(100 s)                              written 142 times and kept 35, never   between core edges 70 times, and
                                     torn; the access term changed only at  writes in flight when the reset
                                     core edges                             fell were lost
===================================  =====================================  =====================================

``make compare-ports`` and ``make equiv-units`` take release 1.2 with the
same two mends (``tests/cases/reference_mends.patch``) as their reference,
since the TAP now starts a BIST run half a ``tck`` period earlier. The
comparison passed (12 runs, none with a mismatch, 1,570 s at two jobs), and
its test with the late ``out_last`` still fails as it must. The proofs
passed (14 changed units in 15 proofs). The locked bench passes, and the
four-state reset check (``scripts/rtl_xprop.py``) passes.

Layout
------

The machine was new, so the engine was built again from the flow of
``478c2aa``. It came out as run B5 did (skew 0.260 ns after the tree,
0.294 ns routed), and its ECO, now timed step by step, took 1,805 s: one
round's 11 cells and 22 nets cost 910 s of detailed routing and 717 s of
antenna repair, since the router works on the whole block each pass.

The engine's sign-off (run B6, ``make signoff-plaice_engine``, flow
``a947fb9``) gave SIGNOFF PASS with 31 checks passed, and the same figures
as B5:

.. code-block:: text

   figures: ... cell_area_um2=6.2221e+05 ... power_mw=51.252 period_ns=8.695 setup_slack_ns=0.39012 hold_slack_ns=0.052654 ...
   SIGNOFF PASS plaice_engine: 31 passed; not applicable: rebuilt, levels, faults

``make power-breakdown`` had stopped on B5 at 1,093 of 1,097 clock nets.
The four were delay buffers of the tree whose output drives nothing
(``delaynet_0``, ``_4``, ``_8`` and ``_30`` of ``core_clk``), so the router
has no wire to measure. Such single-pin nets now count with length 0, and
the report still stops, naming the net, on a copy of B6's database with one
leaf net's wire removed. B6's breakdown by group (``build/power/b6``):

====================================  ========  =======
group                                 total mW  share %
====================================  ========  =======
clock network                         8.920     17.4
registers                             16.174    31.6
combinational logic                   12.890    25.1
macros (SRAM)                         13.222    25.8
fill, decap, antenna and spare cells  0.046     0.1
total                                 51.252    100.0
====================================  ========  =======

The top's first tree stage put its own sinks at 3.430 to 4.632 ns
(1.202 ns). The trim had hung seven counter flops on the ``GCLK`` net of
``u_regs.g_counter[1]``, beside the gate's own tree buffer, and the weak
``sg13g2_slgcp_1`` took 0.52 ns to that buffer (scratch trace of the
arrivals on the tree database). The trim now takes no net that a gate
drives (top setting ``trim_skip_gate_outputs``), and the stage was run
again:

.. code-block:: text

   gate_balance: balanced, ungated registers at 3.836 ns, gates' registers -0.048 to +0.344 ns from them
   gate_balance: trim round 2, sinks at 3.855 ns on average, window 3.735 to 3.975 ns, 47 moved, 494 without a net
   cts: host_clk registers at 1.284 ns, core_clk at 3.854 ns, 29 buffers at the root of host_clk
   clock_reach: 15 buffers for 33 sinks beyond 400 um
   clock: flat, with the blocks' trees insertion 3.433 to 4.313 ns, skew 0.880 ns
   cts: slack setup_slow 0.679 hold_slow 0.112 hold_fast 0.050 tns 0.00

The new step ``flow/clock_reach.tcl`` found ``host_clk`` leaves with sinks
788 to 1,374 um from their buffer, the case that failed run P2's clock-pin
slew, and gave them buffers of their own. The latest sinks are now
``u_queue1``'s read registers and the scheduler's load data, as on P2,
whose extracted spread of 0.867 ns the ECO's tree balance took to
0.468 ns. Global routing had no overflow:

.. code-block:: text

   grt_before_repair: slack setup_slow 0.383 hold_slow -0.821 hold_fast -0.845 tns 0.00
   clock: flat, with the blocks' trees insertion 3.886 to 5.875 ns, skew 1.990 ns
   grt: slack setup_slow -0.700 hold_slow 0.070 hold_fast -0.130 tns -13.31
   grt: stage took 1971 s

The clock figures at global route rest on the router's estimate of the
clock wires, which read about 0.9 ns late against extraction on run G8.
Detailed routing ended with no violations in 3,737 s. The stage's
antenna check then found 22 nets, which took 35 diodes and a second
routing pass, and that pass left 6 nets, which took 7 diodes and a third.
The stage wrote its database after 8,273 s, 4,536 s of it in the two
antenna passes. In the first of them one tile held the router alone for
46 minutes on a single Metal2 spacing violation.

.. code-block:: text

   route: detailed routing took 3737 s
   [INFO GRT-0015] Inserted 35 diodes.
   [INFO GRT-0015] Inserted 7 diodes.
   [INFO ANT-0002] Found 0 net violations.
   route: stage took 8273 s

ECO
---

On extraction the top's own sinks read 3.422 to 4.761 ns (1.338 ns), where
the tree stage's estimate had 0.880 ns. The latest were the scheduler's
``ld_data`` and ``decode_cycles`` registers. The ECO's tree balance put
450 buffers in front of 211 branches, which took the top's sinks to 4.472
to 4.776 ns, and 10 buffers moved the engines' pins by 0.913 ns. The
rest followed the steps of P2 with one repair round (top ECO settings):

.. code-block:: text

   eco: blocks' registers 3.553 to 3.868 ns, top sinks 4.472 to 4.776 ns, offset -0.913 ns, 10 buffers
   eco_before_1: slack setup_slow -0.570 hold_slow -0.341 hold_fast -0.168 tns -11.17
   eco: 751 SRAM input pins given a buffer of their own
   eco_final_before_1: slack setup_slow 0.081 hold_slow 0.137 hold_fast 0.030 tns 0.00
   eco_final_before_4: slack setup_slow 0.166 hold_slow 0.139 hold_fast 0.055 tns 0.00
   eco: stage took 8094 s

Six edits each routed the design again. The routing passes, not the
repairs, set the stage's length: 4,198 s of detailed routing and 3,107 s
of antenna repair out of 8,094 s. A pass costs 510 to 620 s even for 2 to
19 nets, since the router starts over the whole block:

==================  =====  ======  ===========  ==============
edit                cells  nets    detailed     antenna
                                   route (s)    repair (s)
==================  =====  ======  ===========  ==============
tree balance        460    543     931          774
clock gate delay    1      2       620          7
repair round 1      948    1,612   920          1,605
final round 1       34     68      636          721
final round 2       8      19      581          5
final round 3       3      6       510          4
==================  =====  ======  ===========  ==============

The finish stage read the flat clock at 4.570 to 5.021 ns (skew 0.451 ns,
limit 5.1 ns and 0.7 ns), setup +0.166 ns, hold +0.055 ns, and 1,462 hold
buffers, 4.3% of the top's standard-cell area.

A global route of P3's repaired placement with release 1.2's layer
adjustments (0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5, in place of
0.3, 0.4, 0.1 and 0.1) had no overflow, with Metal2 at 34.3% of its
reduced capacity, in 44 s (scratch run, 2 threads). The smaller
adjustments were set when the register block still filled the channel west
of the south-west engine, which placement now keeps clear. Less crowded
Metal2 is expected to shorten detailed routing, but no detailed route has
been run with them yet.

Sign-off
--------

The top's sign-off run on this layout (``signoff run signoff/plaice_top.toml
--record``, 12 jobs) passed 28 checks, DRC, LVS, ``frozen``, ``crossings``, IR drop and timing
in all four modes among them, and failed two besides the open mutant draw:

.. code-block:: text

   figures: ... cell_area_um2=5.6058e+05 wire_length_um=2.724e+06 power_mw=236.28 period_ns=8.695 setup_slack_ns=0.1665 hold_slack_ns=0.05458 ...
   SIGNOFF FAIL plaice_top (not signed off): 28 passed; failed: parasitics, clocks; open: mutants; not applicable: rebuilt, faults, record

   FAIL  parasitics   0 of 3 items passed, 173 s
           fail slow_1p08V_125C: 1 of 31261 loaded nets have no or partial parasitics (unrouted or open?): spare_g34_low1
   FAIL  clocks       40 of 44 items passed, 298 s
           fail slew/func/typ_1p20V_25C: 245.63 ps (at most 150), u_tap.run_reg/CLK; 11 of 4627 pins over

The pool draws 236.28 mW (P2: 234.17 mW; release 1.2: 275.6 mW; goal
248.0 mW), and the IR drop on VDD is 0.78% (9.39 mV).

The top's own power by group on this run (``make power-breakdown
POWER_LABEL=p3 POWER_LEVELS=plaice_top``; the groups add up to sign-off's
236.277 mW), beside release 1.2's from its own record:

=====================  ==============  ==============
group                  release 1.2,    P3, mW
                       mW
=====================  ==============  ==============
clock network          19.55           14.82
registers              14.68           10.46
combinational logic    2.01            2.20
SRAMs                  3.75            3.75
fill, decap, spares    0.05            0.04
top's own              40.03           31.27
four engines           235.55          205.01
pool                   275.58          236.28
=====================  ==============  ==============

``spare_g34_low1`` is the tie-low net of a spare group, routed in the
route stage and not touched by the ECO. Its DEF wire joins every pin, and
``routing`` and ``lvs`` pass, but the extraction of the route stage, of the
finish stage and of sign-off each give it two RC trees, and the one with
the XOR's A pin, the MUX and the spare flop has no driver. The finish stage
now extracts its input in a session of its own, looks for nets whose RC
tree does not join every pin, and routes such nets again before it writes
its outputs. On this layout's SPEF the search names this net alone (22 s),
and on the engine's it names none. The top's finish stage was then run
again on P3's ECO database, by its command line from the Makefile alone,
since make would also have redone the engine's finish, whose script is the
same file:

.. code-block:: text

   finish: 1 nets split by extraction: spare_g34_low1
   [INFO DRT-0199]   Number of violations = 0.
   finish: split nets routed again after 1245 s
   final: slack setup_slow 0.164 hold_slow 0.139 hold_fast 0.054 tns 0.00
   PASS  parasitics   3 of 3 items passed, 279 s

The new SPEF has no split net, and sign-off's ``parasitics`` passes on the
new layout (``--only parasitics,routing,clocks``, outside ``--record``).
Routing the one net again took 1,245 s, since the router starts over the
whole block.

The eleven clock pins over 150 ps at the typical corner are the seven
falling-edge TAP flops (246 ps) and four ``DECODE_MAX`` flops behind their
clock gate (158 to 180 ps). The falling-edge flops hang on one
``sg13g2_inv_1`` of ``tck`` at (455, 1629) um, which the tree builder leaves
alone, since it builds no tree behind an inverter. The clock-pin slew that
failed P2 at four ``host_clk`` pins is gone. Both nets need a stronger
driver from the tree stage, so the top is laid out once more for them.

Checks on the final layout
--------------------------

``make handoff`` rebuilt all 25 hand-off views, and their check and its
test with a missing view passed. ``make checks`` on P3's final databases:

.. code-block:: text

   scan plaice_top seed 1: PASS, 24 chains of 834 to 835 flops; 20023 cells hold their bits in the described order
   bist u_engine3/u_odd: PASS; status 20 bits 0000000000080001, expected 0000000000080001; cycles 10259 limit 12000 ...
   flat_timing: FAIL: 1 drivers at slow have parasitics to only some of their loads
   FAIL      clock                  missing flat timing result build/checks/flat_timing/func.txt
   PASS      hold/top               1462 hold buffers, 4.29% of cell area (under 10%)
   PASS      chains                 24 chains of 834 to 835 flops, a spread of 0.12% (24 chains, at most 2%)

The scan shift and BIST simulations of the final netlists pass. Flat timing
refuses the same split tie net in all four modes, so the flat clock, skew
and slack have no figure on P3, and the targets script fails on that item
alone. Sign-off's ``crossings`` passed (16 of 16) with the narrowed reset
waivers.

Clock pins and a shorter route (runs P4 and P5)
-----------------------------------------------

Sign-off's clock-pin slew is read at the typical corner, and P3's routed
top had its clock pins at 1.4 to 1.65 times their typical slew at the slow
corner. The eleven pins over sign-off's 150 ps were the only ones over
0.18 ns at slow, so ``flow/clock_pin_slew.tcl`` takes clock pins over
0.18 ns at slow to 0.15 ns, by the smallest inverter or buffer size that
reaches it, or else by an ``sg13g2_buf_8`` at the centre of a group of at
most eight pins within 150 um.

It was tried first in the finish stage, on P3's ECO database. The TAP's
``sg13g2_inv_1`` became an ``sg13g2_inv_8`` (0.370 to 0.131 ns at slow),
and one buffer took the four ``DECODE_MAX`` flops. Routing the change, with
the split tie net, took 913 s and its antenna pass 658 s, with no
violations left. Setup came out at +0.164 ns, but hold at the fast corner
fell to -0.002 ns, on ``DECODE_MAX[12]`` from ``decode_cycles[12]``, whose
capture the buffer put 0.1 ns later. The worst clock pin then read 0.158 ns
at slow. So the step moved into the ECO's final rounds, where the next
round repairs hold on fresh parasitics (flow of ``0ecf433``).

Run P4 ran that ECO on P3's routed database. It matched P3 through the
repair round, and its first final round sized the same two cells, with 15
capacitance buffers, 36 cells and 72 nets in all. The second final round
found no clock pin over 0.18 ns, and setup at +0.101 ns against the floor
of 0.15 ns (figures read from the stage's output while it ran):

===============  ========  ========  ===========  ================
final round      setup ns  hold ns   clock pins   cells and nets
                                     over 0.18    of the edit
===============  ========  ========  ===========  ================
1                +0.081    +0.030    11           36 and 72
2                +0.101    +0.013    0            9 and 21
===============  ========  ========  ===========  ================

The machine was shut down during the second final round's antenna pass,
and no database of P4 was kept. The routing passes of its edits took 680
to 1,106 s each, and its antenna passes up to 1,959 s after a 72-net edit,
since each antenna pass routes the whole top again.

The machine was then replaced, so the engine and the top were built again
from their sources. Two changes shorten the top's route and ECO stages.
Global routing takes the engine's layer adjustments (0.65, 0.5, 0.15 and
0.15 on Metal2 to Metal5, in place of 0.3, 0.4, 0.1 and 0.1), and the
route stage leaves its antennas to the ECO, which repairs every antenna
once, after its last edit, and checks that edit again (``antennas_last``
in the top's ECO settings). Run P5 is this build.

Run P5 (flow ``645fa08``)
^^^^^^^^^^^^^^^^^^^^^^^^

The rebuilt engine (run B7, ``make engine`` and ``make
signoff-plaice_engine`` at ``645fa08``) came out with B6's figures and
gave SIGNOFF PASS with 31 checks passed (setup +0.390 ns, hold +0.053 ns,
51.252 mW). The top's placement and tree equalled P3's (flat skew
0.880 ns, setup +0.679 ns after the tree). From global routing on:

======================================  ===============  ===============
stage                                   P3               P5
======================================  ===============  ===============
global route, time                      1,971 s          719 s
global route, setup / hold (fast)       -0.700 / -0.130  +0.616 / -0.108
detailed route, time                    3,737 s          979 s
route stage, time                       8,273 s          982 s
antenna nets left by the route stage    0                19
ECO stage, time                         8,094 s          3,966 s
final setup / hold, ns                  +0.166 / +0.055  +0.245 / +0.047
======================================  ===============  ===============

Global routing had no overflow, with Metal2 at 33.8% of its reduced
capacity. The ECO made four edits (the clock balance, one repair round with
the SRAM pin buffers, and two final rounds), each routed in 325 to 609 s.
Its first final round gave three clock drivers their new size or a buffer:
the TAP's ``tck`` inverter (0.378 to 0.138 ns at slow), a buffer for four
``DECODE_MAX`` flops, and the reorder buffer's address clock buffer
(0.186 to 0.132 ns). The third final round found every check clean and
repaired the antennas of all edits at once:

.. code-block:: text

   [INFO ANT-0002] Found 64 net violations.
   [INFO GRT-0015] Inserted 90 diodes.
   [INFO ANT-0002] Found 3 net violations.
   [INFO GRT-0015] Inserted 4 diodes.
   eco: antennas_3, antenna repair took 957 s, 1 nets left
   eco: final round 4, setup 0.245 ns, hold 0.047 ns, 0 slew, capacitance and fanout misses
   eco: antennas_4, antenna repair took 766 s, 1 nets left

The net left, ``net11555``, feeds several SRAM pin buffers, and a Metal2
piece of it gives ``sram_pin_430``'s ``sg13g2_buf_2`` input an area ratio of
237 against 200. Each pass put one more diode on the net, which
``repair_antennas`` took as a repair, but the router joined it elsewhere
than that piece.

The finish stage found no split net, worst clock pin slew 0.156 ns at
slow, and 924 hold buffers (2.8% of the top's standard-cell area), but
the flat clock came out late:

.. code-block:: text

   clock: top sinks insertion 4.691 to 5.227 ns, skew 0.536 ns
   clock: flat, with the blocks' trees insertion 4.673 to 5.227 ns, skew 0.555 ns
   final: slack setup_slow 0.245 hold_slow 0.071 hold_fast 0.047 tns 0.00

The latest sinks are the clock pins of ``u_queue1`` and ``u_queue3``
(5.186 to 5.227 ns) and the ``DECODE_MAX`` flops behind the new buffer
(5.170 ns), over the specification's 5.1 ns. The ECO's tree balance had
put the top's sinks at 4.584 to 4.853 ns on its estimate, and routing its
buffers took them later. Both sides of the port carry a delay row in
front of them: the tree stage put five ``sg13g2_buf_16`` at the port in
front of the top's own tree (``trunk_core_clk_26`` to ``_30``, 0.10 ns
each), and the ECO then found the top 0.965 ns late and put eleven more in
front of the engines' trunk. The ECO's clock step now takes the top's row
out first, down to its last buffer, and only the rest of the offset goes
to the engines (``flow/eco_clock.tcl``), which moves every core sink
about 0.4 ns earlier with the same skew.

The top's sign-off run on P5 (``signoff run signoff/plaice_top.toml
--record``, 12 jobs, 53 minutes) passed 28 checks, ``clocks`` among them
(44 of 44, so the clock-pin slew is closed), DRC, ``frozen``, ``crossings``,
IR drop and timing in all four modes, and failed two besides the open
mutant draw:

.. code-block:: text

   figures: ... cell_area_um2=5.5189e+05 wire_length_um=2.7474e+06 power_mw=236.2 period_ns=8.695 setup_slack_ns=0.24499 hold_slack_ns=0.046766 ...
   SIGNOFF FAIL plaice_top (not signed off): 28 passed; failed: antenna, lvs; open: mutants; not applicable: rebuilt, faults, record

   FAIL  antenna      0 of 1 items passed, 35 s
           fail nets: 1 nets break an antenna rule: net11555 on Metal2 at sram_pin_430/A (ratio 237.43, at most 200.00)
   FAIL  lvs          12 of 13 items passed, 772 s
           fail shorts: 1 shorts: net8568 [_30357_/A (143.28, 1279.53)] with _14080_ [_30480_/Y (205.92, 1287.09)]

The pool draws 236.2 mW (goal 248.0 mW) and the IR drop is 0.72% on VDD
(8.63 mV) and 0.71% on VSS. ``make checks`` passed 23 of 24: the scan shift
through all 24 chains (834 or 835 flops) and the BIST simulation with a
fault in each of the 18 macros pass on the final netlists, flat timing
passes in all four modes (setup +0.223 ns, hold +0.032 ns), and the
targets script fails on the insertion delay alone:

.. code-block:: text

   FAIL      clock/insertion        5.227 ns over 20033 sinks at the slow corner (at most 5.1 ns)
   PASS      clock/skew             0.526 ns over 20033 sinks at the slow corner (at most 0.7 ns)
   PASS      hold/top               924 hold buffers, 2.78% of cell area (under 10%)

``make handoff`` rebuilt every hand-off view from P5, and its check and the
check's test with a missing view passed.

Both nets of the short were routed by the route stage and not touched
after it (their DEF wiring in ``routed.odb`` and ``final.def`` is the
same). They meet at the B and C inputs of ``_30482_`` (``sg13g2_nor3_1``),
whose vias stand 0.41 um apart. A trace of Metal1 to Metal5 with their
vias, contacts, poly and diffusion (cut by poly), over a 110 x 60 um
window round both nets (KLayout, scratch script), found the two nets
apart, both in the flow's GDS and in the GDS that sign-off's LVS reads,
and the shapes at the two inputs keep their spacing. So the joint is
either outside the window, through a third shape that leaves it and comes
back, or in how the extractor reads this place. Its cause is not found
yet. The run that
follows starts from the same routed database, so it is expected to carry
the short too.

Run P6 (flow ``304a4f0``)
^^^^^^^^^^^^^^^^^^^^^^^^

P6 is the ECO and finish stages again on P5's routed database, with the
clock step that takes the top's delay row out first. It ran beside P5's
sign-off, so its times are longer than a run alone:

.. code-block:: text

   eco: blocks' registers 3.593 to 3.913 ns, top sinks 4.584 to 4.853 ns, offset -0.965 ns, 11 buffers
   eco: 4 trunk buffers taken out in front of the top's own tree, 7 buffers for the blocks
   eco: final round 4, setup 0.240 ns, hold 0.053 ns, 0 slew, capacitance and fanout misses
   eco: antennas_4, antenna repair took 919 s, 0 nets left
   eco: stage took 4643 s
   clock: flat, with the blocks' trees insertion 4.276 to 4.832 ns, skew 0.556 ns
   final: slack setup_slow 0.248 hold_slow 0.104 hold_fast 0.053 tns 0.00
   finish: 0 antenna violations

The flat insertion fell by 0.395 ns to 4.832 ns at the same skew. The
edits followed P5's, with three final rounds this time, so the antenna
pass came after the last round and no round checked it; the finish
stage's timing above is the first read after it. Its 59 antenna nets took
79 diodes and a second pass 4 more, and none is left.

P6's sign-off (``signoff run signoff/plaice_top.toml --record``, 12 jobs,
34 minutes) gave SIGNOFF OPEN, with ``antenna`` passing now and the LVS
short of P5 again, since both runs share the routed database:

.. code-block:: text

   figures: ... cell_area_um2=5.5135e+05 wire_length_um=2.7468e+06 power_mw=236.05 period_ns=8.695 setup_slack_ns=0.24786 hold_slack_ns=0.052691 ...
   SIGNOFF OPEN plaice_top (not signed off): 29 passed; open: mutants, lvs; not applicable: rebuilt, faults, record

The IR drop is 0.72% on VDD (8.62 mV) and 0.71% on VSS. ``make checks``
passed all 24 checks on P6's final netlists: the scan shift through all 24
chains, the BIST simulation with a fault in each macro, flat timing in all
four modes (setup +0.225 ns, hold +0.048 ns) and every target:

.. code-block:: text

   PASS      clock/insertion        4.832 ns over 20033 sinks at the slow corner (at most 5.1 ns)
   PASS      clock/skew             0.544 ns over 20033 sinks at the slow corner (at most 0.7 ns)
   PASS      hold/top               916 hold buffers, 2.76% of cell area (under 10%)

``make handoff`` rebuilt all 25 views from P6, and their check and its test
passed.

The LVS short and run P7 (flow ``00f175e``)
-------------------------------------------

The two nets of the short end in vias at the B and C inputs of
``_30482_``, which the P5 trace found 0.41 um apart. With cuts of 0.19 um
that is a gap of 0.22 um, the kit's least cut spacing (``SPACING 0.22`` on
Via1 to Via4 in the technology LEF), so DRC and the router's own check
pass it. P5's database is gone with its machine, so the pair's place was
not measured again here. Sign-off's LVS extracts the GDS with Magic and
the kit's input rules, which read each cut of VIA1 to VIA4 as:

.. code-block:: text

   layer m2c VIA1
    and-not EDGESEAL
    grow 5
    grow 105
    shrink 105
    shrink 95
    grow 95

At 10 nm a unit, each cut grows by 0.05 um and the rule then closes gaps of
up to 2 x 1.05 um. Two cuts in line at 0.22 um are 0.21 um apart after the
first grow, so the closing joins them into one contact of 0.2 x 0.62 um,
and Magic paints Metal1 and Metal2 under all of it. A scratch GDS with two
nets' vias side by side, each with its own Metal1 and Metal2, extracted by
Magic 8.3.629 with the kit's ``ihp-sg13g2.magicrc``, gave one node for the
pair at 0.22 um and two nodes each for pairs at 0.23 and 0.25 um and for a
pair at 0.22 um offset by 0.15 um across the gap. The KLayout trace of the
P5 record found the nets apart because they are apart in the GDS.

A scratch scan for cuts of different nets in line within 0.225 um
(OpenROAD, every signal and supply via on Via1 to Via4) found none in the
engine's routed database (run B8 below, 572,410 cuts), whose LVS passes.
Vias on neighbouring tracks stand at least 0.23 um apart (tracks at 0.48
and 0.42 um), so a pair at 0.22 um needs a via off the tracks, as at a pin
access. P5's pair is at two pins of one cell.

So the top's route stage now raises the spacing of Via1 to Via4 to 0.23 um
before detailed routing (``cut_spacing`` in the top's route settings,
applied by ``flow/route.tcl``), and the routed database keeps that rule,
so that the ECO's and the finish stage's routing follow it too. The engine
sets no ``cut_spacing`` and was routed unchanged.

Run P7 is a whole build from an empty ``build/`` at ``00f175e``: ``make
engine plaice_top-synth``, then ``make top`` beside ``make
signoff-plaice_engine``. The engine (run B8) came out with B7's figures,
and its sign-off gave SIGNOFF PASS with 31 checks (setup +0.390 ns, hold
+0.053 ns, 51.252 mW). The top's placement, tree and global route equalled
P5's (setup +0.679 ns after the tree, +0.616 ns and hold -0.108 ns at
global route). The route stage took 1,074 s with no violation and left
the same 19 antenna nets to the ECO. The scan found no pair within
0.225 um in the routed or the final database (146,689 and 149,622 Via1
cuts). At ``_30482_`` the cuts of ``_14080_`` and ``net8568`` now stand
0.325 um apart. The ECO took 3,295 s and made P6's edits, with P6's figures:

.. code-block:: text

   eco: 4 trunk buffers taken out in front of the top's own tree, 7 buffers for the blocks
   eco: _31618_ sg13g2_inv_1 to sg13g2_inv_8, clock pin slew 0.378 to 0.138 ns on 7 pins
   eco: final round 4, setup 0.240 ns, hold 0.053 ns, 0 slew, capacitance and fanout misses
   eco: antennas_4, antenna repair took 740 s, 0 nets left
   clock: flat, with the blocks' trees insertion 4.276 to 4.832 ns, skew 0.556 ns
   final: slack setup_slow 0.248 hold_slow 0.104 hold_fast 0.053 tns 0.00
   finish: 916 hold buffers, 15098 um2, 2.8% of 547007 um2 of standard cells

The top's first sign-off run on P7 (``signoff run
signoff/plaice_top.toml --record``, 12 jobs) passed ``lvs`` with no short;
it failed that check only on the pending row of the short, which must go
once nothing fails under it:

.. code-block:: text

   FAIL  lvs          13 of 14 items passed, 700 s
           fail pending/*: nothing fails under the pending row plaice_top:lvs: remove the row

That run was stopped, the row was taken out, and the whole run was
started again (35 minutes). It gives SIGNOFF OPEN, with P6's figures and
only the mutant draw open:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 609 s
   PASS  lvs          13 of 13 items passed, 630 s
   PASS  drc          3 of 3 items passed, 1465 s
   figures: ... cell_area_um2=5.5135e+05 wire_length_um=2.7468e+06 power_mw=236.05 period_ns=8.695 setup_slack_ns=0.24786 hold_slack_ns=0.052691 ...
   SIGNOFF OPEN plaice_top (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record

The IR drop is 0.719% on VDD (8.62 mV) and 0.706% on VSS. ``make checks``
passed all 24 checks on P7's final netlists, first on the stopped run's
parasitics and again on the whole run's, with P6's figures: the scan shift
through all 24 chains (834 or 835 flops), the BIST simulation with a fault
in each of the 18 macros (10,259 cycles), flat timing in all four modes
(setup +0.225 ns, hold +0.048 ns) and every target:

.. code-block:: text

   PASS      utilisation            52.9% of 1690 x 1062 um, allowed 54 +- 4 on final.odb (check_floorplan.py)
   PASS      chains                 24 chains of 834 to 835 flops, a spread of 0.12% (24 chains, at most 2%)
   PASS      clock/insertion        4.832 ns over 20033 sinks at the slow corner (at most 5.1 ns)
   PASS      clock/skew             0.544 ns over 20033 sinks at the slow corner (at most 0.7 ns)
   PASS      bist                   done 10259 core cycles after the synchronized start, fail flags 0000000000000000 (at most 12000)

``make handoff`` rebuilt all 25 views from P7, and their check and its
test with a missing view passed.

=====================================  ==================  ==================
figure                                 P6                  P7
=====================================  ==================  ==================
route stage, time                      982 s (P5)          1,074 s
ECO stage, time                        4,643 s             3,295 s
setup / hold, sign-off                 +0.248 / +0.053 ns  +0.248 / +0.053 ns
power at the workload                  236.05 mW           236.05 mW
IR drop, VDD                           0.72%               0.719%
LVS                                    1 short             clean
sign-off                               OPEN (lvs, mutants) OPEN (mutants)
=====================================  ==================  ==================

P6's ECO ran beside P5's sign-off, so its time is longer.

Both levels were also run at the release bars on P7's build, by the
command lines of the Makefile's release targets (``signoff run ...
--release``; engine 3 jobs, top 12). The top passes 31 checks, ``record``
against P7's figures among them, and fails on the mutant draw alone, which
the release bars allow no pending row for:

.. code-block:: text

   SIGNOFF FAIL plaice_top (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults

The engine gives SIGNOFF PASS at the release bars too:

.. code-block:: text

   SIGNOFF PASS plaice_engine: 31 passed; not applicable: rebuilt, levels, faults

The top's own power by group on P7 (``make power-breakdown
POWER_LABEL=p7``; the groups add up to sign-off's 236.047 mW, and the
engine's to its 51.252 mW), beside P3's and release 1.2's:

=====================  ==============  ==============  ==============
group                  release 1.2,    P3, mW          P7, mW
                       mW
=====================  ==============  ==============  ==============
clock network          19.55           14.82           14.63
registers              14.68           10.46           10.49
combinational logic    2.01            2.20            2.12
SRAMs                  3.75            3.75            3.75
fill, decap, spares    0.05            0.04            0.05
top's own              40.03           31.27           31.04
four engines           235.55          205.01          205.01
=====================  ==============  ==============  ==============

Not run
-------

- A clean ``make release`` of release 2.0. P7 was built from an empty
  ``build/`` by ``make engine plaice_top-synth``, ``make top`` and ``make
  signoff-plaice_engine``, with the top's sign-off and both release-bar
  runs by their command lines. ``make compare-ports``, ``make
  equiv-units`` and ``make macro-access`` were not run on this build; the
  RTL is unchanged since commit ``ddab071``.
