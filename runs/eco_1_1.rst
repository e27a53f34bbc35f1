Release 1.1: the register port's ECO
=====================================

Release 1.1 changes the register port's handshake so that it serves every
request at any ratio of ``core_clk`` to ``host_clk`` (Interface, Resets;
Design review, E1 to E4). The engines are not touched, and the top's
change is made as a functional ECO on the release 1.0 layout, not as a new
implementation. ``make top`` rebuilds release 1.0 from its tag in
``build/base``, stops unless its files have the digests of the release 1.0
clean build (``runs/release_1_0.sha256``), synthesises the new RTL, and
runs ``flow/eco_regs.tcl`` on the release 1.0 top.

The run recorded here is ``make top`` at 12 threads, with the base copied
from the release 1.0 clean build, whose files matched every digest. The
ECO stage took 812 s. The stage of commit ``e57b908``, which adds the
comparison of the two syntheses, was run again at 12 threads into a folder
of its own and wrote the same ``final.odb``, ``final.def``, ``final.v``,
change list and chains, byte for byte.

The change
----------

The two syntheses differ in six registers added and two removed. Gate
names differ between any two syntheses, so the stage compares registers,
and the equivalence of the whole result with the new synthesis is left to
sign-off:

.. code-block:: text

   base 4211 new 4215
   added u_port_reset_sync.stage1_reg
   added u_port_reset_sync.stage2_reg
   added u_regs.ready_reg
   added u_regs_host.retry_reg
   added u_regs_host.u_ready_sync.q_reg
   added u_regs_host.u_ready_sync.stage1_reg
   removed u_regs_host.settle[0]_reg
   removed u_regs_host.settle[1]_reg

The patch is written as checked netlist edits in the stage: every start
instance, pin and net that it names must be there, on the net that the
patch expects, and every new name must be free. It adds the port reset
synchronizer on ``core_clk`` with its test-mode selection, the core's
``ready`` register with ``req_seen`` and the handshake reset, the host's
ready synchronizer and ``retry`` register, and a new next-state cone for
``req_level``. The old ``settle[1]`` loads take ``~retry & ready_sync``,
which turns the old launch logic into the new one. Two gates of the old
``req_level`` cone were left without loads and were removed.
``runs/eco_1_1_change.txt`` lists every cell and connection.

========================  =======================================================
Figure                    ECO
========================  =======================================================
cells_added               22 (6 scan flops, 16 gates)
cells_removed             5 (the two ``settle`` flops, their tie cell, ``_33338_``
                          and ``_33339_``)
cells_resized             0
cells_moved               0
nets_rerouted             137 in sign-off's count (42 nets whose pins changed were
                          unrouted; the detailed router also moved some neighbours'
                          wires)
fill                      329 fill cells removed beside the register block, 303
                          placed again
========================  =======================================================

New cells were placed in fill freed in two windows beside the register
block's flops, with every other instance locked during legalisation, so no
start cell moved. New flops take the clock leaf of a neighbour with room
under the fanout limit of 8 (``clknet_leaf_13_core_clk_regs``, now 7 loads,
and the ``settle`` flops' host leaf), and the port reset synchronizer's
test-mode selection takes the nearest branch of the ``test_mode`` tree
with room (``static_13_out``, 259 um away, traced back to the TAP's
register). The six new flops joined the chains in the same clock domain's
segment: the host ones in the places of the ``settle`` flops and beside
``req_level`` in chain 0, ``ready`` after the request synchronizer in chain
0 and the port reset synchronizer after ``ack_level`` in chain 12. The
chains now hold 833 to 836 flops, 0.36% apart.

.. image:: eco_1_1_region.png

The picture shows the two regions of the change, with the added cells in
red, the standard cells in grey and the engines' and SRAMs' edges in
yellow.

Timing after the edit
---------------------

On extracted parasitics in the stage:

.. code-block:: text

   eco_regs: patch, 42 nets routed again, 0 antenna violations
   eco_regs: slack setup_slow 0.182 hold_slow 0.107 hold_fast 0.054 tns 0.00
   eco_regs: 1 slew, capacitance and fanout misses, 0 on the patch's nets

The one miss, a fanout of 9 on ``cap_buffer_final_3_2_12516`` in the
flow's own report, is in the base as well, and sign-off reads that pin as
8 of 8. The stage stops if the edit leaves any negative slack or any miss
on the nets that it touched. Nothing needed repair in this run. The
stage of this run had no repair step, so a miss would have stopped it; the
local repair added afterwards (``runs/eco_repair.rst``) is entered only
when the edit leaves a miss, and with none it writes the same files.

Sign-off of the ECO build
-------------------------

Sign-off ran in parts on this build, since the engine's own run, which the
top's LVS and levels checks read, was made in the same session: the
engine's whole run on the new bench (release 1.0's engine layout), then
the top's logic, timing, layout and decks groups, its function group,
and, once the engine's run existed, its LVS, levels, power and IR again.

