Antenna cells at the SRAM inputs (runs B9 and P8)
=================================================

Sign-off's antenna check and the flow's ``check_antennas`` passed on both
levels of run P7, yet the GDS of its engine breaks the kit's antenna rule
on one net. Both read the routed database, where an SRAM is only its LEF.
The stricter copy of the kit's deck (verification page, Antennas in the
GDS) reads the GDS with the macros' own layout and counts a driver or
diode only on the layers whose metal joins it. We ran it on the engine of
commit ``c775cd8``, rebuilt in a scratch checkout from run B9's clock-tree
database (run B8s; the stages up to the clock tree are the same at both
commits):

.. code-block:: text

   antennas: 2 gates at or over the ratio of 200, 2 over 220, 0 items of other rules
     over 252.8 on Metal4, first over 200 on Metal4, gate (1509.78,899.74;...) in plaice_engine
     over 252.8 on Metal4, first over 200 on Metal4, gate (1509.78,897.715;...) in plaice_engine

The two polygons are the 0.20 um2 gate of one address input of the odd
extrinsic bank (``u_odd.u_macro``, pins at x = 1,508.7 to 1,512.3 um). The
deck's own figures for the net give the cause:

=========  =====================
Layer      ratio on the layer
=========  =====================
Metal1     0.9
Metal2     96.0
Metal3     14.6
Metal4     141.2
Metal5     0 (driver joined)
=========  =====================

The driver joins the net only through Metal5, so below Metal5 the gate
sees every lower wire of the net alone. Metal2 is mostly the macro's own
wiring: its LEF gives this macro's address inputs up to 85 times their gate
area of it (42% of the limit, 82 for ``A_ADDR[7]``), and the router's Metal4
took the sum to 252.8.

Fix
---

Every SRAM input pin now gets an ``sg13g2_antennanp`` on its net beside
it, joined at the pin's own end of the net, so it protects the gate on
every layer (``flow/sram_antennas.tcl``). The global-route stage places
them after its repairs. The ECO's hold repair can put a delay cell in
front of an SRAM pin, which leaves the cell on the net behind, so the ECO
gives a new cell to every pin whose net has none within 150 um: in the
engine in an edit of its own after the repair rounds, at the top in the
SRAM pin edit and in each final round.

Engine, run B9
--------------

The global-route stage gave 545 SRAM input pins a cell (the rest share one
with a pin of the same net within 40 um). Detailed placement put most of
them 40 to 70 um from their pins and the farthest about 110 um, below the
macros' halo. A first ECO with a reach of 40 um would have given 538 pins
a second cell, so it was stopped and the ECO's reach set to 150 um; the
ECO then gave 3 pins a new cell. Route and ECO ended with no router or
antenna violation.

=============================  ===============  ===============
Engine                         B8 (P7's)        B9
=============================  ===============  ===============
strict antenna deck            one input at     no gate at 200
                               252.8 (as B8s)   or over
setup, slow                    +0.390 ns        +0.409 ns
hold                           +0.053 ns        +0.050 ns
power at the workload          51.25 mW         51.28 mW
static IR drop                 0.076%           0.075%
cell area                      622,210 um2      625,280 um2
sign-off                       SIGNOFF PASS     SIGNOFF PASS
=============================  ===============  ===============

Top, run P8
-----------

The top's global route gave 1,154 SRAM input pins a cell, with no
overflow, and detailed routing ended with no violation in 1,998 s (P7:
1,074 s) and 17 antenna nets left to the ECO. The legalisation after the
repairs and the new cells moved 1,626 cells, 20 of them more than 20 um,
the farthest being buffers of the engines' clock trunk
(``trunk_core_clk_54``, 45 um). On extraction the ECO read the top's own
sinks at 4.804 to 5.091 ns, where P6 had 4.584 to 4.853 ns, so its tree
balance put 13 buffers in front of the engines (P6: 11).

A scratch global route of P8's clock-tree database legalised the repairs
first and then the new cells alone, with every other cell locked. The
trunk buffers moved all the same (``trunk_core_clk_54`` 41.6 um), so those
moves come from the legalisation of the repairs, not from the antenna
cells, whose own legalisation moved them at most 54.2 um. The flow keeps its one
legalisation, and the cause of the later sinks is not found. The SRAM pin
edit buffered 751 pins and gave each buffer's output
net a new antenna cell, so the cells of global routing now sit on the
buffers' long input nets, beside the buffers' gates.

The ECO then stopped in its first final round, and P8 has no layout:

.. code-block:: text

   eco_before_1: slack setup_slow -1.956 hold_slow -0.726 hold_fast -0.371 tns -20.04
   eco: 751 SRAM input pins given a buffer of their own
   antennas: 751 SRAM input pins given an antenna cell
   eco_final_before_1: slack setup_slow -1.121 hold_slow 0.126 hold_fast -0.060 tns -1.12
   eco: final round 1, 9 clock pins over 0.180 ns of slew at the slow corner, worst u_tap.run_reg/CLK 0.381 ns
   eco: _31618_ sg13g2_inv_1 to sg13g2_inv_8, clock pin slew 0.381 to 0.140 ns on 7 pins
   [WARNING ODB-1202] InsertBufferBeforeLoads: Target net 'spare_g21_low0' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net spare_g21_low0

The clock-pin slew repair counted the clock pins of ``spare_g21_flop_0``
and ``_1``, which are tied low, and read 0.228 ns there at the slow
corner. Their tie net spans about 440 um from ``spare_g21_tielow_0`` to
the flops, as placement leaves it in P7 too, where the final rounds did not
find these pins over 0.18 ns. A tie net
is ``dont_touch``, so the buffer that the repair put in front of them
stopped the stage. Such pins carry no clock, and sign-off leaves them out,
so ``flow/clock_pin_slew.tcl`` now leaves out every clock pin on a tie
cell's net (commit ``883f295``). On P8's round-1 database with the final
round's extraction the old procedure lists 9 pins (the 7 falling-edge TAP
flops and the two spare flops) and the new one the 7 TAP flops. The
worst setup path of that round, -1.121 ns, ran from
``u_bist.engine_start_reg`` to ``u_engine2/bist_start`` through two
``sg13g2_buf_1`` at 1.8 to 1.9 ns of slew, which the final rounds'
electrical repair is meant to mend; the stage stopped before it.

What was not run
----------------

- The top was not rebuilt after the fix. Its ECO, finish, GDS, sign-off
  and ``make checks`` remain to be run from P8's routed database (``make
  top`` redoes the ECO onwards, and the engine's ECO and finish too, since
  they read the changed script).
- The strict deck has not judged any top GDS. P7's top holds P7's engine
  four times; the deck ran on its rebuild B8s, not on P7's own files.
- The engine's ``make checks`` parts other than the antenna deck, its
  hand-off views and its power breakdown were not run on B9. B9's sign-off
  ran with ``--record``, so ``runs/signoff.csv`` holds its figures.
- ``make checks-selftest`` was not run, since its other bad inputs need a
  top layout. The antenna check's bad input was run by the same command
  line (refused at 303.8 on Metal4), and the check also failed on the
  rebuilt engine of ``c775cd8`` above.
- The first run of the check on B9 ran the whole deck and then failed
  because KLayout took the relative report path from the GDS's folder; the
  check now passes absolute paths (commit ``4ced2eb``).
