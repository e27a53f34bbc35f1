Production test
===============

Plaice-TDP is tested in production through two paths. Every flop of the
core and host domains sits on one of 24 scan chains, which carry the logic
test, and the 18 SRAM macros are covered by memory BIST, which the TAP
starts and reads. The SRAMs are disabled in scan mode, so neither test
depends on the other. The TAP itself is not on a chain. It is checked by
the BIST session, which passes through its instruction and data registers.

Both tests are described by two files that ``make handoff`` writes into
``build/handoff`` from the final layout and the RTL:

===================  ================================  ==============================
File                 Generator                         Read from
===================  ================================  ==============================
``scan_chains.txt``  ``scripts/scan_description.py``   final netlists of both levels
``bist.txt``         ``scripts/bist_description.py``   RTL of the TAP and the BIST
===================  ================================  ==============================

The chain description is traced through the SCD, D and Q pins of the
netlists, not taken from the flow's own chain report. Each file explains
its own line format in its header. ``make checks`` runs the scan shift and
BIST simulations of the final netlists from these two files, so a
description that disagrees with the netlist fails there (see Checks
below).

Scan test
---------

Chains
~~~~~~

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. In the current
layout (run G11) the 24 chains hold 20,014 flops, 833 or 834 each, and 677
lockup latches. Chain ``6e + j`` begins with engine ``e``'s chain ``j``
(661 flops, with lockup latches of its own between clock branches) and
continues through a lockup latch into a segment of the top's own flops
(172 or 173), so ``scan_in[6e + j]`` drives the engine's ``scan_in[j]``
directly. The description is traced from the netlist, so it always gives
the order that the layout has, and a tester program must be built from the
description of the layout being tested.

No chain holds an inversion today, so every cell holds the bit that entered
at ``scan_in`` and ``scan_out`` repeats ``scan_in`` after ``length``
cycles. The description gives the inversion of each cell all the same, and
the simulations apply it.

After a shift edge, the flop at position ``p`` of a chain of length ``L``
holds the bit that ``scan_in`` carried ``p`` edges earlier (position 0
holds the bit of the latest edge), and that bit reaches ``scan_out``
``L - p - 1`` edges later. A lockup latch is listed with the
position of the flop that follows it. It is transparent while its clock is
low, which hands the bit over half a cycle later without adding a shift
cycle, so it has no position of its own.

The flops of the TAP and the spare flops are the only flops on no chain,
and each is listed as ``unchained`` with its reason. The 61 flops of the
TAP hold ``test_mode`` and the selected instruction, which must not change
while the chains shift. Fifty-four of them are clocked on the rising edge
of ``tck``, and seven on its falling edge: the four bits of the
instruction, ``run``, ``test_mode`` and ``tdo``.

From release 1.2 the routed layouts of both levels contain spare cells for
metal-only ECOs, and each spare group contains two ``sg13g2_sdfrbp_1``
flops. These hold no state of the design. Their clock, D, SCD and SCE
pins are tied low, their reset is tied high and their outputs are open.
They are recognized by their names (``spare_*`` in the top,
``u_engineN/spare_*`` in an engine) and listed with the clock ``tied_low``
and the edge ``none``, for example:

.. code-block:: text

   unchained u_engine2/spare_g03_flop_1 sg13g2_sdfrbp_1 tied_low none spare flop for metal-only ECOs, with its clock tied low and its reset held inactive

No clock is traced for a spare flop. The tracer checks instead that its
clock pin is driven directly by an ``sg13g2_tielo`` cell, and it refuses a
spare flop with a real or floating clock, just as it refuses any other flop
that is on no chain and is neither a TAP flop nor a spare.

Example: chain 0
~~~~~~~~~~~~~~~~

These lines are taken from the description of run G11 (columns: kind,
position, instance, cell, clock, edge or phase, inversion):

.. code-block:: text

   chain 0 in scan_in[0] out scan_out[0] length 834 lockups 15 out_inversion 0
   segment u_engine0 in scan_in[0] out scan_out[0] from 0 length 661 inversion_in 0 inversion_out 0
   flop 0 u_engine0/u_decoder.u_alpha_buffer.g_slot[4].value[53]_reg sg13g2_sdfrbpq_1 core_clk rise 0
   ...
   lockup 40 u_engine0/lockup_0_0 sg13g2_dllrq_1 core_clk low 0
   ...
   flop 660 u_engine0/u_decoder.forward_copy[8]_reg sg13g2_sdfrbpq_1 core_clk rise 0
   lockup 661 lockup_0_0 sg13g2_dllrq_1 core_clk low 0
   flop 661 u_regs_host.reg_rdata[4]_reg sg13g2_sdfrbpq_1 host_clk rise 0
   ...
   lockup 705 lockup_0_1 sg13g2_dllrq_1 host_clk low 0
   ...
   flop 833 u_regs.count[238]_reg sg13g2_sdfrbpq_2 core_clk rise 0
   end

