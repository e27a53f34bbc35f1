Frame ordering
==============

Frames of one terminal leave the pool in sequence order, although four
engines decode them and a short frame finishes long before a long one that
came first. This page explains the protocol that keeps that order, the two
Murphi models that check it (``model/ordering.m`` and
``model/release_pipeline.m``), what they found, and the bench cases that
follow from it.

Protocol
--------

The sequence table holds, for every terminal, a valid bit and the expected
sequence E. A descriptor is checked against the frame table and E: it is
dropped if a frame of its terminal with the same sequence is admitted
(duplicate) or if it lies 1 to 128 behind E, modulo 256 (late). Otherwise it waits
until a table entry, enough reorder granules and queue room are free, and
is then admitted. The first frame admitted for a terminal sets E.

A frame whose drain has ended waits in the reorder buffer. When its
sequence equals E it is released: the header and payload go out, E moves
to sequence + 1, and the next sequence of the same terminal follows if it
is waiting. A frame whose predecessor never comes would stop its terminal,
and through the shared table the whole pool, so a waiting frame may also go
out early, with the gap flag, after ``TIMEOUT`` or when a descriptor is
blocked at admission. An early release is allowed only for a frame with no
earlier admitted frame of its terminal, so a frame that is merely slow is
never overtaken. A blocked descriptor releases a frame only once every
admitted frame has ended its drain and waits. Until then some frame is
still arriving, queued, decoding or draining, and its end frees granules
without help.

Three granules are held back for privileged frames,
those with a later admitted frame of the same terminal. Without the reserve
a terminal's later frames could fill the pool while the frame that they all
wait for stands at the ingress.

All accesses to the sequence table come from one controller in the
reassembly. It runs one operation at a time (admission check, in-order
check of a drained frame, early release, release and chain), and each
operation reads the table, waits for the registered data, decides, and
writes before the next one starts. No bypass is needed.

A release that finds the output busy would hold the controller, and with
it every admission, for as long as ``out_ready`` stays low. An in-order
release therefore steps aside while a descriptor waits. It keeps its
frame-table entry selected, and only admissions run until the output is
ready. An admission cannot bring an earlier frame of the terminal ahead of
it, since such a descriptor is late. An early release is dropped instead,
because the descriptor admitted meanwhile can be exactly the earlier frame
that the early release must not overtake (counterexample 4). The frame is
chosen again later if it still qualifies.

Rules added by the models
-------------------------

The models found three gaps in the rules as first written. Rules 1 and 2
belong in the admission and release sections of the interface page, and
rule 3 binds the reassembly design.

1. **Checks at admission time.** Rules 2 and 3 of the admission must hold in
   the cycle in which the frame is admitted, not only when the descriptor
   first arrives. While a descriptor waits at step 4, a release can move E
   past its sequence. Admitted anyway, it goes out after a later frame of
   its terminal (counterexample 1).
2. **Own-terminal fallback.** When a blocked descriptor finds no frame that
   qualifies for early release, the lowest-numbered waiting frame of its own
   terminal with a later sequence may go early, provided no admitted frame
   of that terminal is earlier. The descriptor then becomes late and is
   dropped. Without this, ``TIMEOUT`` = 0 can stop the pool for good
   (counterexample 2).
3. **Gap flag on the early path.** A frame whose in-order check is still
   pending is not a candidate for early release. Otherwise a frame whose
   drain ends while an early release is being chosen, and whose sequence is
   E, goes out with the gap flag set and is counted in ``GAPS``
   (counterexample 3). A design can instead read E on the early path and set
   the gap flag from the comparison.

Other decisions taken for the models:

- A blocked descriptor releases a frame early only when every admitted
  frame is waiting. Without this guard a stream of short frames at the full
  ingress rate fills the granules while the engines are still busy, and the
  blocked descriptor then sends out frames whose predecessors are only late
  (they are dropped when they arrive), although the next decode end would
  have freed a granule within a few hundred cycles. In the message model
  the guard sits on the blocked-release rule. In the pipeline model it sits
  on the 64-cycle rule that arms the descriptor, and every release disarms
  it, because the granules that a release frees may be enough for the
  descriptor. The reassembly does the same: it arms only with the frame
  table's all-waiting flag set, and disarms on every release.
- The 64-cycle count of a blocked descriptor runs only while
  ``admit_enable`` is 1 and the descriptor is refused for want of a table
  entry or granules. Queue room frees itself as the engines load, and with
  admission disabled, early releases would only throw frames out. The
  message model is more permissive and lets any refusal start an early
  release, which can only add behaviour.
