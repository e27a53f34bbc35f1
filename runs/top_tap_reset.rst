The TAP's state actions and the host reset's way into the core (run P3)
=======================================================================

Two defects of the top's RTL were mended at commit ``ddab071`` and carried
into a new layout of the top, run P3, on a rebuilt engine. This record
gives the defects, the tests that show them, the layout as far as it got,
and what was not run.

The TAP acted one edge late
---------------------------

``ir``, ``run`` and ``test_mode`` were rising-edge flops that loaded while
the controller was in Test-Logic-Reset, Update-IR or Update-DR, so each
action waited for the rising edge that leaves the state. With ``test_mode``
set, five rising ``tck`` edges with ``tap_tms`` high and ``tck`` then
stopped low left ``test_mode`` at 1, the SRAMs disabled, and frames taken
but never released. A DR scan of 1 into ``BIST_CTRL`` ending with ``tck``
stopped in Update-DR started no run. IEEE 1149.1 acts in these states by
the falling edge, so the three registers now load on the falling edge of
``tck``. Synthesis of the top then counts 54 TAP flops on the rising edge
and 7 behind the ``tck`` inverter (the four instruction bits, ``run``,
``test_mode`` and ``tdo``). The paths from the state and shift registers
to them have half a period, 25 ns, which the clock definition times with
no exception.

The host reset could tear a register write
------------------------------------------

``host_rst_n`` cleared the core side of the register handshake (request
synchronizer, armed flag, acknowledge) through an asynchronous clear, and
the access term, combinational from those flops, enables the gates of
``TIMEOUT``, the counters and ``DECODE_MAX`` and the data of ``CONTROL``,
none of which that reset clears. A clear inside the setup window of the
edge that takes a write can leave some bits old and some new. The mend
went through three versions, each checked with the locked bench:

=========================================  ==================================================
core side's copy of ``host_rst_n``         locked bench, run ``test=host_resets``
=========================================  ==================================================
two-flop synchronizer of the pin           FAIL: core 60 ns, 1.5 ns pulse before host edge 6
                                           of a read of ``ID``: ``TIMEOUT`` read 0x0000146e,
                                           expected 0x0000146f (the pulse fell between core
                                           edges and the core side never saw it)
capture flop cleared by the pin, then two  FAIL: core 60 ns, pulse before host edge 9:
flops on ``core_clk``                      ``TIMEOUT`` read 0x504c0001, the cut read's ``ID``
                                           (the core answered the old request after the host
                                           had started a new one)
the same, with the reset handed over       PASS
between the two clocks
=========================================  ==================================================

``plaice_port_reset`` holds the third version. The host side is cleared at
once and stays in reset until it has seen the core side in reset
(``core_in_reset``, two flops into ``host_clk``). The core side is cleared
three ``core_clk`` edges after the pin and stays in reset until it has
seen the host side out of it (``host_ready``, two flops into
``core_clk``). No request can then start while the core side may still
answer an older one, at any ratio of the clocks.

Tests
-----

The top bench is locked, so each defect has a unit bench of its own on the
full top RTL, run beside a copy with the old behaviour restored by a patch
in ``tests/cases``, which must fail (wall times on this machine):

===================================  =====================================  =====================================
script                               RTL                                    old behaviour
===================================  =====================================  =====================================
``tests/unit/tap/run.sh``            PASS: case A, 6 frames out,            FAIL: case A, 0 of 6 frames out;
(74 s)                               ``DROP_LATE`` 0, ``IDCODE`` read;      case B, no abort word within
                                     case B, abort word 10,264 core         12,032 cycles
                                     cycles after the falling edge,
                                     ``BIST_STATUS`` 00001
``tests/unit/port_reset/run.sh``     PASS: 177 reset times, ``TIMEOUT``     FAIL: the access term changed
(100 s)                              written 142 times and kept 35, never   between core edges 70 times, and
                                     torn; the access term changed only at  writes in flight when the reset
                                     core edges                             fell were lost
===================================  =====================================  =====================================

``make compare-ports`` and ``make equiv-units`` take release 1.2 with the
same two mends (``tests/cases/reference_mends.patch``) as their reference,
since the TAP now starts a BIST run half a ``tck`` period earlier. The
comparison passed (12 runs, none with a mismatch, 1,570 s at two jobs), and
its test with the late ``out_last`` still fails as it must. The proofs
passed (14 changed units in 15 proofs). The locked bench passes, and the
four-state reset check (``scripts/rtl_xprop.py``) passes.

