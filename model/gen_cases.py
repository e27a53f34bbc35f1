#!/usr/bin/env python3
"""Writes the engine and pool test vectors in tests/cases from the reference model."""

import argparse
import os
import sys
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import plaice_model as model  # noqa: E402

# moderate Eb/N0 in dB for each rate code
MODERATE_EBN0 = [1.5, 2.0, 2.5, 3.0, 3.5, 4.0, 4.5]

# tag, size index, rate, Eb/N0 (None is noise free), seed, trace
ENGINE_CASES = [
    ("s00_r6_clean", 0, 6, None, 101, False),
    ("s00_r2_noisy", 0, 2, 2.0, 102, True),
    ("s01_r0_clean", 1, 0, None, 103, False),
    ("s01_r4_noisy", 1, 4, 3.0, 104, False),
    ("s04_r6_clean", 4, 6, None, 105, False),
    ("s04_r6_noisy", 4, 6, 4.0, 106, True),
    ("s04_r1_noisy", 4, 1, 1.5, 107, False),
    ("s11_r2_clean", 11, 2, None, 108, False),
    ("s11_r0_noisy", 11, 0, 0.6, 109, False),
    ("s11_r5_noisy", 11, 5, 3.5, 110, False),
]


def hex_lines(words, digits):
    return "".join(f"{w:0{digits}x}\n" for w in words)


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def bit_errors(sent, received):
    return sum(bin(x ^ y).count("1") for x, y in zip(sent, received))


# engine cases

def engine_case(case):
    tag, size, rate, ebn0, seed, want_trace = case
    rng = np.random.default_rng(seed)
    payload, llr = model.make_frame(size, rate, ebn0, rng)
    load = model.pack_load_words(llr)
    assert (model.unpack_load_words(load) == llr).all()
    trace = [] if want_trace else None
    decoded = model.decode_payload(llr, size, trace=trace)
    return case, load, decoded, payload, trace


def write_engine_cases(out_dir, workers):
    lines = []
    with Pool(workers) as pool:
        for case, load, decoded, payload, trace in pool.imap(engine_case, ENGINE_CASES):
            tag, size, rate, ebn0, seed, _ = case
            stem = os.path.join(out_dir, f"engine_{tag}")
            write(stem + "_load.hex", hex_lines(load, 16))
            write(stem + "_payload.hex", hex_lines(model.payload_words(decoded), 8))
            if trace is not None:
                model.write_trace(stem + "_trace.hex", trace)
            errors = bit_errors(payload, decoded)
            channel = "noise free" if ebn0 is None else f"Eb/N0 {ebn0} dB"
            lines.append(f"engine_{tag}: size {size} ({model.SIZES[size][1]} couples), "
                         f"rate {model.RATE_NAMES[rate]}, {channel}, seed {seed}, "
                         f"{errors} bit errors against the sent payload")
            print(lines[-1], flush=True)
    return lines


# pool cases

def descriptor(terminal, sequence, length, rate):
    return (1 << 63) | (rate << 25) | (length << 17) | ((sequence & 255) << 9) | terminal


def header(terminal, sequence, length, rate):
    return (rate << 25) | (length << 17) | ((sequence & 255) << 9) | terminal


def pool_frame(job):
    terminal, sequence, size, rate, ebn0, seed = job
    rng = np.random.default_rng(seed)
    payload, llr = model.make_frame(size, rate, ebn0, rng)
    decoded = model.decode_payload(llr, size)
    return job, model.pack_load_words(llr), decoded, payload


def sustained_frames():
    # four terminals in order, one of them wrapping its sequence, interleaved at random
    rng = np.random.default_rng(2001)
    streams = {5: 0, 130: 254, 301: 17, 511: 100}
    order = [5] * 4 + [130] * 4 + [301] * 4 + [511] * 4
    rng.shuffle(order)
    frames = []
    for index, terminal in enumerate(order):
        rate = int(rng.integers(0, 7))
        frames.append((terminal, streams[terminal], 11, rate, MODERATE_EBN0[rate], 3000 + index))
        streams[terminal] = (streams[terminal] + 1) % 256
    return frames


def sizes_frames():
    # every size once with the rates spread over them, then size 4 at every rate
    frames = []
    next_sequence = {}
    for size in range(12):
        terminal = (17, 260, 444)[size % 3]
        rate = size % 7
        sequence = next_sequence.get(terminal, 40)
        next_sequence[terminal] = sequence + 1
        frames.append((terminal, sequence, size, rate, MODERATE_EBN0[rate], 4000 + size))
    for rate in range(7):
        frames.append((88, 200 + rate, 4, rate, MODERATE_EBN0[rate], 4100 + rate))
    return frames


POOL_CASES = {
    "sustained": sustained_frames(),
    "sizes": sizes_frames(),
    # short frame of another terminal behind a long one
    "short_after_long": [(7, 0, 11, 2, 2.5, 5001), (300, 0, 0, 2, 2.5, 5002)],
    # one terminal, long seq 3 then short seq 4 that finishes first
    "same_terminal": [(42, 3, 11, 0, 1.5, 5003), (42, 4, 0, 6, 4.5, 5004)],
    # sequence wrap of one terminal
    "wrap": [(9, 255, 0, 3, 3.0, 5005), (9, 0, 1, 4, 3.5, 5006), (9, 1, 0, 5, 4.0, 5007)],
}


def write_pool_cases(out_dir, workers):
    lines = []
    jobs = [(name, frame) for name, frames in POOL_CASES.items() for frame in frames]
    with Pool(workers) as pool:
        results = pool.map(pool_frame, [frame for _, frame in jobs])
    by_case = {}
    for (name, _), result in zip(jobs, results):
        by_case.setdefault(name, []).append(result)

    for name, results in by_case.items():
        ingress = []
        expected = []
        errors = 0
        decode_cycles = 0
        for (terminal, sequence, size, rate, _, _), load, decoded, payload in results:
            length, couples = model.SIZES[size][:2]
            ingress.append(descriptor(terminal, sequence, length, rate))
            assert len(load) == 2 * length
            ingress.extend(load)
            expected.append(header(terminal, sequence, length, rate))
            expected.extend(model.payload_words(decoded))
            errors += bit_errors(payload, decoded)
            decode_cycles += 16 * (couples + 26)
        write(os.path.join(out_dir, f"pool_{name}_in.hex"), hex_lines(ingress, 16))
        write(os.path.join(out_dir, f"pool_{name}_out.hex"), hex_lines(expected, 8))
        lines.append(f"pool_{name}: {len(results)} frames, {len(ingress)} ingress words, "
                     f"{len(expected)} output words, about {decode_cycles} engine cycles, "
                     f"{errors} bit errors against the sent payloads")
        print(lines[-1], flush=True)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    lines = write_engine_cases(args.out, args.jobs)
    lines += write_pool_cases(args.out, args.jobs)
    readme = ["The engine_* and pool_* files listed below are generated by model/gen_cases.py; doc/model.rst gives the formats.", ""]
    write(os.path.join(args.out, "README"), "\n".join(readme + sorted(lines)) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