Chain 0 starts with engine 0's chain 0, which passes 13 lockup latches of
the engine's own between branches of its clock tree. It leaves the engine
through ``lockup_0_0`` into 44 flops of the host domain on ``host_clk``,
and through ``lockup_0_1`` into the core domain of the top. After 834
shift cycles the bit applied first sits in ``u_regs.count[238]_reg`` and
appears at ``scan_out[0]``. A capture that flips
``u_engine0/u_decoder.forward_copy[8]_reg`` (position 660) shows on
``scan_out[0]`` after 173 shift cycles.

Scan protocol
~~~~~~~~~~~~~

#. Hold ``core_rst_n``, ``host_rst_n`` and ``trst_n`` high for the whole
   test. Test-Logic-Reset clears ``test_mode``, so ``trst_n`` must not be
   pulsed after the next step.
#. Set scan mode through the TAP: reset the TAP (``trst_n`` low, then high
   with ``tap_tms`` high), shift ``SCAN_MODE`` (0110) into the instruction
   register and 1 into its 1-bit data register. ``test_mode`` is set at
   the falling edge of ``tck`` in Update-DR, and a second DR scan reads it
   back as 1. ``tck`` may then
   stop.
#. Shift with ``scan_en`` high at 25 MHz (40 ns). The tester drives
   ``host_clk`` with the same edges as ``core_clk``, because the host-domain
   flops and ``lockup_0_0`` hand bits to the core domain. ``scan_in`` may
   change from 0 to 16 ns after a rising edge, and ``scan_out`` is stable
   from 24 ns after a rising edge to the next one. As on the Interface
   page, these times count from the mean clock arrival at the block's port
   registers.
#. Capture launch-on-capture at 115 MHz: ``scan_en`` goes low and settles
   during a dead cycle, then ``core_clk`` gives two pulses 8.695 ns apart
   (launch and capture), then ``scan_en`` goes high again for the next
   shift. ``scan_en`` is static during the two pulses. The capture
   constraints time ``host_clk`` at 20 ns and bound the crossings between
   the two clocks by one core period without checking their hold, so a
   pattern should pulse one clock domain at a time, or mask the flops that
   capture across the two.

Clock gates
~~~~~~~~~~~

Every clock gate is an ``sg13g2_slgcp_1`` behind the ``plaice_clock_gate``
wrapper, with its test enable (SCE) on ``scan_en``. In shift ``scan_en`` is
high, so every gate is open and every flop behind one shifts on each edge
like the ungated flops. In capture ``scan_en`` is low, so a flop behind a
gate captures only when the gate's functional enable was high before the
edge, and the ATPG model must include the gate's latch and its enable
logic. The gates are placed in the core_clk domain only, and no gate sits
in the ``tck`` or ``host_clk`` domain, because a TAP register behind a gate
opened by ``scan_en`` would load in shift and could clear ``test_mode``.

