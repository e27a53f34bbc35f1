Top from placement to GDS
=========================

These runs take the top (netlist of the fifth top RTL, synthesized from the
working tree of that time) to a routed GDS at 8 threads, on the views of the
routed engine. Figures are at the slow corner unless a corner is named.

Clock tree
----------

In the first run the tree builder took the engines' clock pins as macro
sinks, together with the six SRAMs, and the spread was 4.1 ns:

.. code-block:: text

   clock: core_clk insertion 2.849 to 6.938 ns (mean 5.298), skew 4.089 ns over 4256 sinks
     2.849 u_queue1.u_macro/A_CLK
     6.926 u_engine0/core_clk
     6.938 u_engine2/core_clk

Each engine carries about 2 ns of its own tree, so its flops were clocked
near 9 ns. The engine pins now leave the clock net before the tree is built,
and a trunk of ``sg13g2_buf_16`` feeds them (``flow/block_feed.tcl``, see
the floorplan page). A first trunk with a buffer every 250 um reached the
engines after 2.9 ns, about 0.135 ns a stage, so the flow now places one
every 500 um. The trunk then adds buffers next to the early side, first
between the engines and then between the engines and the top's registers,
where an engine pin plus the middle of its Liberty's clock tree path (1.64
to 1.88 ns) should meet the mean of the top's sinks:

.. code-block:: text

   cts: round 1, block pins at 2.312 ns plus 1.759 ns inside, top sinks at 3.796 ns, offset +0.275 ns
   cts: round 2, block pins at 2.266 ns plus 1.759 ns inside, top sinks at 4.021 ns, offset +0.004 ns

The first run with the trunk missed hold by 1.16 ns on the scan links from
``host_clk`` into ``core_clk``, which the flow mode times together:

.. code-block:: text

   Startpoint: lockup_0_0 (negative level-sensitive latch clocked by host_clk)
   Endpoint: u_regs.rdata[25]_reg
             -1.16   slack (VIOLATED)

The host tree reached its registers at 1.07 ns, the core tree at 4.0 ns.
The flow now gives the earlier of the two clocks buffers at its root until
the means match (``flow/clock_balance.tcl``):

.. code-block:: text

   cts: host_clk registers at 1.160 ns, core_clk at 4.019 ns, 32 buffers at the root of host_clk
   cts: host_clk registers now at 4.271 ns

==================================  ===============  ========
Sinks                               Insertion ns     Skew ns
==================================  ===============  ========
engine clock pins                   2.23 to 2.30     0.07
top registers and SRAMs             3.69 to 4.62     0.93
engines' flops (pin plus Liberty)   3.87 to 4.17
flat, both levels                   3.69 to 4.62     0.93
==================================  ===============  ========

The flat insertion is inside the budget of 5.1 ns, and the skew is not
inside 0.7 ns. The excess comes from the top's own tree, whose sinks span
the 3.44 mm spine and the west margin from a root 1 mm north of them. The
earliest are the reorder buffer's SRAM and the frame table's gated entries
at 3.7 ns, the latest the queue bank read registers at 4.6 ns. The
engines' own flops fall in the middle of that range. A trunk along the spine
for the top's registers too, with the tree builder given one tap net per
region, is the next step.

Engine pins and the router
--------------------------

The first detailed routing of the top stopped in pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_engine0/bist_done (plaice_engine).
   [ERROR DRT-0073] No access point for u_engine2/bist_done (plaice_engine).

``write_abstract_lef -bloat_occupied_layers`` covers each used layer of the
engine with one obstruction that reaches 0.5 um past the edge and covers
every pin. Pin access alone on the top (``pin_access``) failed with that
LEF and passed with the obstructions moved 1.5 um off the edge. The views
stage now clips the obstructions to the outline and keeps a band along the
pin edge with a 0.5 um window on either side of every pin, on the pins'
layer only. Pin access then passed on the whole top.

Ports
-----

Sign-off's electrical check failed on the engine:

.. code-block:: text

   fail port_buffers: 61 ports meet logic with no buffer or pad between: bist_done, bist_start, dr_data[0], ...

