Slew on the test_mode net and the SRAM pins
===========================================

Sign-off of run G8 left 68 slew misses at the slow corner in every mode:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 68 pins over; worst _31988_/A 20.55 ns (at most 2.507)

   u_tap.test_mode_reg/Q                   2.51   20.04  -17.54 (VIOLATED)
   u_queue3.u_macro/A_BIST_MEN             0.60    3.63   -3.04 (VIOLATED)
   u_queue0.u_macro/A_DIN[49]              0.60    1.52   -0.93 (VIOLATED)

Cause
-----

``test_mode`` runs from one TAP flop to every engine and to every reset
bypass across the die. The flow's constraints hold it constant by case
analysis, as sign-off's modes do, so no ``repair_design`` ever saw a slew
on it. The SRAM pins are reached through the BIST multiplexers and the
hold delay cells, and the last ECO round's hold repair added delay cells
after its own ``repair_design``, with no check after it.

Fix
---

- ``test_mode`` gets a tree of its own in the place stage
  (``flow/static_tree.tcl``): a buffer beside the TAP flop and beside each
  engine pin, the loads split at the median of the longer side until a
  group holds at most 8 within 400 um, and repeaters at most 600 um apart.
  On G9 that is 24 loads behind 66 ``sg13g2_buf_4``.
- After the ECO's last hold repair, every switching input pin of the top's
  SRAMs gets an ``sg13g2_buf_2`` beside it (``flow/sram_pins.tcl``), behind
  the multiplexers and delay cells. A trial on G8's ECO database gave 751
  pins a buffer and rerouted 1,199 nets.
- The ECO then runs rounds that start from fresh parasitics and repair
  slew, capacitance and fanout once more after hold, until a check passes.

Results
-------

Run G9's ECO, counting slew, capacitance and fanout misses on its
extraction at the slow and fast corners:

.. code-block:: text

   eco: round 1, worst slack -0.026 ns, 66 slew, capacitance and fanout misses
   eco: round 2, worst slack 0.049 ns, 48 slew, capacitance and fanout misses
   eco: round 3, worst slack 0.042 ns, 39 slew, capacitance and fanout misses
   eco: 751 SRAM input pins given a buffer of their own
   eco: final round 1, setup 0.183 ns, hold -0.001 ns, 5 slew, capacitance and fanout misses
   eco: final round 2, setup 0.183 ns, hold 0.050 ns, 5 slew, capacitance and fanout misses

The 39 misses before the pin buffers were nearly all ``A_DIN`` pins of the
queue banks (34), and the ``test_mode`` net had none. The five left are
capacitance, 0.01 to 0.04 pF over the 0.30 pF limit, on long nets that
repair had already buffered:

.. code-block:: text

   hold11885/X                             0.30    0.34   -0.04 (VIOLATED)
   wire12488/X                             0.30    0.33   -0.03 (VIOLATED)
   fanout11680/X                           0.30    0.31   -0.01 (VIOLATED)
   u_bist.g_queue[3].u_march.expect_return_reg/Q    0.30    0.31   -0.01 (VIOLATED)
   wire12485/X                             0.30    0.31   -0.01 (VIOLATED)

``repair_design`` works on its own estimate of the routed nets, which puts
these under the limit with the 10% margin that the ECO gives it, while the
extraction does not; the final rounds changed one cell for them. The next
run needs a larger capacitance margin in the final rounds, or a repair that
reads the extracted loads. G8 ended with 68 slew misses at sign-off.

Sign-off of G9 agrees: slew and fanout pass in every mode and corner, and
capacitance fails at four pins at the slow corner and one at typical:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 4 pins over; worst hold11885/X 337.4 fF (at most 300), wire12496/X 323.4 fF (at most 300)
   fail capacitance/func/typ_1p20V_25C: 1 pins over; worst hold11885/X 302 fF (at most 300)

Run G10: a wider capacitance margin in the final rounds
-------------------------------------------------------

G10 repeated G9 with a capacitance margin of 30% in the final rounds
(``eco_final_cap_margin``). The ECO's own check on extracted parasitics
still found five misses after each round:

.. code-block:: text

   eco: final round 1, setup 0.183 ns, hold -0.001 ns, 5 slew, capacitance and fanout misses
   eco: final round 2, setup 0.210 ns, hold 0.050 ns, 5 slew, capacitance and fanout misses

Round 1 changed 23 cells, and the misses moved rather than went away. Read
on the database after round 1 with round 2's parasitics:

.. code-block:: text

   max_cap12502/X                            8     13     -5 (VIOLATED)    (fanout)
   wire12501/X                             0.30    0.36   -0.06 (VIOLATED)
   hold11885/X                             0.30    0.34   -0.04 (VIOLATED)
   wire12490/X                             0.30    0.32   -0.02 (VIOLATED)
   u_bist.g_queue[3].u_march.expect_return_reg/Q    0.30    0.31   -0.01 (VIOLATED)

The margin was the wrong lever. For ``hold11885/X`` the placement estimate
gives 0.127 pF of wire and the extraction 0.333 pF. The driver sits at
(608, 1215) and one load at (909, 1642), on the two sides of the spine's
north SRAM row. Over an SRAM the top has only Metal5, which runs east to
west, so a net that crosses the row north to south is routed round the
macros, while the Steiner estimate crosses straight over them. The net is
2.6 times longer than repair_design believes, and no margin short of that
brings it into the repair. ``set_max_capacitance`` on single pins did not
change the limit that OpenSTA reports, so a per-pin limit cannot steer the
repair either.

The next fix has to work from the extracted loads: in the final rounds,
take every driver over the limit in the extraction and split its net with
a buffer on the routed path (``insert_buffer -net ... -location``), or let
repair_design use the global router's parasitics, which follow the detour.

Run G11: buffers from the extracted loads
-----------------------------------------

G11 takes the fix named above (record of run G11). At the start of each
final round, the slow corner's extraction is read once more with its wire
capacitance raised by 10%, and every driver then over its limit gets an
``sg13g2_buf_4`` beside it, which takes the whole net and has a limit of
1.2 pF. On G10's final database this found 11 drivers, among them the
three misses:

.. code-block:: text

   margin pins: hold11885/X wire12515/X {u_bist.g_queue[3].u_march.expect_return_reg/Q} hold11895/X
   hold11875/X _23838_/Y place9694/X {u_reorder.rdata[3]_reg/Q} {u_reorder.rdata[1]_reg/Q} place9608/X
   {u_queue2.rdata[35]_reg/Q}

In G11 the final rounds buffered 7, 3 and 2 drivers, and the fourth round
found none within 10% of its limit. The drivers of rounds 2 and 3 were
``wire`` buffers that ``repair_design`` had added in the round before, on
its estimate (``wire12499/X`` at 0.39 pF after round 1). Sign-off of G11
passes slew, capacitance and fanout at every corner in every mode, and
fails the check only on the pending row of G10's misses, which has since
been removed:

.. code-block:: text

   FAIL  electrical   37 of 38 items passed, 179 s
           fail pending/*: nothing fails under the pending row plaice_top:electrical: remove the row
           note: antenna diodes count as capacitance, and not as fanout

Two weaknesses stay in the ECO. ``repair_design`` in the final rounds, with
its 30% capacitance margin, still adds ``sg13g2_buf_1`` wire buffers by its
estimate, which the next round must buffer again; and the flow's own check
counts antenna diodes in the fanout, which sign-off leaves out, so it
reported one miss after the last round (eight loads and a diode) and
``repair_design`` had split that net once for nothing.
