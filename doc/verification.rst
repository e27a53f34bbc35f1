Verification
============

The top-level testbench ``plaice_tb`` (``tb/``) drives ``plaice_top`` at its
ports only and checks everything it sees against this specification and the
reference model. It was written from the Interface page without reference to
the RTL. Every run ends with ``BENCH PASS`` only when all of its checks have
passed. Each failure prints a line starting with ``BENCH FAIL``, with the time,
the test and what was expected and seen.

Testbench
---------

=======================  =====================================================
Module                   Job
=======================  =====================================================
``plaice_tb``            clocks, resets, ``dut``, the tests and the verdict
``plaice_tb_cases``      reads the model's pool cases and indexes their frames
``plaice_tb_ingress``    queue of ingress words, each held until taken
``plaice_tb_output``     ``out_ready`` patterns, protocol checks, scoreboard
``plaice_tb_host``       four-phase register accesses on ``host_clk``
``plaice_tb_tap``        TAP state machine, IR and DR scans
=======================  =====================================================

The core clock period comes from ``+period_ns`` (8.695 ns by default). The
host clock runs at 20 ns and ``tck`` at 50 ns. Inputs change on the falling
edge of their clock and outputs are sampled on the rising edge, so the bench
has no race with the design at the sampling edge, with or without delays.
All three resets are asserted at time zero and nothing is judged until they
have acted, because gate-level runs start from random states.

Expected data comes only from the model's files in ``tests/cases``: the pool
cases (``pool_<name>_in.hex`` and ``pool_<name>_out.hex``) and the ten engine
vectors (``engine_<tag>_load.hex`` and ``_payload.hex``, see Reference model),
which the bench turns into frames of terminal 91. A frame can be sent under
another terminal and sequence, because the decoder does not use them and the
header only repeats them. The ``sizes`` run also sends eleven noisy frames
made in the bench from stored ones: every non-zero LLR moves by a
pseudo-random step (``noisy_word``, a 32-bit xorshift with a fixed seed) of
-3 to 3 in the first seven frames and of -5 to 5 in the last four. At five
steps a 57-byte frame at rate 1/3 decodes with 71 bits changed against its
noiseless decoding and 35 of its 228 decisions within two of the runner-up,
so its words depend on every metric of the decoder. The payload words of
all eleven come from ``model/gen_noisy.py``, which repeats ``noisy_word``
on the stored words and decodes them with ``model/plaice_model.py``. They
are written into the bench, which writes no files of its own.

Scoreboard
~~~~~~~~~~

Each frame that the test expects to come out is registered with its header
and payload words when it is queued. It counts as admitted when its
descriptor is taken, which is when the block admits it. The output monitor
keeps the expected sequence E of every terminal as the block must: set by the
first admitted frame of a terminal, moved to sequence + 1 by every release,
and cleared by a core reset or a BIST run. For every output frame it checks:

- the header matches an admitted frame by terminal and sequence, bits 30:29
  are 0 and every other field equals the descriptor's;
- the gap flag is 0 exactly when the sequence is E, and a frame with the gap
  flag is ahead of E by 1 to 127;
- no frame goes out with the gap flag while an earlier frame of its terminal
  is admitted, and no test without a lost frame sees a gap flag at all;
- exactly ceil(L / 4) payload words follow, equal to the model's words
  (padding included), with ``out_last`` on the last one only;