Placement now runs ``buffer_ports`` at both levels (111 input and 93 output
buffers at the top). The engine, which was already routed, got its buffers
from a one-off version of the ECO stage (run E2 of the engine's record).

Timing and routing
------------------

==================================  ========  ========  =========  =========  ========
Stage                               WNS ns    TNS ns    Hold slow  Hold fast  Overflow
==================================  ========  ========  =========  =========  ========
T7 placed (ideal clock)             +0.13     0.00      -0.53
T8 tree, before repair              -1.473    -12.20    -0.734     -0.585
T8 after setup and hold repair      +0.303    0.00      +0.061     +0.050
T9 global route, before repair      +0.254    0.00      -0.086     -0.129     0
T9 after repair and antennas        +0.024    0.00      +0.020     -0.063     0
T10 routed, extracted               -0.082    -0.18     -0.539     -0.216     0
T11 after the ECO stage, final      +0.272    0.00      -0.039     -0.076     0
==================================  ========  ========  =========  =========  ========

The hold repair after the tree took 354 buffers (5,853 um2, 1.2% of the
top's standard-cell area). Before global routing the flow put 552
``sg13g2_antennanp`` beside the engines' inputs and the gates that the
engines' outputs drive, and antenna repair then added 27 diodes and 148
jumpers. Global routing had no overflow on any layer (Metal2 32%, Metal3
32%, Metal4 16%, Metal5 17%, TopMetal1 5% of the capacity left to it). An
incremental global route after the repair ran for over 10 minutes on one
thread without finishing, so the stage now routes afresh after repair,
which took under 30 s.

Detailed routing took 2,280 s to no violation, and two antenna rounds left
one net of the 15 that broke the rule. The ECO stage then found the misses
above on the extracted top (171 hold endpoints) and repaired them with 141
new or resized cells, whose 284 nets it routes again.

After the ECO the top has no router violation and no antenna violation,
579 hold buffers (9,527 um2, 1.9% of its standard cells) and 83%
utilisation with the engines and SRAMs counted. Hold still misses by up to
0.08 ns at the fast corner on the SRAMs' write data, after the rerouting of
the ECO's own nets:

.. code-block:: text

   Startpoint: u_frames.u_scheduler.queue_wdata[9]_reg
   Endpoint: u_queue3.u_macro (rising edge-triggered flip-flop clocked by core_clk)
             -0.08   slack (VIOLATED)

A second ECO pass, as on the engine, is the next run. The worst setup path
now starts in an engine (``u_engine1`` to
``u_frames.u_reorder.drain_index_q[2]_reg``, 22 gates, +0.27 ns).

On the extracted top the clock came out earlier than the placement estimate
had it, and more on the trunk than in the tree:

.. code-block:: text

   block pin u_engine0/core_clk at 1.899 ns, its own tree 1.643 to 1.867 ns
   clock: top sinks insertion 2.857 to 3.414 ns, skew 0.557 ns
   clock: flat, with the blocks' trees insertion 2.857 to 3.798 ns, skew 0.941 ns

The engines' flops now sit 0.4 ns after the top's mean, so the balance
should be measured on extracted parasitics (in the ECO stage) rather than
on the placement estimate.

Not checked here: a shift simulation through the chains of the routed top.

Top on the frozen RTL
---------------------

Runs F5 to F8 took the top of the frozen RTL (with the ``abort_q``
declaration fix) from synthesis to a finished database on the views of the
frozen engine (run F4), in a build folder of its own at 8 threads. The
spine's SRAM rows now stand three rows apart, which removes the Metal4
VDD-VSS short of run T11 from the floorplan. No sign-off run was made on
this layout before the work landed.

==========  ==========  =========  =========  ==================
Stage       Setup WNS   Hold slow  Hold fast  Note
==========  ==========  =========  =========  ==================
place       +0.05                             ideal clocks
grt         -0.055      -0.256     -0.058     after repair
route       +0.143      -0.399     -0.142     extracted
eco+finish  +0.244      -0.016     -0.082     extracted
==========  ==========  =========  =========  ==================

The ECO changed 185 cells and routed 370 nets again; the router reports no
violation. Hold still misses at both corners by less than 0.1 ns, and the
top's own clock sinks span 1.89 to 3.26 ns, a skew of 1.37 ns counted over
the engine clock pins as well, which the trunk deliberately clocks early by
the engines' own insertion. The flat skew over all registers of both levels
was not measured on this layout.
