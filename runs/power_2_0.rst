Release 2.0: power recovery, first build
========================================

Release 2.0 is to draw at least 10% less than release 1.2's 275.6 mW at
the workload, 248.0 mW for the pool and 53.0 mW for an engine, with the
same function, outline, pins, floorplan and grid. The breakdown of release
1.2 (``runs/power_1_2.rst``) put 60% of the power in the clock network and
the registers, and every SRAM access in use. This record covers the
changes chosen from it and the first build of release 2.0 in the
development folder, at commits ``2601bca`` (RTL) to ``e8ac95a`` (flow).
The engine was built and passed sign-off but for its outline, which was
then fixed. The top was built through its clock tree, where its skew
stopped it; it was not routed, so no pool figure exists yet. The clean build of the release is still to come.
The last section gives both levels' breakdown from run P7, the first
whole build of release 2.0 that gives SIGNOFF OPEN on the mutant draw
alone.

Changes
-------

=========================  ==================================================  ===================
change                     what                                                measured
=========================  ==================================================  ===================
engine clock tree          ``sg13g2_buf_8`` alone every 200 um in place of     trial T1: engine
                           ``sg13g2_buf_16`` every 100 um                      58.89 to 51.85 mW
register clock gating      9 gates on 161 flops in each engine, 57 gates on    engine registers
                           about 1,050 flops at the top, all on ``core_clk``   16.80 to 16.25 mW
                           with ``scan_en`` as test enable                     (B3 against T1)
gated branches             buffers in front of gates whose branches come out   engine skew 0.337 to
                           early (``flow/gate_balance.tcl``)                   0.297 ns at the tree
setup floor                repairs aim at 0.15 ns; a short capture behind a    engine setup +0.297 ns
                           gate gets a later clock (``flow/skew_repair.tcl``)
SRAM enables               none: every read of release 1.2 is used             -
data gating while idle     not taken: the engine is busy 92.3% of the run      -
sizing for power           not done in this build                              -
=========================  ==================================================  ===================

Clock tree, judged at the tree
------------------------------

The tree settings were chosen on release 1.0's placed engine (the same RTL
and placement as release 1.2's engine) with ``scripts/cts_trial.tcl``,
which builds the tree alone and reports its insertion, skew and power
with the tool's default activity at the slow corner:

====  ==================  ========  ========  ============  ======  ==================
run   buffers             spacing   leaves    insertion ns  skew    tree power, mW
====  ==================  ========  ========  ============  ======  ==================
A     buf_8, buf_16       100 um    buf_16    1.734-2.018   0.284   13.3 (release 1.2)
B     buf_8, buf_16       300 um    buf_4     1.544-1.998   0.454   8.8, fanout misses
D     buf_8, root buf_16  200 um    buf_4     1.682-2.051   0.369   8.1
G     buf_8, root buf_16  150 um    buf_8     1.754-2.003   0.249   9.3
K     buf_8 alone         200 um    buf_8     1.540-1.779   0.239   7.46
L     buf_8 alone         200 um    buf_4     1.596-2.006   0.411   6.50
====  ==================  ========  ========  ============  ======  ==================

Run A passed no leaf buffer, and the tool took ``sg13g2_buf_16``, as the
flow of release 1.2 did. K was taken: the register tree's paths fell from 11 or 12 buffers to 7 or
8, and its average wire to a sink from 1,282 to 1,086 um (``CTS-0101``).
Leaves of ``sg13g2_buf_4`` (L) save more but spread the gated branches.
Run T1 then built the engine of release 1.2's RTL through the whole flow
with these settings, spares placed with the cells and decap in the fill,
and sign-off's power check measured it:

==================  ===========  ===========
figure, mW          release 1.2  T1
==================  ===========  ===========
clock network       15.78        8.83
registers           16.84        16.80
combinational       13.04        13.00
SRAMs               13.23        13.23
total               58.89        51.85
==================  ===========  ===========

The tree alone takes 7.04 mW (12.0%) from each engine, which meets the
engine's goal, and 28.2 mW from the pool.

The engine of release 2.0
-------------------------