- the abort word (``32'h8000_0000`` with ``out_last``) comes first after every
  core reset and BIST run, and at no other time;
- a frame on the output when BIST starts is finished, and nothing else goes
  out before the abort word.

At the end of a test every registered frame must have come out, and the
counters are read through the register port and compared with the bench's
own counts.

Protocol checks
~~~~~~~~~~~~~~~

These run in every test once the resets have acted:

- ``out_valid``, ``out_data`` and ``out_last`` hold while ``out_ready`` is low;
- ``in_ready`` and ``out_valid`` are low at every core clock edge during a
  core reset. After a BIST start, ``in_ready`` is low from eight core cycles
  after Update-DR, and ``out_valid`` once the frame on the output has ended,
  until the shortest run could end;
- ``reg_ack`` is low during a host reset and never rises without a request;
- ``tap_tdo`` is low outside Shift-IR and Shift-DR.

Runs
----

Each run is one ``+test=`` value. ``+seed=`` seeds the bench's own random
numbers (``out_ready`` patterns, ingress gaps, frame mixes).

==================================  ===============================================  =========================
Plusargs                            Checks                                           Covers
==================================  ===============================================  =========================
``+test=workload``                  the ``sustained`` case: 16 frames of 216 bytes   throughput, power activity,
                                    on four engines, every word against the model,   R4, R11
                                    ``FIGURE decode_cycles`` (``DECODE_MAX``),
                                    ``FIGURE pool_kbps`` and the power window
``+test=sizes``                     the ``sizes`` case: all twelve sizes back to     R1, R4, S3
                                    back, 57 bytes at all seven rates, junk in the
                                    reserved descriptor bits; the engine vectors;
                                    noisy frames of 16 bytes on every engine and
                                    of 53, 55 and 57 bytes; then three 57-byte
                                    frames and a 110-byte frame with noise of up
                                    to five steps, the long one on engine 3,
                                    which ``STATUS`` must show busy alone once
                                    the others are out. The noisy frames carry
                                    junk in the reserved descriptor bits and in
                                    bit 63 of every data word
``+test=order_load``                a 216-byte frame into an idle pool, another      R2, R3, output word rate
                                    trickled in with random ``in_valid`` gaps, both
                                    sent at four payload words in seven cycles; the
                                    ``short_after_long`` case with three 216-byte
                                    fillers, so the 12-byte frame follows the long
                                    one in bank 0; eight 12-byte frames that must
                                    keep away from a 216-byte frame's bank
``+test=order_release``             the ``same_terminal`` case followed by 48        R5, S2
                                    12-byte frames of other terminals; the ``wrap``
                                    case; terminal 50 expecting 5 and holding 6
                                    with the output stalled, so 5 must take the
                                    reserve; the reserve boundary; no early
                                    release while a frame decodes
``+test=order_cases``               the four counterexamples of Frame ordering,      ordering models
                                    Bench cases, at full size; the third is swept
                                    over twelve arrival times of the blocking
                                    descriptor
``+test=errors +seed=3``            illegal length and rate, unmarked words, lost    S1, S2
                                    sequence with ``TIMEOUT`` 4, late by 128,
                                    ahead by 127, duplicate, wrap 255 to 0 with a
                                    slow 255; release time at ``TIMEOUT`` 3, 9
                                    and 26; four lost frames at once
``+test=backpressure +seed=2``      admission with the output stalled; 36 frames     output stall rules
                                    of six terminals under random, stalled,
                                    sparse and mostly-high ``out_ready``
``+test=resets +seed=4``            each reset alone in mid-traffic and an access    resets, S1
                                    in the first cycle after each; a core reset
                                    in each engine's drain, two of them shorter
                                    than a cycle, each with a descriptor and
                                    register reads waiting; host resets at twelve
                                    steps of a read, and 4 ns pulses at 24 points
``+test=host_resets``               the register port at seven clock pairs, set by   host reset, core reset,
                                    the run itself: host resets during reads of      clock ratios, E1, E2
                                    ``ID``, core resets 0 to 10 ns after each host
                                    edge of an access to ``TIMEOUT``, each followed
                                    by a read of another register, a write and a
                                    read back
``+test=registers``                 reset values, access types, unmapped             registers
                                    addresses, ``admit_enable``, every counter,
                                    ``clear_counters``, ``STATUS`` fields, an
                                    access during core reset, ``DECODE_MAX`` of
                                    a frame on each engine
``+test=tap``                       IDCODE, IR capture, BYPASS and unlisted codes,   TAP, BIST
                                    ``SCAN_MODE``, ``trst_n``, BIST on an idle pool
                                    with an access and a second start edge
                                    during the run, a frame on every engine
                                    after it, busy again after a core reset
``+test=bist +seed=5``              BIST started through the TAP in mid-traffic,     R6, S1
                                    and again while a frame on the output is
                                    stalled; an unmarked word first offered while
                                    a run waits for a stalled frame, and a 12-byte
                                    frame behind it
==================================  ===============================================  =========================

Workload figures
~~~~~~~~~~~~~~~~

``pool_kbps`` is measured over a steady window that starts when the fourth
frame has come out (the first frame of every engine) and ends with the last
frame. It counts the 12 frames that end in the window, at 1,728 bits each,
and scales the window's core cycles to 115 MHz. The window is also printed as
``window_start_ns`` and ``window_end_ns`` for the power run.
``decode_cycles`` is ``DECODE_MAX`` read at the end of the run. The run fails
if it reads less than the load and drain of one 216-byte frame (486 cycles).
Its limit of 15,500 is judged by sign-off, not by the bench.

Directed cases
--------------

Resets
~~~~~~

Core reset is asserted 200 words into a 216-byte frame, with three frames
decoding and ``TIMEOUT`` written away from its reset value. A ``TIMEOUT``
read started during the reset must be acknowledged only after it ends and
return the reset value. The demodulator goes on, so the bench keeps
presenting the cut frame's 232 remaining words. They must not be taken for
512 cycles after the reset ends, and must then be discarded and counted in
``DROP_WORDS``. The abort word comes first, and three new frames decode.

Four passes of four 57-byte frames then take a core reset in the drain of
each engine in turn, timed from a first pass, and four frames afterwards must
decode. The resets of the first two passes last three cycles, and those of
the last two are 1 ns pulses between two rising edges of ``core_clk``. In
every pass a 12-byte descriptor is offered from the reset on and must be
taken no sooner than 512 cycles after the release and come out. A read of
``TIMEOUT``, written to 0x777 before the pass, starts during the reset and
must return the reset value after it, and a ``STATUS`` read right after it
must show no admitted frame.

Last, a host reset is asserted 0 to 11 host cycles into a read of ``ID``,
and a read of ``TIMEOUT`` in the first host cycle after each must return the
value written before. The sweep is repeated with 4 ns pulses that fall
between two host edges, at 24 points of the read, each half a host cycle
apart and 0.2 ns later in its half cycle than the one before, so that the
host side leaves reset as early as it can while the core clock takes every
phase. A read that returned the cut read's data would show ``ID`` here.

A second core reset is released just after a host clock edge, with a
descriptor already presented: the ``STATUS`` read in the first host cycle is
served after the reset and shows the sequence table not yet ready, and the
descriptor is taken no sooner than 512 cycles after the release.

A host reset cuts a read in mid-traffic. The read in the first host cycle
after the reset must be served, and the core traffic must go on with no abort
word. A ``trst_n`` pulse with ``BYPASS`` loaded must bring back ``IDCODE`` on
the very next DR scan, without disturbing traffic.

The ``host_resets`` run takes the register port through seven pairs of
clock periods: ``core_clk`` at 8.695, 15, 17.39, 20, 60 and 1,000 ns with
``host_clk`` at 20 ns, then ``host_clk`` at 100 ns with ``core_clk`` at
8.695 ns. It ignores ``+period_ns`` and sets both periods itself, with both
resets held while they change, so no access sees a clock change. At each
pair three undisturbed reads give the host edge at which ``reg_ack`` is
seen (6 at 8.695 ns, 16 at 60 ns, 298 at 1,000 ns), and the cases are
timed from the host edge that first samples ``reg_req``.

Host resets cut a read of ``ID``. Pulses of 1.5 ns end 0.3 ns, 2 ns or half
a host period before each host edge of the read, or a quarter, half, three
quarters or a whole core period after one of its core edges, and pulses of
three host periods end 0.3 ns before an edge. ``reg_ack`` must be low at
the end of the pulse, a read that completes must return ``ID``, and the
read of ``TIMEOUT`` that follows must return the value written before, so a
request that took the cut read's data shows ``ID``.

Core resets come 0, 1, 3, 5, 7 and 10 ns after each host edge from the
request to three edges past the acknowledge, since the edge that first
samples the acknowledge cannot be seen at the pins. The pulse lasts 1 ns,
or 1.5 core periods at 0, 3 and 7 ns, and cuts a read of ``TIMEOUT``, or a
write of it at 1 and 7 ns. A read of ``ID`` follows at once. A cut read must
return the value from before the reset or 0x800, and the earlier value if
``reg_ack`` came before the reset. After a cut write ``TIMEOUT`` must read
0x800 or the written value, and 0x800 if the write was acknowledged before
the reset. After a cut read it must read 0x800. Every case ends with a
write of ``TIMEOUT`` and a read back.

An access takes over 24 host or core edges at 1,000 ns and at the 100 ns
host clock, so those pairs take fewer cases: host resets at 16 edges spread
over the read and its last 12 edges, and core resets at the first edge, the
middle one and the last 12 (every edge at 100 ns), with fewer offsets and
widths. The run has 1,166 cases. Each case has a deadline of 50 host and 20
core periods for every access, and a case that misses it stops the run
with ``BENCH FAIL`` and the pair and case.

On the release 1.0 RTL the run fails 27 checks, all after host resets at
the two slowest core clocks: at 60 ns, pulses ending 0.3 to 10 ns before
host edges 6 to 10 of a 16-edge read, or a quarter to a whole core period
after core edge 2, and at 1,000 ns, pulses ending before host edges 290 and
291 of 298. The next ``TIMEOUT`` read returned ``ID``, the cut read's data,
or a write completed without being performed. No core reset case failed
there at any pair, also not in a denser sweep at 15 and 17.39 ns (1 ns
pulses every 0.25 ns from 0 to 19.75 ns after every host edge, 881 cases,
not kept in the bench), so the repeated read of the design review's E1 was
not reproduced with this bench's host, which starts each request as early
as the Interface page allows. The run passes on the present RTL.

BIST
~~~~

On an idle pool, ``BIST_STATUS`` must read busy before any run, then busy on
the first poll after the start, then done with every fail flag 0, captured
no later than 12,000 core cycles after the start plus the two
synchronizers. A register read started with the run must be acknowledged no
sooner than 10,240 core cycles after the start, the length of the two-port
macros' March C-.

In mid-traffic, four 216-byte frames are decoding and a 12-byte frame has
sent 10 of its 24 words when the run starts. The run must drop them all,
``in_ready`` and ``out_valid`` stay low, the abort word comes first, and two
new frames decode. The bench offers the 14 remaining words only 20 cycles
after the start, once the run surely holds the core, so they must all be
discarded into ``DROP_WORDS``.

The run is checked to end, with status done and no fail flag, no sooner than
10,240 and no later than 12,000 core cycles after it began (plus the
synchronizers and the polling step). It begins at the start, or once the
frame on the output has ended if that is later.

A second BIST pass in the ``bist`` run starts while a 57-byte frame is on the
output with ``out_ready`` low after five payload words, a 12-byte frame is
decoded and waiting behind it, a 216-byte frame and 16 short frames of
terminal 134 are queued or decoding, and another 216-byte frame is still
arriving with random gaps. ``out_ready`` stays low for 1,500 more cycles. The
frame on the output must then finish, no other header may come before the
abort word, and ``DROP_BIST`` must read 19, more than 16 so that every bit of
the count is used. The words of the 216-byte frame not yet taken stay
on ``in_data``, are not taken until the table has cleared, and are then
discarded into ``DROP_WORDS``.

In the ``tap`` run, ``run`` is written 0 and then 1 three thousand cycles
into the run. The edge must be ignored: done comes within the first run's
limit, the status still reads done afterwards, and two frames sent next come
out within 3,000 cycles with no further abort word. A 57-byte frame then goes
to each engine, so that every macro is back in functional use, and every word
is checked against the model. After a last core reset ``BIST_STATUS`` must
read busy again.

Admission and release
~~~~~~~~~~~~~~~~~~~~~

For the reserve, a 216-byte frame and 19 short frames of terminal 161 hold 22
granules while the long one decodes. A 216-byte frame of another terminal must
then be admitted before any granule is freed, since three stay free after it,
and a following 12-byte frame must not, since only two would.

For the early release of a blocked descriptor, terminal 20 expects 9 and
holds 13, ``TIMEOUT`` is 0, and a 216-byte frame with 21 short frames of
terminal 21 fills the ordinary granules. Sequences 12, 11 and 10 take the
reserve, so 9 waits for granules while 10 is decoded and waiting. Because the
216-byte frame is still decoding, nothing may go out early: 9 must be admitted
only after granules are freed, and the whole terminal comes out in order with
no gap and no late drop.

With the output stalled, two 12-byte frames decoded and one of them on the
output, a 57-byte descriptor must still be admitted within 500 cycles.

For the timeout, the bench measures the latency from admission to header of
an in-order 12-byte frame on an idle pool, then sends frames one sequence
ahead with ``TIMEOUT`` 3, 9 and 26. Each must come out between
16 x ``TIMEOUT`` - 2 and 17 x ``TIMEOUT`` + 32 cycles later than the in-order
frame did, the window that the interface page gives.

For the choice among frames that qualify for early release, the ``errors``
run fills the frame table: with ``TIMEOUT`` 2, terminal 150 holds its later
frames behind a 216-byte sequence 5, and sequence 12 of terminals 151 and
152, whose sequence 11 is lost, sits in the last entries. Both must go out
with the gap flag before the slow frame.

For the packing scheduler, a 216-byte frame goes into an idle pool and eight
12-byte frames follow. They must all have gone out before its header, since
the banks of the other three engines always hold less work.

Decode time
~~~~~~~~~~~

The ``registers`` run measures ``DECODE_MAX`` once for each engine, each time
after a core reset. For engine e, e 12-byte frames go to engines 0 to e - 1
first, and a 57-byte frame follows 600 cycles after their last word, so it
goes to engine e. ``STATUS`` must show engine e busy alone 2,000 cycles
after the frame's last word. ``DECODE_MAX`` must then read at least the 129
cycles of the frame's load and drain and at most the cycles from any frame's
admission to its last payload word, and within 64 cycles of what engine 0
read. A count started by another engine's grant would read some 600 cycles
too many. In the ``registers`` run every engine read 4,185, with bounds of
4,338 to 4,340.

Ordering counterexamples
~~~~~~~~~~~~~~~~~~~~~~~~

The ``order_cases`` run follows Frame ordering, Bench cases. For the third
case a first pass measures the slow frame's time from admission to release,
and eleven more passes send the blocking descriptor 40 to 96 cycles before
the estimated end of its drain (the release less the 55 words of the frame).
In every pass the slow frame must come out with gap 0. For the fourth, a
57-byte frame of terminal 41 fills the stalled output before frame 40:2's
early release falls due. Frame 40:1 is sent 200 cycles after that release
is due, which the bench takes as 40:2's admission plus the in-order latency
measured on 40:0.

Readings of the specification
-----------------------------

Where the interface page leaves room, the bench takes these readings:

- Words that follow a descriptor refused for its length or rate are counted
  in ``DROP_WORDS`` as well, because a descriptor is due while they are
  discarded (the ``errors`` run expects 39).
- Unused bits of ``CONTROL`` and ``TIMEOUT`` read 0.
- The reserve case fills exactly the 25 ordinary granules of the reorder
  buffer with short frames before the privileged frame arrives.
- A frame one sequence ahead goes out no more than 24 cycles after its
  16 x ``TIMEOUT`` cycles of waiting, one tick of 16 cycles and a few cycles
  of pipeline.
- ``in_ready`` falls within eight core cycles of Update-DR writing ``run``,
  two of them for the synchronizer.
- A stalled output holds releases but not admissions, since admission
  depends only on entries, granules and queue room.
- Bit 63 of a data word may be 1 inside a frame, since the ingress takes
  2 x L words whatever their bit 63, and the decoder reads bits 59:0 only.
  Bits 62:60 must be 0, so the bench never drives them otherwise.
- The four engines are alike, so a frame alone on an idle engine gives the
  same ``DECODE_MAX`` on each, within 64 cycles.

Unit benches of the TAP and the host reset
------------------------------------------

The top bench is locked, so two benches of their own check the TAP's
falling-edge updates and the host reset's way into the core domain, each on
the full top RTL under Verilator. ``tests/unit/tap/run.sh`` first sets
``test_mode``, then resets the TAP with five rising ``tck`` edges and
``tap_tms`` high and stops ``tck`` low; after a core reset six 12-byte
frames of six terminals must come out, ``DROP_LATE`` must read 0 and
``IDCODE`` must be selected. It then starts BIST with a DR scan that ends
in Update-DR with ``tck`` stopped low, and the abort word after the run
must come within 12,032 core cycles of that falling edge (10,264 on this
RTL), with ``BIST_STATUS`` reading pass. ``tests/unit/port_reset/run.sh``
cuts writes of ``TIMEOUT`` and ``CONTROL`` (``clear_counters``) by
``host_rst_n`` at 177 times, 0.25 ns apart, around the core edge that takes
them: ``TIMEOUT`` must read its old or its new value, every counter its old
value or 0, all alike, and the core side's access term may change only at
a ``core_clk`` edge, since a tear does not show in zero-delay simulation.
Each script also runs a copy with the old behaviour restored by a patch in
``tests/cases`` and fails unless that copy fails.

Not covered
-----------

- A write cut by a host reset in the top bench: the block may perform or
  lose it. The port reset bench above checks that it is performed whole or
  not at all.
- Fail flags with a real fault: the bench runs BIST only on good memories.
- Scan shift, and ``test_mode`` with traffic.
- Sizes at every rate: the ``sizes`` case holds 57 bytes at all seven rates
  and the others at one rate each, and the engine vectors and noisy frames
  add 12, 16, 53, 55, 57 and 216 bytes at a few more.
- A BIST run cut by ``core_rst_n``.
- Clock ratios outside the seven pairs of ``host_resets``, and pairs that
  drift in phase at 20 ns against 20 ns, where the two clocks keep one
  phase for the whole pair.

Mutants
-------

Sign-off draws its mutants from the RTL's text, so the port registers of
commit ``2fd7519`` brought a new draw. On that RTL with the present bench,
``signoff run --only mutants`` catches 25 of 30 mutants over all modules,
where 26 are needed, and 16 of 20 in control logic (14 needed). Two tests
were added for this draw: the output word rate in ``order_load`` catches
the output skid's ``ready_if_push`` stuck at 0, which sends one word every
two cycles instead of four in seven, and the late host reset pulses of
``host_resets`` at half the core clock rate caught the host ``settle`` flag
without its reset (a flag that release 1.1 removed). Five survivors over all modules remained, each with a
directed attempt, and none of them changes a port.

The register port's change of release 1.1 (commit ``9b7188d``) moved one
mutant of that draw: the caught ``func_active`` stuck at 0 in the core
side's ``access`` gave way to ``~retry`` stuck at 1 in the host side's
``launch``, which survives. On the present RTL and bench the draw catches
24 of 30 over all modules and 16 of 20 in control logic, with these six
survivors:

=====================================  ======================================
Survivor                               Why no test at the ports sees it
=====================================  ======================================
drain ``access_valid`` not reset       the reset synchronizer holds the drain
                                       in reset for at least two edges, in
                                       which it loads 0 from the reset issue
                                       state, even after a 1 ns pulse in the
                                       drain. A stale 1 would only shift one
                                       byte into the assembly, which the next
                                       frame's first three bytes push out
engine ``frame_length`` not reset      read only at the end of a decode, which
                                       follows a grant that rewrites it
                                       (stale values 12, 57, 216 and 255 were
                                       seen after resets, never at a decode's
                                       end)
``ingress_block`` stuck at 0 where it  matters only in the drain of a BIST
masks the input skid's held word       run, while the output finishes its
(``frames_in_held``)                   frame. A word held at the pin then
                                       moves the ingress parser to its
                                       take-word state, or a descriptor to
                                       admission, but the skid's grant and
                                       output are masked by the block too, so
                                       nothing is taken, and the reassembly
                                       starts no admission while it is
                                       stopped. The run's reset of the frame
                                       logic then clears the parser. In scan
                                       mode, where the frame logic takes its
                                       reset from the pin, ``in_ready`` rises
                                       one cycle early after a run
clock of one alpha-buffer slot         the slot takes each word at the
inverted                               falling edge, half a cycle early, and
                                       the only read in that half cycle takes
                                       the bypass. A reset in the low half of
                                       a write cycle leaves the new word in
                                       the slot where the RTL keeps the old
                                       one, and the next decode reads the slot
                                       once before rewriting it, in period 0,
                                       whose word is never written to a bank.
                                       With ``scan_en`` high, which sign-off
                                       holds at 0, it shifts on the wrong edge
``~retry`` stuck at 1 in the host      a withdrawn request is raised again
side's ``launch``                      with its fields taken once more from
                                       the pins. The host holds ``reg_we``,
                                       ``reg_addr`` and ``reg_wdata`` stable
                                       until ``reg_ack``, so they are the
                                       same fields, and only a host that
                                       breaks that rule during a core reset
                                       could tell the two apart
BIST clock of the sequence table       each BIST operation happens half a
inverted                               cycle early, and with all-zero and
                                       all-one words every compare of a good
                                       memory still matches. A faulty memory
                                       fails in both cases, so the status
                                       bits read the same
=====================================  ======================================

The BIST clock of the sequence table was judged by reading the RTL and
the memory model, and its replay with every run passed. The other four
have model checks or simulations of their own, described below. The
``~retry`` mutant was judged by reading the host side's RTL and the
Interface page: with ``retry`` high, the mutated ``launch`` can fire only
with ``relaunch``, which raises the same request, so it changes nothing
but a second capture of fields that a legal host holds still.

Of the control draw, four survive: the scheduler compare of one per-entry
copy (``g_next[12]``), which needs entry 12 reused across two banks with a
queued successor and has no directed test, and three that cannot be told
apart at the ports:

=====================================  ======================================
Survivor                               Why no test at the ports sees it
=====================================  ======================================
``OPEN`` constant of engine 0's LLR    moves the clearing of the data bit to
buffer March C-                        ``IDLE``, and the bit is already 0 when
                                       a run opens, because every run ends on
                                       reads of zeros and the top ignores a
                                       start during a run
``PREPARE`` constant of engine 0's     takes away the clearing of the window
decoder control                        offset in ``PREPARE``, where it is 0
                                       already, since a reset and the end of
                                       every pass clear it
reorder buffer enable stuck at 1       adds reads of the reorder buffer in
                                       idle cycles, whose data nothing takes
=====================================  ======================================

Model checks of the survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As a third attempt we asked the model checker, rather than the bench, for
an input sequence that shows each survivor of the all-modules draw.
``make -f tests/formal/formal.mk survivors`` builds a miter of the RTL
against a copy in which one file carries the survivor's change (a ``sed``
script in ``tests/formal``), starts both copies from zeros as the draw
does, leaves every input free, resets included, and runs SymbiYosys with
ABC's PDR for at most 90 minutes. Where a check cuts out an instance (the
engines, the SRAM macros, the register port's and TAP's clock domains),
what it drives becomes an input shared by both copies and its input pins
are compared like outputs, so a difference that reaches it counts as
seen. ``scan_en`` and ``test_mode`` are held at 0. The frame table's gated
flops become flops with an enable (``tests/formal/ungate.py``), which
holds because every gate's enable comes from flops on the same edge. The
alpha-buffer slot needs its falling edge, so that check keeps the clock as
data and takes the gates' latches from their model.