- A frame with sequence E that goes out by the early path carries gap 0.
  The gap flag means exactly that the sequence was not E at release.
- The demodulator is assumed to keep each terminal's frames in flight
  within less than half the sequence space (128). Beyond that, sequence
  numbers alias and no rule can recover the order.

Message model
-------------

``model/ordering.m`` treats every admission, grant, decode end, drain and
release as one atomic step. The demodulator sends any sequence from a span
of four around the wrap (6, 7, 0, 1 modulo 8), on either terminal and in
either size, so frames can be lost, repeated, reordered or sent with an
illegal format. The scheduler may put a frame in any bank with room, and
engines finish in any order. A grant, a drain or a release of a frame that
is not in the state for it fails an assertion.

====================  ======================================================
Size                  Value
====================  ======================================================
terminals             2
engines, banks        2, room for one large or two small frames each
frame-table entries   3, one in reserve
reorder granules      4, two in reserve; small frame 1, large frame 2
sequence numbers      modulo 8, late when 1 to 4 behind E
frames sent           4
====================  ======================================================

It checks:

- ownership: every used granule belongs to an admitted frame, an admitted
  frame owns exactly its granules, nothing is owned once the pool is empty,
  and every queued or decoding frame sits in exactly one bank or engine;
- data: a released frame reads back its own data from every granule it
  owns, and never a granule that was not written;
- order: per terminal, each released sequence is later than the last one,
  no frame is released twice, no released frame has an earlier admitted
  frame of its terminal, no two admitted frames share a sequence, and every
  admitted frame lies within the window from E;
- progress: no state without an enabled rule unless the pool is idle, and
  from every state the pool can drain completely (with ``TIMEOUT`` on) or
  at least take the descriptor at the ingress (with it off). Every rule
  moves a frame forward, so the state graph has no cycle apart from the
  idle state, and with ``TIMEOUT`` on every run ends with all frames
  released.

``model/release_pipeline.m`` runs the reassembly controller cycle by cycle,
with the sequence-table macro, its input flops and the wrapper's read
register (read data two cycles after the access, three after the state that
issues it), the table clear after reset, the frame table in flops, the
early-release search and the output stall. It follows rules 1 and 2, since
every admission attempt reads the table again. Drain ends, timeouts,
arrivals and the 64-cycle block happen between any two edges. Besides the
order and progress checks of the message model it checks that every decision reads the current table
word, including a write still on the pins, and that the gap flag equals
(sequence differs from E) at every release. It uses 2 terminals, 3 entries
(one in reserve), sequences modulo 8 and 4 frames; granules and queue banks
are left out and a frame decodes from admission to its drain end.

Results
-------

Runs with ``make -f model/model.mk model`` and ``model-counterexamples``,
rumur 2025.02.02, two threads, both models with the all-waiting guard on
blocked releases. The ``TIMEOUT`` off and rule 2 off rows that pass are the
same sources with the constant set by hand. A failing run stops at the first
error, and with two threads the states explored by then differ from run to
run.

==================================================  ===========  ======  ==========
Model                                               States       Time    Result
==================================================  ===========  ======  ==========
ordering.m                                          1,410,354    54 s    pass
ordering.m, ``TIMEOUT`` off                         1,408,190    40 s    pass
ordering.m, without rule 2                          1,410,354    54 s    pass
ordering.m, without rule 1                          87,393       1 s     fails, 1
ordering.m, without rule 2, ``TIMEOUT`` off         382,519      6 s     fails, 2
release_pipeline.m                                  3,038,842    78 s    pass
release_pipeline.m, ``TIMEOUT`` off                 1,058,496    17 s    pass
release_pipeline.m, without rule 3                  62,935       1 s     fails, 3
release_pipeline.m, early release held              418,031      5 s     fails, 4
==================================================  ===========  ======  ==========

The guard leaves the message model's reachable states as they were, since
with ``TIMEOUT`` on any early release that it forbids can still happen as a
timeout. The pipeline model loses about a tenth of its states, because a
descriptor can no longer be armed while a frame decodes. The deadlock of
counterexample 2 is still found without rule 2, in a state where every
admitted frame waits.

With five frames the message model explored its whole state space, about
10.6 million states, in 205 s without a safety or deadlock error, but the
liveness pass that follows had not finished when the run was stopped at
five minutes. The shipped model therefore sends four frames.

What the models leave out
-------------------------

- Words and timing: a frame's data words, the ingress framing, load and
  drain lengths, the packing scheduler's choice (any bank with room is
  allowed) and the ``TIMEOUT`` count (a waiting frame may time out at any
  moment) are abstracted.
