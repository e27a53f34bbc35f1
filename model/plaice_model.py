#!/usr/bin/env python3
"""Bit-exact reference model of the Plaice-TDP decoder engine (doc/decoder.rst)."""

import argparse
import sys

import numpy as np

# frame sizes: bytes, couples, P0, (P1, P2, P3)
SIZES = [
    (12, 48, 11, (24, 0, 24)),
    (16, 64, 7, (34, 32, 2)),
    (53, 212, 13, (106, 108, 2)),
    (55, 220, 23, (112, 4, 116)),
    (57, 228, 17, (116, 72, 188)),
    (106, 424, 11, (6, 8, 2)),
    (108, 432, 13, (0, 4, 8)),
    (110, 440, 13, (10, 4, 2)),
    (188, 752, 19, (376, 224, 600)),
    (212, 848, 19, (2, 16, 6)),
    (214, 856, 19, (428, 224, 652)),
    (216, 864, 19, (2, 16, 6)),
]

RATE_NAMES = ["1/3", "2/5", "1/2", "2/3", "3/4", "4/5", "6/7"]
RATE_VALUES = [1 / 3, 2 / 5, 1 / 2, 2 / 3, 3 / 4, 4 / 5, 6 / 7]

# Y kept at couples k with k mod p == 0
Y_PERIOD = [1, 1, 1, 2, 3, 4, 6]

HALF_ITERATIONS = 16
DEFAULT_WINDOW = 12
METRIC_SPREAD_LIMIT = 1024
LLR_MIN = -16
LLR_MAX = 15

# received +-1 quantises to +-4, leaving the 5-bit extrinsic room above the channel values
CHANNEL_SCALE = 4.0


def size_index_of_length(length):
    for index, size in enumerate(SIZES):
        if size[0] == length:
            return index
    raise ValueError(f"illegal frame length {length}")


# constituent encoder

def encoder_step(state, a, b):
    s1 = (state >> 2) & 1
    s2 = (state >> 1) & 1
    s3 = state & 1
    f = a ^ b ^ s1 ^ s3
    next_state = (f << 2) | ((s1 ^ b) << 1) | (s2 ^ b)
    y = f ^ s2 ^ s3
    w = f ^ s3
    return next_state, y, w


def encode(couples, start):
    state = start
    ys = []
    ws = []
    for a, b in couples:
        state, y, w = encoder_step(state, a, b)
        ys.append(y)
        ws.append(w)
    return ys, ws, state


def circulation_state(couples):
    found = [s for s in range(8) if encode(couples, s)[2] == s]
    assert len(found) == 1, f"circulation state not unique: {found}"
    return found[0]


# trellis tables, transition t = 4 s + u

TRANS_FROM = np.zeros(32, dtype=np.int64)
TRANS_TO = np.zeros(32, dtype=np.int64)
TRANS_U = np.zeros(32, dtype=np.int64)
TRANS_Y = np.zeros(32, dtype=np.int64)
TRANS_W = np.zeros(32, dtype=np.int64)
for _s in range(8):
    for _u in range(4):
        _t = 4 * _s + _u
        _n, _y, _w = encoder_step(_s, _u >> 1, _u & 1)
        TRANS_FROM[_t] = _s
        TRANS_TO[_t] = _n
        TRANS_U[_t] = _u
        TRANS_Y[_t] = _y
        TRANS_W[_t] = _w

# the four transitions into each state, and out of each state
INTO = np.array([[t for t in range(32) if TRANS_TO[t] == s] for s in range(8)])
OUT_OF = np.array([[4 * s + u for u in range(4)] for s in range(8)])
assert INTO.shape == (8, 4)


def check_trellis():
    for s in range(8):
        assert len(set(TRANS_TO[OUT_OF[s]])) == 4, "successors not distinct"
    # every state reaches every state in two steps
    for s in range(8):
        reach = {int(TRANS_TO[t2]) for t1 in OUT_OF[s] for t2 in OUT_OF[TRANS_TO[t1]]}
        assert reach == set(range(8)), f"state {s} reaches {sorted(reach)} in two steps"


