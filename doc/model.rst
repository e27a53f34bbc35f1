Reference model
===============

``model/plaice_model.py`` is a bit-exact Python model of one engine. It
encodes a payload with the DVB-RCS turbo code, sends it through a BPSK
channel with additive white Gaussian noise, quantises the received values
to the 5-bit LLRs of the ingress format, and decodes them with the
arithmetic of the decoder page, using exact integers. For any set of load
words the engine RTL must give the same payload words as the model, noise
or no noise. The model also asserts the bound that the wrapped metric
arithmetic relies on: every set of metrics that the decoder compares spans
less than 1024.

Model
-----

The encoder follows the decoder page. The circulation state of each
constituent encoder is found by trying all eight states and keeping the one
from which the frame ends where it started; the model checks that exactly
one does. The permutation is built from the size table of the interface
page and checked to be a bijection that maps even positions to odd couples
and odd to even, for all twelve sizes.

Puncturing is by rate code, the same for both encoders (couple k for the
first, position j for the second):

=========  ================================  =============================
Rate       Y kept                            W kept
=========  ================================  =============================
1/3        every couple                      every couple
2/5        every couple                      even couples
1/2        every couple                      never
2/3        k mod 2 = 0                       never
3/4        k mod 3 = 0                       never
4/5        k mod 4 = 0                       never
6/7        k mod 6 = 0                       never
=========  ================================  =============================

Bit 1 is sent as +1 and bit 0 as -1. With Eb/N0 given in dB the noise has
variance 1 / (2 R Eb/N0) for the nominal rate R, drawn from a seeded
``numpy.random.default_rng``. The received value y becomes the LLR
floor(4 y + 0.5), clipped to -16 to 15, and punctured places are set to 0.
Max-log-MAP does not care about a common scale, so no noise-dependent
factor is used. The factor of 4 matters only through saturation. At a
factor of 8 the channel values fill half the range of the 5-bit extrinsic
values, and a 216-byte frame at rate 1/3 and 1 dB failed in every one of
six trials, against none at 4.

Where the decoder page leaves room, the model takes these readings:

- The hard decision compares LLRout of decoder 2's own symbols, before A
  and B are exchanged back, so a tie between u = 1 and u = 2 at an even
  position j goes to decoder 2's u = 1 and is written as natural u = 2.
- Decoder 2 reads and writes each couple once per half-iteration, and every
  read comes before the write of the same couple, so the model reads the
  bank as it stood at the start of the half-iteration.

Usage
-----

.. code-block:: sh

   python3 model/plaice_model.py selftest [--window W]
   python3 model/plaice_model.py decode --size 4 --rate 6 --ebn0 4.0 --seed 7 --frames 20
   python3 model/plaice_model.py decode --size 0 --rate 2 --ebn0 2.0 --trace trace.hex
   python3 model/plaice_model.py load --size 11 words.hex [--trace trace.hex]
   python3 model/gen_cases.py

``selftest`` checks the trellis and the permutation, then decodes a
noise-free random frame of every size at every rate and compares it with
the payload. Last, it decodes four noisy frames a second time with a scalar
decoder that runs the engine's schedule period by period, keeps metrics
modulo 2048 with wrapped comparison, and reads and writes the bank in
place. Its bank contents must match the main model's after every
half-iteration, which shows that the wrapped arithmetic and the in-place
bank give the same result as exact integers.

``load`` decodes a file of load words and prints the payload words.
``gen_cases.py`` rewrites every ``engine_*`` and ``pool_*`` file in
``tests/cases`` and the list of them in ``tests/cases/README``, from fixed
seeds, so the files only change when the model does.

Results at ``WINDOW`` = 16, 20 random frames for each noisy line:

=========================================  ==================================
Run                                        Result
=========================================  ==================================
noise free, 12 sizes x 7 rates             all 84 frames decode to their
                                           payload (also at WINDOW 12 and 24)
largest spread of compared metrics         91 (noise free, and below 100 in
                                           noisy frames down to -1 dB), limit
                                           1024
