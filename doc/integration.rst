Integration
===========

Plaice-TDP is delivered as one hard macro, the top level ``plaice_top``
with its four engines and 18 SRAMs inside. The chip places it, feeds its
supply taps, and clocks the registers around it as this page describes.
What the ports do is on the Interface page. The layout figures here are
read from release 1.2's top, which is release 1.0's (run G11 of the top,
holding the engine of run G4) with the register port's ECO of release 1.1
and the spare cells and decap of release 1.2, unless a figure names run
G11.

Outline and pins
----------------

The block is 3,540.00 um wide and 2,861.46 um high, with its origin at the
southwest corner. Signals are routed on Metal2 to Metal5 inside it, and
TopMetal1 and TopMetal2 carry only the supply. The ingress and the output face each
other across the block at the height of the spine, and the register port,
TAP and scan pins lie on the south edge:

======================================================  =====  ======  ================  ==========================
Ports                                                   Pins   Edge    Layer             Place along the edge
======================================================  =====  ======  ================  ==========================
``core_clk``                                            1      west    Metal3            y = 2,832.90 um
``core_rst_n``                                          1      west    Metal3            y = 2,841.72 um
``in_*``                                                66     west    Metal3            y = 1,403.64 to 1,458.24 um
``out_*``                                               35     east    Metal3            y = 1,416.24 to 1,444.80 um
``host_*``, ``reg_*``, ``tck``, ``trst_n``, ``tap_*``   82     south   Metal2, Metal4    x = 11.52 to 424.32 um
``scan_*``                                              49     south   Metal2, Metal4    x = 1,761.60 to 1,798.08 um
``VDD``, ``VSS``                                        6, 6   north,  TopMetal2         see Supplies
                                                               south
======================================================  =====  ======  ================  ==========================

The places are pin centres. The hand-off LEF gives every pin's shape and
its order within the group. Its obstructions cover the whole outline on
every layer except for a window of 0.5 um on either side of each pin at
the edge. The ``core_clk`` pin is the one shape outside the outline: it
straddles the west edge and reaches 0.5 um past it, as the LEF and the GDS
both show, so the chip must keep that strip free beside the pin.

Supplies
--------

``VDD`` and ``VSS`` enter only on TopMetal2, at six taps a net, three on
the north edge and three on the south edge. A tap is the end of one of the
block's north-to-south straps, a pin shape 4.0 um wide and 10 um long at the
die edge. The taps of a net lie at the same x on both edges:

=======  ====================================
Net      Tap centres, x
=======  ====================================
``VDD``  411.05, 1,788.55 and 3,166.05 um
``VSS``  374.80, 1,752.30 and 3,129.80 um
=======  ====================================

The chip's grid must reach all six taps of each net, because sign-off fed
the block at exactly these pin shapes.

At the sustained workload (the bench test ``workload``, mode func, typical
corner) the block takes 275.3 mW, in the sign-off of run G11, where each engine
counts with the 58.83 mW of its own sign-off. That is about 230 mA on each
net at 1.20 V, shared by its six taps.

The specification allows 2% of static IR drop at 1.25 times the workload's
power, which is 1.6% at the workload's power. The top's grid is given 0.9%
and an engine's 0.7%, since their drops add, so the block takes the whole
budget and none of it is left to the chip. The chip must hold the taps at
the nominal supply, and any drop in its own grid up to the taps counts
against the chip's own budget. Sign-off of run G11 measured 0.871% on ``VDD``
and 0.832% on ``VSS`` at the top, with ideal supplies at the taps.

Clocks
------

``core_clk`` enters at the northwest corner, and ``host_clk`` and ``tck``
at the south edge beside the register port. The three clocks are
asynchronous to each other in operation. In scan shift the tester drives
``host_clk`` with the same edges as ``core_clk``, at 25 MHz.

Every port budget counts from the mean clock arrival at the block's
registers, not from the clock pin, and the constraints use the register
nearest that mean as the reference pin of each budget. The arrivals below
are measured after the clock pin's rising edge on the final netlist with
the finish stage's parasitics of the release 1.2 build (``make
port-arrival``), which are extracted as sign-off extracts them. Against
release 1.1, ``tck`` arrives 9 ps later at the slow corner and 7 ps later
at the fast one, since the router moved TAP clock wires beside a spare
group, and the other clocks moved by 1 ps at most.

