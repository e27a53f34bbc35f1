Mutants at the top
==================

Sign-off of run G8 drew 30 mutants over all modules and 20 in control logic
from the top's RTL and caught 24 of 30 (26 needed) and 16 of 20 (14
needed).

Tests added
-----------

Each survivor got a directed test in the bench (commit ``970fa76``; the
verification page's Directed cases): core resets during each engine's
drain with a descriptor and a register read waiting, two of them 1 ns
pulses between core edges; 24 host resets of 4 ns between host edges, each
followed by a read in the first host cycle; random reserved descriptor bits
and a random bit 63 in every data word, checked bit for bit; ``DECODE_MAX``
read once per engine; a 57-byte frame on every engine after BIST, and
``BIST_STATUS`` read busy again after a core reset.

On the RTL of run G8 this caught one more control mutant (the scheduler
compare that starts a decode count, through ``DECODE_MAX``):

.. code-block:: text

   before: 24 of 30 over all modules, 16 of 20 in control
   after:  24 of 30 over all modules, 17 of 20 in control

The six survivors over all modules change no port at the stated clocks, for
the reasons that the verification page gives for each: two flops without a
reset that are always rewritten before use, an inverted alpha-slot clock
that the write bypass hides, an inverted BIST clock that only a faulty
memory would show, LLR bit 61, which the decoder never reads and the
ingress must get as 0, and the host-side settle flag, which shows only with
the core clock slower than about 16 ns (caught at 20 and 30 ns). The design
and the draw were not changed.

Results
-------

The draw on the RTL of run G9 is a different one, since the port registers and the per-entry
coding changed the text that it is drawn from:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1692 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)

(the sign-off of run G9; a run of ``--only mutants`` on commit ``e6f9637``
drew the same mutants and gave the same verdicts)

Over all modules the survivors are the drain's ``access_valid`` and the
engine's ``frame_length`` without reset, the host-side ``settle`` without
reset, the inverted clocks at an alpha-buffer slot and at the sequence
table's BIST clock (as before), and one new one: ``ingress_block`` stuck at
0 in ``frames_in_held``, which only matters while BIST or a reset holds the
ingress, when the frame logic is held in reset too. It has had no directed
test yet. In control logic 15 of 20 are caught (14 needed); the scheduler
compare survives in the per-entry copy ``g_next[12]``, and a new survivor
there, ``ready_if_push`` of the output skid stuck at 0, halves the output's
word rate after each push, which no check of the bench measures. Both stay
listed.

Second attempt
--------------

Commit ``9b34e4d`` added the output word-rate check and the late host
resets at half the core rate (verification page, Mutants). On RTL
``2fd7519`` this gave 25 of 30 over all modules and 16 of 20 in control,
the figures that the release 1.0 build repeated:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2614 s

The five survivors left are the drain's ``access_valid`` and the engine's
``frame_length`` without reset, ``ingress_block`` stuck at 0 in
``frames_in_held``, and the inverted clocks at an alpha-buffer slot and at
the sequence table's BIST clock.

Model checks (third attempt)
----------------------------

The third attempt searched for an input sequence that shows each survivor
with SymbiYosys and ABC's PDR instead of the bench
(``make -f tests/formal/formal.mk -j8 survivors`` on commit ``b572613``,
and the engine miter of ``frame_length`` on the commit after it). Each miter holds the RTL and a copy with the survivor's
change, both from zeros, every input free; cut instances share their
outputs and have their input pins compared. The checks ran side by side,
each on one thread:

.. code-block:: text

   drain_access_valid   miter, plaice_drain             DONE (PASS, rc=0)      2 s
   engine_frame_length  miter, plaice_engine            DONE (TIMEOUT, rc=8)  90 min
   decoder_done         property, plaice_decoder        DONE (PASS, rc=0)     19 s
   load_complete        property, plaice_load           DONE (PASS, rc=0)      4 s
   top_frames_in_held   miter, plaice_top (cut)         DONE (TIMEOUT, rc=8)  90 min
   alpha_slot_clock     miter, plaice_decoder, 2 steps  DONE (TIMEOUT, rc=8)  90 min
   drain_dr_valid       bad input, miter                DONE (FAIL, rc=2)      1 s
   load_never           bad input, property             DONE (FAIL, rc=2)      1 s

