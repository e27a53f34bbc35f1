Interface
=========

Plaice-TDP takes depunctured DVB-RCS frames on a 64-bit ingress port,
decodes them in four engines and returns the decoded bytes on a 32-bit
output port, in each terminal's sequence order. A register port on its own
host clock configures the pool and reads its counters, and an IEEE 1149.1 TAP
starts memory BIST and selects scan mode. This page gives everything that is
seen at the ports and registers. The numbers here are the ones that the
testbench checks against.

Ports of ``plaice_top``
-----------------------

All ports are synchronous to the clock named in the table and are sampled on
its rising edge, except ``tap_tdo``, which changes on the falling edge of
``tck``. The three resets are active low and asserted asynchronously.
``core_rst_n`` and ``host_rst_n`` are released synchronously inside the
block. ``trst_n`` acts on the TAP directly, as IEEE 1149.1 allows, because
``tap_tms`` is high when it is released and the controller stays in
Test-Logic-Reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 115 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset
   * - ``in_valid``
     - in
     - 1
     - core_clk
     - ingress word valid
   * - ``in_data``
     - in
     - 64
     - core_clk
     - descriptor or data word
   * - ``in_ready``
     - out
     - 1
     - core_clk
     - ingress word accepted when high with ``in_valid``
   * - ``out_valid``
     - out
     - 1
     - core_clk
     - output word valid
   * - ``out_data``
     - out
     - 32
     - core_clk
     - header, payload or abort word
   * - ``out_last``
     - out
     - 1
     - core_clk
     - last word of a frame, or the abort word
   * - ``out_ready``
     - in
     - 1
     - core_clk
     - output word taken when high with ``out_valid``
   * - ``host_clk``
     - in
     - 1
     -
     - register port clock, 50 MHz
   * - ``host_rst_n``
     - in
     - 1
     - async
     - register port reset
   * - ``reg_req``
     - in
     - 1
     - host_clk
     - access request, held until ``reg_ack``
   * - ``reg_we``
     - in
     - 1
     - host_clk
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - host_clk
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - host_clk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - host_clk
     - access done
   * - ``reg_rdata``
     - out
     - 32
     - host_clk
     - read data, valid with ``reg_ack``
   * - ``tck``
     - in
     - 1
     -
     - test clock, 20 MHz
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset
   * - ``tap_tms``
     - in
     - 1
     - tck rising
     - test mode select
   * - ``tap_tdi``
     - in
     - 1
     - tck rising
     - test data in
   * - ``tap_tdo``
     - out
     - 1
     - tck falling
     - test data out, 0 when not shifting
   * - ``scan_en``
     - in
     - 1
     - core_clk
     - scan shift enable, static 0 outside shift
   * - ``scan_in``
     - in
     - 24
     - core_clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 24
     - core_clk
     - scan chain outputs

``tap_tdo`` is driven low, not tristated, outside Shift-IR and Shift-DR,
because the block has no tristate pins.

Timing at the ports
-------------------

The outside logic may use this much of each period at the ports, on inputs
and outputs alike: ingress 3.9 ns, output 4.3 ns, register port 9 ns, TAP
20 ns and scan 16 ns. These delays count from the mean clock arrival at the
block's own port registers, not from the clock pin. The hand-off states
that arrival for each corner, and the chip's clock tree must clock the
neighbouring registers at the same time, so a neighbour clocked straight
from the clock pin would see the outputs late by the block's insertion
delay.

Ingress
-------

A frame is one descriptor word followed by 2 x L data words, where L is the
frame length in bytes. A transfer happens on each rising edge of
``core_clk`` with ``in_valid`` and ``in_ready`` both high. ``in_data`` must
not change, and ``in_valid`` must stay high, while ``in_valid`` is high and
``in_ready`` is low.

The port is registered. ``in_valid`` and ``in_data`` go into a two-entry
skid buffer and ``in_ready`` comes from a flop, so the ingress acts on a
word one cycle after it reaches the pin. A word first offered in cycle t is
looked at in cycle t + 1, and ``in_ready`` can rise for it in t + 2. A data
word taken in cycle t is written to its queue bank in cycle t + 2. The
ingress decides on each word before the port takes it, as the rules below
describe, and the skid buffer takes only the words that the ingress has
granted.

Descriptor word:

=========  ==========  ====================================================
Bits       Field       Meaning
=========  ==========  ====================================================
63         marker      1 in a descriptor, 0 in a data word
62:28      reserved    ignored
27:25      rate        code rate, see below
24:17      length      frame length in bytes
16:9       sequence    per-terminal sequence number, modulo 256
8:0        terminal    terminal number, 0 to 511
=========  ==========  ====================================================