=====================================  ======================================
Survivor                               Model check and result
=====================================  ======================================
drain ``access_valid`` not reset       miter of the drain: proved, no input
                                       sequence shows it
engine ``frame_length`` not reset      two properties, each proved: the
                                       decoder raises ``done`` only after a
                                       ``start`` since the last reset, and the
                                       load unit raises ``complete`` only
                                       after a ``start`` since the last reset.
                                       In the engine a decode starts only from
                                       ``loaded``, which only the load's
                                       ``complete`` sets, and the load starts
                                       on the grant that writes
                                       ``frame_length``, so the value is
                                       always written before it is read. The
                                       miter of the whole engine was
                                       undecided at 90 minutes
``ingress_block`` stuck at 0 in        miter of the top with the engines,
``frames_in_held``                     register block and March C- sequencers
                                       cut out: undecided, PDR timed out at
                                       90 minutes
clock of one alpha-buffer slot         miter of the decoder with the clock as
inverted                               data: undecided, PDR timed out at 90
                                       minutes
BIST clock of the sequence table       not checked. The macro is cut out, so
inverted                               its clock pin differs by construction,
                                       and only a memory model with a fault
                                       could tell the two apart
=====================================  ======================================

Each kind of check fails on a bad input: ``dr_valid`` reset to 1 in the drain
(``tests/cases/formal_drain_dr_valid.sed``) and the property that the load
never completes (``tests/cases/formal_load_never.sv``) both give a
counterexample. The runs are recorded in ``runs/top_mutants.rst``. So two
of the five survivors are shown to change no output under any inputs, and
the draw can reach 26 only through one of the other three, for which the
reasons in the first table stand unproved. No design or draw change was
made for any of them.