So ``access_valid`` and ``frame_length`` (through the two properties and
the engine's control, as the verification page sets out) change no output
under any inputs; the miter of the whole engine for ``frame_length``
reached only frame 4 of PDR and stays listed as undecided. The top-level miter of ``ingress_block`` reached frame 60
of PDR and the decoder-level miter of the alpha-slot clock frame 6 before
the limit (frames 56 and 5 in a first run of the same models); ABC's PDR with localization abstraction (``pdr -t``) on the same
two models was undecided at 48 minutes too. A first top-level model with
the register block and sequencers kept timed out at 90 minutes as well, and
``&scorr`` merged only 299 of its 7,310 latches, since the ingress's state
feeds most of the frame logic. These two survivors stay with the reasons
that the verification page gives, unproved. The BIST clock of the sequence table was
not modelled: with the macro cut out its clock pin differs by
construction.

Two faults of the checks themselves were found while they were built. The
first miter used Yosys's ``miter -ignore_gold_x`` followed by ``setundef
-zero``, which turned the mask of unknown gold bits into a mask of gold
bits at 0, so every difference where the design's output was 0 went unseen;
a forced trace with a known difference at step 4 showed it, and the option
was dropped. The first top-level miter also cut out the frame table, whose
allocation pins follow the ingress's descriptor fields even without an
allocation, so it would have reported a difference that no port shows; the
frame table is now kept and its gated flops take enables instead. An
engine-level miter of ``frame_length`` with the clock as data reached frame
5 of PDR in 15 minutes and was stopped; the two properties settle that
survivor, and the miter stays listed with the gated flops taking enables
(``engine_frame_length`` above). An
engine-level miter of the alpha-slot clock timed out at 90 minutes (``DONE
(TIMEOUT, rc=8)``), and the decoder-level one above replaced it.

Fourth attempt
--------------

The fourth attempt simulated the two survivors that the model checker left
undecided, each beside the RTL, to settle whether any test at the ports can
show them (verification page, Mutants, Simulations of two survivors).

Inverted alpha-slot clock. The window buffer alone, with slot 11 written
every cycle (``tests/unit/window_buffer/run.sh``), shows the mutant taking
each word at the falling edge, and keeping it when a core reset falls in
the low half of a write cycle. The script passes on the RTL and fails on
the mutant. In the decoder both cases are hidden: a read in the cycle of
its write takes the alpha bypass, and after a reset the slot is read once,
in period 0 of the first pass, whose word is never written to a bank. We
added four frames with noise of up to five LLR steps to the ``sizes`` run
(commit ``6a833d2``), whose decisions lie close to zero, and made sure that
one reaches engine 3, where the drawn slot is:

========  =====  ====  ======  ============  ==================  =============
Terminal  Bytes  Rate  Engine  Bits changed  Decisions within 2  Words that
                                                                 differ under
                                                                 the mutant
========  =====  ====  ======  ============  ==================  =============
99        57     1/3   0       71            35 of 228           0 of 15
100       57     2/5   1       81            69 of 228           0 of 15
101       57     1/2   2       84            99 of 228           0 of 15
102       110    1/3   3       151           90 of 440           0 of 28
========  =====  ====  ======  ============  ==================  =============

"Bits changed" is against the noiseless decoding of the same stored frame.
The model and the RTL agree on every word. Both new checks fail on a bad
input: with the long frame sent first, ``STATUS`` reads 0x00010011 instead
of 0x00010018, and a changed expected word is reported. On a copy of the
RTL with ``tests/formal/alpha_slot_clock.sed`` applied, all twelve runs
pass:

.. code-block:: text

   sizes on the mutant:   BENCH PASS ($finish at 619us)
   sizes, bad input:      BENCH FAIL 585770.0 ns sizes: STATUS with the 110-byte noisy frame alone,
                          on engine 3 (0x0c) reads 0x00010011, expected 0x00010018

``tests/unit/decoder/alpha_slot_reset.sh`` repeats the reset case on the
decoder: after a reset 1 ns into the low half of a write of slot 11, in
pass 0 or pass 7, the slot holds different words on the RTL and the
mutant, and the next decode gives the same 16 bank snapshots on both,
equal to the model, for four noisy cases. With the bypass removed all four
fail. The one difference that leaves the decoder is its write data in the
cycle before the pass's first bank write, with both write enables low.

``ingress_block`` stuck at 0 in ``frames_in_held``. The mask acts only in
the drain of a BIST run, while the output finishes its frame. A shadow
simulation (``tests/shadow/run.sh``) runs the RTL (``real``) and the mutant
(``mut``) on the same inputs and compares every port, the register
counters, the BIST controller and the frame logic's state in every core
cycle. In the ``bist`` run's last pass, with the output stalled and an
unmarked word offered (``ing`` is the parser's state, 0 descriptor due and
1 take word):

.. code-block:: text

   cycle  BIST   block  pin in_ready  held  frames_in_held  real ing/grant/rdy  mut ing/grant/rdy
   43987  drain  1      0             0     0 / 0           0/0/0              0/0/0
   44005  drain  1      0             1     0 / 1           0/0/0              0/0/0
   44006  drain  1      0             1     0 / 1           0/0/0              1/1/1
   44305  drain  1      0             1     0 / 1           0/0/0              1/1/1   (out_idle)
   44306  hold   1      0             0     0 / 0           0/0/0              0/0/0   (frame logic in reset)

The skid's grant and output are masked by the block too, so nothing is
taken, and a descriptor offered in the same window reaches admission but no
decision, because the reassembly starts nothing while it is stopped. Over
the twelve runs and a sweep of 96 BIST starts, each with a descriptor, an
unmarked word, an illegal descriptor or a word then a descriptor offered 0
to 23 cycles after the start:

.. code-block:: text

   test=bist,seed-5:   runs 3, drain cycles 1860 (pin word held in 1834), port or counter differences 0,
                       frame state differences in the drain 300, elsewhere with the frame logic running 0
   test=sweep,seed-5:  runs 96, drain cycles 29808 (pin word held in 28584), port or counter differences 0,
                       frame state differences in the drain 26400, elsewhere with the frame logic running 0

In scan mode the frame logic takes its reset from the pin, so a run does
not hold it, and the same sweep shows the mutant's ``in_ready`` rising one
cycle early after the run (2,453,090 port differences), which shows that
the comparison sees a difference when there is one. The specification says
nothing of a BIST run in scan mode, so no test was written for it. No test
was added to the bench for this survivor.

Both are simulations of chosen inputs, not proofs. The design and the draw
did not change. The draw on the bench with the four new frames, ``signoff
run signoff/plaice_top.toml --only design,bench,coverage,mutants -j 6`` on
commit ``ec2c16d``, gives the same verdicts, with the same five survivors:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 224 s
   PASS  coverage     3 of 3 items passed, 252 s
   OPEN  mutants      1 of 2 items passed, 720 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

The twelve runs took 32.4 s of simulation together in that run, with the
machine loaded by other jobs, and 21.0 s against 20.5 s before the change
when measured back to back on a quiet machine. The gate-level bench on
release 1.0's netlists passed all 24 items (``--only gatesim``, 469 s).
This was the last attempt on this draw: the row stays in
``signoff/pending`` at 25 of 30.
