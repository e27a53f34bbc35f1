TopMetal1 width at the top
==========================

Sign-off's DRC of run G8 (the kit's KLayout deck on the GDS) failed one rule:

.. code-block:: text

   fail rule/TM1.a: 8190 of '5.22. TM1.a: Min. TopMetal1 width: 1.64 um.' at (3240.30, 1612.22) in plaice_top, ...

The markers are edge pairs of TopMetal1 signal shapes, for example

.. code-block:: text

   edge-pair: (3240.48,1611.11;3240.04,1611.11)|(3240.48,1612.69;3240.55,1612.69)
   edge-pair: (3240.55,1596.43;3240.48,1596.43)|(3240.04,1598.01;3240.48,1598.01)

that is, pieces 1.58 um tall and notches of 0.07 um where a TopMetal1 wire
meets the pad of its via, repeating every 15 um along the wires over the
spine. The router's own check passes them, since its rules for the via
pads differ from the deck's.

Fix
---

The requirements let the top route up to TopMetal1, so that layer is a
ceiling, not a duty. The top's signals and clocks now route on Metal2 to
Metal5 (``flow/settings/plaice_top/route.tcl``), and TopMetal1 and
TopMetal2 carry only the supply. G8 had put 1% of its signal wire on
TopMetal1. Global routing of G8's tree stage with the new ceiling had no
overflow and 1.7% more wire (3,107,930 um against 3,055,399 um), and
setup on the estimate went from +0.284 to +0.116 ns before repair. Run G9
routed globally with no overflow on any layer.

Results
-------

Run G9 routed with no TopMetal1 signal wire: detailed routing ended with
0 violations (``route_drc.rpt`` empty) after 2,734 s, and 0 antenna
violations after one repair pass. The deck's verdict on G9 waits for its
sign-off run, which had not been made when this record was written.