Simulations of two survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As a fourth attempt we simulated the two survivors that the model checker
could not settle, each against the RTL.

For the alpha-slot clock, ``tests/unit/window_buffer/run.sh`` simulates the
window buffer alone, in Icarus with the kit's clock gate model and in
Verilator with ours, which agree. Slot 11 is written every cycle with new
data and read at a quarter and at three quarters of each cycle:

=====  =====  =====  ==============  ==============
Cycle  Write  Data   RTL             Mutant
=====  =====  =====  ==============  ==============
0      1      w4     w3, w3          w3, w4
1      1      w5     w4, w4          w4, w5
8      1      w12    w11, w11        w11, w12
9      0      w13    w11, w11        w12, w12
13     1      w18    w11, w11        w12, w18
14     1      w19    w18, w18        w18, w19
17     1      w22    w21, w21        w21, w21
18     0      w23    w21, w21        w21, w21
=====  =====  =====  ==============  ==============

In cycle 8 a core reset falls 2 ns into the low half, and the mutant keeps
w12 through the reset and the idle cycles after it, where the RTL keeps
w11. In cycle 17 it falls in the high half, and both keep w21. Neither
difference reaches a bank. A read in the cycle of its slot's write takes
``alpha_bypass`` from ``forward_copy`` (``plaice_decoder.sv:527-537``).
After a reset the decoder control is idle with period and offset 0
(``plaice_decoder_control.sv:69-76, 191-207``), and the first pass reads
each slot one cycle before it writes it (``plaice_window_buffer.sv:37-45``)
in period 0, which has no backward window, so ``write_active_8`` stays low
(``plaice_decoder_control.sv:151-152, 248``) and no bank is written
(``plaice_decoder.sv:682-692``). ``tests/unit/decoder/alpha_slot_reset.sh``
shows this on the decoder: a reset 1 ns into the low half of a write of
slot 11, in pass 0 or pass 7, leaves different words in the slot, and the
next decode gives the same 16 bank snapshots on the RTL and the mutant,
equal to the model, for four noisy cases. The one difference that leaves
the decoder is its write data in the cycle before the pass's first bank
write, while both write enables are low, which is also why the
decoder-level miter could not be proved. The four noisy frames of up to
five steps in ``sizes`` decode the same words on the mutant, and the bench
on a copy of the RTL with the change in every engine passes all twelve
runs.