Release 1.2 has 33 gates in each engine (the recursions' state, copy,
parked, seed and start registers, and the 24 window-buffer slots) and 28 at
the top (the frame table's entries). Release 2.0 adds 9 in each engine and
57 at the top, on register banks that hold on most cycles:

==========================  ==================================================  ======
Unit                        Gates (registers behind them)                       Flops
==========================  ==================================================  ======
engine                      ``u_frame_gate`` (frame size, tag, length),         30
                            ``u_drain_gate`` (drain length, tag)
``u_load``                  ``u_count_gate`` (word count, address)              18
``u_drain``                 ``u_issue_gate``, ``u_byte_gate``,                  73
                            ``u_assembly_gate``, ``u_data_gate``
window trackers             ``u_window_gate`` in each of two                    40
``u_frames.u_scheduler``    ``u_write_gate``, and per bank ``u_admit_gate``,    373
                            ``u_grant_gate``, ``u_reads_gate``,
                            ``u_pointer_gate``, ``u_work_gate``, per counter
                            ``u_count_gate``, and ``u_decode_gate``
``u_regs``                  ``u_timeout_gate``, ``u_counter_gate`` per event    320
                            counter, ``u_decode_max_gate``, ``u_rdata_gate``
``u_frames.u_frame_table``  ``u_granule_gate``                                  33
``u_frames.u_reorder``      ``u_stage1_gate``, ``u_address_gate``,              204
                            ``u_frame_gate``, ``u_slot_gate`` per FIFO slot,
                            ``u_output_gate``
``u_frames.u_ingress``      ``u_grant_gate``, ``u_descriptor_gate``,            43
                            ``u_left_gate``
``u_frames.u_reassembly``   ``u_clear_gate``, ``u_candidates_gate``,            65
                            ``u_select_gate``
``u_bist``                  ``u_result_gate``                                   18
==========================  ==================================================  ======

The chain description, the scan shift simulation and the BIST simulation
are unchanged by the gates: they read the netlists, in which every gated
flop is an ordinary scan flop on a chain. Chains that pass from one gate's
branch to another's take a lockup latch like any change of branch, which
is why the engine's six chains carry more lockup latches than in release
1.2.

Memory BIST
-----------

TAP registers
~~~~~~~~~~~~~

The instruction register is 4 bits long. Codes are written most
significant bit first, and TDI shifts in bit 0 first, as do all data
registers.

===============  ======  ========  ==========================================
Instruction      Code    DR bits   Use in test
===============  ======  ========  ==========================================
``IDCODE``       0001    32        0x17DC0001, selected by Test-Logic-Reset
``BIST_CTRL``    0100    1         ``run``: a 0 to 1 step starts a run
``BIST_STATUS``  0101    20        status word below, capture only
``SCAN_MODE``    0110    1         ``test_mode``
``BYPASS``       1111    1         every other code too
===============  ======  ========  ==========================================

BIST_STATUS
~~~~~~~~~~~

=========  =========  ================================
Bit        Name       Macro
=========  =========  ================================
0          done       run finished, flags valid
1          busy       no result yet
2 to 5     fail       ``u_queue0`` to ``u_queue3``
6          fail       ``u_sequence``
7          fail       ``u_reorder``
8 + 3e     fail       ``u_engine<e>/u_llr``
9 + 3e     fail       ``u_engine<e>/u_even``
10 + 3e    fail       ``u_engine<e>/u_odd``
=========  =========  ================================

A passing run reads 0x00001: done 1, busy 0 and no fail bit. While a run is
under way, and before the first run after a core reset, the word reads
0x00002. A failing run reads done 1 with a 1 in the bit of every failing
macro, for example 0x80001 for a fault in ``u_engine3/u_odd``.

BIST session
~~~~~~~~~~~~

The core must be out of reset with ``core_clk`` at 115 MHz, and
``out_ready`` high, because a run waits for the output to finish the frame
it is sending. ``tck`` runs at up to 20 MHz.

====  ===========================  ============================================
Step  TAP action                   Meaning
====  ===========================  ============================================
1     ``trst_n`` low, then high    Test-Logic-Reset, then Run-Test/Idle
      with TMS 1, TMS 0
2     IR scan 0100                 select ``BIST_CTRL``
3     DR scan 1 bit: 0             ``run`` 0, so that the next write is a step
4     DR scan 1 bit: 1             ``run`` 1 at Update-DR: the run starts
5     IR scan 0101                 select ``BIST_STATUS``
6     DR scan 20 bits, expect      busy
      0x00002
7     Run-Test/Idle for at least   the run takes at most 12,000 core cycles,
      12,000 core cycles           104.3 us, or 2,087 cycles of a 20 MHz
                                   ``tck``
8     DR scan 20 bits, expect      pass, or the failing macros' bits
      0x00001
====  ===========================  ============================================

An IR scan goes from Run-Test/Idle with TMS 1, 1, 0, 0 (Select-DR, Select-IR,
Capture-IR, Shift-IR), shifts the four bits with TMS 1 on the last, and
returns with TMS 1, 0 (Update-IR, Run-Test/Idle). A DR scan is the same
without the second 1. The TDO bit of each shift cycle is valid before the
rising edge of ``tck``.

A run is one pass of March C- (10 operations a word, 5,120 on a 512-word
macro) on every single-port macro and one pass through each port of the
two-port macros, all 18 in parallel, so the two-port macros set the run
time at 10,240 operations. The BIST simulation of the final netlists of
run G11 (``make checks``) measured 10,259 core cycles from the synchronized
start to done.

Checks
------

``make checks`` runs the simulations of the final netlists from these
files, and each of them is also run on a wrong description, which it must
refuse:

==============================  ================================================
Check                           What it takes from the descriptions
==============================  ================================================
``scan_description_order``      the tracer on a small netlist in the next
                                layout's order (engine segment first, lockup,
                                an inverter in the top segment) with a spare
                                flop at each level, against
                                ``tests/cases/chain_order.expect``
``scan_engine``                 engine chain lengths and every engine flop's
                                position, checked on its Q after a flush
``scan_top``                    ``SCAN_MODE``, chain lengths, ``scan_out``
                                inversion, and every flop's position and
                                inversion, checked on its Q after a flush
``bist``                        the session's TCK sequence with TDO compared
                                at every status bit, in a clean run and in one
                                run with a stuck bit in each of the 18 macros,
                                and the run time between 10,240 and 12,000
                                cycles
``bad_scan_description_cut``    refused: a scan input of the small netlist
                                tied low
``bad_scan_description_stray``  refused: the top spare flop of the small
                                netlist renamed without ``spare_``
``bad_scan_description_spare``  refused: the top spare flop of the small
                                netlist clocked from ``core_clk``
``bad_scan_short``              refused: chain 7 described one flop short
``bad_scan_order``              refused: neighbouring flops of chain 7 swapped
``bad_bist_swapped``            refused: the fail bits of ``u_engine3/u_even``
                                and ``u_engine3/u_odd`` swapped
``bad_bist_slow``               refused: the wait cut to 4,000 cycles
==============================  ================================================