Rate codes 0 to 6 are 1/3, 2/5, 1/2, 2/3, 3/4, 4/5 and 6/7. Code 7 is
illegal. The rate is carried to the output header. The decoder does not
use it, because punctured LLRs arrive as zero.

Legal lengths are the twelve frame sizes of the standard. The size index
is used inside the block and in the reference model.

=====  ======  =======  =====  ===================
Index  Bytes   Couples  P0     P1, P2, P3
=====  ======  =======  =====  ===================
0      12      48       11     24, 0, 24
1      16      64       7      34, 32, 2
2      53      212      13     106, 108, 2
3      55      220      23     112, 4, 116
4      57      228      17     116, 72, 188
5      106     424      11     6, 8, 2
6      108     432      13     0, 4, 8
7      110     440      13     10, 4, 2
8      188     752      19     376, 224, 600
9      212     848      19     2, 16, 6
10     214     856      19     428, 224, 652
11     216     864      19     2, 16, 6
=====  ======  =======  =====  ===================

Data word k of a frame carries couples 2k (bits 29:0) and 2k + 1 (bits
59:30). Bits 63:60 are spare and must be 0, because the ingress finds
the next descriptor by bit 63 after a reset or BIST run. Inside a couple the six LLRs
lie at these bits:

====  =====  =====  =====  =====  =====
A     B      Y1     W1     Y2     W2
====  =====  =====  =====  =====  =====
4:0   9:5    14:10  19:15  24:20  29:25
====  =====  =====  =====  =====  =====

Each LLR is a 5-bit two's complement number, -16 to 15, equal to a scaled
log(P(bit = 1) / P(bit = 0)). A positive value favours 1. Zero means no
information, as at a punctured place. Y1 and W1 are the first encoder's
parity for natural couple k. Y2 and W2 are the second encoder's parity for
interleaved position k, as transmitted.

Descriptor framing
~~~~~~~~~~~~~~~~~~

The ingress counts words. After a descriptor it takes exactly 2 x L data
words as that frame's data, whatever their bit 63. When a descriptor is
due, a word with bit 63 clear is accepted and discarded, and counted in
``DROP_WORDS``. This lets the ingress find the next descriptor after a reset
or BIST run has cut a frame, since the demodulator is not reset with the
core. Each such word is looked at before ``in_ready`` rises for it, so they
are taken at most one every three cycles.

Admission
~~~~~~~~~

A legal descriptor is checked in this order, and the first rule that
applies decides it.

1. An illegal length or rate code: the descriptor is accepted and refused.
   Words that follow are discarded until the next word with bit 63 set,
   since a descriptor is due, and each counts in ``DROP_WORDS``. The
   descriptor counts in ``DROP_FORMAT``.
2. Another admitted frame of the same terminal holds the same sequence:
   the descriptor and its 2 x L words are accepted and discarded. Counted
   in ``DROP_DUPLICATE``. A descriptor whose frame of the same sequence is
   being released is dropped as a duplicate or as late; which counter
   takes it is free.
3. The terminal has an expected sequence E (see Release) and
   (sequence - E) mod 256 is 128 or more: the frame is late. The
   descriptor and its words are discarded, counted in ``DROP_LATE``, and
   the sequence table is not changed.
4. Otherwise the frame waits for resources. ``in_ready`` stays low, with
   the descriptor on ``in_data``, until it is admitted. Admission needs a
   free frame-table entry, ceil(ceil(L / 4) / 18) free granules of the
   reorder buffer, and room for 2 x L words in the chosen queue bank. The
   reorder buffer holds 28 granules of 18 words (words 0 to 503), so a
   216-byte frame takes three granules and a frame of 57 bytes or less
   takes one. The frame table has 28 entries, one for each granule, so an
   entry is always free when granules are. Three granules are kept in
   reserve: a frame that is not privileged is admitted only if at least
   three granules stay free after it. A privileged frame may use them: one
   for which another admitted frame of its terminal holds a later sequence
   ((other - sequence) mod 256 between 1 and 127).

While a descriptor waits at step 4, rules 2 and 3 are applied again, and it
is admitted only if neither applies in the cycle of admission. A frame of
its terminal may have gone out early meanwhile and made it late. While
``admit_enable`` in ``CONTROL`` is 0, descriptors wait at step 4 and
nothing is admitted.

On admission the descriptor is accepted, a frame-table entry and reorder
granules are allocated, and the packing scheduler picks the queue bank.
The data words then follow into that bank. If the terminal had no expected
sequence, it gets this frame's sequence as its expected one.

Packing scheduler
~~~~~~~~~~~~~~~~~