For ``ingress_block``, ``tests/shadow/run.sh`` runs the RTL and the mutant
side by side on the same inputs, through the twelve bench runs and a sweep
of 96 BIST starts with the output stalled, each offering a descriptor, an
unmarked word, an illegal descriptor or a word then a descriptor 0 to 23
cycles after the start. Every port, the register block's counters, the
BIST controller and the frame logic's state are compared in every core
cycle. The copies differ in the parser's state during the drain alone
(26,400 cycles of the sweep), never at a port and never once the frame
logic runs again. The sequence table, reorder granules, frame-table
entries, counters, ``frames_in_flight``, ``DROP_BIST`` and the frames
released in the drain are all unchanged, for the reasons in the table
above. The same sweep in scan mode shows ``in_ready`` rising one cycle
early, so the comparison does see a difference when there is one. These
are simulations of chosen inputs, not proofs, and both survivors stay
listed. The draw on the bench with the new frames is 25 of 30 as before
(``runs/top_mutants.rst``, Fourth attempt). The specification does not say
what a BIST run does in scan mode, where the mutant shows; a test there
would test behaviour that nothing specifies, so none was written.

Netlist and target checks
-------------------------

Sign-off does not trace scan chains, run BIST on a netlist, time the levels
flat or measure the floorplan's own targets, so a few short scripts of ours
cover these. ``make checks`` runs them all on the latest database of each
level (``final.odb`` once it exists, ``placed.odb`` until then) and writes
their logs and results to ``build/checks/``. ``make checks-selftest`` runs
only the bad-input tests. Every check fails when it cannot run, for example
on a missing file, tool or report line.

