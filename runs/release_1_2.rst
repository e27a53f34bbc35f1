Release 1.2: the clean build
============================

Release 1.2 was built by ``make release`` from a fresh clone of commit
``d6a0e70`` with ``build/`` empty (a link to a new folder under
``/var/cache``), at the committed thread counts (12 at both levels). The
target rebuilds release 1.0 from its commit under ``build/base``, checks
its files against the release 1.0 digests, links its engine, adds the
engine's spare cells and decap (``flow/eco_spares.tcl``) in
``build/release_1_2`` and writes that engine's views one corner a session,
rebuilds release 1.1's top (the register port's ECO on release 1.0's
routed top), checks it against ``runs/release_1_1.sha256``, adds the top's
spare cells and decap, then runs ``signoff run`` and ``signoff run
--release`` on each level, the chain and BIST descriptions, the hand-off
views, ``make checks`` and the two digest checks' tests. Nothing was taken
from an earlier build. The whole target took 2 h 59 min (00:34 to 03:33 UTC on
2026-12-23).

Verdicts
--------

.. code-block:: text

   build/signoff/plaice_engine.log: SIGNOFF PASS plaice_engine: 30 passed; not applicable: lock, rebuilt, levels, faults
   build/signoff/plaice_top.log: SIGNOFF OPEN plaice_top (not signed off): 30 passed; open: mutants; not applicable: lock, rebuilt, faults
   build/signoff/release/plaice_engine.log: SIGNOFF PASS plaice_engine: 30 passed; not applicable: lock, rebuilt, levels, faults
   build/signoff/release/plaice_top.log: SIGNOFF FAIL plaice_top (not signed off): 30 passed; failed: mutants; not applicable: lock, rebuilt, faults
   checks: 24 passed, 0 failed
   check_handoff: PASS, 0 checks failed
   handoff-check-test: PASS, a missing plaice_top_fast.lib is refused
   base-check-test: a changed synth.v is refused
   release-1-1-check-test: a changed final.v is refused

The top's one open item is the all-modules mutant draw, 24 of 30 as in
release 1.1, on the same RTL and bench:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2382 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)

At the release bars nothing may stand open, so the same item fails there,
and ``make release`` ended with exit status 2. Every other check passes
in both runs of both levels. At the engine: ``frozen`` (7 of 7 against
release 1.0's engine, the 80 spare flops excepted), ``structure``, DRC
(3 of 3, ended at 2,432 s of the run), LVS (11 of 11), ``mutants`` and ``record``. At the top:
``frozen`` (7 of 7 against release 1.1's top, the 92 spare flops
excepted), ``structure``, DRC (3 of 3, ended at 1,764 s of the run),
LVS (13 of 13, each engine taken as the block that its own run passed),
``levels``, timing in all four modes, IR, equivalence, gate-level
simulation and ``record`` against the figures of ``runs/signoff.csv``. The
lock check found no shared lock beside the clone and was not applicable.

Reproduction
------------

``make base-check`` found all 15 files of ``runs/release_1_0.sha256``
equal, and ``make release-1-1-check`` all four files of
``runs/release_1_1.sha256``. Every result of the release 1.2 stages equals
that of the build of ``runs/eco_1_2.rst`` byte for byte (sha256, first
eight digits):

=====================================  ==========  ==========
File                                   ECO build   release
=====================================  ==========  ==========
engine ``final.odb``                   b52e2c5e    b52e2c5e
engine ``final.v``                     835c8c12    835c8c12
engine ``final.gds``                   af24cd08    af24cd08
engine ``plaice_engine.lef``           0d8f9de3    0d8f9de3
engine ``plaice_engine_slow.lib``      494ce6fd    494ce6fd
engine ``plaice_engine_typ.lib``       9260fe90    9260fe90
engine ``plaice_engine_fast.lib``      a608c3ea    a608c3ea
top ``final.odb``                      9380f6ec    9380f6ec
top ``final.v``                        a7f6231a    a7f6231a
top ``final.gds``                      4bcbef02    4bcbef02
=====================================  ==========  ==========

The full digests of these ten files are in ``runs/release_1_2.sha256``,
written by ``sha256sum`` in ``build/`` after this build, for a later
release to start from; nothing checks them yet.

The stages printed the figures of ``runs/eco_1_2.rst`` again: at the
engine 840 cells added, none removed or moved, 298 nets rerouted, 40
groups, reach 169 um, 69,791 decap cells (733,758 um2), one diode; at the
top 966 cells added, none removed or moved, 248 nets rerouted, 46 groups,
reach 189 um, 67,243 decap cells (734,529 um2), no diode.

Stage times
-----------

Read from the build's file times. Besides the build, the machine ran only
a memory sampler and short reads of finished reports.

=================================================  ==============
Step                                               Time
=================================================  ==============
release 1.0's engine, synthesis to views           21 min (00:34 to 00:55)
engine spare cells and decap, GDS, views           11 min (the stage 10 min)
engine sign-off (3 jobs), then its release run     49 and 33 min, beside the
                                                   top's flow (01:06 to 02:27)
release 1.0's top, synthesis to GDS                82 min (routing to 01:37,
                                                   its own ECO to 02:16)
