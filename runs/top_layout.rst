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
in the ECO stage.

Not checked here: a shift simulation through the chains of the routed top.
