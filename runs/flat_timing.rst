Flat timing across the levels
=============================

``scripts/flat_timing.tcl`` links the top's final netlist with the engine's,
reads each level's sign-off SPEF (the engine's once for each of the four
instances, with ``-path``) and times the whole block in every mode at the
slow and fast corners. It refuses to report while any driver with a load
has no parasitics. On run G8 it stopped there:

.. code-block:: text

   FAIL: 159655 drivers have no parasitics

Cause
-----

OpenSTA 3.1.0 makes a new parasitics set for each ``read_spef -corner C``
that has no ``-name``, and binds the corner to it. Each read therefore
dropped what the reads before it had given the same corner, and only the
last engine (``u_engine3``) kept its parasitics. The smallest case that
shows it is a top with one block instance: after ``read_spef -corner slow
top.spef`` and ``read_spef -corner slow -path u_blk blk.spef`` the top's
drivers are unannotated again, and with ``-name slow`` on both reads none
are. Hierarchy dividers, escaped brackets, the ``-path`` argument and the
engine's module name were all correct.

Fix
---

The Liberty files are read without a corner, every SPEF of a corner goes
into one named set (``read_spef -name CORNER``), and each corner gets a
scene (``define_scene CORNER -liberty ... -spef CORNER``). The annotation
check now runs per corner, fails on partially annotated drivers too, and
counts separately the drivers that reach no load (the clock tree's dummy
loads and the unread register-port inputs), which have no wire to extract.
A bad-input test (``bad_flat_timing_engine_net`` in ``scripts/checks.mk``)
drops the first net of the engine SPEF and is refused with "4 drivers at
slow have no parasitics", one for each engine.

Figures on run G8
-----------------

The script was run on G8's sign-off netlists and parasitics with two
threads, 217 to 255 s a mode.

=========  ===========  ==========  ===========  ==========
Mode       Setup, slow  Hold, slow  Setup, fast  Hold, fast
=========  ===========  ==========  ===========  ==========
func       -0.115 ns    +0.076 ns   +2.629 ns    +0.050 ns
shift      +2.390 ns    +0.246 ns   +3.039 ns    +0.061 ns
capture    -0.115 ns    +0.331 ns   +2.629 ns    +0.061 ns
bist       -0.115 ns    +0.076 ns   +2.629 ns    +0.050 ns
=========  ===========  ==========  ===========  ==========

The core clock reaches its 19,822 sinks, the engines' flops included, at
3.357 to 3.923 ns (limit 5.1 ns), a skew of 0.567 ns (limit 0.7 ns), and
the targets script's clock item passes on these figures. The setup miss is
the ingress port path that sign-off also failed (``in_valid`` to
``u_frames.u_scheduler.queue_en[3]_reg``), 0.09 ns worse here than at the
top alone; the port registers of run G9 remove that path (record "Port registers").