- The pipeline model has no granules and no queue banks. Admission there
  needs only a table entry, and the reserve is one entry.
- Core reset, BIST runs and the register port, so ``admit_enable`` is
  always 1.
- The output stall appears only in the pipeline model, as a release that
  waits or steps aside for an admission.
- Sizes stop at two terminals, two engines, three entries and four frames.
  Every counterexample below needs at most four frames, but a bug that
  needs more frames at once would be missed.

Bench cases
-----------

Each counterexample, translated to the real sizes (28 entries, 28
granules, sequences modulo 256). Frames are 12 bytes unless stated.

Counterexample 1: frame overtaken while waiting at admission
   ``TIMEOUT`` = 0 at first. Terminal 20 sends sequence 10 and then 12.
   After 10 has gone out (12 waits for 11), write ``admit_enable`` = 0 and
   send 20:11, which waits at step 4. Write ``TIMEOUT`` = 1, so 12 goes out
   early with the gap flag and E becomes 13, then write ``admit_enable`` =
   1. Expected: 10 (gap 0), 12 (gap 1), no frame 11, ``DROP_LATE`` = 1,
   ``GAPS`` = 1. With the checks made only on arrival, 11 is admitted and
   goes out after 12.

Counterexample 2: pool stops with ``TIMEOUT`` = 0
   ``TIMEOUT`` = 0. Terminal 30 sends 100 and it goes out. Then it sends
   103 to 127 (25 frames, which use every granule outside the reserve),
   then 102 as a 216-byte frame (privileged, it takes the three reserve
   granules), then 101. Frame 101 is privileged but the reserve is taken,
   and every waiting frame is a later one of its own terminal. Expected
   with rule 2: once 102 has decoded, 64 cycles after 101 was refused,
   102 goes out with the gap flag, 103 to 127 follow in order, and 101 is
   dropped as late (``DROP_LATE`` = 1, ``GAPS`` = 1). Then one frame of
   another terminal must still pass. Without rule 2 ``in_ready`` stays low
   for good.

Counterexample 3: gap flag on an in-order frame
   The race needs a frame with sequence E to end its drain while a blocked
   descriptor's early release is being chosen. Terminal 61 sends 0 as a
   216-byte frame first, so that it holds entry 0 and decodes for about
   15,000 cycles. Terminal 60 sends 0, which goes out, and then 2 to 23
   (22 frames that wait for 1 and, with the three granules of 61:0, fill
   the 25 granules outside the reserve). Send a descriptor of terminal 62, which is refused, and sweep
   its arrival over 0 to 80 cycles before 61:0's drain ends. Expected in every
   run: 61:0 goes out with gap 0, and ``GAPS`` counts only frames of
   terminal 60. The scoreboard should check on every run that a header has
   gap 0 exactly when its sequence is one after the last released
   sequence of its terminal (or it is the terminal's first frame).

Counterexample 4: early release held for a stalled output
   ``TIMEOUT`` = 1. Terminal 40 sends 0, which goes out, and then 2, which
   waits for 1. Before 2's decoding ends, hold ``out_ready`` low and let a
   57-byte frame of terminal 41 fill the output stage. With ``out_ready``
   low the output still takes one whole frame (its header and four words),
   so without that frame the early release would find the output free.
   Once 2's early release is due (16 to 49 cycles after its decoding), send
   40:1, wait 2,000 cycles and let the output go. Expected: 1 is
   admitted (it is not late, since E is still 1) and goes out before 2, both
   with gap 0, and ``DROP_LATE`` stays 0. A design that holds the early
   release sends 2 with the gap flag and then 1 after it, out of order.

No early release while a frame decodes
   ``TIMEOUT`` = 0. Terminal 80 sends 0, which goes out, and then 2, which
   waits for 1. Terminal 81 sends 0 as a 216-byte frame and then 1 to 21,
   which fill the 25 granules outside the reserve together with 80:2. A
   descriptor of terminal 82 is refused, and 80:1 follows it. Expected:
   nothing goes out until 81:0 has decoded, then 81:0 to 21, 82:0, 80:1 and
   80:2, all with gap 0, and ``DROP_LATE`` = 0. Without the all-waiting
   guard 80:2 goes out early 64 cycles after the refusal, and 80:1 is
   dropped as late.

The directed cases in ``tests/cases`` add the ordinary ones: a 216-byte
frame overtaken by nothing while the 12-byte frame after it waits
(``pool_same_terminal``), and a sequence wrap (``pool_wrap``).
