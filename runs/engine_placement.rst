Engine placement
================

Each run below is the engine through placement: timing-driven global
placement, scan stitching, ``repair_design``, legalisation and, from the
third run on, ``repair_timing -setup`` on the legal placement. Timing is at
the slow corner (1.08 V, 125 C) with the flow mode of
``constraints/plaice_engine.sdc`` (5% derates, 3% setup uncertainty), ideal
clocks and wire parasitics estimated from placement. The RTL changed between
the runs, as its authors worked on it.

===  ======  ======  ============  ========  ========  =========  ===========  =====
Run  RTL     WINDOW  Setup repair  WNS (ns)  TNS (ns)  Hold (ns)  Area (um2)   Util
===  ======  ======  ============  ========  ========  =========  ===========  =====
P1   first   16      no            -0.41     -7.21     -0.32      901,886      59%
P2   second  16      no            -0.09     -0.09     -0.64      893,242      58%
P3   second  16      yes           +0.15     0.00      -0.64      893,245      58%
P4   third   12      yes           +0.16     0.00      -0.66      841,437      58%
===  ======  ======  ============  ========  ========  =========  ===========  =====

Area is that of all instances, the three macros (327,066 um2) included, and
utilisation is over the core. ``runs.csv`` gives the standard cells alone.
Its overflow and DRC columns stay empty until a run reaches global and
detailed routing. Hold is with ideal clocks and is repaired
after the clock tree.

P1: fanout of a select register
-------------------------------

The worst path of P1 ran from the window slot select to the extrinsic
maximum, 35 cells and 8.36 ns:

.. code-block:: text

   0.59  0.59 ^ u_decoder.u_control.slot_5[3]_reg/Q (sg13g2_sdfrbpq_1)
   0.79  1.38 ^ fanout15881/X (sg13g2_buf_1)
   0.73  2.11 ^ place15301/X (sg13g2_buf_2)
   0.66  2.76 ^ place15300/X (sg13g2_buf_1)
   0.73  3.49 ^ place15296/X (sg13g2_buf_1)
   ...
         8.36 ^ u_decoder.u_extrinsic.pair_max[7]_reg/D (sg13g2_sdfrbpq_1)
        -0.41   slack (VIOLATED)

Nearly 3 ns went into a tree of small buffers that ``repair_design`` had
built for the kit's fanout limit of 8. That step fixes slew, capacitance and
fanout, not delay. With the second RTL this path was no longer among the
worst, and P2 lost only 0.09 ns, on the LLR address (43 cells). P3 then ran ``repair_timing -setup`` after
legalisation on the same database as P2, which sized the trees up and
closed the last 0.24 ns for 3 um2 of area. The setup repair stays in the
placement stage.

Worst paths of P4
-----------------

These are the paths that the RTL authors should look at. Gates are the
cells between the two registers, without the buffers that placement added
(``place_worst_paths.txt`` of the placement stage lists 40 of them).

=============================================  =====================================  =====  =======  ======
Start                                          End                                    Gates  Arrival  Slack
=============================================  =====================================  =====  =======  ======
``u_decoder.size_index[1]_reg``                ``u_decoder.llr_addr[8]_reg``          37     7.90     +0.16
``u_decoder.backward_state[12]_reg``           ``u_decoder.backward_state[37]_reg``   28     7.81     +0.20
``u_decoder.forward_copy[44]_reg``             ``u_decoder.forward_copy[75]_reg``     28     7.85     +0.21
=============================================  =====================================  =====  =======  ======

The first is the LLR buffer's address, computed from the size index through
the interleaver's parameters in one cycle. The other two are the backward
and forward recursions, whose add-compare-select loop takes about 7.8 ns
here against the 6.5 ns of the budget. With 0.16 ns to spare before the
clock tree and routing, these paths leave no margin.

Timing-driven global placement ran on this kit with the scan flops in place,
because they are swapped before the grid and stitched only after global
placement, so it stays on.

Not run: clock tree, routing, and any check at the fast corner.
