Integration
===========

This page is for the chip team that places Plaice-TDP. The block is
delivered as the top level ``plaice_top`` with the four engine copies
inside it, so the chip sees one hard macro with the ports of the
interface page.

Hand-off views
--------------

``make handoff`` builds every level and collects the views under
``build/handoff/``:

==========================  ===============================================
View                        Contents
==========================  ===============================================
``plaice_top.gds``          the top with the engines and SRAMs merged
``plaice_top.lef``          abstract of the top
``plaice_top_*.lib``        timing views at the slow, typical and fast
                            corner
``plaice_top.v``            final netlist of the top, engines as instances
``plaice_top_*.spef``       the top's parasitics at the slow and fast corner
``plaice_top.sdc``          the constraints, all four modes in one file
``plaice_engine.*``         the partition's LEF, Liberty, netlist, GDS and
                            parasitics, for flat timing
``scan_chains.txt``         chain order, lengths and lockup latches
==========================  ===============================================

Every view is generated, so none is kept in the repository.

Clock and port timing
---------------------

``core_clk`` enters at the northwest corner of the block. The port delays
of the interface page count from the mean clock arrival at the block's
port registers, not from the pin. The timing views carry that arrival as
the clock pin's latency, and the chip clock tree must clock the registers
on the other side of each port at the same time. A register clocked
straight from the chip's clock pad would see the outputs late by the
block's insertion delay, about 4 to 5 ns at the slow corner.

``host_clk`` and ``tck`` are asynchronous to ``core_clk``. In scan shift,
the tester drives ``host_clk`` with the same edges as ``core_clk`` at
25 MHz.

Supplies
--------

VDD and VSS enter on TopMetal2 straps, at three taps a rail on the north
edge and three on the south edge. The IR-drop budget of the block is 2% at
1.25 times full-load power, of which the top uses 0.9% and each engine
0.7%. The chip grid must deliver the taps' current with its own drop kept
outside that budget.

Production test
---------------

Scan: set ``test_mode`` through the TAP (instruction ``SCAN_MODE``), hold
``core_rst_n``, ``host_rst_n`` and ``trst_n`` high, and shift the 24 chains
with ``scan_en`` high at 25 MHz. Capture is launch-on-capture at 115 MHz
with ``scan_en`` held low. The SRAMs are disabled in ``test_mode`` and are
covered by memory BIST instead. ``scan_chains.txt`` gives every chain's
cells in shift order.

Memory BIST: load ``BIST_CTRL`` with 1 (after 0), wait about 12,000 core
cycles, and capture ``BIST_STATUS`` until done reads 1. The fail flags then
name the failing macros. ``tap_tms`` must be high, or ``tck`` stopped,
while ``trst_n`` rises.

Use notes
---------

The extrinsic values in the engines are 5 bits wide and hold systematic
and extrinsic information together. At rate 1/3 the sum can saturate, and
the reference model showed frame errors at a channel scale of 4 that
disappeared at 2, while rate 6/7 wanted 4. The demodulator should scale
its LLRs by the code rate. The receiver on the output port should be reset
with the core, because a core reset can cut a frame on the output (see the
core reset on the interface page).
