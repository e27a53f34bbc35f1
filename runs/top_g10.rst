Run G10 of the top
==================

G10 is G9's layout flow with the fixes for the misses that G9's sign-off
left: the power grid's via stacks over the SRAMs, a wider capacitance
margin in the ECO's final rounds, and abstracts clipped to the outline on
every edge. RTL, synthesis and the engine's databases are those of G9
(commit ``2fd7519`` for the RTL). The flow ran at 8 threads from commit
``b4c5e53``.

Changes
-------

``flow/pdn_top.tcl``
   The SRAM grid's Metal5-to-TopMetal2 stacks take three TopVia1 columns
   (``m5_sram_via_columns``). With four, the TopMetal1 pad of the lower
   via was 4.00 x 1.26 um and that of the upper one 3.86 x 1.90 um, so
   their union had ears 0.07 um wide, which the deck reads as TopMetal1
   under 1.64 um (8,190 TM1.a markers on G8 and G9). With three the lower
   pad is 2.94 x 1.26 um and lies inside the upper one. The pdn stage
   of G10 shows 1,365 such stacks, ``via5_6_4000_2000_1_3`` under
   ``via6_7_4000_2000_1_2``.

``flow/eco.tcl``, ``flow/settings/plaice_top/route.tcl``
   The final rounds repair capacitance with a margin of 30%
   (``eco_final_cap_margin``) in place of 10%. The engine runs no final
   rounds. Its ECO stage was run again with the new script in a scratch
   folder at 8 threads and wrote a database byte-identical to the one in
   the build (sha256 ``2f6a834f...``), so the engine's layout stands.

``flow/abstract.tcl``
   Obstructions are clipped to the outline on every edge, and each edge
   that has pins of a layer keeps a window of 0.5 um beside every pin. The
   top's hand-off LEF had its west and east pins and its north supply taps
   under obstructions that reached 0.5 um past the outline. The engine's
   LEF changed only at the stubs of its TopMetal1 supply straps.

A false start
-------------

The first start of G10 placed the top with a flow-mode SDC that had lost
the bound on ``scan_en`` into the ``host_clk`` flops. G9's sign-off fix had
dropped it together with the sign-off modes' ``scan_in`` bound, which
matched nothing after the chains were reordered. Placement then read:

.. code-block:: text

   -9.87    18.20    0      6        scan_en          u_regs_host.reg_rdata[22]_reg/SCE
   worst slack max -9.87
   tns max -618.63

The run was stopped in its tree stage. With the bound back (commit
``b4c5e53``), the same placement read +1.21 ns, as G9's did, and the flow
was started again from the floorplan.

Results
-------

Placement, tree and global route came out as in G9 to the picosecond
(+1.21, +0.955 and +0.398 ns of setup), since nothing that they read had
changed apart from the grid's vias and the engine's TopMetal1 stubs. The
ECO's final rounds ended with setup +0.200 ns and hold +0.053 ns (G9:
+0.182 and +0.050), and with three capacitance misses where G9 had five
(see the record on slew, capacitance and fanout).

=================================  ==============  ==============
Figure                             G9              G10
=================================  ==============  ==============
setup, flow's finish report        +0.182 ns       +0.200 ns
hold, flow's finish report         +0.050 ns       +0.053 ns
hold buffers                       2.0%            2.0%
capacitance misses at sign-off     4 slow, 1 typ   3 slow, 1 typ
ECO stage                          152 min         150 min
=================================  ==============  ==============

The sign-off of G10 and its DRC are recorded with the other classes, in
the records of TopMetal1 width, of slew, capacitance and fanout, and in
``runs/signoff.csv``.

Sign-off
--------

``signoff run signoff/plaice_top.toml -j 10`` on G10 (commit ``1ebf62f``,
about 51 minutes, DRC the longest at 3,052 s):

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3052 s
           fail pending/*: nothing fails under the pending row plaice_top:drc: remove the row
   FAIL  record       18 of 20 items passed, 0 s
           fail exceptions: 24, recorded as 25 (within 0.02)
           fail max_delays_ns: 8.695, recorded as 48.695 (within 0.974)
   OPEN  electrical   29 of 37 items passed
   OPEN  mutants      1 of 2 items passed
   SIGNOFF FAIL plaice_top (not signed off): 27 passed; failed: drc, record; open: mutants, electrical

Both failures are of the project's records: the DRC row of G9's markers,
now removed, and ``runs/signoff.csv``, which held G9's figures from before
the SDC lost its unmatched ``scan_in`` bound. The run was made without
``--record``, so its figures were copied into ``runs/signoff.csv`` from its
``report.json``; the whole run was not repeated. Setup +0.200 ns and hold
+0.053 ns in every mode, clock-pin slew 105.65 ps, port skew 0.612 ns, IR
0.871% and 0.832% at 275.3 mW. ``make checks`` on G10's netlists passed all
20 items (flat setup +0.172 ns, hold +0.053 ns, skew 0.539 ns), and
``make handoff`` built and checked every view.
