#!/usr/bin/env python3
"""Run plaice_decoder on every engine_* case and compare with the model's payload and traces."""
import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
COUPLES = [48, 64, 212, 220, 228, 424, 432, 440, 752, 848, 856, 864]
BYTES = [12, 16, 53, 55, 57, 106, 108, 110, 188, 212, 214, 216]
DECODER = ['plaice_decoder', 'plaice_decoder_control', 'plaice_size_table', 'plaice_interleaver',
           'plaice_window_tracker', 'plaice_branch_metrics', 'plaice_acs', 'plaice_window_buffer',
           'plaice_extrinsic']
SOURCES = [os.path.join(ROOT, 'rtl', 'engine', name + '.sv') for name in DECODER] + [
    os.path.join(ROOT, 'rtl', 'common', 'plaice_clock_gate.sv'),
    os.path.join(ROOT, 'tests', 'unit', 'decoder', 'sg13g2_slgcp_1.sv'),
    os.path.join(ROOT, 'tests', 'unit', 'decoder', 'plaice_decoder_tb.sv'),
]


def build(window, work, replace):
    sources = [replace.get(os.path.basename(path), path) for path in SOURCES]
    command = ['verilator', '--binary', '--timing', '--assert', '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '-j', '2', f'-GWINDOW={window}', '--top-module', 'plaice_decoder_tb',
               '-Mdir', work, '-o', 'tb'] + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(work, 'tb')


def read_words(path):
    return [int(line, 16) for line in open(path) if line.strip() and not line.startswith('//')]


def read_trace(path, couples):
    words = read_words(path)
    return [words[h * couples:(h + 1) * couples] for h in range(16)]


def payload(decisions, length):
    data = bytearray()
    for b in range(length):
        value = 0
        for c in range(4):
            value = (value << 2) | (decisions[4 * b + c] & 3)
        data.append(value)
    data += bytes(-len(data) % 4)
    return [int.from_bytes(data[k:k + 4], 'big') for k in range(0, len(data), 4)]


def run_case(binary, work, tag, extra):
    size = int(re.search(r'_s(\d\d)_', tag).group(1))
    couples = COUPLES[size]
    base = os.path.join(ROOT, 'tests', 'cases', tag)
    dump = os.path.join(work, os.path.basename(tag) + '.out')
    result = subprocess.run([binary, f'+llr={base}_load.hex', f'+dump={dump}', f'+size={size}',
                             f'+couples={couples}'] + extra, capture_output=True, text=True)
    for line in result.stdout.splitlines():
        if line.startswith('CUT'):
            print(f'{os.path.basename(tag)}: {line}')
    passes = []
    info = {}
    for line in open(dump):
        if line.startswith('pass'):
            passes.append([])
        elif line.split()[0] in ('cycles', 'llr_reads', 'errors'):
            key, value = line.split()
            info[key] = int(value)
        else:
            passes[-1].append(int(line, 16))
    problems = []
    if result.returncode != 0 or 'Assertion failed' in result.stdout + result.stderr:
        problems.append('simulation failed: ' + (result.stdout + result.stderr)[-400:])
    if info.get('errors', 1):
        problems.append(f"{info.get('errors')} bank collisions")
    if len(passes) != 16:
        problems.append(f'{len(passes)} half-iterations dumped')
    else:
        got = payload(passes[15], BYTES[size])
        expected = read_words(base + '_payload.hex')
        if got != expected:
            bad = [k for k in range(len(expected)) if got[k] != expected[k]]
            problems.append(f'payload words differ at {bad[:8]}')
        if os.path.exists(base + '_trace.hex'):
            for h, words in enumerate(read_trace(base + '_trace.hex', couples)):
                bad = [i for i in range(couples) if passes[h][i] != words[i]]
                if bad:
                    problems.append(f'half-iteration {h}: {len(bad)} bank words differ, first at couple {bad[0]}')
                    break
    traced = ' traced' if os.path.exists(base + '_trace.hex') else ''
    status = 'PASS' if not problems else 'FAIL'
    print(f"{status} {os.path.basename(tag)}{traced}: {info.get('cycles')} cycles start to done, "
          f"{info.get('llr_reads')} LLR reads", *problems)
    return not problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--window', type=int, default=12)
    parser.add_argument('--work', default=os.path.join(ROOT, 'build', 'decoder', 'cases'))
    parser.add_argument('--cut-pass', type=int, help='reset a first decode in this pass, then decode again')
    parser.add_argument('--replace', action='append', default=[], metavar='PATH',
                        help='use this file in place of the RTL file of the same name')
    parser.add_argument('cases', nargs='*')
    args = parser.parse_args()
    work = os.path.join(args.work, f'w{args.window}')
    os.makedirs(work, exist_ok=True)
    binary = build(args.window, work, {os.path.basename(path): os.path.abspath(path) for path in args.replace})
    extra = [] if args.cut_pass is None else [f'+cut_pass={args.cut_pass}']
    tags = args.cases or sorted({re.sub(r'_(load|payload|trace)\.hex$', '', os.path.basename(p))
                                 for p in glob.glob(os.path.join(ROOT, 'tests', 'cases', 'engine_*.hex'))})
    results = [run_case(binary, work, tag, extra) for tag in tags]
    print(f'{sum(results)} of {len(results)} cases pass')
    return 0 if all(results) else 1


if __name__ == '__main__':
    sys.exit(main())