The frame goes to the bank whose engine has the least pending work among
the banks with room for 2 x L words. Pending work is the sum, over the
bank's queued frames and the engine's running frame, of 16 x (N + 20)
cycles for a frame of N couples. Ties go to the lowest bank number. An
engine e is granted the head frame of bank e when it is ready for a load
and that frame's last word is in the bank. The order of frames inside one
bank is their admission order.

A grant reaches the engine's first LLR buffer write in at most seven
cycles. A queue bank is a single-port SRAM. In a cycle where the engine's
load reads the bank, the ingress cannot write it. A data word for that bank
then waits in the skid buffer, and ``in_ready`` falls once both entries of
the buffer are full.

Output
------

A transfer happens on each rising edge of ``core_clk`` with ``out_valid``
and ``out_ready`` both high. Once ``out_valid`` is high, ``out_data`` and
``out_last`` hold until the transfer. A decoded frame is one header word
and then ceil(L / 4) payload words, with ``out_last`` on the last payload
word. Frames never interleave. With ``out_ready`` held high and no engine
draining into the reorder buffer, the first payload word follows the header
within six cycles and the payload leaves at four words in every seven
cycles or faster, so a 216-byte frame takes at most 99 cycles from its
header to its last word.

The output port is registered too. ``out_valid``, ``out_data`` and
``out_last`` come from the head of a two-entry skid buffer, and
``out_ready`` drives only that buffer, so a word reaches the pins one cycle
after the output logic sends it. The output logic sees ``out_ready`` one
cycle late, and the second entry holds the word that it sends meanwhile.

Header word:

=========  ==========  ====================================================
Bits       Field       Meaning
=========  ==========  ====================================================
31         abort       0 in a header
30:29      reserved    0
28         gap        1 if the frame was released ahead of its expected
                       sequence
27:25      rate        as in the descriptor
24:17      length      frame length in bytes
16:9       sequence    as in the descriptor
8:0        terminal    as in the descriptor
=========  ==========  ====================================================

Payload byte b holds couples 4b to 4b + 3 of the decoded frame, most
significant bit first: bit 7 is A of couple 4b, bit 6 is B of couple 4b,
bit 5 is A of couple 4b + 1, and so on. Payload word w holds bytes 4w
(bits 31:24) to 4w + 3 (bits 7:0). Bytes past L in the last word are 0.
For L = 53, 55, 57, 106, 110 and 214 the last word is padded.

The abort word is 32'h8000_0000 with ``out_last`` high. It is the first
word that the output sends after the end of every core reset and of every
BIST run, before any header. A receiver that sees it drops any frame it was
assembling.

Release
-------

Every terminal has an entry in the sequence table: a valid bit and the
expected sequence E. After a core reset or a BIST run all entries are
invalid. While the table is being cleared (512 cycles) ``in_ready`` stays
low.

A frame whose decoding has ended is waiting. A waiting frame with sequence
E is released: its header and payload are sent, E becomes sequence + 1
(mod 256), its reorder granules and table entry are freed, and a waiting
frame of the same terminal with the new E, if any, is released next.

A waiting frame may go out ahead of its expected sequence, with the gap
flag set, only when no other admitted frame of its terminal holds an
earlier sequence ((other - sequence) mod 256 of 128 or more), and only in
one of two cases:

- it has waited 16 x ``TIMEOUT`` cycles, and ``TIMEOUT`` is not 0. The
  wait is counted in steps of ``TIMEOUT`` cycles from a free-running
  count, so the frame goes out between 16 x ``TIMEOUT`` and
  17 x ``TIMEOUT`` + 32 cycles after its drain ended;
- a descriptor has waited for admission for 64 cycles with
  ``admit_enable`` set, for want of reorder granules (not of queue room,
  which the loads free), it is not a privileged frame that the reserve can
  take, and every admitted frame has finished decoding and is waiting. As
  long as some frame is still arriving, queued, decoding or draining, its
  end frees granules without help, so nothing goes out early. One frame
  goes out for each such wait. A
  waiting frame of the blocked descriptor's own terminal with a later
  sequence is chosen only when no other frame qualifies; the blocked
  descriptor is then late and is dropped. Without that last resort the
  pool could stop for good with ``TIMEOUT`` at 0. Which of the frames
  that qualify goes first is free.

A frame whose in-order check is still due after its drain never goes out
early, since it may be the expected one.

After an early release E becomes sequence + 1. A frame of that terminal
that arrives later with a sequence behind E is late and is dropped at
admission. A slow frame is never overtaken: while it is admitted, no later
frame of its terminal can go out early. When the output is stalled by
``out_ready``, release waits and nothing is lost. Admission goes on
meanwhile. A frame chosen for early release while the output is stalled
is chosen again once the output moves, because a descriptor admitted in
between can hold an earlier sequence of its terminal, and the frame then
waits for it.