.. code-block:: text

   plaice_engine: SIGNOFF PASS plaice_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   plaice_top (function):  PASS design, bench, coverage, gatesim (24 of 24)
                           OPEN mutants, fail all: 80 % (at least 85), 24 of 30 caught
   plaice_top (logic, timing, layout):
     PASS  equiv        6 of 6 items passed
     PASS  rtl          7 of 7 items passed
     PASS  crossings    14 of 14 items passed
     PASS  frozen       6 of 6 items passed
     PASS  slack        78 of 78 items passed
     PASS  electrical   37 of 37 items passed
     PASS  clocks       44 of 44 items passed
     PASS  routing, antenna, placement, grid, macros, structure, size, sdc, constrained, exceptions, corners, parasitics
   plaice_top (after the engine's run):
     PASS  lvs          13 of 13 items passed, 1032 s
     PASS  levels       1 of 1 items passed
     PASS  power        5 of 5 items passed      power_mw=275.3
     PASS  ir           2 of 2 items passed

In the first part LVS stopped with ``inside/plaice_engine: nothing shows
that this macro is clean``, because the engine's run did not exist yet,
and its power and IR counted the engines with no power of their own (0.28%
of drop), so both were run again afterwards. The partial run of LVS also
reported ``goals`` and ``record`` as errors, since the checks that make
their figures were not in it. The equivalence check proved all 4,215
registers of the new synthesis.

=================================  ==============  ==============
Figure                             Release 1.0     ECO build
=================================  ==============  ==============
setup, slow corner (sign-off)      +0.18181 ns     +0.18171 ns
hold, fast corner (sign-off)       +0.05404 ns     +0.05404 ns
clock skew, port skew              0.627, 0.612    0.623, 0.609
clock-pin slew                     105.58 ps       105.58 ps
flat setup, hold (checks)          +0.154, +0.054  +0.154, +0.054
flat insertion, skew               3.384 to 3.923  3.383 to 3.923
                                   ns, 0.539 ns    ns, 0.540 ns
IR drop, VDD and VSS               0.871%, 0.832%  0.872%, 0.832%
power at the workload              275.27 mW       275.30 mW
chains                             833 to 834      833 to 836
                                   (0.12%)         (0.36%)
BIST                               10,259 cycles   10,259 cycles
hold buffers, top                  1.96%           1.96%
=================================  ==============  ==============

Three figures are a little worse, and none by more than its rounding. The
setup slack is 0.1 ps less and the flat skew 1 ps more, from the load of
the new flops on the clock leaves that they joined. The IR drop on VDD is
12 uV more (10.466 mV against 10.454 mV), from the 0.03 mW that the new
cells and their clock pins draw. The chains differ by three flops where
they differed by one, well inside 2%.

``make checks`` on this build passed all 20 checks: scan shift through
the 24 chains with two seeds, BIST with a fault at the last address of
each macro, the four-state reset check, flat timing in all four modes at
both corners and the targets script. ``make handoff`` rebuilt every view
and its check passed. ``make port-arrival`` gave the arrivals of run G11
but for ``core_clk`` at the fast corner, 1 ps later (1.583 ns).

Not run
-------

This build was not a clean ``make release``; that was run later, at
commit ``939abc3`` (``runs/release_1_1.rst``), and its ECO wrote this
build's ``final.odb``, ``final.v`` and ``final.gds`` byte for byte. The DRC check of the
top had not finished when this record was written: one of its extra rule
decks was still running after three hours, with the machine loaded by the
other runs. The five decks that had ended (``extra1``, ``extra2``,
``extra4``, ``extra5`` and ``wells``) reported no item, which is not a DRC
result. Neither a whole
top run in one piece nor the run at the release bars was made on this
build; both were made in the clean build of release 1.1
(``runs/release_1_1.rst``), DRC included.