========  ========  ========  ========  ========  ========  ========
Clock     ``core_clk``        ``host_clk``        ``tck``
--------  ------------------  ------------------  ------------------
Mode      slow      fast      slow      fast      slow      fast
========  ========  ========  ========  ========  ========  ========
func      3.443 ns  1.583 ns  3.790 ns  1.688 ns  0.928 ns  0.416 ns
shift     3.443 ns  1.583 ns  3.790 ns  1.688 ns  0.928 ns  0.416 ns
capture   3.443 ns  1.583 ns  3.790 ns  1.688 ns  0.928 ns  0.416 ns
bist      3.443 ns  1.583 ns  3.790 ns  1.688 ns  0.928 ns  0.416 ns
========  ========  ========  ========  ========  ========  ========

The modes agree because none of their constants acts on a clock tree.
``make port-arrival`` measures them again for the layout in ``build``. Its
script, ``scripts/port_arrival.tcl``, reads the constraints in each mode,
one OpenROAD session a corner, and writes ``build/checks/port_arrival.txt``
with one line a corner, mode and clock, naming the reference register. It
fails on a missing file and on a clock that no port budget uses or that
has no arrival. The block's Liberty views carry its insertion delay as
minimum and maximum clock-tree paths on each clock pin.

Port budgets
------------

The outside logic may use this much of each period at the ports, counted
from the reference edge:

==========================================  ============  =========  =========
Ports                                       Clock         Input      Output
==========================================  ============  =========  =========
``in_*``                                    ``core_clk``  3.9 ns     3.9 ns
``out_*``                                   ``core_clk``  4.3 ns     4.3 ns
``reg_*``                                   ``host_clk``  9 ns       9 ns
``tap_tms``, ``tap_tdi``, ``tap_tdo``       ``tck``       20 ns      20 ns
``scan_in``, ``scan_out``                   ``core_clk``  16 ns      16 ns
==========================================  ============  =========  =========

An input must reach its pin within the input delay after the reference
edge, and an output leaves its pin with the output delay to spare before
the next one. The scan pins are timed in shift only, at the shift period
of 40 ns, and the other ports keep their budgets in every mode. Every
budget has a minimum of 0, so the block meets hold with an outside path
that takes no time at all. ``tap_tdo`` is launched on the falling edge of
``tck`` and sampled on the next rising edge. The budgets assume that every
input is driven by the equivalent of an ``sg13g2_buf_4`` and that every
output sees 10 fF. ``scan_en`` is static in
every signed-off mode and the resets are asynchronous, so none of them has
a budget.

The chip must clock the register on the other side of each port at the
reference edge. For ``core_clk`` that is 3.442 ns after the edge at the
block's clock pin at the slow corner and 1.583 ns at the fast corner, so the chip's tree should treat the block's clock pin as a sink with
that much latency and balance the neighbouring registers against it. A
neighbour clocked straight from the net that feeds the pin is early by the
block's insertion delay. Outputs then reach it late by as much, and inputs
that it launches can change inside the block's hold window. ``host_clk``
and ``tck`` are balanced the same way with their own figures.

Resets and test mode
--------------------

Each reset is asserted asynchronously and acts on its own domain only,
except that ``host_rst_n`` also clears the core side of the register
port's handshake. ``core_rst_n`` and ``host_rst_n`` are released through
synchronizers inside the block, ``host_rst_n`` through one on each of
``host_clk`` and ``core_clk``, so the chip may release them at any time.
The core side of the handshake sees ``host_rst_n`` only at ``core_clk``
edges, and a pulse of any length reaches it.

``core_rst_n`` clears the core. Frames in flight are lost, counters,
``CONTROL`` and ``TIMEOUT`` return to their reset values, and a BIST run
stops. The output sends the abort word first after the reset, and a
register access under way completes after the reset, either with the
acknowledge that the core gave before it or, waiting unacknowledged until
the core is running again, with a new one. The
receiver on the output port should be reset with the core, because a
reset can cut a frame that is going out.

``host_rst_n`` clears the register port's handshake on both sides, and
decoding goes on. A write that the core takes up to the third ``core_clk``
edge after the reset asserted is performed whole, and a later one is lost. After the reset the port takes its first
request once the core side has answered, so it is served correctly at any
ratio of ``core_clk`` to ``host_clk``, which matters at board bring-up,
when the core clock may still run slow (Interface page, Resets).

``trst_n`` puts the TAP in Test-Logic-Reset, which clears ``test_mode`` and
the BIST start, while a run that has started goes on to its end.
``tap_tms`` must be high, or ``tck`` stopped, while ``trst_n`` rises.

Test mode has no pin. It is a register of the TAP, set by shifting the
instruction ``SCAN_MODE`` (0110) and then a 1 into its one-bit data
register, and it takes effect at the falling edge of ``tck`` in Update-DR.
Only Test-Logic-Reset clears it, so the chip must assert ``trst_n`` at
power-up, or give five rising ``tck`` edges with ``tap_tms`` high and the
falling edge after them, and hold ``scan_en`` low in operation. In test
mode each domain's reset comes straight from its pin and every SRAM is
disabled. The scan protocol, the chains and memory BIST are described on
the :doc:`test` page.

