The ECO stage's local repair
============================

The register port's ECO stage (``flow/eco_regs.tcl``) first stopped on any
miss that its edit left, which a functional ECO must repair instead. The
stage of commit ``0155728`` repairs once, locally, before it fills and
writes the views:

- every start cell and every net that the patch did not touch is set
  don't-touch, so repair may only size the new cells and buffer the
  patch's own nets;
- ``repair_design`` for slew, capacitance and fanout; setup repair by
  sizing alone (``-skip_buffering``, margin 0.05 ns) if setup is missed;
  hold repair with a margin of 0.05 ns;
- cells that repair added or resized are legalised in the windows' free
  sites with every other cell locked, their nets are routed again, and the
  parasitics are extracted again;
- the stage stops if any negative slack or any miss on the patch's nets
  remains after that round. The change list then also names the repair's
  cells and the cells that it resized.

One round only: a version with a second round stopped in ``repair_design``
with RSZ-0074 on the round-one database. With no miss, as in release 1.1,
the repair is not entered.

The test on two bad inputs
--------------------------

``make eco-regs-test`` runs the stage twice beside the build, each time
with one more constraint file from ``tests/cases`` read after the top's
own:

- ``eco_regs_hold.sdc``: 0.3 ns more hold uncertainty at the clock pins of
  five of the flops that the edit adds. The repair must mend it.
- ``eco_regs_setup.sdc``: 9 ns more setup uncertainty at the core side's
  ``ready`` flop, more than a ``core_clk`` period. No local repair can mend
  it, so the stage must stop.

It was run at commit ``0155728``'s stage (then ``63cfd28`` on a branch),
with ``THREADS_plaice_top=3``, on the base of the ECO build of
``runs/eco_1_1.rst``; each case took about 40 minutes, and the target
ended with exit status 0. Its logs were not kept when the machine was
replaced; these are the figures that the run printed:

=======================  ==========================  ==========================
Case                     Before repair               After one round
=======================  ==========================  ==========================
hold                     hold_fast -0.121 ns         hold_fast +0.039 ns; 9
                                                     ``dlygate4sd3_1`` hold
                                                     buffers added, cells_moved
                                                     0, nets_rerouted 132
setup                    setup_slow -5.426 ns        -5.422 ns after resizing
                                                     ``eco_handshake_reset``;
                                                     the stage stopped: "the
                                                     edit leaves worst slack
                                                     -5.422 ns"
=======================  ==========================  ==========================

The target printed "eco-regs-test: the hold misses were repaired, and the
setup miss stopped the stage".

No miss: the stage is unchanged
-------------------------------

The same stage on the true constraints (``build/eco_noop``, 3 threads,
1,216 s) wrote ``final.odb`` (``ffeb1304``), ``final.v`` (``086ef3b0``),
``final.def``, ``scan_chains.txt`` and ``eco_change.txt`` byte for byte
equal to those of the ECO build of ``runs/eco_1_1.rst``. The clean build of
release 1.1 (``runs/release_1_1.rst``) ran this stage at 12 threads.

Not covered
-----------

The electrical repair (``repair_design``) is not exercised by either case:
no bad input makes a slew, capacitance or fanout miss on the patch's nets.
The hold case's repaired slack (+0.039 ns) is below the 0.05 ns margin that
the repair aims at; the stage accepts any slack of zero or more.
``make eco-regs-test`` is not part of ``make ci`` (about 80 minutes).
