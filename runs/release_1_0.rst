Release 1.0: the clean build
============================

Release 1.0 was built by ``make release`` from a fresh clone of commit
``22f0995`` with ``build/`` empty, at the committed thread counts (12 at
both levels). The target runs both flows to GDS, ``signoff run`` and
``signoff run --release`` on each level, then writes the chain and BIST
descriptions and runs the hand-off views beside ``make checks``. Nothing
was taken from an earlier build. The whole target took 5 h 15 min.

Verdicts
--------

.. code-block:: text

   build/signoff/plaice_engine.log: SIGNOFF PASS plaice_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   build/signoff/plaice_top.log: SIGNOFF OPEN plaice_top (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults
   build/signoff/release/plaice_engine.log: SIGNOFF PASS plaice_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   build/signoff/release/plaice_top.log: SIGNOFF FAIL plaice_top (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults
   checks: 20 passed, 0 failed
   check_handoff: PASS, 0 checks failed
   handoff-check-test: PASS, a missing plaice_top_fast.lib is refused

The top's one open item is the all-modules mutant draw, as in run G11:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2614 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

At the release bars nothing may stand open, so the same item fails there,
and ``make release`` ends with an error. Every other check of the top
passes in both runs, DRC included (3,728 s in the plain run and 1,449 s
in the release run, each with 7 jobs). The lock check found no shared lock
beside the clone and was not applicable.

Reproduction
------------

Every database of the clean build equals that of the run it repeats: the
engine's run G4 and the top's run G11 (sha256, first eight digits).

=====================================  ==========  ==========
File                                   G4 or G11   release
=====================================  ==========  ==========
engine ``synth.v``                     2c47cb1b    2c47cb1b
engine ``routed.odb``                  19769fd5    19769fd5
engine ``final.odb``                   2f6a834f    2f6a834f
engine ``final.gds``                   89a1afef    89a1afef
engine ``plaice_engine.lef``           0d8f9de3    0d8f9de3
engine ``plaice_engine_slow.lib``      b014af71    b014af71
engine ``plaice_engine_fast.lib``      d9ea8212    d9ea8212
top ``synth.v``                        7c630064    7c630064
top ``placed.odb``                     7b9f4a8b    7b9f4a8b
top ``cts.odb``                        30429f5e    30429f5e
top ``routed.odb``                     6a9b1375    6a9b1375
top ``final.odb``                      53cf3864    53cf3864
top ``final.gds``                      d252789c    d252789c
top ``final.v``                        80ff4603    80ff4603
=====================================  ==========  ==========

``runs/release_1_0.sha256`` holds the full digests of these files and of
the engine's typical Liberty, as ``sha256sum`` wrote them from this build.
``make base-check`` compares a rebuilt release 1.0 with them before the
top's ECO of release 1.1 reads it.

The engine's ``final.spef`` differs from G4's only in its date line. The
ECO stage's log lines are G11's line for line. The figures of both
sign-off runs equal those in ``runs/signoff.csv`` (written from G11 and
the engine's run at ``1ebf62f``) to the digits that the file keeps.

Stage times
-----------

===============================================  ==============
Step                                             Time
===============================================  ==============
synthesis of both levels, side by side           1 min
engine, floorplan to views                       51 min (routing 1,659 s)
engine sign-off, then its release run (3 jobs)   beside the top's flow
top, floorplan to GDS                            3 h 00 min (routing 2,983 s, ECO 6,254 s)
top sign-off and release run, side by side       75 min (DRC 3,728 s)
descriptions, hand-off views and checks          10 min
===============================================  ==============

Figures
-------

================================  ===================================
Figure                            Release 1.0
================================  ===================================
engine setup, hold                +0.328 ns, +0.052 ns
top setup, hold (sign-off)        +0.182 ns, +0.054 ns
flat setup, hold (checks)         +0.154 ns, +0.054 ns
flat insertion, skew              3.384 to 3.923 ns, 0.539 ns (20,029 sinks)
IR drop, top VDD and VSS          0.871%, 0.832%
power at the workload             275.3 mW
clock-pin slew, port skew         105.58 ps, 0.612 ns
DRC, LVS, antennas                0, clean, 0 at both levels
scan chains                       24 of 833 or 834 flops, 677 lockup latches
BIST                              10,259 core cycles, a fault at the last
                                  address of each of the 18 macros caught
top mutants                       25 of 30 (26 needed), 16 of 20 control
================================  ===================================

Not run or not met
------------------

The top is not signed off: its mutant row stands in ``signoff/pending``
with the cause given on the verification page. No new test was written
for this release, so the draw and its survivors are those of G11. The
layout picture in the README is G11's, which this build repeats.