wrapped period schedule, 4 noisy frames    bank identical after all 16
                                           half-iterations
12 bytes, rates 1/3 to 6/7 at 1.5 to       4 of 140 frames in error, 21 of
4.5 dB (the moderate values below)         13,440 bits
57 bytes, the same rates and Eb/N0         2 of 140 frames, 5 of 63,840 bits
216 bytes, the same rates and Eb/N0        4 of 140 frames, 8 of 241,920
                                           bits, all at rate 1/3
=========================================  ==================================

The four 216-byte frames at rate 1/3 and 1.5 dB kept a few wrong bits
each, while at 1.0 dB none of six failed. Such a floor comes from
saturation rather than from the window (it stays at ``WINDOW`` = 432): the
bank word holds systematic and extrinsic information together in 5 bits,
and sys(3) = La + Lb alone can reach twice the LLR range. With the received
values scaled by 2 instead of 4, the same 20 frames all decode. At rate 6/7
the smaller scale is worse (10 of 20 53-byte frames fail at 4.5 dB against
none), so the demodulator's scaling should follow the rate.

File formats
------------

Every file holds one hexadecimal word per line, most significant digit
first, without prefix. Trace files also hold comment lines that start with
``//``, which ``$readmemh`` skips.

Engine vectors are named ``engine_<tag>_<kind>.hex``, where the tag gives
the size index (``s04``), the rate code (``r6``) and whether the frame is
``clean`` or ``noisy``. The ``load`` file holds the N/2 words of 64 bits to
send on ``ld_data`` after ``ld_start``, in order (16 digits). The
``payload`` file holds the ceil(L/4) payload words of 32 bits that the
engine must drain, padded as on the output (8 digits). For noisy frames
this is the model's decoded payload, which may differ from the payload that
was sent; the README lists the residual errors. A ``trace`` file holds the
extrinsic banks after each of the 16 half-iterations: a comment line
``// half-iteration h`` and then N words of 16 bits (4 digits), couple 0
first in natural order, in the bank word format of the decoder page. The
words after half-iteration 15 are the hard decisions.

Pool cases
~~~~~~~~~~

A pool case is a pair of files. ``pool_<name>_in.hex`` holds the 64-bit
ingress words in order: for each frame a descriptor word (bit 63 set,
reserved bits 0) and then its 2 x L data words. ``pool_<name>_out.hex``
holds, for each frame in the same order, its header word (gap 0) and its
ceil(L/4) payload words, 32 bits each. The header gives the length, so a
reader can split the file into frames. The abort word that the block sends
after reset is not in the file.

Frames of one terminal must come out in the order of the file. Frames of
different terminals may come out in any order, so the testbench should
match each output frame to an expected one by terminal and sequence. Every
terminal's frames arrive in sequence order with no gap, so no frame may go
out with the gap flag at any ``TIMEOUT`` and with any stalls on
``out_ready``.

=====================  =======  ==================================================
Case                   Frames   Content
=====================  =======  ==================================================
``sustained``          16       216 bytes, terminals 5, 130, 301 and 511, four
                                frames each in random interleaving, random rates
                                at moderate Eb/N0; terminal 130 runs through
                                sequences 254, 255, 0, 1
``sizes``              19       each of the twelve sizes once (rate code = size
                                index mod 7, terminals 17, 260 and 444 in turn),
                                then 57 bytes at all seven rates on terminal 88
``short_after_long``   2        terminal 7, 216 bytes, then terminal 300, 12 bytes
``same_terminal``      2        terminal 42, 216 bytes at sequence 3, then 12
                                bytes at sequence 4, which finishes first and
                                must wait
``wrap``               3        terminal 9, sequences 255, 0 and 1, small frames
=====================  =======  ==================================================

The moderate Eb/N0 is 1.5, 2.0, 2.5, 3.0, 3.5, 4.0 and 4.5 dB for rate codes
0 to 6. The README in ``tests/cases`` gives each case's seed, word counts and
decode work, counted as 16 x (N + 26) engine cycles a frame. The sustained
case holds about 228,000 such cycles, or 57,000 for each of the four
engines.