Hand-off views
--------------

``make handoff`` collects the views from the final databases of both levels
into ``build/handoff``, and checks that each one is present and loads. It
runs no layout stage, so ``make engine top`` comes first.

===========================================  ==================================================
View                                         Contents
===========================================  ==================================================
``plaice_top.gds``                           the block, with the engines' and SRAMs' layouts
                                             merged in
``plaice_top.v``, ``plaice_engine.v``        final netlists of both levels
``plaice_top.lef``, ``plaice_engine.lef``    abstracts
``LEVEL_CORNER.lib``                         Liberty at the slow, typ and fast corners
                                             (slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C)
``LEVEL_CORNER.spef``                        parasitics at the slow and fast extraction corners
``LEVEL_MODE.sdc``                           constraints in func, shift, capture and bist, as
                                             the timer read them
``scan_chains.txt``                          the scan description: every chain's cells in
                                             shift order, with the lockup latches
``bist.txt``                                 the BIST description: the TAP sequence and the
                                             status bits
===========================================  ==================================================

``LEVEL`` stands for ``plaice_top`` and ``plaice_engine``, so every timing
view comes for both levels. Every view is generated, so none is kept in the
repository. The SRAM macros' own views are those of the kit and are not
copied.

The abstracts carry no antenna figures, so a router at the chip level
cannot see the gate behind an input pin or the driver behind an output.
The chip should put an antenna diode beside each input pin of
``plaice_top`` and beside each gate that one of its outputs drives, as
the top does for its engines (``sg13g2_antennanp``), and judge the result
on the chip's GDS with the strict copy of the kit's antenna deck
(verification page, Antennas in the GDS).

Changes in release 1.1
----------------------

Release 1.1 changes only the register port's handshake (Interface page,
Resets), as a functional ECO on release 1.0's layout. For the chip:

- The outline, the pins and their order, the supply taps and the LEF are
  those of release 1.0, and no start cell moved. The top has 22 cells more
  and 5 fewer, all beside the register block.
- ``host_rst_n`` now also resets two flops and the handshake on
  ``core_clk``, through a synchronizer of its own, so it may still be
  released at any time. The register port is served at any ratio of the
  two clocks, which allows board bring-up with a slow core clock.
- Six flops are added on the chains, three on ``core_clk`` and three on
  ``host_clk``, and two ``host_clk`` flops are removed. The chains now hold
  833 to 836 flops, and the scan description of the hand-off gives the new
  order.
- The timing views, netlists, parasitics and scan description are rebuilt
  from the ECO's layout. The port arrivals are unchanged but for
  ``core_clk`` at the fast corner, 1 ps later.

Release 2.0, in progress
------------------------

Release 2.0 is the same block with less power at the workload. Its
outline, pins and pin order are release 1.2's, which sign-off's ``frozen``
check holds at both levels against release 1.2's die, rows, macros and
pins (``signoff/start``), so it drops into the place of release 1.2.
In its development runs B9 and P9 (run records, the SRAM antenna cells)
an engine draws 51.28 mW at the workload against release 1.2's 58.89 mW,
and the pool 235.28 mW against 275.6 mW. Until release 2.0 is built and
tagged, every view and figure on this page but the table below is release
1.2's. P9's port arrivals (``make port-arrival`` on its build) are later
than release 1.2's by 0.02 to 0.98 ns, and the four modes agree within 1 ps:

========  ========  ========  ========  ========  ========  ========
Clock     ``core_clk``        ``host_clk``        ``tck``
--------  ------------------  ------------------  ------------------
Run       slow      fast      slow      fast      slow      fast
========  ========  ========  ========  ========  ========  ========
P9        4.420 ns  1.932 ns  3.870 ns  1.708 ns  1.217 ns  0.564 ns
========  ========  ========  ========  ========  ========  ========

For the chip, release 2.0 will differ in:

- the supply current, which the release's goal puts at least 10% lower, and with it
  the IR drop;
- the clock's insertion delay at the port registers, since the trees are
  rebuilt with smaller buffers and the new clock gates; the port budgets
  stay as specified and count from the mean arrival, which the hand-off
  publishes again;
- 66 more clock gates in the ``core_clk`` domain, all opened by
  ``scan_en``, so the scan protocol and the chain and BIST descriptions
  keep their form (Test page, Clock gates).
- an ``sg13g2_antennanp`` beside every SRAM input pin at both levels, so
  that the GDS meets the kit's antenna rule with the SRAMs' own wiring
  counted (P9's top and B9's engine pass the strict deck). Release 1.2 was
  not judged by the strict deck.

