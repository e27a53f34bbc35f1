Run G11 of the top
==================

G11 is G10's layout with a new ECO stage. Sign-off of G10 left three
drivers over the 0.30 pF capacitance limit, on nets that cross the spine's
SRAM rows and are routed round them. G11 buffers such drivers from their
extracted loads, and it reorders the ECO so that the stage routes twice
less. RTL, synthesis and the engine's databases are those of G9 and G10
(commit ``2fd7519`` for the RTL). The flow ran from commit ``a422458``,
with 12 threads at the top.

Changes
-------

``flow/eco.tcl``, ``flow/settings/plaice_top/eco.tcl``
   Each final round first reads the slow corner's extracted parasitics
   with the wire capacitance raised by 10%, and every driver then over
   its limit gets an ``sg13g2_buf_4`` (1.2 pF limit) beside it, which
   takes the whole net. ``repair_design`` had passed these nets on its own
   estimate, which reads a net routed round an SRAM row at well under half
   of its extracted wire. The SRAM pin buffers now go in with the last
   repair round's edit instead of an edit of their own, and the top runs
   two repair rounds before them instead of three (the third changed 9
   cells on G10, and the final rounds repeat its repairs). The engine sets
   none of these, and its ECO stage, run again with the new script at 8
   threads, wrote a database byte-identical to G4's (sha256
   ``2f6a834f...``).

``Makefile``
   The top runs with 12 threads and the engine with 8. The top was started
   again from its floorplan at 12 threads: floorplan, grid, placement and
   tree came out byte-identical to G10's at 8 threads, so the stamps did
   not call for the later stages. To see whether routing also repeats, the
   route stage was run from G10's ``grt.odb`` at 12 threads in a scratch
   folder. Its ``routed.odb`` equals G10's (sha256 ``6a9b1375...``), in
   3,628 s against 3,886 s, beside the ECO run. G11 therefore took G10's
   routed database, and a clean build at these counts is expected to give
   the same.

The engine's flow was also run whole at 12 threads in a scratch build,
from synthesis to its views (52 minutes, routing 1,774 s against 2,579 s
at 8 threads). Every database, the GDS, the LEF and the three Liberty views
equal those of run G4; the finish stage's SPEF differs only in its date
line. The engine therefore runs at 12 threads as well from here on,
and ``make ci`` keeps 8 for it.

Trial on G10's final database
-----------------------------

Before the run, the final rounds alone were run on G10's ``eco.odb`` in a
scratch folder (6 threads):

.. code-block:: text

   eco: final round 1, setup 0.200 ns, hold 0.053 ns, 3 slew, capacitance and fanout misses
   eco: final round 1, 11 drivers within 10% of their capacitance limit
   eco: final round 2, setup 0.201 ns, hold 0.047 ns, 1 slew, capacitance and fanout misses
   eco: final round 2, 0 drivers within 10% of their capacitance limit
   eco: final round 3, setup 0.201 ns, hold 0.051 ns, 0 slew, capacitance and fanout misses

Results
-------

The ECO stage of G11:

.. code-block:: text

   eco: round 1, worst slack -0.026 ns, 66 slew, capacitance and fanout misses
   eco: round 2, worst slack 0.049 ns, 48 slew, capacitance and fanout misses
   eco: 751 SRAM input pins given a buffer of their own
   eco: final round 1, setup 0.168 ns, hold 0.005 ns, 4 slew, capacitance and fanout misses
   eco: final round 1, 7 drivers within 10% of their capacitance limit
   eco: final round 2, setup 0.190 ns, hold 0.053 ns, 4 slew, capacitance and fanout misses
   eco: final round 2, 3 drivers within 10% of their capacitance limit
   eco: final round 3, setup 0.182 ns, hold 0.054 ns, 2 slew, capacitance and fanout misses
   eco: final round 3, 2 drivers within 10% of their capacitance limit
   eco: final round 4, setup 0.182 ns, hold 0.054 ns, 1 slew, capacitance and fanout misses
   eco: final round 4, 0 drivers within 10% of their capacitance limit
   eco: stage took 6833 s

