Engine closure on the frozen RTL
================================

Runs G1 to G4 rebuilt the engine of the frozen RTL from synthesis to GDS and
views at 8 threads, with two changes against runs F1 to F4: the core is
sized for the cell growth after placement, and the ECO stage repairs slew,
capacitance and fanout as well as timing.

Run F4 ended at 61.9% utilisation against the specification's 54%, because
the floorplan had sized the core for the cells after scan replacement and
the tree, hold buffers and repair then added 25% to them. The floorplan now
multiplies the cell area by 1.22 before it applies the target. Its
electrical misses (0.675 ns slew at ``u_odd.u_macro/A_ADDR[0]``, 2.57 ns at
``output9584/A`` and 401.9 fF on one flop's output) came from nets that
the routed parasitics made longer than the estimate, after the last
``repair_design`` of the flow. The ECO stage now counts such misses on the
extracted database and runs ``repair_design`` with a 10% margin before the
timing repair. It repeats its round, at most three times, until the
extracted database has no setup, hold or electrical miss.

.. code-block:: text

   floorplan: cells 524460 um2 (639841 um2 routed), macros 327066 um2, core 1790567 um2 at 54%
   floorplan: macro row 1689.70 um, die 1700.00 x 1069.74 um, core 1690.08 x 1062.18 um, utilisation 47.4%
   eco_before_1: slack setup_slow 0.329 hold_slow 0.073 hold_fast 0.001 tns 0.00
   eco: round 1, worst slack 0.001 ns, 2 slew, capacitance and fanout misses
   [INFO RSZ-0035] Found 2 fanout violations.
   [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
   [INFO RSZ-0032] Inserted 11 hold buffers.
   eco_before_2: slack setup_slow 0.328 hold_slow 0.216 hold_fast 0.052 tns 0.00
   eco: round 2, worst slack 0.052 ns, 0 slew, capacitance and fanout misses

The first attempt at the count used ``sta::max_fanout_violation_count``,
which crashed OpenROAD with signal 11 in ``CheckFanouts::check``. The
stage now counts the ``(VIOLATED)`` lines of ``report_check_types``.

==========================  ===========  ===========
Figure                      F4           G4
==========================  ===========  ===========
Die (um)                    1,700 x 873  1,700 x 1,070
Utilisation, routed         61.9%        54.0%
Setup, slow (extracted)     +0.119 ns    +0.328 ns
Hold, fast (extracted)      +0.052 ns    +0.052 ns
Clock skew                  0.386 ns     0.337 ns
Hold buffers                not recorded 0.6%
Electrical misses           3 pins       0
==========================  ===========  ===========

Placement read 50.5% utilisation, within the floorplan check's 54 +- 4%,
and the routed engine 54.0%. Detailed routing ended with no violation, and
the ECO round routed 26 nets again without one.

``signoff run signoff/plaice_engine.toml --record`` on G4 (signoff 1.6d, 43
minutes at six jobs) passed, and wrote ``runs/signoff.csv``. The bench it ran
is that of commit ``8c6b16a``, before the ``errors`` run gained the full-table
case. The run before it, on the same layout, failed only the pending row of
the electrical misses that G4 had removed, and the record.

.. code-block:: text

   PASS  electrical   37 of 37 items passed
   PASS  slack        72 of 72 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 2559 s
   SIGNOFF PASS plaice_engine: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   figures: setup_slack_ns=0.32765 hold_slack_ns=0.051639 power_mw=58.832 ir_drop_pct=0.0572
            clock_latency_ns=1.697 clock_skew_ns=0.318 utilisation_pct=54.05 mutants_percent=86.7

Sign-off repeated
-----------------

The flow changes for the top's run G9 touched scripts that the engine's
stages also run, so its place, tree, global-route, ECO and finish stages ran
again at 8 threads. Every change is gated by a setting of the top, and each
database came out byte for byte as in G4 (sha256 of ``placed.odb``,
``cts.odb``, ``grt.odb``, ``routed.odb``, ``eco.odb`` and ``final.odb``
compared), as did the LEF and the three Liberty views. The GDS changed,
because it is now written without timestamps, and the bench gained the
directed tests of commit ``970fa76``, so the sign-off was run again on
commit ``22a3987`` (``signoff run signoff/plaice_engine.toml -j 4
--record``, 52 minutes):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3098 s
   SIGNOFF PASS plaice_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures in ``runs/signoff.csv`` moved only where the bench did: power
58.829 mW, and the workload's window by about 44 ns.
