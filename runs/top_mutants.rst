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