Registers
---------

The register port uses a four-phase handshake. The host raises ``reg_req``
with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and holds them
until ``reg_ack`` is high. The block raises ``reg_ack`` once the access is
done, with ``reg_rdata`` valid for a read. The host then lowers
``reg_req``, and the block lowers ``reg_ack``. A new request may start in
the cycle after ``reg_ack`` is seen low.

Every register sits in the core domain. No acknowledge is given while the
core is in reset or a BIST run holds it, so an access started then waits
and completes after the core is running again. Writes to read-only
addresses are ignored, unmapped addresses and unused bits read as 0. Counters are 32
bits, wrap, and are cleared by a core reset or by ``clear_counters``.

=======  ===============  ======  =========  ===================================
Address  Name             Access  Reset      Contents
=======  ===============  ======  =========  ===================================
0x00     ``ID``           RO      0x504C0001 block identifier
0x04     ``CONTROL``      RW      0x00000001 bit 0 ``admit_enable``; bit 1
                                             ``clear_counters``, writes 1 to
                                             clear all counters and
                                             ``DECODE_MAX``, reads 0
0x08     ``TIMEOUT``      RW      0x00000800 bits 15:0, early-release timeout
                                             in units of 16 cycles, 0 is off
0x0C     ``STATUS``       RO      -          bits 3:0 engine busy; bits 9:4
                                             admitted frames; bit 16 sequence
                                             table ready
0x10     ``FRAMES_IN``    RO      0          frames admitted
0x14     ``FRAMES_OUT``   RO      0          frames released
0x18     ``DROP_FORMAT``  RO      0          descriptors with illegal length
                                             or rate
0x1C     ``DROP_LATE``    RO      0          late frames
0x20     ``DROP_DUPLICATE`` RO    0          duplicate frames
0x24     ``GAPS``         RO      0          frames released with the gap flag
0x28     ``DROP_BIST``    RO      0          frames in flight dropped by a BIST
                                             run
0x2C     ``DROP_WORDS``   RO      0          unmarked words discarded while a
                                             descriptor was due
0x30     ``DECODE_MAX``   RO      0          most cycles from a grant to the
                                             engine's last drained word
=======  ===============  ======  =========  ===================================

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads 4'b0001. Test-Logic-Reset, entered by ``trst_n`` or five ``tap_tms``
ones, selects ``IDCODE``. The block has no boundary register, so
``EXTEST`` and ``SAMPLE/PRELOAD`` are not provided; their codes select
``BYPASS``, as does every code not listed.

=====  ================  =====  ===========================================
Code   Instruction       DR     Contents
=====  ================  =====  ===========================================
0001   ``IDCODE``        32     0x17DC0001 captured
0100   ``BIST_CTRL``     1      bit 0 ``run``; captures its own value
0101   ``BIST_STATUS``   20     captured only; see below
0110   ``SCAN_MODE``     1      bit 0 ``test_mode``; captures its own value
1111   ``BYPASS``        1      0 captured
=====  ================  =====  ===========================================

Data registers shift least significant bit first. Update-DR writes
``BIST_CTRL`` and ``SCAN_MODE``. Test-Logic-Reset, entered by ``trst_n``
or by ``tap_tms``, clears ``run`` and ``test_mode``, so the block returns to
functional operation. As the standard asks, the instruction, ``run`` and
``test_mode`` take their new values at the falling edge of ``tck`` in
Test-Logic-Reset, Update-IR and Update-DR, so they do so even when ``tck``
stops low in that state. Five rising edges with ``tap_tms`` high and the
falling edge after them therefore reset the TAP without ``trst_n``.

A BIST run starts when ``run`` goes from 0 to 1; to run again, write 0 and
then 1. ``BIST_STATUS`` captures {fail[17:0], busy, done} as bits 19:0:
with the synchronized done flag high it captures the sticky fail flags,
busy 0 and done 1; otherwise fail bits 0, busy 1 and done 0. Before the
first run since a core reset it reads busy. Fail bit order: 0 to 3 queue
banks 0 to 3, 4 sequence table, 5 reorder buffer, then for engine e bits
6 + 3e (LLR buffer), 7 + 3e (even extrinsic bank), 8 + 3e (odd extrinsic
bank).

BIST run
~~~~~~~~

