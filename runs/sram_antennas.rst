Antenna cells at the SRAM inputs (runs B9, P8 and P9)
=====================================================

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

Top, run P9
-----------

P9 is P8's build carried on with the clock-pin fix. ``make engine`` redid
the engine's ECO and finish, since both read the changed script, and the
engine's ``eco.odb``, ``final.odb``, ``final.gds`` and views came out byte
for byte as B9's (sha256 before and after), so B9's sign-off and strict
deck stand for this engine. The top's stages up to routing kept their
stamps, so the ECO started from P8's ``routed.odb``. It ran by make's own
command line at 12 threads into a scratch folder beside the engine's ECO,
and its outputs were then copied into ``build/plaice_top`` after make had
written the stage's stamp. The first final round now listed the 7 TAP flops
and no spare flop, and its repair took the -1.121 ns path to +0.218 ns:

.. code-block:: text

   eco: final round 1, 7 clock pins over 0.180 ns of slew at the slow corner, worst u_tap.run_reg/CLK 0.381 ns
   eco_final_before_2: slack setup_slow 0.218 hold_slow 0.133 hold_fast 0.034 tns 0.00
   eco: antennas_2, antenna repair took 1154 s, 0 nets left
   eco_final_before_3: slack setup_slow 0.216 hold_slow -0.015 hold_fast -0.010 tns 0.00
   eco_final_before_4: slack setup_slow 0.216 hold_slow 0.087 hold_fast 0.033 tns 0.00
   eco: antennas_4, antenna repair took 556 s, 0 nets left
   eco: stage took 6337 s

The finish stage on that ECO then read the flat skew over the limit:

.. code-block:: text

   clock: flat, with the blocks' trees insertion 4.321 to 5.087 ns, skew 0.766 ns
     5.065 u_queue1.u_macro/A_BIST_CLK
     5.087 u_queue1.u_macro/A_CLK

The registers ended by 4.841 ns. Each SRAM clock pin of the top hangs on a
chain of the ECO's tree balance, and ``tree_lift`` places a chain at the
lower left corner of the node that it feeds. For an SRAM that corner lies
133 to 623 um from the clock pin, so the chain's last ``sg13g2_buf_4``
drove the whole wire. In front of ``u_queue1``'s ``A_CLK`` it drove
0.153 pF with two routing diodes on it, 0.294 ns with 0.364 ns of slew at
the pin. The balance reads such a chain's new nets without wires, so it did
not see this. The ECO's other chains, in front of registers and tree
buffers, lie within 44 um of their pins.

Fix
^^^

A top-only stage after the ECO (``flow/trim.tcl``, commit ``4e41d0a``)
moves every chain that ends more than 100 um from its pin beside the pin,
which gives the parent's wire its old route, and routes the moved nets
again with antenna repair. On P9's ``eco.odb`` (run as the ECO was, then
copied into the build after make wrote the stage's stamp):

.. code-block:: text

   trim: 2 buffers in front of u_queue1.u_macro/A_CLK moved 621 um
   trim: 16 buffers of 8 chains moved beside their pins
   trim: chains, detailed route took 863 s
   trim: chains, antenna repair took 6 s, 0 nets left

``make top`` then ran the finish stage on ``trim.odb`` and the GDS:

.. code-block:: text

   clock: flat, with the blocks' trees insertion 4.333 to 4.852 ns, skew 0.519 ns
   final: slack setup_slow 0.216 hold_slow 0.084 hold_fast 0.031 tns 0.00
   finish: 0 antenna violations
   finish: 1249 hold buffers, 20454 um2, 3.7% of 550968 um2 of standard cells

Results
^^^^^^^

The strict deck on the top's final GDS, with the four engines and the six
SRAMs merged in (49 minutes, 4 GB, 88 million polygons):

.. code-block:: text

   antennas: 0 gates at or over the ratio of 200, 0 over 220, 0 items of other rules
   antennas: PASS

Sign-off of the top (``signoff run signoff/plaice_top.toml -j 12
--record``, 45 minutes) gave SIGNOFF OPEN with 30 checks passed, DRC and
LVS among them, and the mutant draw open as before:

.. code-block:: text

   figures: ... cell_area_um2=5.6563e+05 wire_length_um=2.773e+06 power_mw=235.28 period_ns=8.695 setup_slack_ns=0.21572 hold_slack_ns=0.031487 ...
   SIGNOFF OPEN plaice_top (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record

``make checks`` on P9's final netlists and GDS, with both sign-off runs'
parasitics (B9's engine, P9's top), passed all 27 checks, 14 of them bad
inputs, and ``make checks-selftest`` then passed the 14 bad inputs alone.
Flat timing gives setup +0.195 ns and hold +0.030 ns in every mode,
and the targets script:

.. code-block:: text

   PASS      hold/top               1249 hold buffers, 3.71% of cell area (under 10%)
   PASS      clock/insertion        4.959 ns over 20033 sinks at the slow corner (at most 5.1 ns)
   PASS      clock/skew             0.626 ns over 20033 sinks at the slow corner (at most 0.7 ns)
   PASS antennas_top
     antennas: 0 gates at or over the ratio of 200, 0 over 220, 0 items of other rules

The latest flat sink is an engine register, 0.127 ns later than P7's
4.832 ns. The ECO put nine buffers in front of the engines' trunk (P6:
seven), set against the top's sinks as its balance estimated them before
the trim moved the SRAM chains; the share of each in the 0.127 ns was not
traced. ``make handoff`` rebuilt the views
from P9 and its check and the check's test passed.

=============================  ===============  ===============
Top                            P7               P9
=============================  ===============  ===============
strict antenna deck            not run; its     no gate at 200
                               engine has one   or over
                               input at 252.8
setup, slow                    +0.248 ns        +0.216 ns
hold                           +0.053 ns        +0.031 ns
power at the workload          236.05 mW        235.28 mW
static IR drop, VDD / VSS      0.72% / 0.71%    0.71% / 0.75%
cell area                      551,345 um2      565,632 um2
hold buffers (targets)         2.76%            3.71%
flat clock (finish stage)      4.276 to 4.832   4.333 to 4.852
                               ns, 0.556 ns     ns, 0.519 ns
sign-off                       SIGNOFF OPEN     SIGNOFF OPEN
                               (mutants)        (mutants)
=============================  ===============  ===============

A first deck run on the GDS before the trim stage was stopped in its last
rules, with an early sign-off run of that GDS that shared its process
group, and neither was repeated on that GDS.

What was not run
----------------

- The engine was not signed off again: its final database and GDS are
  B9's to the byte, and B9's sign-off ran with ``--record``, so
  ``runs/signoff.csv`` holds its figures beside P9's top.
- The engine's power breakdown was not run on B9.
- P9 is not one ``make`` from an empty ``build/``: B9 and P8 were, and P9
  carried P8's build on through make's stages, with the ECO and the trim
  stage run by make's command lines into scratch folders as described
  above.
- The first run of the check on B9 ran the whole deck and then failed
  because KLayout took the relative report path from the GDS's folder; the
  check now passes absolute paths (commit ``4ced2eb``).
