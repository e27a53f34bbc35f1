Top floorplan, grid and placement
=================================

The top was built on the placed engine's abstract (engine RTL with
``WINDOW`` = 12, 1,700.00 x 873.18 um). The floorplan placed the engines,
the six SRAMs and the ports as planned (die 3,540.00 x 2,483.46 um, spine
616.14 um high). Three runs failed before the first placement.

Grid channels
-------------

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (0.4800, 2407.6400) - (49.9200, 2434.1000) on Metal1 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

The Metal1 rails reach the TopMetal2 straps through a stack of vias, which
cannot pass a TopMetal1 bar of the other net. Rows lay under the bars in the
north and south margins, and the bars also lay half a bar width (10 um) off
their intended place, because pdngen's offset is to a stripe's centre line,
not its edge. The north pair then reached the top rows beside engine 0.
The margins
that carry the bars now hold no rows, and the offset is given to the
centre. The bars lie 9.7 um clear of the nearest row.

pdngen also adds supply pins on the grid's top layer unless told not to, and
creating the taps then failed because the pins already existed. The top runs
``pdngen -dont_add_pins`` and makes its own 6 taps a net.

Setup repair and the engines' area
----------------------------------

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [ERROR RSZ-0025] max utilization reached.

The resizer counts the engines in the core's utilisation (82% at the top),
so the engine's limit of 70% stopped it. The top's limit is 95%.

Placed timing
-------------

The top RTL changed between the placed runs (T4 to T6 in the table of
runs), and T6 also reordered the chains (see the scan record).

========================================================  ========  ========  ========
Paths                                                     Run       WNS (ns)  TNS (ns)
========================================================  ========  ========  ========
all                                                       T4        -10.43    -655.10
``core_clk`` to ``core_clk`` only                         T4        -0.05
all                                                       T5        -10.10    -636.65
``core_clk`` to ``core_clk`` only                         T5        +0.03
all                                                       T6        -9.92     -638.61
``core_clk`` to ``core_clk`` only                         T6        +0.01
========================================================  ========  ========  ========

Worst hold is -25.2 to -25.3 ns in all three. Every path behind the large figures starts at
``scan_en`` or a ``scan_in`` port and ends on a ``host_clk`` flop of the
register port's host side, which sits on the chains:

.. code-block:: text

   Startpoint: scan_in[12] (input port clocked by core_clk)
   Endpoint: u_regs_host.reg_rdata[4]_reg
   Path Group: host_clk
            -24.73   slack (VIOLATED)

In the flow mode of ``constraints/plaice_top.sdc`` the scan ports' 16 ns
input delay on ``core_clk`` meets the 8.695 ns bound that the file sets on
every ``core_clk`` to ``host_clk`` crossing (setup), and the hold multicycle
of the scan ports is counted in ``host_clk`` periods there (hold). Both are
for the constraints' owner to settle. They are not placement problems.

The worst functional paths of T4 end in the register block's counters and
the reorder FIFO:

=============================================  =============================================  =====  =======  ======
Start                                          End                                            Gates  Arrival  Slack
=============================================  =============================================  =====  =======  ======
``u_frames.u_reorder.stage1_read_q_reg``       ``u_regs.count[191]_reg``                      45     8.12     -0.05
``out_ready``                                  ``u_frames.u_reorder.fifo_count_q[2]_reg``     8      7.87     +0.20
``u_frames.u_reorder.entry_free_valid_reg``    ``u_regs.count[63]_reg``                       38     7.64     +0.43
=============================================  =============================================  =====  =======  ======

The two counter paths carry an event from the reorder logic straight into a 32-bit
counter's increment in the same cycle, 38 to 45 gates deep against the
budget of 20 to 25. In T5 the worst is still the counter
(``u_frames.u_reorder.stage1_valid_q_reg`` to ``u_regs.count[191]_reg``, 45
gates, 8.03 ns, +0.03 ns).

Scan
----

The 24 chains take 178 or 179 flops of the top each and then one engine
chain of 615 or 616 flops, so every chain holds 794 or 795 flops. There are
26 lockup latches: one in front of each engine chain and two where a top
segment changes clock branch. The TAP's 61 flops stay off the chains.

Not run: clock tree, routing and the fast corner. The engine's views have
no clock tree yet, so the top's timing across the engine ports is an
estimate.
