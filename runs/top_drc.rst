TopMetal1 width at the top
==========================

Sign-off's DRC of run G8 (the kit's KLayout deck on the GDS) failed one rule:

.. code-block:: text

   fail rule/TM1.a: 8190 of '5.22. TM1.a: Min. TopMetal1 width: 1.64 um.' at (3240.30, 1612.22) in plaice_top, ...

The markers are edge pairs of TopMetal1 signal shapes, for example

.. code-block:: text

   edge-pair: (3240.48,1611.11;3240.04,1611.11)|(3240.48,1612.69;3240.55,1612.69)
   edge-pair: (3240.55,1596.43;3240.48,1596.43)|(3240.04,1598.01;3240.48,1598.01)

that is, pieces of TopMetal1 1.58 um tall with notches of 0.07 um. The
G8 record read them as the router's TopMetal1 signal wires meeting their
vias, and the fix below was made on that reading.

Fix tried in G9
---------------

The requirements let the top route up to TopMetal1, so that layer is a
ceiling, not a duty. The top's signals and clocks now route on Metal2 to
Metal5 (``flow/settings/plaice_top/route.tcl``), and TopMetal1 and
TopMetal2 carry only the supply. G8 had put 1% of its signal wire on
TopMetal1. Global routing of G8's tree stage with the new ceiling had no
overflow and 1.7% more wire (3,107,930 um against 3,055,399 um), and
setup on the estimate went from +0.284 to +0.116 ns before repair. Run G9
routed with no overflow, no detailed-routing violation and no antenna
violation.

Result and the real cause
-------------------------

Sign-off's DRC of G9 found the same 8,190 markers, moved north by the
7.5 um that the taller die shifted the spine:

.. code-block:: text

   edge-pair: (3240.55,1618.99;3240.48,1618.99)|(3240.04,1620.57;3240.48,1620.57)

All of them lie over the two SRAM rows of the spine (x = 500 to 1,250 and
2,200 to 3,350 um, y = 1,232 to 1,619 um), on the 15 um pitch of the
Metal5 straps that cross the SRAMs' supply pins. They are the power grid's:
``add_pdn_connect -grid sram -layers {Metal5 TopMetal2}`` joins each 2 um
Metal5 strap to the TopMetal2 strap above it with a via stack, whose
TopMetal1 pad is narrower than the rule. The engines join their Metal5
straps to TopMetal1 straps instead and have no such marker. The next run of
the top needs TopMetal1 under the TopMetal2 straps where they cross the
SRAMs (short stripes in the SRAM grid, joined Metal5 to TopMetal1 to
TopMetal2), or Metal5 straps wide enough for a legal pad, checked with the
deck on the power grid stage before the whole flow. The Metal5 ceiling for
signals stays: it costs little, and nothing needs TopMetal1 for signals.

Fix in G10
----------

The via stacks of the SRAM grid now take three TopVia1 columns, so the
TopMetal1 pad of the lower via (2.94 x 1.26 um) lies inside that of the
upper one (3.86 x 1.90 um), where four columns left ears 0.07 um wide
(record of run G10). Sign-off of G10 ran the deck's 862 rules on the
whole GDS with no marker:

.. code-block:: text

   deck pass ran 862 KLayout rules; markers in .../signoff/plaice_top/drc
   gds/wires pass 0 shapes of the database are missing from the GDS

The check still failed, on the pending row of G9's markers, which found
nothing left to cover; the row has been removed. IR drop, which the
narrower stacks could have raised, read 0.871% on VDD and 0.832% on VSS,
as on G9. The deck's own density rules were not run by sign-off ("density
was not checked").
