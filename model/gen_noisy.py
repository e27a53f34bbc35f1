#!/usr/bin/env python3
"""Payload words of the bench's noisy frames: a stored pool frame, its LLRs moved as noisy_word does, then decoded."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import plaice_model as model  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# Pool cases in the order that the bench indexes them
POOL_ORDER = ["sustained", "sizes", "short_after_long", "same_terminal", "wrap"]


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def pool_frames():
    """(descriptor, data words) of every pool frame, as the bench's frame list holds them."""
    frames = []
    for name in POOL_ORDER:
        words = read_hex(os.path.join(CASES, f"pool_{name}_in.hex"))
        index = 0
        while index < len(words) and words[index] >> 63:
            length = (words[index] >> 17) & 255
            frames.append((words[index], words[index + 1:index + 1 + 2 * length]))
            index += 1 + 2 * length
    return frames


def frame_of_length(frames, length, k):
    found = [frame for frame in frames if (frame[0] >> 17) & 255 == length]
    return found[k % len(found)]


def xorshift(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def noisy_word(word, spread, state):
    """Every non-zero LLR moves by a step of -spread to spread, clipped to 5 bits."""
    result = word
    for field in range(12):
        value = (word >> (5 * field)) & 31
        value = value - 32 if value >= 16 else value
        state = xorshift(state)
        if value != 0:
            value += state % (2 * spread + 1) - spread
            value = min(15, max(-16, value))
            result &= ~(31 << (5 * field))
            result |= (value & 31) << (5 * field)
    return result, state


class Margins(model.Decoder):
    """The model's decoder, keeping the symbol LLRs of the last half-iteration."""

    def half_iteration(self, g, alpha_start, b0):
        llr_out, alpha_end, beta_zero = super().half_iteration(g, alpha_start, b0)
        self.last_llr = llr_out
        return llr_out, alpha_end, beta_zero


def bit_errors(first, second):
    return sum(bin(x ^ y).count("1") for x, y in zip(first, second))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--length", type=int, required=True, help="frame length in bytes")
    parser.add_argument("--index", type=int, default=0, help="k of frame_of_length(length, k)")
    parser.add_argument("--spread", type=int, required=True)
    parser.add_argument("--seed", type=int, required=True, help="noise_seed of send_noisy")
    args = parser.parse_args()

    descriptor, data = frame_of_length(pool_frames(), args.length, args.index)
    size = model.size_index_of_length(args.length)
    state = args.seed
    noisy = []
    for word in data:
        word, state = noisy_word(word, args.spread, state)
        noisy.append(word)

    decoder = Margins()
    hard = decoder.decode(model.unpack_load_words(noisy), size)
    words = model.payload_words(model.couples_to_bytes([int(u) for u in hard]))
    clean = model.payload_words(model.decode_payload(model.unpack_load_words(data), size))

    # Margin of a decision: its symbol LLR above the runner-up
    ordered = np.sort(decoder.last_llr, axis=1)
    margin = ordered[:, -1] - ordered[:, -2]
    rate = (descriptor >> 25) & 7
    print(f"// {args.length} bytes, rate {model.RATE_NAMES[rate]}, spread {args.spread}, seed {args.seed}: "
          f"{bit_errors(words, clean)} bits differ from the noiseless decoding, "
          f"{int((margin <= 2).sum())} of {len(margin)} decisions within 2 of the runner-up")
    print(", ".join(f"32'h{word:08x}" for word in words))
    return 0


if __name__ == "__main__":
    sys.exit(main())
