Release 1.2: spare cells and decoupling fill
============================================

Release 1.2 adds spare cells for later metal-only changes and decoupling
capacitance to the signed layouts of both levels, as base-layer ECOs that
keep every placed cell and change no RTL (Design review, F1 to F5).
``flow/eco_spares.tcl`` runs once a level, into ``build/release_1_2``. The
engine starts from release 1.0's engine as ``make`` rebuilds it and checks
its digests, the top from release 1.1's top, which ``make
release-1-1-check`` first compares with the full digests of the release
1.1 clean build (``runs/release_1_1.sha256``). The top reads the release
1.2 engine's abstract.

The runs recorded here are ``make plaice_top-spares`` at 12 threads on
2026-12-22, on the stage as committed with this record, in a build whose
release 1.0 files matched all 15 digests and whose release 1.1 top matched
all four. The engine's stage took 549 s and the top's 370 s.

The stage
---------

Every fill cell is removed first, and the free sites are read from the
rows less the cells. Spare groups go on a grid over the core (8 by 6 at
the engine, 12 by 9 at the top), one at the middle of the standard cells
of every grid cell that holds any, and a second one in each grid cell that
holds a tenth of a control unit's cells. Each group is 2 ``nand2_1``, 2
``nor2_1``, 2 ``inv_2``, 1 each of ``and2_1``, ``or2_1``, ``mux2_1``,
``xor2_1``, ``a21oi_1``, ``o21ai_1`` and ``buf_4``, and 2 ``sdfrbp_1``,
with five ``tielo`` cells of at most seven loads each and one ``tiehi``.
Every input is tied, the flops' clock, data and scan pins low and their
resets high, and outputs are left open. Each cell takes the free site
nearest its grid point that is clear by the Metal1 spacing (0.18 um) of
every routed Via1, and clear by 20 um of the cells on the setup paths with
less than 0.5 ns of slack. The tie cells are placed among the pins that
they drive.

The tie nets are routed with the rest of the wiring kept, and a net that
the router moved and that breaks an antenna ratio gets a diode, with every
other cell locked, and one more routing pass. Decap then fills the free
sites that no routed Metal1 or Via1 comes within 0.18 um of, ``decap_8``
first, and plain fill the rest. The stage stops on a new timing or
electrical miss, a routing or antenna violation, a moved or removed start
cell, or a standard cell more than 210 um from a group.

The first version left the flops' clock pins open, because their LEF pins
are of use CLOCK and the stage tied signal pins only. Sign-off's
``structure`` found the 80 open pins at the engine. A later version took
46 ps from the engine's worst path (forward recursion, +0.282 ns against
+0.328 ns): no net of that path was rerouted, and its delay grew at the
``xnor2_1`` and ``nand2_2`` stages by coupling to tie nets beside it. The
stage now keeps spares away from near-critical cells, which left 5 ps.

The change
----------

=============================  ==============  ==============
Figure                         engine          top
=============================  ==============  ==============
grid points, control groups    38, 2           37, 9
spare groups                   40              46
cells added (spares, ties)     840             966
cells removed, moved           0, 0            0, 0
diodes added                   1               0
tie nets added                 240             276
nets rerouted (wire changed)   298             248
spare area                     12,338 um2,     14,189 um2,
                               1.92%           2.61%
farthest cell from a group     169 um          189 um
spread of a group, median,     64, 353 um      42, 181 um
largest
decap_8, decap_4               41,748, 28,043  45,287, 21,956
decap area                     733,758 um2     734,529 um2
free area                      772,261 um2     764,657 um2
left out near routed Via1      7 um2           2 um2
left out in runs under 4       38,496 um2      30,126 um2
sites
left out in halos              0               0
=============================  ==============  ==============

The spare share is of each level's standard-cell area without the spares.
At the top it is 2.61%, over the 2% aimed at, because the clock trunk
buffers along the west margin stand alone and each needs a group of its
own, and a coarser grid left cells over 200 um from any group. A group's
spread is the larger side of the box around its cells: where rows are
full, or near-critical cells are kept clear, a group's cells spread up to
three search radii (240 um) from its point. That was needed for six
engine groups, whose spread is 127 to 353 um.

Nets counted as rerouted are those whose wire changed in length or number
of shapes. The router moved them to reach the new pins, the spares' tie
nets excepted. The frozen check at sign-off, which keeps the clock tree,
passed at both levels.

Groups by region, named after the unit that holds most registers within
50 um of the group ("none" where no register is that near):