=============================  ===============================================
Script                         Check
=============================  ===============================================
``scripts/netlist_sim.py``     ``scan``: random bits through every chain in
                               shift, then one capture cycle and shift again.
                               ``bist``: BIST started and read through the TAP
``scripts/rtl_xprop.py``       four-state reset of the RTL in Icarus
``scripts/flat_timing.tcl``    setup and hold of one mode with all engines
                               linked, and the clock's insertion delay and skew
``scripts/check_targets.py``   utilisation, channels, clock, hold buffers,
                               chains and BIST length against their targets
``scripts/check_antennas.py``  antenna ratios of each level's GDS, SRAMs and
                               engines included
=============================  ===============================================

Scan
~~~~

Both levels' netlists are written from their databases by
``scripts/write_netlist.tcl``. The top bench (``tests/netlist/top_tb.sv``)
sets ``test_mode`` through the TAP (``SCAN_MODE``, read back once) and holds
both resets high, while the engine bench drives the engine's ``test_mode``
port. Each chain's length comes from the chain reports. At the top it is the
top segment plus the engine chain that it enters. A bit must reach
``scan_out`` exactly that many cycles after it entered, with no X, for every
bit of a stream twice as long as the longest chain. After one capture cycle
with ``scan_en`` low the same test runs again. Captured values are not
judged.