Run B1 built the engine from the gated RTL. Its tree put the drain's new
small branches 0.17 ns before the mean, and the skew rose to 0.337 ns,
over the engine's budget of 0.3 ns. ``flow/gate_balance.tcl`` now gives
every gate more than 30 ps early ``sg13g2_buf_8`` stages of about 60 ps in
front of its clock pin: 17 gates and 25 buffers, and 0.297 ns after the
tree (run B2). Balancing once more on extracted parasitics in the ECO
stage was tried and dropped, since it took the worst setup slack from
+0.088 to +0.005 ns by delaying gates that launch critical paths.

Routed, the forward recursion's copy registers were captured 0.12 ns
before the state registers that launch into them, and the loop had
-0.057 ns against the 0.15 ns floor:

.. code-block:: text

   eco_before_1: slack setup_slow 0.006 hold_slow 0.030 hold_fast -0.025 tns 0.00
   skew_repair: u_decoder.u_forward_copy_gate.u_cell short by 0.207 ns, 2 buffers; launch slack 3.030 ns, hold slack 0.173 ns
   eco_before_2: slack setup_slow 0.297 hold_slow 0.215 hold_fast 0.068 tns 0.00

The copy's gate took two stages, as many as its hold allowed, and the
ECO's setup repair, now aiming at 0.18 ns, mended the rest with 15 cells.
Routing's antenna diodes on two leaves of the acquisition tree read as
fanouts of 10 and 11 in the flow's count, which sign-off leaves out, and
repair_design stopped on them with RSZ-0074 in the third round; the ECO
now counts fanout without diodes and catches the stop.

Figures of run B3, from its sign-off run (``signoff run
signoff/plaice_engine.toml``), with sign-off's own power groups, which
``make power-breakdown POWER_LABEL=2_0_b3`` matches for the clock
network and the registers:

============================  ===================  =====================
figure                        release 1.2          release 2.0, B3
============================  ===================  =====================
power at the workload         58.89 mW             51.98 mW (goal 53.0)
clock network                 15.78 mW             9.44 mW
registers                     16.84 mW             16.25 mW
combinational logic           13.04 mW             13.07 mW
SRAMs                         13.23 mW             13.22 mW
setup, hold (sign-off)        +0.323, +0.051 ns    +0.297, +0.068 ns
clock skew (sign-off)         0.318 ns             0.364 ns
IR drop, VDD                  0.116%               0.081%
gates, lockup latches         33, 109              42, 157
spare groups, cells, reach    40, 840, 169 um      40, 840, 152 um
cell area, utilisation        655,563 um2, 54.7%   628,476 um2, 53.4%
============================  ===================  =====================

The gates took 0.59 mW from the registers, and their branches and the
balancing buffers gave 0.61 mW back to the tree against run T1, so the
engine's saving is the tree's. The routed skew holds the copy registers'
deliberate 0.12 ns; without them the registers span about 0.26 ns.

Sign-off passed 29 checks of B3, DRC, LVS, timing in all four modes,
IR, equivalence, gate-level simulation, mutants and the power goal among
them, and failed two. ``record`` failed because the figures moved from
release 1.2's, as they must. ``frozen`` failed on the outline:

.. code-block:: text

   fail outline: 2 changes: core (was 4.8 3.78 1694.88 1065.96, is 4.8 3.78 1694.88 1062.18),
     die (was 0.0 0.0 1700.0 1069.74, is 0.0 0.0 1700.0 1065.96)

The engine's height follows from its cell area, and the gates took away
284 cells, so the die came out one row, 3.78 um, lower. The top's spine
follows from its own cells the same way, and its die came out 2,850.12 um
high against 2,861.46. Both floorplans now take the height of release
1.2's outline (``outline_height`` in each level's floorplan settings), and
the top stops if its die misses it. Run B4 rebuilds the engine so.

The top
-------

The top was built with the same tree settings and its 57 new gates through
placement and the clock tree. Its spare groups needed one group more at
placement, where the margins hold few cells before the tree exists (reach
255 um, then 204 um with 50 groups). At the tree the flat figures are out
of the budget:

.. code-block:: text

   clock: flat, with the blocks' trees insertion 3.469 to 4.346 ns, skew 0.877 ns
   cts: slack setup_slow 0.542 hold_slow -0.036 hold_fast 0.025 tns 0.00