============================  ======  ==============================  ======
Engine region                 groups  Top region                      groups
============================  ======  ==============================  ======
``u_decoder`` (gates)         16      ``u_regs``                      8
``u_decoder.u_alpha_buffer``  5       ``u_frames.u_scheduler``        8
``u_decoder.u_extrinsic``     4       ``u_frames.u_frame_table``      7
``u_decoder.u_control``       2       ``u_frames.u_reorder``          4
``u_even``, ``u_odd``         3       ``u_regs_host``                 3
``u_load``, ``u_drain``       2       ``u_frames.u_reassembly``       3
other decoder units           5       queue banks 0, 1, 3             4
``u_bist.u_odd_march``        1       ``u_bist``, ``u_reorder``,      4
                                      ``u_tap``, ``u_in_skid``
none                          2       ``u_bist.u_seq_march``          1
                                      none                            4
============================  ======  ==============================  ======

Three of the top's four "none" groups lie along the west margin beside
the clock trunk, and one beside engine 0's south-west corner, among
lockup latches, hold buffers and antenna diodes.

Timing before and after
-----------------------

The stage times each level on its own extraction before and after the
change (``report_slacks``, slow corner for setup):

=================  ============  ============  ============  ============
Figure             engine start  engine end    top start     top end
=================  ============  ============  ============  ============
setup slow         +0.328 ns     +0.323 ns     +0.182 ns     +0.181 ns
hold slow          +0.216 ns     +0.217 ns     +0.107 ns     +0.120 ns
hold fast          +0.052 ns     +0.051 ns     +0.054 ns     +0.054 ns
=================  ============  ============  ============  ============

The engine gives 5 ps of setup and 1 ps of fast hold. Its worst path is
the forward recursion, as before, and the loss is coupling from the
routing changes beside it. The top's start is timed with the release 1.2
engine's views. At the top, one fanout miss
(``cap_buffer_final_3_2_12516/X``) is seen in both the start and the end,
since the stage's timer counts antenna diodes as loads; sign-off leaves
them out and passed release 1.1's electrical check.

Decap and M1.b
--------------

The flow's comment said that decap cells break M1.b, and no run record
showed it. ``make decap-trial`` takes release 1.0's routed engine, replaces
all fill with ``decap_8``, ``decap_4`` and the two narrowest fill cells,
as a stock flow would after routing, and runs the kit's Metal1 rules
(M1.a, M1.b, M1.e, M1.f, M1.g, M1.i) on its GDS:

.. code-block:: text

   decap_trial: 60617 decap cells
   KLayout DRC Check Passed: No DRC violations detected in the layout.
   Counter()

So the claim did not reproduce on this engine: no Metal1 shape failed. The
same rules flag M1.b twice on the trial's bad input, one ``decap_4`` with
a Metal1 shape 0.02 um beyond its right edge beside the upper supply
finger, so the rules can see the fault that the review describes. The
finger reaches each edge of the cell (``decap_4``'s Metal1 from x = 1.79 to
1.92 um), so a routed Via1 enclosure within 0.18 um of a decap's edge would
fail. The stage therefore still keeps every decap 0.18 um clear of routed
Via1, which left out only 7 um2 at the engine and 2 um2 at the top. The
flow's comment in ``flow/route.tcl`` now says what the trial showed.

Sign-off of this build
----------------------

The engine's ``signoff run`` gave:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 80 changes
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 2490 s
   SIGNOFF PASS plaice_engine: 31 passed; not applicable: rebuilt, levels, faults

An earlier engine run, on the stage that left the flops' clock pins open,
failed ``structure`` (``80 undriven nets and pins not listed under
[[allow]] what = "undriven": spare_g00_flop_0.CLK, ...``) and
``placement`` (522 overlaps of fill with decap, from a second fill pass of
the placer, whose rows predated the decap). Both were fixed in the stage,
and no ``[[allow]]`` entry was added.

The top's run was started by hand while the engine's ran, so it did not
wait for the engine as ``make signoff`` does. It gave SIGNOFF FAIL, with
27 checks passed, ``frozen`` (clock tree kept, 7 of 7) and ``structure``
among them, and:

.. code-block:: text

   ERROR lvs          13 of 14 items passed
           error inside/plaice_engine: nothing shows that this macro is clean
   ERROR drc          2 of 3 items passed, 4726 s
           error run: klayout exited with -9: no output
   FAIL  levels       0 of 1 items passed
           fail plaice_engine: no run of its own has judged this GDS
   FAIL  record       18 of 20 items passed
           fail cell_area_um2: 5.5863e+05, recorded as 5.4444e+05 (within 1.09e+04)
           fail power_mw: 40.03, recorded as 275.3 (within 5.51)

