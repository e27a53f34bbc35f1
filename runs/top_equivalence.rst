Equivalence of the top
======================

Sign-off of run G8 failed two items of its logic checks:

.. code-block:: text

   fail macros: 24 of 1744 macro inputs differ from the synthesised netlist: u_engine3/scan_in[0], ...
   fail registers: 6 of 3977 registers' next states differ from the RTL: u_frames.u_frame_table.stamp_q[1][0], ...

Both were listed as faults of the command. Neither was.

Engine scan inputs
------------------

Each of the 24 chains began with its top segment, so stitching cut the
engine's ``scan_in[j]`` from the port that the RTL connects to it and drove
it from the segment's last flop through a lockup latch. ``[[inserted]]``
can only name top ports, so the rewired engine inputs stood as
differences. Each chain now begins in its engine: ``scan_in[6e+j]`` drives
``scan_in[j]`` of ``u_engine<e>`` as the RTL connects it (timing-driven
placement may buffer that net, which stitching accepts), and the engine's
``scan_out[j]`` reaches the top segment through a lockup latch, whose last
flop drives ``scan_out[6e+j]``. The host_clk flops still lead the top
segment, so the chain leaves them once and the scan output is driven from
the core domain. In a trial that put them last, their flops drove
``scan_out[0]`` and ``scan_out[12]`` and the functional modes timed those
outputs against the core clock at -9.6 ns.

Frame table flops
-----------------

The rtl check pairs flops by name. Yosys inferred the frame table's
``logic [4:0] stamp_q [ENTRIES]`` as a memory and mapped it in pieces named
``stamp_q[0][0..79]`` and ``stamp_q[1][0..59]``, so the RTL's
``stamp_q[1][0]`` met a flop of another entry. The names came from how our
synthesis mapped the array, not from the command. Commit ``2fd7519`` codes
the table per entry in a generate loop (flops
``u_frames.u_frame_table.g_stamp[0..27].stamp_q[0..4]_reg``), and the
scheduler's ``next_q`` and the reorder FIFO, which were inferred the same
way, likewise.

Results
-------

Run G9's placement stitched the 24 chains engine first:

.. code-block:: text

   scan: 24 chains of 173/173/.../172 flops, 241 lockup latches, 61 flops held out
   chain 0 length 173: scan_in[0] u_engine0/scan_in[0] u_engine0/scan_out[0] lockup_0_0 u_regs_host.reg_rdata\[4\]_reg ...

With the engines' 661-flop chains, every chain holds 833 or 834 flops
(0.12%). Sign-off of G9 passed every item of equiv and rtl, the engines'
scan inputs and the frame table's flops included; both checks failed only
on the pending rows of the old misses, under which nothing failed any
more. The scan shift simulation through all 24 chains passes on G9's final
netlists with two seeds.

The new chain order had two consequences that the same sign-off run
caught. The crossings check found 24 crossings with no entry, from the
``scan_in`` ports (asynchronous outside shift) to the engines' ``scan_in``
pins, in the func, capture and bist modes; and the exceptions check found
that ``set_max_delay 40.0 -from scan_in* -to host_clk`` matched no path,
since no chain begins at a host_clk flop any more. The configuration now
lists the first as a static crossing (outside shift ``scan_en`` is 0 and the
engines' scan multiplexers never take ``scan_in``), and the SDC no longer
carries the second. ``signoff run ... --only crossings,exceptions`` on the
same layout with the mended files passed both:

.. code-block:: text

   PASS  crossings    14 of 14 items passed, 44 s
   PASS  exceptions   3 of 3 items passed, 391 s
   figures: exceptions=24 excepted_endpoints=2772 max_delays_ns=8.695

The SDC change reaches every stage of the top, so the next build of the
top starts again from its floorplan.