# permutation

def permutation(size_index):
    _, n, p0, (p1, p2, p3) = SIZES[size_index]
    offsets = [0, n // 2 + p1, p2, n // 2 + p3]
    return [(p0 * j + offsets[j % 4] + 1) % n for j in range(n)]


def check_permutation(size_index):
    n = SIZES[size_index][1]
    pi = permutation(size_index)
    assert sorted(pi) == list(range(n)), f"size {size_index}: pi is not a bijection"
    for j, i in enumerate(pi):
        assert (i & 1) != (j & 1), f"size {size_index}: pi({j}) = {i} keeps parity"


# puncturing

def puncture_masks(rate, n):
    keep_y = np.array([k % Y_PERIOD[rate] == 0 for k in range(n)])
    if rate == 0:
        keep_w = np.ones(n, dtype=bool)
    elif rate == 1:
        keep_w = np.array([k % 2 == 0 for k in range(n)])
    else:
        keep_w = np.zeros(n, dtype=bool)
    return keep_y, keep_w


# frame encoding

def bytes_to_couples(payload):
    couples = []
    for byte in payload:
        for pair in range(4):
            shift = 6 - 2 * pair
            couples.append(((byte >> (shift + 1)) & 1, (byte >> shift) & 1))
    return couples


def couples_to_bytes(symbols):
    out = []
    for b in range(len(symbols) // 4):
        byte = 0
        for pair in range(4):
            byte = (byte << 2) | symbols[4 * b + pair]
        out.append(byte)
    return bytes(out)


def encode_frame(payload, size_index):
    """Code bits of one frame: arrays A, B, Y1, W1, Y2, W2 indexed by couple."""
    length, n = SIZES[size_index][:2]
    assert len(payload) == length
    couples = bytes_to_couples(payload)
    start1 = circulation_state(couples)
    y1, w1, end1 = encode(couples, start1)
    assert end1 == start1

    pi = permutation(size_index)
    interleaved = []
    for j in range(n):
        a, b = couples[pi[j]]
        interleaved.append((b, a) if j % 2 == 0 else (a, b))
    start2 = circulation_state(interleaved)
    y2, w2, end2 = encode(interleaved, start2)
    assert end2 == start2

    bits = np.zeros((n, 6), dtype=np.int64)
    bits[:, 0] = [c[0] for c in couples]
    bits[:, 1] = [c[1] for c in couples]
    bits[:, 2] = y1
    bits[:, 3] = w1
    bits[:, 4] = y2
    bits[:, 5] = w2
    return bits


# channel

def quantise(values):
    return np.clip(np.floor(values + 0.5), LLR_MIN, LLR_MAX).astype(np.int64)


def channel(bits, rate, ebn0_db=None, rng=None, scale=CHANNEL_SCALE):
    """BPSK over AWGN and 5-bit LLRs; bit 1 is sent as +1, so positive LLRs favour 1.

    The received value y is quantised as round(scale * y), clipped to -16..15.
    Max-log-MAP is scale invariant, so no noise-dependent factor is applied.
    Without ebn0_db the channel is noise free (LLR +-scale).
    A larger scale saturates the 5-bit extrinsic values: at scale 8 a 216-byte
    frame at rate 1/3 and 1 dB fails in every trial, at scale 4 in none.
    """
    n = bits.shape[0]
    symbols = 2.0 * bits - 1.0
    if ebn0_db is not None:
        sigma = np.sqrt(1.0 / (2.0 * RATE_VALUES[rate] * 10.0 ** (ebn0_db / 10.0)))
        symbols = symbols + sigma * rng.standard_normal(bits.shape)
    llr = quantise(scale * symbols)
    keep_y, keep_w = puncture_masks(rate, n)
    for column, keep in ((2, keep_y), (3, keep_w), (4, keep_y), (5, keep_w)):
        llr[~keep, column] = 0
    return llr


# load and payload words

def pack_load_words(llr):
    words = []
    for k in range(0, llr.shape[0], 2):
        word = 0
        for half in range(2):
            for field in range(6):
                word |= (int(llr[k + half, field]) & 31) << (30 * half + 5 * field)
        words.append(word)
    return words


def unpack_load_words(words):
    llr = np.zeros((2 * len(words), 6), dtype=np.int64)
    for k, word in enumerate(words):
        for half in range(2):
            for field in range(6):
                value = (word >> (30 * half + 5 * field)) & 31
                llr[2 * k + half, field] = value - 32 if value >= 16 else value
    return llr


def payload_words(payload):
    padded = bytes(payload) + bytes(-len(payload) % 4)
    return [int.from_bytes(padded[i:i + 4], "big") for i in range(0, len(padded), 4)]


# decoder

def sat5(values):
    return np.clip(values, LLR_MIN, LLR_MAX)


def bank_word(v):
    return (int(v[0]) & 31) | ((int(v[1]) & 31) << 5) | ((int(v[2]) & 31) << 10)


def check_spread(candidates, what):
    spread = candidates.max(axis=-1) - candidates.min(axis=-1)
    worst = int(spread.max())
    assert worst < METRIC_SPREAD_LIMIT, f"{what}: compared metrics differ by {worst}"
    return worst


class Decoder:
    def __init__(self, window=DEFAULT_WINDOW):
        self.window = window
        self.max_spread = 0

    def _forward(self, alpha, g):
        candidates = alpha[TRANS_FROM[INTO]] + g[INTO]
        self.max_spread = max(self.max_spread, check_spread(candidates, "forward"))
        return candidates.max(axis=1)

    def _backward(self, beta, g):
        candidates = beta[TRANS_TO[OUT_OF]] + g[OUT_OF]
        self.max_spread = max(self.max_spread, check_spread(candidates, "backward"))
        return candidates.max(axis=1)

    def half_iteration(self, g, alpha_start, b0):
        """One pass over branch metrics g (n x 32); returns LLRout (n x 4), final alpha, beta at 0."""
        n = g.shape[0]
        window = self.window

        alpha = np.zeros((n + 1, 8), dtype=np.int64)
        alpha[0] = alpha_start
        for k in range(n):
            alpha[k + 1] = self._forward(alpha[k], g[k])

        # beta at k + 1 as used by the output at k
        beta_next = np.zeros((n, 8), dtype=np.int64)
        windows = -(-n // window)
        assert windows >= 2, "the last window needs beta at 0 from an earlier window"
        beta_zero = None
        for t in range(windows):
            low = t * window
            high = min(n, low + window)
            if t < windows - 1:
                acquire_high = min(n, high + window)
                beta = b0.copy() if acquire_high == n else np.zeros(8, dtype=np.int64)
                for k in range(acquire_high - 1, high - 1, -1):
                    beta = self._backward(beta, g[k])
            else:
                beta = beta_zero
            for k in range(high - 1, low - 1, -1):
                beta_next[k] = beta
                beta = self._backward(beta, g[k])
            if t == 0:
                beta_zero = beta

        total = alpha[:n][:, TRANS_FROM] + g + beta_next[:, TRANS_TO]
        per_symbol = total.reshape(n, 8, 4).transpose(0, 2, 1)
        self.max_spread = max(self.max_spread, check_spread(per_symbol, "symbol output"))
        best = per_symbol.max(axis=2)
        llr_out = best - best[:, :1]
        assert int(np.abs(llr_out).max()) < METRIC_SPREAD_LIMIT
        return llr_out, alpha[n], beta_zero

    @staticmethod
    def branch_metrics(c, ly, lw):
        return c[:, TRANS_U] + ly[:, None] * TRANS_Y + lw[:, None] * TRANS_W

    def decode(self, llr, size_index, trace=None):
        """Decode one frame of LLRs (n x 6); returns the symbols u = 2A + B in natural order.

        trace, if given, is a list that receives the bank words after every half-iteration.
        """
        n = SIZES[size_index][1]
        assert llr.shape == (n, 6)
        pi = np.array(permutation(size_index))
        even = (np.arange(n) % 2) == 0
        swap = [1, 0, 2]

        la = llr[:, 0]
        lb = llr[:, 1]
        sys_metric = np.stack([lb, la, la + lb], axis=1)
        bank = np.zeros((n, 3), dtype=np.int64)
        alpha_end = [np.zeros(8, dtype=np.int64), np.zeros(8, dtype=np.int64)]
        beta_start = [np.zeros(8, dtype=np.int64), np.zeros(8, dtype=np.int64)]
        hard = np.zeros(n, dtype=np.int64)

        for h in range(HALF_ITERATIONS):
            d = h % 2
            c = np.zeros((n, 4), dtype=np.int64)
            if d == 0:
                apriori = bank if h > 0 else np.zeros_like(bank)
                c[:, 1:] = apriori + sys_metric
                g = self.branch_metrics(c, llr[:, 2], llr[:, 3])
            else:
                read = bank[pi]
                read[even] = read[even][:, swap]
                c[:, 1:] = read
                g = self.branch_metrics(c, llr[:, 4], llr[:, 5])

            llr_out, alpha_end[d], beta_zero = self.half_iteration(g, alpha_end[d], beta_start[d])
            beta_start[d] = beta_zero

            extrinsic = (3 * (llr_out[:, 1:] - c[:, 1:])) >> 2
            if d == 0:
                bank = sat5(sys_metric + extrinsic)
            elif h < HALF_ITERATIONS - 1:
                value = sat5(extrinsic)
                value[even] = value[even][:, swap]
                bank = np.zeros_like(bank)
                bank[pi] = value
            else:
                decision = np.argmax(llr_out, axis=1)
                natural = np.where(even, ((decision & 1) << 1) | (decision >> 1), decision)
                hard[pi] = natural

            if trace is not None:
                if h < HALF_ITERATIONS - 1:
                    trace.append([bank_word(v) for v in bank])
                else:
                    trace.append([int(u) for u in hard])
        return hard


# cross-check: the engine's period schedule with 11-bit wrapped metrics

def wrap11(value):
    return value & 2047


def signed11(value):
    value &= 2047
    return value - 2048 if value >= 1024 else value


def wrapped_max(values):
    best = values[0]
    for value in values[1:]:
        if signed11(value - best) > 0:
            best = value
    return best


class WrappedDecoder:
    """Scalar decoder that runs forward, acquisition and backward period by period.

    Metrics are kept modulo 2048 and compared as the hardware does; the bank is
    read and written in place in schedule order.  It must match Decoder exactly.
    """

    def __init__(self, window=DEFAULT_WINDOW):
        self.window = window

    @staticmethod
    def _step_forward(alpha, g):
        return [wrapped_max([wrap11(alpha[TRANS_FROM[t]] + g[t]) for t in INTO[s]]) for s in range(8)]

    @staticmethod
    def _step_backward(beta, g):
        return [wrapped_max([wrap11(beta[TRANS_TO[t]] + g[t]) for t in OUT_OF[s]]) for s in range(8)]

    def decode(self, llr, size_index, trace=None):
        n = SIZES[size_index][1]
        pi = permutation(size_index)
        window = self.window
        windows = -(-n // window)
        bank = [[0, 0, 0] for _ in range(n)]
        alpha_end = [[0] * 8, [0] * 8]
        beta_start = [[0] * 8, [0] * 8]
        hard = [0] * n

        for h in range(HALF_ITERATIONS):
            d = h % 2

            def couple_of(k):
                return k if d == 0 else pi[k]

            def symbol_metric(k):
                la, lb = int(llr[k, 0]), int(llr[k, 1])
                if d == 0:
                    ap = bank[k] if h > 0 else [0, 0, 0]
                    return [0, ap[0] + lb, ap[1] + la, ap[2] + la + lb]
                v = bank[pi[k]]
                if k % 2 == 0:
                    return [0, v[1], v[0], v[2]]
                return [0, v[0], v[1], v[2]]

            def branch(k, c):
                ly = int(llr[k, 2 + 2 * d])
                lw = int(llr[k, 3 + 2 * d])
                return [c[TRANS_U[t]] + TRANS_Y[t] * ly + TRANS_W[t] * lw for t in range(32)]

            alpha = list(alpha_end[d])
            stored = {}
            acquired = {}
            beta_zero = None
            for period in range(windows + 1):
                if period < windows:
                    for k in range(period * window, min(n, (period + 1) * window)):
                        c = symbol_metric(k)
                        g = branch(k, c)
                        stored[k] = (alpha, c, g)
                        alpha = self._step_forward(alpha, g)
                if period + 1 < windows:
                    low = (period + 1) * window
                    high = min(n, low + window)
                    beta = list(beta_start[d]) if high == n else [0] * 8
                    for k in range(high - 1, low - 1, -1):
                        beta = self._step_backward(beta, branch(k, symbol_metric(k)))
                    acquired[period] = beta
                if period >= 1:
                    t = period - 1
                    beta = acquired[t] if t < windows - 1 else beta_zero
                    for k in range(min(n, (t + 1) * window) - 1, t * window - 1, -1):
                        alpha_k, c, g = stored.pop(k)
                        totals = [wrap11(alpha_k[TRANS_FROM[x]] + g[x] + beta[TRANS_TO[x]]) for x in range(32)]
                        best = [wrapped_max([totals[4 * s + u] for s in range(8)]) for u in range(4)]
                        out = [signed11(best[u] - best[0]) for u in range(4)]
                        extrinsic = [(3 * (out[u] - c[u])) >> 2 for u in (1, 2, 3)]
                        i = couple_of(k)
                        if d == 0:
                            la, lb = int(llr[k, 0]), int(llr[k, 1])
                            bank[i] = [int(x) for x in sat5(np.array([lb, la, la + lb]) + extrinsic)]
                        elif h < HALF_ITERATIONS - 1:
                            v = [int(x) for x in sat5(np.array(extrinsic))]
                            bank[i] = [v[1], v[0], v[2]] if k % 2 == 0 else v
                        else:
                            u = max(range(4), key=lambda x: (out[x], -x))
                            hard[i] = ((u & 1) << 1) | (u >> 1) if k % 2 == 0 else u
                        beta = self._step_backward(beta, g)
                    if t == 0:
                        beta_zero = beta
            alpha_end[d] = alpha
            beta_start[d] = beta_zero
            if trace is not None:
                trace.append([bank_word(v) for v in bank] if h < HALF_ITERATIONS - 1 else list(hard))
        return np.array(hard)


# whole frames

def make_frame(size_index, rate, ebn0_db, rng, payload=None, scale=CHANNEL_SCALE):
    """Random payload, its code bits and the LLRs that the engine loads."""
    length = SIZES[size_index][0]
    if payload is None:
        payload = bytes(rng.integers(0, 256, length, dtype=np.int64).tolist())
    bits = encode_frame(payload, size_index)
    llr = channel(bits, rate, ebn0_db, rng, scale)
    return payload, llr


def decode_payload(llr, size_index, window=DEFAULT_WINDOW, trace=None):
    hard = Decoder(window).decode(llr, size_index, trace)
    return couples_to_bytes([int(u) for u in hard])


def write_trace(path, trace):
    with open(path, "w") as handle:
        for h, words in enumerate(trace):
            handle.write(f"// half-iteration {h}\n")
            for word in words:
                handle.write(f"{word:04x}\n")


# command line

def run_selftest(window):
    check_trellis()
    for index in range(len(SIZES)):
        check_permutation(index)
    print("trellis and permutation checks passed for all twelve sizes")

    rng = np.random.default_rng(1)
    failures = 0
    spread = 0
    for index, (length, n, _, _) in enumerate(SIZES):
        results = []
        for rate in range(len(RATE_NAMES)):
            payload, llr = make_frame(index, rate, None, rng)
            decoder = Decoder(window)
            decoded = couples_to_bytes([int(u) for u in decoder.decode(llr, index)])
            ok = decoded == payload
            spread = max(spread, decoder.max_spread)
            failures += not ok
            results.append("ok" if ok else "FAIL")
        print(f"size {index:2d} ({length:3d} bytes, {n:3d} couples): " + " ".join(results))
    print(f"largest spread of compared metrics: {spread}")
    print(f"noise-free decode at window {window}: " + ("all passed" if failures == 0 else f"{failures} failed"))

    mismatches = 0
    for index, rate, ebn0 in ((0, 2, 1.0), (1, 6, 3.0), (4, 6, 3.5), (4, 0, 0.5)):
        _, llr = make_frame(index, rate, ebn0, rng)
        exact = []
        wrapped = []
        Decoder(window).decode(llr, index, exact)
        WrappedDecoder(window).decode(llr, index, wrapped)
        mismatches += exact != wrapped
    print(f"period schedule with wrapped metrics: " + ("matches" if mismatches == 0 else f"{mismatches} frames differ"))
    return failures == 0 and mismatches == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    selftest = sub.add_parser("selftest", help="structure checks and noise-free decode of every size and rate")
    selftest.add_argument("--window", type=int, default=DEFAULT_WINDOW)
    decode = sub.add_parser("decode", help="encode, send and decode random frames")
    decode.add_argument("--size", type=int, required=True)
    decode.add_argument("--rate", type=int, required=True)
    decode.add_argument("--ebn0", type=float, help="Eb/N0 in dB; noise free if not given")
    decode.add_argument("--seed", type=int, default=1)
    decode.add_argument("--frames", type=int, default=1)
    decode.add_argument("--window", type=int, default=DEFAULT_WINDOW)
    decode.add_argument("--scale", type=float, default=CHANNEL_SCALE)
    decode.add_argument("--trace", help="bank contents after every half-iteration (first frame)")
    load = sub.add_parser("load", help="decode a file of 64-bit load words")
    load.add_argument("--size", type=int, required=True)
    load.add_argument("--window", type=int, default=DEFAULT_WINDOW)
    load.add_argument("--trace")
    load.add_argument("words")
    args = parser.parse_args()

    if args.command == "selftest":
        return 0 if run_selftest(args.window) else 1

    if args.command == "decode":
        rng = np.random.default_rng(args.seed)
        bit_errors = 0
        frame_errors = 0
        for frame in range(args.frames):
            payload, llr = make_frame(args.size, args.rate, args.ebn0, rng, scale=args.scale)
            trace = [] if args.trace and frame == 0 else None
            decoded = decode_payload(llr, args.size, args.window, trace)
            if trace is not None:
                write_trace(args.trace, trace)
            errors = sum(bin(x ^ y).count("1") for x, y in zip(payload, decoded))
            bit_errors += errors
            frame_errors += errors > 0
        bits = args.frames * SIZES[args.size][0] * 8
        print(f"size {args.size} rate {RATE_NAMES[args.rate]} Eb/N0 {args.ebn0}: "
              f"{frame_errors}/{args.frames} frames in error, {bit_errors}/{bits} bits")
        return 0

    with open(args.words) as handle:
        words = [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]
    trace = [] if args.trace else None
    decoded = decode_payload(unpack_load_words(words), args.size, args.window, trace)
    if trace is not None:
        write_trace(args.trace, trace)
    for word in payload_words(decoded):
        print(f"{word:08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