The start crosses to the core clock through a two-flop synchronizer. The
ingress then stops taking words (``in_ready`` low), no further frame is
released, and the output finishes the frame that it is sending, if any, so
that a run never cuts a frame on the output. A receiver that holds
``out_ready`` low delays the run by as long. From then until the run ends,
the functional core logic is held in reset: ``in_ready`` and
``out_valid`` are low, no register access is acknowledged, and every frame
in flight is dropped and counted in ``DROP_BIST``. The count is the number
of admitted frames, each counted once, whether its words were still
arriving, queued, decoding or waiting. A descriptor that was waiting for
admission was never accepted, so the demodulator offers it again
afterwards and it is not counted. The run also empties both skid buffers.
A word that the ingress skid buffer held was taken at the pin and counted
as it was taken, so it is dropped with its frame. Every macro runs
March C- through its BIST port, all 18 in parallel: one pass of 10 x 512
operations on a single-port macro, and one pass through port A and then
one through port B on a two-port macro. The run takes at most 12,000 core cycles from the synchronized
start, with ``out_ready`` high. Done rises only after the last compare has
reached the fail flags. A start edge during a run is ignored.
After the run the core leaves reset, sends the abort word, and clears the
sequence table before taking descriptors. The contents of every SRAM are
undefined after a run.

A ``core_rst_n`` during a run stops it, and status reads busy until the
next run ends.

Resets
------

Each reset acts on its own domain only, except that ``host_rst_n`` also
clears the core side of the register port's handshake.

``core_rst_n``
   Clears all core logic: frames in flight are lost, counters are cleared,
   ``CONTROL`` and ``TIMEOUT`` return to their reset values, and a BIST run
   stops. ``in_ready`` and ``out_valid`` are low during the reset, and
   ``in_ready`` stays low while the sequence table is cleared. This is the
   one case where ``out_valid`` may fall without a transfer. The abort word
   is sent first. A frame cut on the output by the reset ends with the
   abort word in place of its remaining payload, and the receiver can tell
   it from a complete frame unless exactly one payload word was left, when
   the abort word (``out_last`` high) arrives where the last word was due.
   The receiver should therefore be reset with the core. A register access
   under way when the reset asserts completes after it. If the host side
   had already taken the core's acknowledge, the access completes with it,
   so a read returns the value from before the reset and a write may be
   cleared by the reset. Otherwise the access waits, unacknowledged, until
   the core is out of reset and is then performed, so a read returns a
   value from after the reset and a write is in effect. An access never
   completes on the acknowledge of an earlier one.

``host_rst_n``
   Clears the host side of the register port at once. The core side of its
   handshake sees the reset only at ``core_clk`` edges, three edges after
   it asserts, and the two sides then hand the reset over: the host side
   stays in reset until it has seen the core side in reset, and the core
   side until it has seen the host side out of it. Configuration and
   counters are kept. ``reg_ack`` is low during the reset. A write that
   the core takes up to the third ``core_clk`` edge after the reset
   asserted is performed, whole; one that it had not taken by then is
   lost. A register therefore reads its old or its new value, never a mix.
   A request still high when the reset ends is served once, as a new
   request. After the reset the port starts no request until the core side
   has answered that it is idle, which takes a few cycles of each clock,
   or longer while the core is in reset. No fixed count of ``host_clk``
   cycles is involved, so the first request is served once and returns its
   own data at any ratio of the two clocks. The testbench checks this, and the core reset
   cases above, with ``core_clk`` at 8.695, 15, 17.39, 20, 60 and 1,000 ns
   against ``host_clk`` at 20 ns, and with ``host_clk`` at 100 ns against
   ``core_clk`` at 8.695 ns, so from a core clock 50 times slower than the
   host clock to one 11.5 times faster.

``trst_n``
   Puts the TAP in Test-Logic-Reset with ``IDCODE`` selected, which clears
   ``run`` and ``test_mode``. A BIST run that has started goes on to its
   end. ``tap_tms`` must be high, or ``tck`` stopped, while ``trst_n``
   rises, and ``trst_n`` must stay high throughout scan, since
   Test-Logic-Reset clears ``test_mode``.

Scan
----

With ``test_mode`` set through the TAP, ``scan_en`` high shifts the 24
chains from ``scan_in`` to ``scan_out`` on rising edges of ``core_clk``.
Every flop of the core and host domains is on a chain; the TAP's flops are
not, since they hold ``test_mode``. The spare flops of the metal-only ECOs
are on no chain either, because they hold no state of the design. In
``test_mode`` each domain's reset comes straight from its pin, bypassing the
synchronizers, and every SRAM is disabled. Host-domain flops shift on
``host_clk``, which the tester drives with the same edges as ``core_clk``
during shift. Chain order and lengths are given in the scan description of
the hand-off.
