Clock trees of the top
======================

Sign-off of run G8 failed the clock-pin slew at the typical corner on the
TAP's tree:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 186.68 ps (at most 150), u_tap.dr_shift[2]_reg/CLK; 13 of 4311 pins over

and the flow's repair reported one ``tck`` buffer over the fanout limit of
8 (``clkbuf_4_8_0_tck``, 12 loads).

Cause
-----

``tck`` and ``host_clk`` were built by the same ``clock_tree_synthesis``
call as ``core_clk``, with the same cluster size (8) and buffer distance, so
their settings were not the cause. The tree builder read the ``tck`` sinks
as spanning 39 to 444 um in x and 85 to 1,495 um in y:

.. code-block:: text

   [INFO CTS-0023]  Original sink region: [(39347, 85255), (444437, 1494735)].
   [INFO CTS-0101]  Average sink wire length 2684.14 um

Sixty of its 61 sinks are the TAP's flops at the spine's west end. The one
at the south edge is the clock inverter of the falling-edge ``tap_tdo``
flop, which placement puts beside its pin. The H-tree over that region put
every leaf buffer in the west margin between y = 170 and 660 um, and the
leaf nets ran up to 1.2 mm to the TAP.

The trunk to the engines had a second fault: the tree stage balanced it
against the top's own tree on the platform's clock wire figures, which put
the top's sinks of G8 at 4.556 ns on average and the engines' pins at
2.48 ns, where extraction gave 3.603 and 2.13 ns. The ECO then added five
``sg13g2_buf_16`` at the root of the top's tree to correct it.

Fix
---

- Cells other than registers on the ``tck`` port (the inverter) are taken
  off it while the tree is built and go back on the port afterwards, so the
  tree spans only the TAP's flops.
- The tree builder then drove all 16 leaf buffers of ``tck`` from its root.
  A clock net left with more loads than the fanout limit gets one more
  level, a copy of its driver for each group of up to 8 loads.
- The trunk is balanced, and the tree stage repairs, on Metal4's wire
  figures. On G8's routed top they give 3.684 ns and 2.15 ns for the
  figures above, within 0.08 ns of extraction. The tree itself is still
  built on the platform's figures: built on Metal4's in a trial, it spread
  the top's sinks over 0.91 ns against 0.66 ns.

Results
-------

Run G9's tree stage:

.. code-block:: text

   cts: 1 cells off the ports tck while the tree is built
   cts: clknet_0_tck drove 16 loads, now 2 buffers
   cts: round 2, block pins at 2.058 ns plus 1.518 ns inside, top sinks at 3.664 ns, offset -0.088 ns
   clock: flat, with the blocks' trees insertion 3.481 to 3.900 ns, skew 0.418 ns

and its ECO, on extracted parasitics:

.. code-block:: text

   clock: flat, with the blocks' trees insertion 3.283 to 3.812 ns, skew 0.530 ns
   eco: blocks' registers 3.380 to 3.812 ns, top sinks 3.283 to 3.778 ns, offset +0.066 ns, 1 buffers

=====================================  =====================  =====================
Figure                                 G8                     G9
=====================================  =====================  =====================
ECO buffers to balance the trunk       5 (offset +0.492 ns)   1 (offset +0.066 ns)
Flat skew, flow, extracted             0.566 ns               0.530 ns
``tck`` leaf buffers, location         west margin, y 170 to  beside the TAP, x 160
                                       660 um                 to 216, y 691 to 741
=====================================  =====================  =====================

Sign-off of G9 passed every clock item; its only failure in the clocks
check was the pending row for the old miss:

.. code-block:: text

   slew/func/typ_1p20V_25C 105.65 ps (at most 150), u_bist.u_seq_march.element[0]_reg/CLK; 0 of 4452 pins over
   port_skew/func/slow_1p08V_125C/tck 0.61172 ns (at most 1.5), u_tap.tdo_reg/CLK at 0.3077, mean 0.9194

The worst clock-pin slew is now 105.65 ps (186.68 ps on G8), and the
TAP's flops are no longer among the worst. Flat, with both levels'
parasitics (``scripts/flat_timing.tcl``), the core clock reaches its
20,029 sinks at 3.383 to 3.923 ns, a skew of 0.539 ns (0.567 ns on G8).
