Flow and sign-off timing
========================

On run G8 the flow's last extraction (ECO round 3 and the finish report)
read setup +0.066 ns at the slow corner, while sign-off read -0.026 ns on
the same layout, on the ingress paths to
``u_frames.u_scheduler.queue_en[3]_reg``.

Cause
-----

Both timers were compared on that path with four digits, in a session of
the flow's finish stage and from sign-off's own reports:

==========================================  ========  ========  ========
Item                                        Flow      Sign-off  Gap
==========================================  ========  ========  ========
Reference pin of the port budget, arrival   3.5178    3.6102    -92.4 ps
Arrival at ``in_valid``                     7.4304    7.5228    -92.4 ps
Delay from ``in_valid`` to D                3.6354    3.6355    0.1 ps
Capture clock at CLK                        11.8527   11.8527   0
Uncertainty and setup time                  0.2610,   same      0
                                            0.4597
Slack                                       +0.0662   -0.0263   92.5 ps
==========================================  ========  ========  ========

The SPEFs of the two were the same apart from their date line, and so were
the Liberty files, derates, driving cell, load and clock propagation. The
whole gap is the reference of the port budget. The flow read the SDC right
after loading the database, before any parasitics, so ``at_mean_arrival``
measured the clock tree without wires and took ``lockup_20_264/GATE_N``
(2.626 ns, the mean then). Once the SPEF was read, that pin sat 88 ps
before the mean of 3.438 ns. Sign-off reads the SDC after its SPEF and took
a frame-table flop 0.02 ps from the mean.

Fix
---

The finish stage of both levels reads the SDC again after the SPEF, and
the SPEF once more after that, since a load set after an arrival query is
timed wrongly until the SPEF is read again. The top's tree, global-route
and ECO stages do the same on their estimate or extraction (setting
``port_reference_on_wires``). On G8's database the patched finish report
reads:

.. code-block:: text

   final: slack setup_slow -0.026 hold_slow 0.076 hold_fast 0.050 tns -0.06

with the same four paths as sign-off. About 0.2 ps is left: the flow
times both corners in one session and picks the register that fits both,
where sign-off's slow session sees only the slow corner. The engine's ECO
keeps the old order in this run, so that its signed-off database is not
changed; its finish report now reads as sign-off does.

Results
-------

On run G9 the ECO's rounds and the finish report read the SDC after
their parasitics. On G9 the flow's finish report and sign-off agree:

=======================================  ===========  ===========
Figure                                   Flow         Sign-off
=======================================  ===========  ===========
Setup, slow                              +0.182 ns    +0.18231 ns
Hold                                     +0.050 ns    +0.049805 ns
Mean core_clk arrival, slow and fast     3.437 and    3.4369 and
(``make port-arrival``)                  1.580 ns     1.5797 ns
=======================================  ===========  ===========

``signoff run signoff/plaice_top.toml -j 10 --record`` on G9 (signoff
1.6d, 66 minutes, commit ``efcaeac`` with the pending rows of the time) passed every slack item; its only slack failure was
the pending row, under which nothing failed any more.
