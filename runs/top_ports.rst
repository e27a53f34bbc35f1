Port registers
==============

Sign-off of run G8 missed setup on four endpoints behind the ingress port,
in the func, capture and bist modes:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.026255 ns (at least 0), in_valid to u_frames.u_scheduler.queue_en[3]_reg/D; 4 of 9345 endpoints miss

   Startpoint: in_valid (input port clocked by core_clk)
   Endpoint: u_frames.u_scheduler.queue_en[3]_reg
        1    9.1310    0.0413    0.0126    7.5228 ^ in_valid (in)
                       0.4423    0.0240   11.1583 ^ u_frames.u_scheduler.queue_en[3]_reg/D (sg13g2_sdfrbpq_1)

Cause
-----

``in_valid`` entered the admission logic straight from the pin, eleven
gates deep, and ``out_ready`` fed the reorder unit's output FIFO, seven
gates deep. Their budgets count from the mean clock arrival at the port
registers, so every gate on these paths came out of the 4.6 ns (ingress)
or 4.2 ns (output) that the external delays leave, and each run of the
flow moved the worst of them by tens of ps.

Fix
---

Commit ``2fd7519`` puts a two-entry skid buffer (``plaice_skid``) on each
valid/ready pair. ``in_valid`` and ``in_data`` enter its flops at their last
mux, ``in_ready`` is a flop, ``out_valid``, ``out_data`` and ``out_last``
come from flops, and ``out_ready`` reaches only the output skid's muxes.
The ingress still grants each word, so a descriptor waits at the pin until
admission as before. A word is looked at one cycle later, and every output
word leaves one cycle later. Grant to first LLR write is unchanged. The
bench passes all 16 runs on the new RTL with the same ``pool_kbps``
(54,489) and ``decode_cycles`` (14,913), with line coverage at 99.4%.

After synthesis the pin paths are 4 to 5 gate levels (2:1 muxes map to
NAND pairs, and ``out_ready`` is buffered to its 36 loads), against 11 and
7 before.

Results
-------

Run G9 took the new RTL through the flow. The port paths left the list
of worst paths at every stage; the nearest are ``out_ready`` into the output
skid's ``out_data`` flops:

.. code-block:: text

   cts: slack setup_slow 0.955 hold_slow 0.068 hold_fast 0.049 tns 0.00
   0.68     11.67    5      5        out_ready                                          u_out_skid.out_data[13]_reg/D   (grt)

=================================  ===============================  ==================================
Figure                             G8                               G9
=================================  ===============================  ==================================
Worst setup after the tree         +0.060 ns (after repair)         +0.955 ns (after repair)
Worst setup, extracted, ECO end    +0.066 ns flow, -0.026 sign-off  +0.183 ns flow
Worst port path at global route    ``in_valid``, under +0.1 ns      ``out_ready``, +0.68 ns
Top cells after synthesis          20,493                           21,468
=================================  ===============================  ==================================

Sign-off of G9 passed setup and hold in all four modes at the slow and
fast corners: setup +0.182 ns, hold +0.050 ns, and the port registers'
clock within 0.253 ns of the mean arrival at the slow corner (limit 0.5 ns).
Flat timing across both levels passes too (setup +0.154 ns in func,
capture and bist, hold +0.050 ns), where G8 read -0.115 ns.