Rounds 2 and 3 each found new drivers near the limit. They were
``wire`` buffers (``sg13g2_buf_1``) that ``repair_design`` had placed in
the round before on long nets, by the same estimate that missed the first
ones (``wire12499/X`` 0.39 pF after round 1). With the 30% margin of the
final rounds, ``repair_design`` reworks nets that the extraction puts
under the limit, and the buffers that it adds can land over it. The loop
ended clean after three rounds.

The one miss left in the flow's own count is a fanout of 9 at
``cap_buffer_final_3_2_12516/X``: eight loads and an ``sg13g2_antennanp``
diode that antenna repair put on the net. OpenSTA counts the diode, and
sign-off leaves antenna diodes out of the fanout limit. ``repair_design``
also counted it in round 2 and split the net with a ``fanout`` buffer, so
the flop ``u_bist.g_queue[3].u_march.expect_return_reg`` now drives its
eight loads through three buffers. The flow's count should leave the
diodes out; this is listed for the next change of the ECO.

=================================  ==============  ==============
Figure                             G10             G11
=================================  ==============  ==============
setup, flow's finish report        +0.200 ns       +0.182 ns
hold, flow's finish report         +0.053 ns       +0.054 ns
hold buffers                       2.0%            2.0%
standard-cell area                 539,514 um2     539,606 um2
capacitance misses, flow's count   3               0
ECO stage                          150 min         114 min
=================================  ==============  ==============

The ECO's time of G11 includes about an hour beside the 12-thread routing
trial.

Sign-off
--------

``signoff run signoff/plaice_top.toml -j 12 --record`` on G11 (flow at
commit ``a422458``, about 50 minutes, DRC the longest at 3,179 s):

.. code-block:: text

   FAIL  electrical   37 of 38 items passed, 179 s
           fail pending/*: nothing fails under the pending row plaice_top:electrical: remove the row
   OPEN  mutants      1 of 2 items passed, 1220 s
   PASS  drc          3 of 3 items passed, 3179 s
   SIGNOFF FAIL plaice_top (not signed off): 28 passed; failed: electrical; open: mutants; not applicable: frozen, rebuilt, faults, record

Every electrical item passed, and the check failed only on the pending row
of G10's capacitance misses, which was then removed; ``signoff run --only
electrical`` on the same layout afterwards passed all 37 items
(SIGNOFF PARTIAL, as for any ``--only`` run). The mutants
are those of the RTL and bench of G10 (25 of 30). The run wrote its figures
to ``runs/signoff.csv``.

=================================  ==============  ==============
Sign-off figure                    G10             G11
=================================  ==============  ==============
setup, all modes, slow corner      +0.200 ns       +0.182 ns
hold, all modes, fast corner       +0.053 ns       +0.054 ns
capacitance misses                 3 slow, 1 typ   none
clock-pin slew at typical          105.65 ps       105.58 ps
port skew                          0.612 ns        0.612 ns
IR drop, VDD and VSS               0.871%, 0.832%  0.871%, 0.832%
power at the workload              275.3 mW        275.3 mW
cell area                          543,928 um2     544,059 um2
=================================  ==============  ==============

``make checks`` on G11's final netlists with this run's parasitics passed
all 20 items, with the simulations and the four modes of flat timing run
side by side for the first time (12 minutes, beside the run's DRC). Flat
setup is +0.154 ns (func, capture, bist), hold +0.054 ns, insertion 3.384
to 3.923 ns and skew 0.539 ns over 20,029 sinks. ``make handoff`` built
every view from G11's databases and its check passed, and ``make
port-arrival`` read the mean ``core_clk`` arrival at the port registers as
3.442 ns at the slow corner and 1.582 ns at the fast one.

Not run on G11: a clean build, and the engine's sign-off, whose layout
(run G4) and inputs have not changed since its SIGNOFF PASS at commit
``1ebf62f``.