The engine runs in Icarus with the kit's cell models, four-state. Those
models are copied with 100 ps on every flop and latch output, because with
zero delay a flop behind a clock gate samples its neighbour's new value. The
top runs in Verilator (about two minutes to build) with cell models read
from the Liberty and ``tests/models/sg13g2_slgcp_1.v`` for the clock gate.
Verilator has no X, so every flop and array starts random, and two seeds
must both pass.

BIST on the netlist
~~~~~~~~~~~~~~~~~~~

The top bench writes ``run`` through ``BIST_CTRL`` and then polls
``BIST_STATUS``. Every capture must read busy alone until done, and done must
come with exactly the expected fail flags. The cycles are counted on the
netlist from the run synchronizer's output to the done flop, within 12,000.
A second run holds bit 7 of the last word (address 511) of engine 3's odd
extrinsic bank at 1 after every clock edge, so that no write clears it, and
expects fail flag 17 alone.

Reset X check
~~~~~~~~~~~~~

Every input starts at X. The resets are asserted together with the idle
values of ``in_valid``, ``out_ready``, ``reg_req``, ``tap_tms`` and
``scan_en``, while the data inputs stay X. From then until 1,200 core cycles
after the release, ``in_ready``, ``out_valid``, ``out_last``, ``reg_ack``,
``tap_tdo`` and every engine's ``ld_ready`` and ``dr_valid`` must be 0 or 1.
Icarus 13 parses neither a package import in a module header nor an unpacked
array parameter, so the RTL is elaborated by Yosys's ``read_slang``, as for
synthesis, and simulated as Yosys writes it (registers, muxes and operators).
A mux written this way turns an X select into X, where an ``if`` would take
its else branch, so the check is if anything stricter than a run of the
source.