digest checks, register port's ECO, GDS            4 min
top spare cells and decap, GDS                     7 min (to 02:28)
top sign-off, 4 jobs                               40 min (to 03:08; DRC 24 min)
top release run, 7 jobs                            19 min (to 03:27; DRC 569 s)
descriptions, hand-off views and checks            7 min
=================================================  ==============

Memory
------

A sampler outside the build read the machine's memory every 20 s. The
most in use at once was 17.5 GB, during the top's flow beside the
engine's sign-off; the largest KLayout process, 3.6 GB, was a part of
the engine's DRC, and no sample of a part of the top's DRC was over
3.3 GB. A 48 GB
swap file had been added to the machine for this run, as a guard; none of
it was used.

The 13 to 18 GB a part that ``runs/eco_1_2.rst`` reports came from the
top's first run of that build, which started before the engine's run had
ended. With no passed engine run, sign-off streams the four engines' full
layout into the top's DRC (347 cells in its checked GDS, 166 MB); once the
engine's run has passed, it takes the engine as a judged block (53 cells,
121 MB). ``make release`` starts the top's runs only after both of the
engine's, so that case does not arise there; its order of the top's two
runs, one after the other at 4 and 7 jobs, was set for the larger figure
and is kept, since it is what this build ran.

Figures
-------

From both levels' sign-off (reports of the plain runs) and ``make checks``,
against release 1.1's clean build (``runs/release_1_1.rst``):

================================  ===================  ===================
Figure                            Release 1.1          Release 1.2
================================  ===================  ===================
engine setup, hold                +0.3276, +0.0516 ns  +0.3226, +0.0515 ns
top setup, hold (sign-off)        +0.18171, +0.05404   +0.18139, +0.05410
                                  ns                   ns
flat setup, hold (checks)         +0.154, +0.054 ns    +0.154, +0.054 ns
flat insertion, skew              3.383 to 3.923 ns,   3.385 to 3.923 ns,
                                  0.540 ns             0.539 ns (20,032
                                                       sinks)
engine clock skew, port skew      0.318 ns, not        0.318, 0.184 ns
                                  recorded
top clock skew, port skew         0.623, 0.609 ns      0.631, 0.617 ns
IR drop, engine VDD               0.057%               0.116% (1.39 mV)
IR drop, top VDD                  0.872% (10.466 mV)   0.879% (10.545 mV)
power at the workload             275.3 mW             275.6 mW
DRC, LVS, antennas                0, clean, 0          0, clean, 0 at both
                                                       levels
scan chains                       833 to 836 flops     833 to 836 flops
BIST                              10,259 core cycles   10,259 core cycles
timed, excepted endpoints (top)   41,382, 2,790        41,382, 2,790
cells added (engine, top)         none, 22             840, 966 spare cells
top mutants                       24 of 30, 16 of 20   24 of 30, 16 of 20
                                  control              control
================================  ===================  ===================

The engine's setup, power, IR and ``tck`` figures moved as
``runs/eco_1_2.rst`` explains. The top's clock skew and port skew both
rose by 8 ps; both are those of ``tck`` (``u_tap.tdo_reg`` against the
TAP's mean arrival, 0.928 ns against 0.919), whose arrival moved by the
same 9 ps for the reason given there (a spare group beside the TAP, and
its clock wires rerouted), within the port skew limit of 1.5 ns. The
engine's 0.318 ns of release 1.1 is the figure of its sign-off in
``runs/engine_closure.rst``; its port skew was not recorded then.

Continuous integration
----------------------

``.ci/run`` with an empty ``HOME``, from a fresh clone of ``f013240``
(this record's first commit, whose build files equal ``d6a0e70``'s),
passed in 486 s.

Not run or not met
------------------

The top is not signed off: its all-modules mutant row stands in
``signoff/pending`` (24 of 30 on this RTL, 26 needed), with the cause
given on the verification page. No new test was written for this
release. ``make eco-regs-test`` and ``make decap-trial`` are not part of
``make release`` and were not run in this build. No metal-only change has
been made with the spares. Release 1.0's commit was rebuilt inside this
build and release 1.1's top was rebuilt by this commit's stages, both
matching their digests; checkouts of the tags ``v1.0`` and ``v1.1``
themselves were not built again for this record.