Changes in release 1.2
----------------------

Release 1.2 adds spare cells and decoupling fill to both levels, as
base-layer ECOs on the layouts of releases 1.0 (engine) and 1.1 (top). No
RTL, port, pin, placed cell or clock tree changed, and the chains are those
of release 1.1. For the chip:

- Every free site holds decap (``sg13g2_decap_8`` and ``sg13g2_decap_4``)
  where no routed Metal1 or Via1 comes within 0.18 um, and plain fill
  elsewhere: about 734,000 um2 of decap in each engine and at the top.
- The netlists and the GDS carry the spare cells, named ``spare_*``. They
  drive nothing, and every input is tied, so they add no port, no path and
  no clock sink.
- The engine's abstract keeps its LEF. Its Liberty moved by a few
  picoseconds, since the engine was extracted again after the tie nets
  were routed, and the timing views of both levels are rebuilt.

Spare cells
-----------

Each spare group holds 2 ``sg13g2_nand2_1``, 2 ``sg13g2_nor2_1``, 2
``sg13g2_inv_2``, one each of ``sg13g2_and2_1``, ``sg13g2_or2_1``,
``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_a21oi_1``,
``sg13g2_o21ai_1`` and ``sg13g2_buf_4``, and 2 ``sg13g2_sdfrbp_1``, with
five ``sg13g2_tielo`` and one ``sg13g2_tiehi`` cells of its own. The
flops' clock, data, scan-in and scan-enable pins are tied low and their
resets high, and they sit on no chain. A group's cells are named
``spare_gNN_TYPE_K`` (``spare_g17_nand2_1``, ``spare_g17_flop_0``), its tie
cells ``spare_gNN_tielow_K`` and ``spare_gNN_tiehigh_0``, and its tie nets
``spare_gNN_lowK`` and ``spare_gNN_high0``.

The groups lie on a grid over each level, with a second group where the
control logic is: every standard cell is within 169 um of a group's centre
in an engine and within 189 um at the top. By region, named after the unit
whose registers lie nearest the group:

=====================  =========================================  ======
Level                  Region                                     Groups
=====================  =========================================  ======
each engine            decoder datapath (``u_decoder``)           16
                       alpha buffer, extrinsic store              9
                       decoder control (``u_decoder.u_control``)  2
                       other decoder units                        5
                       extrinsic banks and their BIST             4
                       load and drain                             2
                       no register within 50 um                   2
top                    register block (``u_regs``,                11
                       ``u_regs_host``)
                       scheduler, frame table                     15
                       reassembly, reorder control                7
                       queue and reorder banks, BIST, TAP,        9
                       ingress
                       west margin and engine 0's corner          4
=====================  =========================================  ======

That is 40 groups in each engine (840 cells, 12,338 um2) and 46 at the top
(966 cells, 14,189 um2), so the block holds 206 groups: 412 each of
``nand2_1``, ``nor2_1``, ``inv_2`` and ``sdfrbp_1``, and 206 of each other
type.

A metal-only change may alter Metal1 to Metal5 and Via1 to Via4 at either
level. Everything below Metal1, the contacts included, and the supply
layers (TopMetal1, TopMetal2 and their vias) stay as they are. At the top,
cuts of different nets on Via1 to Via4 must stay at least 0.23 um apart
(the top's database carries that rule), since the kit's Magic extraction
joins cuts 0.22 um apart. A spare is
taken by cutting its inputs from their tie net and routing its output,
and the tie cell then has a spare load less.

The nearest free spare of a type to a point is found by query of the final
database. A spare is free while no output of it is connected:

.. code-block:: sh

   DB=build/release_1_2/plaice_engine/final.odb CELL=sg13g2_nand2_1 X=850 Y=400 \
     openroad -exit -no_init scripts/nearest_spare.tcl
   nearest_spare: spare_g22_nand2_0 at 949.92 442.26 um, 110.1 um away (80 free, 0 in use)

Sign-off state
--------------

The block is not signed off. Releases 1.1 and 1.2 were each built from a
clean checkout, with release 1.0 rebuilt inside the build and matching all
its digests. In the release 1.2 build the engine signs off with its spares
and decap, and the top passes every check but one, DRC, LVS, timing in all
four modes, IR, equivalence, gate-level simulation and the frozen check
against release 1.1 among them; the item open is the mutant draw of the
top, two mutants short of its bar (run records, release 1.2). None of
this changes the ports' timing or function as described here. The Status section of the README keeps the current
figures, and the views above change with every layout run.

Use notes
---------

The extrinsic values in the engines are 5 bits wide and hold systematic and
extrinsic information together, so the sum can saturate at low code rates.
The demodulator should scale its LLRs by the code rate, as the results on
the Reference model page show.
