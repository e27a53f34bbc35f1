Release 1.1: the clean build
============================

Release 1.1 was built by ``make release`` from a fresh clone of commit
``939abc3`` with ``build/`` empty, at the committed thread counts (12 at
both levels). The target rebuilds release 1.0 from its commit under
``build/base`` at 12 threads, checks every file of it against the
release 1.0 digests, links its engine, runs the register port's ECO
(``flow/eco_regs.tcl``, with its local repair) on release 1.0's routed top,
then runs ``signoff run`` and ``signoff run --release`` on each level, the
chain and BIST descriptions, the hand-off views, ``make checks`` and the
digest check's test. Nothing was taken from an earlier build. The whole
target took 2 h 07 min (14:16 to 16:22 UTC on 2026-12-22).

Verdicts
--------

.. code-block:: text

   build/signoff/plaice_engine.log: SIGNOFF PASS plaice_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   build/signoff/plaice_top.log: SIGNOFF OPEN plaice_top (not signed off): 30 passed; open: mutants; not applicable: lock, rebuilt, faults
   build/signoff/release/plaice_engine.log: SIGNOFF PASS plaice_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   build/signoff/release/plaice_top.log: SIGNOFF FAIL plaice_top (not signed off): 30 passed; failed: mutants; not applicable: lock, rebuilt, faults
   checks: 20 passed, 0 failed
   check_handoff: PASS, 0 checks failed
   handoff-check-test: PASS, a missing plaice_top_fast.lib is refused
   base-check-test: a changed synth.v is refused

The top's one open item is the all-modules mutant draw:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1408 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)

At the release bars nothing may stand open, so the same item fails there,
and ``make release`` ended with exit status 2. Every other check of the
top passes in both runs: ``frozen`` (6 of 6, the five replaced cells
excepted), DRC (1,434 s in the plain run, 661 s in the release run, 7 jobs
each), LVS, equivalence with the new synthesis, and ``record`` against the
figures that commit ``47e24ee`` wrote. The lock check found no shared lock
beside the clone and was not applicable.

Earlier attempts
----------------

Two earlier clean runs of ``make release`` did not give the release's
verdicts, and their logs did not survive:

- Commit ``42e3a41``, on the machine before this one (4 h 53 min): the
  engine passed at both bars; the top's runs failed on ``record`` as well
  as on mutants, since ``runs/signoff.csv`` still held release 1.0's
  figures (``excepted_endpoints: 2790, recorded as 2772 (within 0.02)``).
  Its DRC passed in 3,146 s. Commit ``47e24ee`` wrote the ECO layout's
  figures into the record.
- Commit ``f3fc100``, on this machine: it stopped at 13:08 with ``mv:
  cannot stat 'build/plaice_engine/grt.sha256.new'``, once release 1.0's
  top had been rebuilt, because the base's make and this checkout's
  checked the linked engine's stamps at once through one temporary file.
  In that build every file that ``runs/release_1_0.sha256`` lists matched,
  and the engine passed at both bars. Commit ``939abc3`` gives each make
  its own temporary stamp.

Reproduction
------------

``make base-check`` found every one of the 15 files that
``runs/release_1_0.sha256`` lists equal to release 1.0's, the engine's
eight before its use and all 15 before the ECO. The ECO's results equal
those of the ECO build of ``runs/eco_1_1.rst`` byte for byte (sha256,
first eight digits), so the stage's local repair, which this commit has
and that build did not, was not entered:

=====================================  ==========  ==========
File                                   ECO build   release
=====================================  ==========  ==========
top ``final.odb``                      ffeb1304    ffeb1304
top ``final.v``                        086ef3b0    086ef3b0
top ``final.gds``                      581e07a0    581e07a0
=====================================  ==========  ==========

The new top synthesis is ``667bdedd``, and the ECO stage printed the same
change as before: 22 cells added, 5 removed, 329 fill cells removed, and
``slack setup_slow 0.182 hold_slow 0.107 hold_fast 0.054 tns 0.00``.

Stage times
-----------

Read from the build's file times; the machine was otherwise idle.

=================================================  ==============
Step                                               Time
=================================================  ==============
release 1.0's engine, synthesis to views           20 min (routing ends at 15 min)
engine sign-off, then its release run (3 jobs)     beside the base top's flow, to 15:29
release 1.0's top, synthesis to GDS                68 min (routing 28 min, its own ECO 39 min)
digest check, ECO stage, GDS                       6 min (the stage 338 s)
top sign-off and release run, side by side         24 min (DRC 1,434 s)
descriptions, hand-off views and checks            8 min
=================================================  ==============

Figures
-------

From the top's sign-off (report of the plain run) and ``make checks``:

================================  ===================  ===================
Figure                            Release 1.0          Release 1.1
================================  ===================  ===================
engine setup, hold                +0.328, +0.052 ns    +0.328, +0.052 ns
top setup, hold (sign-off)        +0.18181, +0.05404   +0.18171, +0.05404
                                  ns                   ns
flat setup, hold (checks)         +0.154, +0.054 ns    +0.154, +0.054 ns
flat insertion, skew              3.384 to 3.923 ns,   3.383 to 3.923 ns,
                                  0.539 ns             0.540 ns (20,032
                                                       sinks)
clock skew, port skew             0.627, 0.612 ns      0.623, 0.609 ns
clock-pin slew                    105.58 ps            105.58 ps
IR drop, top VDD                  0.871%               0.872% (10.466 mV)
power at the workload             275.3 mW             275.3 mW
DRC, LVS, antennas                0, clean, 0          0, clean, 0
scan chains                       833 or 834 flops     833 to 836 flops
BIST                              10,259 core cycles   10,259 core cycles
timed, excepted endpoints         41,340, 2,772        41,382, 2,790
ECO                               none                 22 added, 5
                                                       removed, 0 resized,
                                                       0 moved, 137 nets
                                                       rerouted
top lines, branches               99.4%, 97.3%         99.41%, 97.36%
top mutants                       25 of 30, 16 of 20   24 of 30, 16 of 20
                                  control              control
================================  ===================  ===================

The three figures that moved against release 1.0 (setup 0.1 ps, flat
skew 1 ps, IR 12 uV) are explained in ``runs/eco_1_1.rst``.

Continuous integration
----------------------

``.ci/run`` with an empty ``HOME``, from a fresh clone of ``b90d2e6``
(this record's first commit, whose build files equal ``939abc3``'s), passed
in 485 s; from a fresh clone of ``329289f`` it had passed in 574 s.

Not run or not met
------------------

The top is not signed off: its all-modules mutant row stands in
``signoff/pending`` (24 of 30 on this RTL, 26 needed), with the cause
given on the verification page. No new test was written for this release.
``make eco-regs-test`` (``runs/eco_repair.rst``) is not part of
``make release`` and was not run in this build. The layout picture in the
README is run G11's; the ECO's region is pictured in
``runs/eco_1_1_region.png``.