Layout
------

The machine was new, so the engine was built again from the flow of
``478c2aa``. It came out as run B5 did (skew 0.260 ns after the tree,
0.294 ns routed), and its ECO, now timed step by step, took 1,805 s: one
round's 11 cells and 22 nets cost 910 s of detailed routing and 717 s of
antenna repair, since the router works on the whole block each pass.

The engine's sign-off (run B6, ``make signoff-plaice_engine``, flow
``a947fb9``) gave SIGNOFF PASS with 31 checks passed, and the same figures
as B5:

.. code-block:: text

   figures: ... cell_area_um2=6.2221e+05 ... power_mw=51.252 period_ns=8.695 setup_slack_ns=0.39012 hold_slack_ns=0.052654 ...
   SIGNOFF PASS plaice_engine: 31 passed; not applicable: rebuilt, levels, faults

``make power-breakdown`` had stopped on B5 at 1,093 of 1,097 clock nets.
The four were delay buffers of the tree whose output drives nothing
(``delaynet_0``, ``_4``, ``_8`` and ``_30`` of ``core_clk``), so the router
has no wire to measure. Such single-pin nets now count with length 0, and
the report still stops, naming the net, on a copy of B6's database with one
leaf net's wire removed. B6's breakdown by group (``build/power/b6``):

====================================  ========  =======
group                                 total mW  share %
====================================  ========  =======
clock network                         8.920     17.4
registers                             16.174    31.6
combinational logic                   12.890    25.1
macros (SRAM)                         13.222    25.8
fill, decap, antenna and spare cells  0.046     0.1
total                                 51.252    100.0
====================================  ========  =======

The top's first tree stage put its own sinks at 3.430 to 4.632 ns
(1.202 ns). The trim had hung seven counter flops on the ``GCLK`` net of
``u_regs.g_counter[1]``, beside the gate's own tree buffer, and the weak
``sg13g2_slgcp_1`` took 0.52 ns to that buffer (scratch trace of the
arrivals on the tree database). The trim now takes no net that a gate
drives (top setting ``trim_skip_gate_outputs``), and the stage was run
again:

.. code-block:: text

   gate_balance: balanced, ungated registers at 3.836 ns, gates' registers -0.048 to +0.344 ns from them
   gate_balance: trim round 2, sinks at 3.855 ns on average, window 3.735 to 3.975 ns, 47 moved, 494 without a net
   cts: host_clk registers at 1.284 ns, core_clk at 3.854 ns, 29 buffers at the root of host_clk
   clock_reach: 15 buffers for 33 sinks beyond 400 um
   clock: flat, with the blocks' trees insertion 3.433 to 4.313 ns, skew 0.880 ns
   cts: slack setup_slow 0.679 hold_slow 0.112 hold_fast 0.050 tns 0.00

The new step ``flow/clock_reach.tcl`` found ``host_clk`` leaves with sinks
788 to 1,374 um from their buffer, the case that failed run P2's clock-pin
slew, and gave them buffers of their own. The latest sinks are now
``u_queue1``'s read registers and the scheduler's load data, as on P2,
whose extracted spread of 0.867 ns the ECO's tree balance took to
0.468 ns. Global routing had no overflow:

.. code-block:: text

   grt_before_repair: slack setup_slow 0.383 hold_slow -0.821 hold_fast -0.845 tns 0.00
   clock: flat, with the blocks' trees insertion 3.886 to 5.875 ns, skew 1.990 ns
   grt: slack setup_slow -0.700 hold_slow 0.070 hold_fast -0.130 tns -13.31
   grt: stage took 1971 s

The clock figures at global route rest on the router's estimate of the
clock wires, which read about 0.9 ns late against extraction on run G8.
Detailed routing then ended with no violations (``route: detailed routing
took 3737 s``), and the stage's antenna check found 22 violations, whose
repair and second routing pass were still running when this record was
written, so the routed database is not yet written.

Not run
-------

- The end of the route stage's antenna pass, the top's ECO, finish, GDS
  and sign-off, so no figure of this layout stands yet, and the clock-pin
  slew that failed P2 is not yet judged.
- The scan and BIST simulations on the final netlist, flat timing and the
  hand-off views.
- The crossing check with the narrowed waivers, which reads the final
  netlist.
