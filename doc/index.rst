Plaice-TDP specification
========================

Plaice-TDP is the return-link turbo decoder pool of a satellite hub's burst
demodulator ASIC. It decodes depunctured frames of the DVB-RCS 8-state
duo-binary turbo code (ETSI EN 301 790, the turbo code clause), 12 to 216
bytes long, for several hundred MF-TDMA carriers, and returns each
terminal's frames in sequence order. It is built in IHP SG13G2 and runs on
one 115 MHz core clock.

Four identical engines decode. The engine is hardened once as the partition
``plaice_engine`` and placed four times under the top level ``plaice_top``.
The top queues admitted frames in four SRAM banks, one per engine, chooses a
bank for each frame by the pending work of its engine, and puts decoded
frames back in order through a reorder buffer and a per-terminal sequence
table. A register port on its own host clock configures the pool, and an
IEEE 1149.1 TAP runs memory BIST and selects scan mode.

.. toctree::
   :maxdepth: 1

   interface
   decoder
   engine
   top
   ordering
   model
   constraints
   floorplan
   verification
   integration
   test
   design_review

Sizes and budgets
-----------------

The figures below are derived here once; later pages use them.

Cycle budget
~~~~~~~~~~~~

For a 216-byte frame (N = 864 couples) at ``WINDOW`` = 12:

=================================  ========  ==============================
Step                               Cycles    Note
=================================  ========  ==============================
grant to first LLR buffer write    5         limit 7
load                               436       2L + 4, one word a cycle
decode                             14,147    16 x (N + WINDOW + 8) + 3
drain                              328       10 + 6 x (ceil(L / 4) - 1)
grant to last decoded word         14,913    ``DECODE_MAX``, limit 15,500
=================================  ========  ==============================

The drain is slower than the engine could send, because the reorder buffer
takes a drained word from an engine only every sixth cycle. The next
frame's load overlaps the drain and is longer, but its decoding waits for
the drain to end, so an engine takes a 216-byte frame every 14,147 + 436 =
14,583 cycles or so. Four engines then give 4 x 1,728 bits x 115 MHz /
14,583 = 54.5 Mbit/s, against the 50 Mbit/s that the pool must carry.

A frame of L bytes that arrives alone in an idle pool reads exactly
2L + 16 x (N + WINDOW + 8) + 6 x ceil(L / 4) + 13 cycles in ``DECODE_MAX``:

=====  ======  ==========
Bytes  N       DECODE_MAX
=====  ======  ==========
12     48      1,143
53     212     3,915
57     228     4,185
110    440     7,761
214    856     14,781
216    864     14,913
=====  ======  ==========

Memory ports
~~~~~~~~~~~~

=======================  ===================================================
Memory                   Accesses a cycle while decoding
=======================  ===================================================
LLR buffer (1 port)      at most one read: forward and acquisition streams
                         fetch a 64-bit word every two cycles each, on
                         alternate cycles
even extrinsic bank      one read on port A (forward or acquisition) and
                         one write on port B (backward)
odd extrinsic bank       the same
queue bank (1 port)      one load read or one ingress write; the load wins
reorder buffer (1 port)  one drain write or one output read
sequence table (1 port)  one access of the reassembly controller
=======================  ===================================================

The forward and acquisition positions always differ in parity, and the
permutation turns an even position into an odd couple and an odd one into
an even couple, for all twelve sizes. So the two reading streams always
address different banks.

Timing budgets at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SRAM read path: the macros give data 6.3 to 6.6 ns after the clock. With
5% late derate and 0.261 ns of uncertainty, 8.695 - 0.261 - 6.93 leaves
1.5 ns for the wire to the capture flop and its setup. The read data goes
straight into a flop at the pin edge, and BIST compares that flop's output.

Add-compare-select: each state metric is the largest of four sums of an
11-bit metric and an 8-bit branch metric. The four sums are compared in
pairs, six compares side by side, and the winner is chosen by a one-hot
select, so the loop holds one adder, one comparator and a select. The
recursion registers feed only the recursion; a copy of the backward state
feeds the symbol output, and a window's start value enters through a seed
register and an OR, not a select. The loop has 8.43 ns after uncertainty.
Synthesis without wires gives 5.0 to 5.3 ns; the first routed engine, with
two levels of compare-select and shared sums, missed by 0.36 ns, because
the clock tree and wires cost about 1.2 ns on this loop.

Static IR drop: 2% at 1.25 times the workload's power is 1.6% at the
workload's power, split 0.9% to the top and 0.7% to an engine, since their
drops add.

Hold buffers: under 10% of cell area for each level and for the whole
block. The SRAM inputs need about 1.1 ns of hold on data and mask pins and
1.0 ns on address pins at the slow corner, more than at the fast corner,
so hold is repaired at both corners. That is about two delay cells a pin,
which alone takes about 5% of the top's cell area.

Size and WINDOW
~~~~~~~~~~~~~~~

``WINDOW`` sets the depth of the forward-metric and branch-input buffers,
88 and about 45 flops per couple. The first synthesis with the flow's
delay-oriented mapping gave:

=======  ====================  =============================
WINDOW   Engine cells          Note
=======  ====================  =============================
16       33,536                first synthesis
12       31,318                chosen
=======  ====================  =============================

Both lie far above the 18,000 cells that were planned. Most of the engine
is the three radix-4 add-compare-select units (about 4,000 cells each when
mapped for delay, before the pairwise compare was adopted), the symbol
output and the forward-metric buffer.
``WINDOW`` = 12, the smallest that the architecture accepts, comes nearest
to the plan, so it is the default, and the decode time falls with it. The
top's own logic was about 26,000 cells against 14,000 planned, most of it
the frame table and the scheduler's load pipeline. Neither level
was padded or cut to reach its figure.

RTL freeze
----------

The RTL was frozen at commit ``bec65ce``, once the first routed engine, the
review of the changed plan and the bench on the Yosys netlist had asked
for their last changes. From then on an RTL change needs a reason from a
report, a review or a failing test, and its commit message names it.

Three changes followed under that rule. One declared a register before its
first use. Commit ``b3bdc3c`` answered the failing bench run
``backpressure``: a release that waits for a stalled output now steps aside
for admissions, as Frame ordering describes. Commit ``2fd7519`` answered
the top's sign-off on run G8, which missed setup by 0.026 ns on the ingress
port paths and could not pair the frame table's ``stamp_q`` flops with the
RTL: every ``in_`` and ``out_`` signal now meets a port register with a
skid buffer on each valid/ready pair, and the frame table, the scheduler's
``next_q`` and the reorder FIFO are coded per entry so that their flops
keep the RTL's names.
