Top on the closed engine
========================

Runs G5 to G8 took the top of the current RTL (the frozen RTL with the
reassembly fix for the stalled output) from synthesis to GDS on the views
of the signed-off engine (run G4), at 8 threads. The engine is 196 um taller
than before, so the die grew to 3,540.00 x 2,850.12 um, and the trunk's
start on the west margin moved with it.

Clock balance on extracted parasitics
-------------------------------------

The tree stage balances the engines' trunk against the top's own tree on
the placement estimate, and that estimate puts the clock about 1 ns later
than extraction does: the top's own sinks read 3.80 to 4.46 ns after the
tree, and 2.86 to 3.42 ns once the routed top was extracted. The trunk is
mostly long buffered runs, which the estimate gets closer, so the engines'
registers ended up late, as in run T11. The ECO stage now measures both
spans on the extracted database first, and put five ``sg13g2_buf_16`` at the
root of the top's own tree:

.. code-block:: text

   eco: blocks' registers 3.447 to 3.811 ns, top sinks 2.857 to 3.418 ns, offset +0.492 ns, 5 buffers
   eco: clock, 5 cells new or resized
   eco: clock, 6 nets to route again

The better fix is a clock wire model that matches the router's layers in the
tree stage, so that the trunk is balanced right the first time. It has not
been tried.

ECO rounds
----------

.. code-block:: text

   eco_before_1: slack setup_slow -0.652 hold_slow -0.239 hold_fast -0.153 tns -6.88
   eco: round 1, worst slack -0.652 ns, 82 slew, capacitance and fanout misses
   eco_before_2: slack setup_slow -0.487 hold_slow 0.046 hold_fast 0.031 tns -2.35
   eco: round 2, worst slack -0.487 ns, 82 slew, capacitance and fanout misses
   eco_before_3: slack setup_slow 0.062 hold_slow 0.076 hold_fast 0.050 tns 0.00
   eco: round 3, worst slack 0.050 ns, 75 slew, capacitance and fanout misses

The worst setup paths after the clock change ran from ``out_ready`` into the
output FIFO of the reorder unit (``fifo_count_q``, ``out_data``), whose
registers sit 0.18 ns before the mean clock arrival that the port budget
counts from. Round 1 repaired them on the global-route estimate to +0.07 ns,
which read -0.49 ns once extracted. Round 2 closed setup and hold.

The electrical misses did not move. A report on the extracted round-1
database showed three kinds:

.. code-block:: text

   u_tap.test_mode_reg/Q                   2.51   20.04  -17.54 (VIOLATED)
   u_queue3.u_macro/A_BIST_MEN             0.60    3.63   -3.04 (VIOLATED)
   u_queue0.u_macro/A_DIN[49]              0.60    1.52   -0.93 (VIOLATED)
   clkbuf_4_8_0_tck/X                        8     12     -4 (VIOLATED)

The ``test_mode`` net reaches every engine and every reset bypass across the
die from one flop. The flow's constraints hold it at 0 by case analysis,
which is the likely reason that ``repair_design`` never buffered it at any
stage (not confirmed in the tool's source). The SRAM enables and write data come through the BIST
multiplexers and the hold delay cells in front of the macros, and the
``repair_design`` of each round, which works on the global-route estimate,
did not see them over the limit. The next flow run needs the case analysis
lifted for ``repair_design`` and a buffer at each SRAM pin after the hold
repair. Neither was tried in this run.

Finished top
------------

.. code-block:: text

   clock: top sinks insertion 3.357 to 3.923 ns, skew 0.566 ns
   clock: flat, with the blocks' trees insertion 3.357 to 3.923 ns, skew 0.566 ns
   final: slack setup_slow 0.066 hold_slow 0.076 hold_fast 0.050 tns 0.00
   finish: 0 antenna violations
   finish: 804 hold buffers, 13501 um2, 2.6% of 515602 um2 of standard cells

===========================  ========================  ======================
Figure                       F8                        G8
===========================  ========================  ======================
Setup, slow (extracted)      +0.244 ns                 +0.066 ns
Hold, slow and fast          -0.016 and -0.082 ns      +0.076 and +0.050 ns
Flat clock skew              not measured              0.566 ns
Skew of the top's own sinks  1.37 ns with engine pins  0.566 ns
Hold buffers                 579 (run T11)             804, 2.6% of cell area
===========================  ========================  ======================

The flat skew here counts each engine's registers as its clock pin's
arrival plus the minimum and maximum tree delay of its Liberty view. The
project's flat timing script measures it on the final netlists with both
levels' parasitics.

Sign-off run
------------

``signoff run signoff/plaice_top.toml -j 8 --record`` on G8 (signoff 1.6d,
about 53 minutes) ended:

.. code-block:: text

   FAIL  slack        75 of 78 items passed
           fail setup/func/slow_1p08V_125C: -0.026255 ns (at least 0), in_valid to u_frames.u_scheduler.queue_en[3]_reg/D; 4 of 9345 endpoints miss
   OPEN  electrical   25 of 37 items passed
           fail slew/func/slow_1p08V_125C: 68 pins over; worst _31988_/A 20.55 ns (at most 2.507)
   FAIL  clocks       40 of 44 items passed
           fail slew/func/typ_1p20V_25C: 186.68 ps (at most 150), u_tap.dr_shift[2]_reg/CLK; 13 of 4311 pins over
   FAIL  equiv        5 of 6 items passed
           fail macros: 24 of 1744 macro inputs differ from the synthesised netlist: u_engine3/scan_in[0], ...
   FAIL  rtl          4 of 6 items passed
           fail registers: 6 of 3977 registers' next states differ from the RTL: u_frames.u_frame_table.stamp_q[1][0], ...
   FAIL  drc          3 of 4 items passed, 3188 s
           fail rule/TM1.a: 8190 of '5.22. TM1.a: Min. TopMetal1 width: 1.64 um.' at (3240.30, 1612.22) in plaice_top, ...
   PASS  ir, lvs, gatesim, levels, routing, antenna, crossings, bench, coverage and 14 more
   SIGNOFF FAIL plaice_top (not signed off): 23 passed; failed: equiv, rtl, drc, slack, clocks; open: mutants, electrical

Its setup miss is 0.09 ns worse than the flow's last extraction had it
(+0.066 ns), on the ingress port paths whose budget counts from the mean
clock arrival. The router's own check found no violation, and the
TopMetal1 slivers show only in the kit's deck. The equiv and rtl items are
the command's: ``[[inserted]]`` names only top ports, so the engines' scan
inputs that stitching rewires cannot be declared (a trial with
``u_engine*/scan_in*`` stopped with "matches no port of the final
netlist"), and the frame table's ``stamp_q`` flops carry Yosys's split
names. The pending rows for these were written after the run, which was not
repeated. The project's own checks on the same netlists: scan shift through
all 24 chains, BIST with and without a fault at the last address, and the
four-state reset check pass, as do the targets script's utilisation,
channel, hold-buffer, chain and BIST items; flat timing fails, because
159,655 drivers were left without parasitics once the four engines were
linked, and with it the targets script's clock item. Every bad-input test
of ``make checks`` was refused as expected.
