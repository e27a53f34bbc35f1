Decoder arithmetic
==================

Each engine runs the max-log-MAP algorithm on the 8-state duo-binary
trellis of the DVB-RCS turbo code, with a sliding window and circular
boundaries. This page defines it exactly, to the bit. The reference model
(``model/plaice_model.py``) and the engine RTL both follow it, so for any
input frame they give the same decoded bits.

Code
----

A couple is two bits (A, B), and its symbol value is u = 2A + B. The
constituent encoder has three state bits S1, S2, S3, and state number
s = 4 S1 + 2 S2 + S3. For input (A, B) in state s:

- f = A xor B xor S1 xor S3
- next state (S1, S2, S3) = (f, S1 xor B, S2 xor B)
- parity Y = f xor S2 xor S3, parity W = f xor S3

Every state has four successors and four predecessors. The code is
circular: each encoder starts and ends in its circulation state, found by
a pre-encoding from state 0. The decoder never needs that state.

The second encoder sees the couples in interleaved order. For position j
(0 to N - 1) of the interleaved sequence, with P = 0, N/2 + P1, P2 and
N/2 + P3 for j mod 4 = 0, 1, 2 and 3, it takes natural couple
i = pi(j) = (P0 j + P + 1) mod N, with A and B exchanged when j is even.
For every one of the twelve sizes, pi maps even j to odd i and odd j to
even i.

Numbers
-------

=====================  ======  ==========================================
Quantity               Bits    Range
=====================  ======  ==========================================
input LLR              5       -16 to 15
stored extrinsic       5       -16 to 15, saturated
branch metric          8       -80 to 75
state metric           11      modulo 2048
=====================  ======  ==========================================

State metrics wrap. Two metrics a and b compare as a > b when
(a - b) mod 2048, read as an 11-bit signed number, is above 0. All values
that the decoder compares differ by less than 1024 (two trellis steps join
any two states, so metrics of one step differ by at most 2 x 155 = 310,
and a full transition sum by at most 310 + 155 + 310 = 775), so the
wrapped comparison always agrees with exact arithmetic. The model uses
exact integers and checks this bound.

Branch metrics
--------------

For one couple, with input LLRs La, Lb (systematic), Ly, Lw (parity of this
decoder) and a-priori values ap(1), ap(2), ap(3) (ap(0) = 0), the symbol
metric is

    c(u) = ap(u) + sys(u),  with sys(0) = 0, sys(1) = Lb, sys(2) = La,
    sys(3) = La + Lb,

and the metric of a transition with input u and outputs Y, W is
g = c(u) + Y Ly + W Lw.

State metrics
-------------

Forward: alpha(k + 1, s') = max over the four transitions s -> s' of
alpha(k, s) + g(k, s -> s').

Backward: beta(k, s) = max over the four transitions s -> s' of
beta(k + 1, s') + g(k, s -> s').

Ties do not matter for metrics, since only the maximum value is kept.

Symbol output
-------------

For couple k and each u, M(u) is the maximum over the eight transitions
s -> s' with input u of alpha(k, s) + g(k, s -> s') + beta(k + 1, s'). The
output is LLRout(u) = M(u) - M(0) for u = 1, 2, 3.

The extrinsic part is e(u) = LLRout(u) - c(u), scaled by 3/4 with
floor: e'(u) = floor(3 e(u) / 4), computed as (3 e(u)) >>> 2.

Half-iterations
---------------

A frame is decoded in 16 half-iterations, decoder 1 and decoder 2 taking
turns and decoder 1 first.

Decoder 1 takes the couples in natural order k = 0 to N - 1. Its inputs
for couple k are A, B, Y1 and W1 of couple k, and the a-priori values are
the extrinsic bank word at couple k (all zero in the first half-iteration,
whatever the bank holds). It writes back, at couple k,

    v(u) = sat5(sys(u) + e'(u)),

that is, systematic and extrinsic information together.

Decoder 2 takes positions j = 0 to N - 1. Its parity inputs are Y2 and W2
of couple j, as transmitted. It reads the extrinsic bank word of couple
i = pi(j), and uses it directly as c(u): ap and sys together, with sys
taken as 0. When j is even, values 1 and 2 are exchanged on reading
(A and B swap). It writes back at couple i

    v(u) = sat5(e'(u)),

with values 1 and 2 exchanged again when j is even, so the bank always
holds natural order. Decoder 1 of the next iteration reads this as ap(u).

sat5 clips to -16 to 15. The bank word holds v(1) in bits 4:0, v(2) in
bits 9:5 and v(3) in bits 14:10; bit 15 is 0.

In the last half-iteration (decoder 2 of iteration 8) decoder 2 writes the
hard decision instead: the u with the largest LLRout(u), with LLRout(0) =
0 and ties going to the smaller u in decoder 2's own numbering, that is
before A and B are exchanged back for even j. The decision is then written
in natural order. The bank word then holds u in bits 1:0, that is A in
bit 1 and B in bit 0, and 0 elsewhere.

Windows and boundaries
----------------------

The couples of a half-iteration, in that decoder's order, are split into
windows of W = ``WINDOW`` couples: window t holds positions tW to
tW + W - 1, and the last window, number T - 1 with T = ceil(N / W), may be
shorter.

Forward: alpha at position 0 is the final alpha (at position N) of the
same decoder's previous half-iteration, or all zero in the first
iteration. The forward recursion runs over the whole frame without a
break.

Backward, for window t below T - 1: beta at position (t + 1) W comes from
an acquisition over window t + 1, a backward recursion run from position
(t + 2) W - 1 down to (t + 1) W that starts from all zero. When window
t + 1 is the last window, the acquisition starts at position N - 1 from
the value B0 described below, and covers only the last window's couples.

Backward, for the last window: beta at position N is beta at position 0
of this same half-iteration, which the backward recursion of window 0 has
computed.

B0 is beta at position 0 as computed by the same decoder in its previous
half-iteration, or all zero in the first iteration. The engine keeps one
such register of eight metrics for each decoder and copies this
half-iteration's beta at position 0 into it when the half-iteration ends,
so an acquisition always sees the previous value, however early or late in
the half-iteration it runs.

No acquisition crosses position N. Acquisition over the last window from
B0, rather than from all zero, keeps its betas informed when the last
window is short: for N = 64, 220, 424 and 856 at W = 12 it holds only four
couples, of which at rate 6/7 at most one carries parity.

Schedule
--------

One couple of each recursion per cycle. In period t (W cycles), the
forward recursion runs over window t, the acquisition over window t + 1,
and the backward recursion over window t - 1. Forward and acquisition
positions always have opposite parity, so the two streams read different
extrinsic banks in every cycle and the backward stream writes one bank.
The LLR buffer word holds two couples: each of the two reading streams
fetches one word every two cycles, and the acquisition stream fetches one
cycle early into a holding register, so the LLR buffer sees at most one
read a cycle. A half-iteration takes N + W + 8 cycles, and a frame
16 x (N + W + 8) + 2.