Flat timing
~~~~~~~~~~~

``sta`` reads both netlists, links ``u_engine0`` to ``u_engine3`` to the
engine's, and reads ``constraints/plaice_top.sdc`` with ``SIGNOFF_MODE`` set,
one mode a session:

.. code-block:: sh

   MODE=func TOP_NETLIST=build/checks/netlist/plaice_top.v \
   ENGINE_NETLIST=build/checks/netlist/plaice_engine.v KIT_LIB_DIR=build/kit \
   RESULT=build/checks/flat_timing/func.txt sta -no_init -exit scripts/flat_timing.tcl

The SRAM views are the ones that the flow and sign-off read, the mended
copies in ``build/kit`` where the platform ships them. When sign-off has
extracted both levels (``build/signoff/LEVEL/parasitics/``), ``make checks``
adds ``TOP_SPEF_DIR`` and ``ENGINE_SPEF_DIR``, each engine's SPEF is read
with ``-path``, clocks are propagated, and any negative slack fails. So does
any driver left without parasitics. On the netlists of runs G4 and G8 that
happens to 159,655 drivers, engines 0 to 2 almost whole, so the script fails
there and gives no flat figure; the cause was not found in this round. Without parasitics the clocks stay ideal for the slack, and the result
says ``verdict ESTIMATED``, which is never a pass. The insertion delay and
skew of ``core_clk`` are taken over every flop, latch and SRAM clock pin at
the slow corner, with propagated clocks.

Antennas in the GDS
~~~~~~~~~~~~~~~~~~~

Sign-off's antenna check and the flow's ``check_antennas`` read the routed
database, where an SRAM or an engine is only its LEF, and the kit's
``antenna.drc`` counts a gate as protected when any diffusion joins its
net, even where only a higher metal joins it. ``scripts/check_antennas.py``
therefore writes a stricter copy of the kit's deck into
``build/checks/antennas/LEVEL/strict.drc``, in which a diode or driver
counts only on the layers whose metal joins it, and runs it on the level's
GDS with the SRAMs' and engines' own layout merged in. The copy is the one
that the sign-off command's notes for the kit give (``signoff help
closing``, ihp-sg13g2), made by three edits of the deck's text, each of
which must match exactly one line. Every gate whose cumulative metal ratio
reaches the limit of 200 is listed with its first and worst layer. A ratio
up to 220 may stand, as those notes allow; anything higher, and any item of
another antenna rule, fails. The deck takes about 23 minutes and 2.9 GB
on the engine and about 50 minutes and 4 GB on the top (run P9). Its bad
input, ``tests/cases/antenna_case.py``, draws
two gates of 0.2 um2 under a 120 um Metal4 wire, one of them with a diode;
the check must fail on the other at a ratio of 303.8 on Metal4.

Targets
~~~~~~~

``check_targets.py`` runs under ``openroad -python``. Utilisation is left to
the floorplan check, which it runs on the engine's latest database. Hold
buffers are the cells that ``repair_timing -hold`` names ``holdN`` and every
``sg13g2_dlygate`` cell, over the area of the standard cells without fill,
decap and taps. The total counts the engine four times.

==========================  ===============================================
Item                        Target
==========================  ===============================================
utilisation                 engine 54%, from ``check_floorplan.py``
channels                    engines side by side at most 40 um apart
clock                       insertion at most 5.1 ns, skew at most 0.7 ns
hold buffers                under 10% of cell area per level and in total
chains                      24, lengths within 2% of the longest
BIST                        done within 12,000 core cycles
==========================  ===============================================

Bad inputs
~~~~~~~~~~

Each check must refuse one input that is known to be wrong:

==================================  ==========================================
Test                                Bad input
==================================  ==========================================
``bad_xprop_no_reset``              ``core_rst_n`` never pulses low
``bad_scan_broken_link``            flop 300 of engine chain 2 takes its scan
                                    input from 0
                                    (``tests/cases/scan_broken_link.txt``)
``bad_scan_long_chain``             top chain 7 reported 20 flops too long,
                                    made from the top's own chain list at
                                    run time
``bad_bist_fault_missed``           the stuck bit with no fail flag expected
``bad_bist_slow``                   a limit of 4,000 cycles
``bad_flat_timing_parasitics``      parasitics named where there are none
``bad_targets_long_chain``          the long chain report again
``bad_scan_description_stray``      an unchained flop that is neither the
                                    TAP's nor a spare
``bad_scan_description_spare``      a spare flop on a real clock
``bad_nearest_spare_type``          a spare query for a type that no group
                                    holds (``sg13g2_nand2_2``)
==================================  ==========================================