Release 1.2 had 0.418 ns there. The top's registers are padded to the
engines' flops at about 3.85 ns, and the tree builder placed the gates as
deep as the registers, so that their branches came up to 0.6 ns late (the
reorder FIFO slots, the register block's counters), while others came
early. Global routing then ran extra rounds to clear overflow around the
register block, whose eight counter gates' clock nets lost their
non-default rules one by one, and the run was stopped before routing.

Two further attempts at the tree in a scratch folder, not committed: moving
each late gate's clock pin up to the tree buffer whose arrival leaves its
registers at the ungated registers' mean, and balancing again after the
engines' feed moves the top's registers. Both left the top's sinks spread
over 0.93 to 1.01 ns, since a move's arrival and a stage's delay were
estimated on the placement's wires and the feed shifts the top after the
balance. The top's tree with its gates is the open work of this release
(Plan, Release 2.0, and finding P4 of the design review).

The engine's tree from run to run
---------------------------------

Run B4 rebuilt the engine on release 1.2's outline, one row taller, and
its tree came out with the skew at 0.519 ns after the gate balance, where
B2 had 0.297 ns: a slot of the input buffer, a gated branch, sat 0.32 ns
after the mean, and the balance only delays early branches. A version of
``flow/gate_balance.tcl`` that also moves a late gate's clock pin up the
tree to a buffer early enough, tried on B4's placement in a scratch folder
and not committed, moved 18 gates and reached 0.400 ns. The tree's spread
with its gates is therefore not under control yet at either level; the
next attempt has to balance late branches as well as early ones, at the
engine on one pass and at the top after the engines' feed.

Gated branches balanced both ways
---------------------------------

Run B5 rebuilt the engine with the flow of ``1f19c18``. Its placement is
B4's, and on it the tree builder again put the gated branches 0.21 ns
before to 0.34 ns after the ungated registers (0.593 ns over all sinks).
``flow/gate_balance.tcl`` was rewritten and judged at the tree, in a
scratch folder, on that placement (trials C1 to C3) and on the top placed
against early engine views written from B5's tree database on estimated
wires (trials D1 to D3):

====  =====================================================  ==============
run   balance                                                skew after the
                                                             tree, ns
====  =====================================================  ==============
C1    buffers in front of early gates only (B4's flow)       0.519
C2    gates move up or down the tree within 150 um, then     0.352
      one buffer a round in front of gates still early
C3    C2, then single sinks moved within 250 um into         0.260
      0.12 ns of the mean of all sinks
D1    C3 at the top, after the engines' feed (flat)          0.581
D2    D1 with moves within 400 um                            0.602
D3    D1, with leaf buffers more than 0.08 ns off the        0.409
      ungated mean moved like gates, up to eight buffers
====  =====================================================  ==============

The first version of C2 counted gated registers with bracketed names as
ungated, since the tree's names keep their escapes, and aimed at the
wrong mean; the counts above are after that was mended. In C3 the
remaining spread is the ungated tree's own, 1.80 to 2.06 ns, with two
lockup latches of the acquisition branch the latest, for which no net of
their own branch lay in the window. At the top, D1 left the register
block's counters 0.11 ns early after four delay rounds and an SRAM with
its read registers 0.35 ns late, a corner of the tree that no gate move
reaches; D3 moved 76 leaf buffers and gave the counters six stages. The
engine's tree is the same under D3's script, since no leaf of it is more
than 0.08 ns off. B5 kept C3's tree: skew 0.260 ns after the tree, setup
+0.487 ns and hold met after the tree's repair.

Engine run B5 and the top's run P2
----------------------------------

B5 went on from C3's tree through routing, the ECO and sign-off
(``signoff run signoff/plaice_engine.toml -j 3 --record``, commit
``1117e1b``): SIGNOFF PASS with 30 checks passed, ``frozen`` and the power
goal among them.

=============================  ==============  ==============
figure                         release 1.2     B5
=============================  ==============  ==============
power at the workload          58.89 mW        51.25 mW (-13.0%)
setup, hold (sign-off)         +0.323, +0.051  +0.390, +0.053 ns
clock skew after the tree      -               0.260 ns
clock skew, routed (finish)    0.318 ns        0.294 ns
cell area                      655,563 um2     622,210 um2
=============================  ==============  ==============

The top (run P2) was rebuilt on B5's views. After the tree its flat skew
was 0.524 ns and its insertion 3.50 to 4.03 ns, with setup at +0.578 ns and
hold met. Global routing first overflowed 3,009 times in the 60 um channel
west of the south-west engine, which the register block filled; with
global placement kept out of that channel (a soft blockage in
``flow/floorplan_top.tcl``) it routed without overflow in 33 s. Its
estimate of the clock on the global routes put the top's sinks at 4.32 to
5.86 ns, a spread of 1.54 ns, with hold at -0.62 ns after repair. The long
clock wires of the gate and leaf moves run mostly on Metal2 and Metal3
there (346 mm of the clock's 473 mm of guides), and that estimate is known
to read about 0.9 ns late against extraction (run G8), so the routed spread
was still to be measured when the session ended during P2's ECO.

The top's tree balanced on extraction (run P2, ECO)
---------------------------------------------------

P2's detailed routing had ended with no violations (113 min). The ECO's
first extraction read the clock as follows (``eco_clock_before_clock.txt``):

.. code-block:: text

   clock: top sinks insertion 3.425 to 4.277 ns, skew 0.851 ns
   clock: flat, with the blocks' trees insertion 3.410 to 4.277 ns, skew 0.867 ns

Each sink's arrival was read against the tree stage's placement estimate,
with the path of tree cells above it, in a scratch session on the routed
database. The spread is one branch, not scattered wires: the east half of
the gated tree (``clkbuf_1_1_0_core_clk``, 1,677 sinks), whose nets run
about 1,000 um east and back again to leaves around x = 1,700 to 1,900 um,
came 0.4 ns later against the ungated registers on extraction than on the
estimate (extraction minus estimate: 1.64 ns on average below it, 1.20 ns
below the ungated root). A branch that is late cannot be made earlier in
an ECO, so ``flow/tree_balance.tcl`` lifts the early ones instead. It walks
the tree from its root, the sink pins included (the tree's trim hangs
single sinks on upper nets), and puts a chain of ``sg13g2_buf_4`` in front
of each node whose sinks lie more than 0.25 ns early of the latest one, as
many as the room to the latest sink holds at 0.13 ns a buffer (that
buffer's delay into one clock-buffer input at the slow corner, read with
``report_dcalc`` on P2's extraction); a chain that takes its branch more
than 0.02 ns past the latest gives a buffer back, and a second walk lifts
what is still early. The blocks' trunk is set against the new span after
that. A first version that lifted tree cells only left single stray sinks
of the trim 0.45 ns early (``u_queue1.rdata``), which is why sink pins are
nodes too.

=========================================  =====================================
step (P2's ECO)                            figure
=========================================  =====================================
the walk, timed with the new nets unwired  134 buffers at 70 nodes; top sinks
                                           3.869 to 4.261 ns (0.392 ns)
blocks' trunk                              offset -0.503 ns, 6 buffers
extraction after routing the 176 nets      top sinks 3.951 to 4.490 ns; flat
                                           skew 0.538 ns
=========================================  =====================================

The extracted lift came out larger than timed, since the timer left out
the wire from each parent to its new buffer, so the latest sink moved from
4.277 to 4.490 ns. On that extraction setup read -0.80 ns at
``u_in_skid.in_ready_reg`` (from ``u_engine2/bist_done``, whose launch
moved 0.6 ns later with the trunk, through a ``sg13g2_nor2_1`` with a 2 ns
slew) and -0.37 ns at the reorder FIFOs' ``fifo_q``. The ECO's repairs then
gave (excerpt of the stage log, round figures cut to three decimals):

.. code-block:: text

   eco: round 1, worst slack -0.946 ns over the floors, 42 slew, capacitance and fanout misses
   eco: round 2, worst slack -1.223 ns over the floors, 35 slew, capacitance and fanout misses
   eco: final round 1, setup -0.267 ns, hold 0.050 ns, 6 slew, capacitance and fanout misses
   eco: final round 2, setup 0.349 ns, hold 0.053 ns, 0 slew, capacitance and fanout misses

The finish stage's extraction then read the clock as follows, with 1,323
hold buffers (4.0% of the top's 549,032 um2 of standard cells):

.. code-block:: text

   clock: top sinks insertion 3.973 to 4.441 ns, skew 0.468 ns
   clock: flat, with the blocks' trees insertion 3.973 to 4.441 ns, skew 0.468 ns

The top's sign-off run P2 (``signoff run signoff/plaice_top.toml -j 12
--record``, flow ``7b43d66`` on B5's views) ended SIGNOFF FAIL: 29 checks
passed, DRC, LVS, ``frozen``, IR, timing in all four modes and the goals
among them; ``clocks`` failed and the mutant draw stands open as before.

=============================  ==============  ==============
figure                         release 1.2     P2
=============================  ==============  ==============
power at the workload (pool)   275.6 mW        234.17 mW (-15.0%;
                                               goal 248.0)
setup, hold (sign-off)         +0.181, +0.054  +0.348, +0.052 ns
flat skew (finish stage)       0.539 ns        0.468 ns
static IR drop, VDD and VSS    0.879% (VDD)    0.72% and 0.79%
top cell area                  558,632 um2     553,408 um2
=============================  ==============  ==============

The pool figure counts each engine at B5's 51.25 mW, as sign-off notes;
the top's own share is then 29.17 mW against release 1.2's 40.03 mW. The
failed check is clock-pin slew at the typical corner: 222.92 ps against
150 ps at four ``host_clk`` pins, ``u_regs_host.reg_rdata[5]_reg/CLK``
the worst, in all four modes. Those registers sit at the die's south-west
corner (x 33 um, y 136 to 238 um), and the tree put them on one leaf net,
``clknet_4_0_0_host_clk``, with registers 1,000 um north by its buffer at
(204, 1145) um. The tree stage's database already has them so; the ECO's
antenna repair then added ten diodes to that net. The next step is a
scripted ECO that gives a far group of a clock leaf a buffer of its own
before the tree balance, then sign-off again.

Not run or not met in runs B5 and P2
------------------------------------

- The top's sign-off (run P2) fails on clock-pin slew at four ``host_clk``
  pins (above), so release 2.0 is not signed off. The power goal of
  248.0 mW passes there (234.17 mW).
- ``make power-breakdown`` on the two sign-off runs of B5 and P2 stopped
  with an error at both levels: its clock tree report found routed length
  for 1,093 of 1,097 clock nets in the engine and 1,544 of 1,561 at the
  top, so no breakdown by group or unit of release 2.0 exists yet. The
  nets without length were not identified in this session.
- Flat timing, ``make checks``, the hand-off views, ``equiv-units`` and
  the clean ``make release`` were not run on these layouts.
- The port comparison ran in this development build on the release 2.0
  RTL (``2601bca``): 12 runs, none with a mismatch (``make
  compare-ports``, 1,118 s).
- The engine's budget of 0.3 ns is met after the tree (0.260 ns) and
  routed (0.294 ns) in B5.
- The scan, BIST and flat timing checks, and the release build, were not
  run on release 2.0.
- The model checks of the survivors were rerun on release 2.0's RTL
  (``make -f tests/formal/formal.mk survivors``, 4 cores): the drain's
  ``access_valid`` miter and the properties ``decoder_done`` and
  ``load_complete`` pass, and both bad inputs give counterexamples. The
  miters ``top_frames_in_held`` (PDR to frame 60) and ``alpha_slot_clock``
  (PDR to frame 6) ended undecided at their 90-minute limit, so the target
  fails and both survivors stay listed.

Both levels in run P7
---------------------

Run P7 (commit ``00f175e``, record ``runs/top_tap_reset.rst``) built both
levels from an empty ``build/``. Its sign-off runs give SIGNOFF PASS for
the engine and SIGNOFF OPEN for the top on the mutant draw alone, and
``make power-breakdown POWER_LABEL=p7`` split their power tables, whose
groups add up to sign-off's power_mw at both levels:

==========================  ===========  ===========  ===========  ===========
group, mW                   release 1.2  P7           release 1.2  P7
                            engine       engine       top's own    top's own
==========================  ===========  ===========  ===========  ===========
clock network               15.78        8.92         19.55        14.63
registers                   16.84        16.17        14.68        10.49
combinational logic         13.04        12.89        2.01         2.12
SRAMs                       13.23        13.22        3.75         3.75
fill, decap, spares         -            0.05         0.05         0.05
total                       58.89        51.25        40.03        31.04
==========================  ===========  ===========  ===========  ===========

The pool draws 236.05 mW (4 x 51.25 + 31.04) against release 1.2's
275.6 mW, 14.4% less, and the goals of 53.0 and 248.0 mW pass. The static
IR drop on VDD falls from 0.116% to 0.076% in the engine and from 0.879%
to 0.719% at the top (0.706% on VSS). The macros' priced access counts of
``make macro-access`` were not run again on P7.