The power check of that run noted that the engines counted only what their
Liberty states, since no engine run had ended. ``signoff run --only
power,ir,levels`` after the engine's run passed all three, with each
engine at its own 58.89 mW. The DRC's KLayout process was killed by the
kernel for lack of memory (each of its parts held 13 to 18 GB, beside the
engine's DRC). With no passed engine run, that DRC had read the four
engines' full layout (a checked GDS of 347 cells, 166 MB, against 53
cells and 121 MB once the engine's run has passed; ``runs/release_1_2.rst``,
Memory). A run of ``--only lvs,drc,levels`` at two jobs, started
after the others, passed LVS (13 of 13, the engine taken as the black box
that its own run passed); its DRC had not ended when this record was
written. The release 1.2 top's DRC was judged in the clean build of
``runs/release_1_2.rst``: 3 of 3 passed, in both runs.
``runs/signoff.csv`` now holds both levels' figures of this build, the
top's power from the second run.

Figures against release 1.1
---------------------------

=============================  ====================  ====================
Figure                         Release 1.1           Release 1.2 (this
                                                     build)
=============================  ====================  ====================
engine setup, hold             +0.3276, +0.0516 ns   +0.3226, +0.0515 ns
top setup, hold                +0.1817, +0.0540 ns   +0.1814, +0.0541 ns
flat setup, hold               +0.154, +0.054 ns     +0.154, +0.054 ns
flat insertion, skew           3.383 to 3.923 ns,    3.385 to 3.923 ns,
                               0.540 ns              0.539 ns
top clock skew, port skew      0.623, 0.609 ns       0.631, 0.617 ns
engine IR drop (VDD)           0.057%                0.116% (1.39 mV)
top IR drop (VDD)              0.872% (10.466 mV)    0.879% (10.545 mV)
power at the workload          275.3 mW              275.6 mW
engine power                   58.83 mW              58.89 mW
slew, capacitance, fanout      clean                 clean at both levels
chains                         833 to 836 flops      833 to 836 flops
BIST cycles                    10,259                10,259
hold buffers, whole block      0.83%                 0.81%
utilisation, engine            54.0%                 54.7%
``tck`` arrival, slow, fast    0.919, 0.409 ns       0.928, 0.416 ns
=============================  ====================  ====================

Setup gave 5 ps at the engine and 0.3 ps at the top, for the coupling
described above. Power rose by 0.3 mW, of which the decap's leakage is
about 0.22 mW (0.79 nW a ``decap_8`` and 0.40 nW a ``decap_4`` in the
typical Liberty, 44 uW in each engine and 45 uW at the top); the rest
comes with the spares' leakage and the rerouted nets. The top's drop rose by 79 uV with the
power. The engine's drop doubled, from 0.69 to 1.39 mV, while its
average drop fell from 0.177 to 0.148 mV: a run of ``--only ir`` on
release 1.0's engine with the same sign-off version gave 0.0572% again,
and its Metal1 model had 226,595 resistors against 559,449 now. The
solver places nodes at every connected supply pin, and each decap and
fill cell that the stage placed is connected, so the rails are cut much
finer, and the worst node moved to ``clkload90`` at (1334.16, 717.69). We
have not shown which of the two models is the closer, and both are far
under the engine's 0.7%. Utilisation counts the spare cells as standard
cells (54 +- 4% allowed). The TAP's clock arrives 9 ps later at the slow
corner and 7 ps later at the fast one, since a spare group lies beside the
TAP and the router moved its clock wires; the other clocks' arrivals moved
by 1 ps at most (``make port-arrival``). The top's sign-off clock skew and
port skew are both those of ``tck`` and rose with its arrival, by 8 ps,
against a port skew limit of 1.5 ns; the engine's clock skew stayed at
0.318 ns.

Pictures
--------

``runs/eco_1_2_engine_region.png`` and ``runs/eco_1_2_top_region.png``
show one group of each level (red) among the logic (grey) and the decap
(green). ``runs/plaice_engine_routed.png`` and
``runs/plaice_top_routed.png`` are the release 1.2 layouts.

CI (``.ci/run`` from a fresh clone with an empty ``HOME``) passed in 475 s
on commit ``0bd2d68``.

Not checked here
----------------

- This build was not a clean ``make release``; that run, with the top's
  DRC, is recorded in ``runs/release_1_2.rst``, and its results equal
  this build's byte for byte.
- The group spread above is a result, not a limit: the stage checks only
  the distance from each cell to its nearest group's centre, so a spare of
  a given type can lie farther from a cell than that.
- No metal-only change has been made with the spares yet, so their use is
  untested beyond the query of the integration page.
