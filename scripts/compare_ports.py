#!/usr/bin/env python3
"""Cycle-by-cycle comparison of plaice_top's ports between release 1.2's RTL and another RTL tree, over every
run of the testbench that design.json lists. Exit status 0 if every port matches at every edge, 1 on a
mismatch, 2 if the comparison could not be made."""

import argparse
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from itertools import groupby, zip_longest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import rtl_bench  # noqa: E402
from rtl_bench import ROOT, BenchError  # noqa: E402

BIND = ROOT / "tests" / "compare" / "port_dump.sv"
CLOCK_PORTS = {"core_clk", "host_clk", "tck"}
PORT_LINE = re.compile(r"^\s*(input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)\s*,?\s*$")


def say(message):
    print(f"compare_ports: {message}", flush=True)


def top_ports(rtl):
    """Data ports of plaice_top as (direction, name), in the order of the module header."""
    text = (rtl / "top" / "plaice_top.sv").read_text()
    header = re.search(r"\bmodule\s+plaice_top\s*\((.*?)\);", text, re.S)
    if header is None:
        raise BenchError(f"no plaice_top header in {rtl / 'top' / 'plaice_top.sv'}")
    ports = []
    for line in header.group(1).splitlines():
        line = re.sub(r"//.*", "", line)
        if not line.strip():
            continue
        match = PORT_LINE.match(line)
        if match is None:
            raise BenchError(f"unparsed port line of plaice_top: {line.strip()}")
        if match.group(2) not in CLOCK_PORTS:
            ports.append(("in" if match.group(1) == "input" else "out", match.group(2)))
    return ports


def samples(path):
    """Header names and the dump's samples. Samples of one time step are put in clock name order, since
    the order in which two clocks' processes of the same step run is not part of the design."""
    handle = open(path, errors="replace")
    header = handle.readline().split()
    if header[:3] != ["#", "time", "clock"]:
        raise BenchError(f"{path} has no header line")
    names = header[3:]

    def lines():
        for number, line in enumerate(handle, start=2):
            fields = line.split()
            if len(fields) != len(names) + 2:
                raise BenchError(f"{path} line {number}: {len(fields)} fields, expected {len(names) + 2}")
            yield fields
        handle.close()

    def ordered():
        for _, group in groupby(lines(), key=lambda fields: fields[0]):
            yield from sorted(group, key=lambda fields: fields[1])

    return names, ordered()


def compare_dumps(old_path, new_path, expected):
    """The first mismatch (or None), the sample counts and the number of samples that differ."""
    old_names, old = samples(old_path)
    new_names, new = samples(new_path)
    for names, path in ((old_names, old_path), (new_names, new_path)):
        if sorted(names) != sorted(expected) or len(set(names)) != len(names):
            raise BenchError(f"{path} lists the ports {' '.join(names)}, not plaice_top's")
    if new_names != old_names:
        raise BenchError(f"{old_path} and {new_path} list the ports in different orders")
    first = None
    old_count = new_count = differ = 0
    for old_fields, new_fields in zip_longest(old, new):
        old_count += old_fields is not None
        new_count += new_fields is not None
        if old_fields == new_fields:
            continue
        differ += 1
        if first is not None:
            continue
        if old_fields is None or new_fields is None or old_fields[:2] != new_fields[:2]:
            first = {"sample": max(old_count, new_count),
                     "old": " ".join(old_fields[:2]) if old_fields else "end of dump",
                     "new": " ".join(new_fields[:2]) if new_fields else "end of dump"}
            continue
        ports = [(name, old_value, new_value)
                 for name, old_value, new_value in zip(old_names, old_fields[2:], new_fields[2:])
                 if old_value != new_value]
        # Outputs ahead of inputs, since an input can only differ once the testbench has seen an output do so
        ports.sort(key=lambda port: not port[0].startswith("out:"))
        first = {"sample": old_count, "time": old_fields[0], "clock": old_fields[1], "ports": ports}
    return first, old_count, new_count, differ


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new-rtl", type=Path, default=ROOT / "rtl", help="RTL folder to compare (default rtl/)")
    parser.add_argument("--old-tag", default="v1.2", help="git tag of the reference RTL")
    parser.add_argument("--old-patch", type=Path,
                        help="patch applied to the reference RTL (patch -p1 from the folder above rtl/)")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "compare" / "ports")
    parser.add_argument("--release-dir", type=Path,
                        help="folder of the reference RTL and its bench, kept between runs (default OUT/release)")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds per run")
    parser.add_argument("--only", nargs="*", help="runs to make, by their plusargs (default: all of design.json)")
    args = parser.parse_args()
    start = time.time()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    try:
        rtl_bench.need_tool("prlimit")
        release = (args.release_dir or out / "release").resolve()
        old_rtl = rtl_bench.release_rtl(args.old_tag, release / "source")
        if args.old_patch:
            applied = subprocess.run(["patch", "-p1", "-d", str(release / "source"), "-i", str(args.old_patch.resolve())],
                                     capture_output=True, text=True)
            if applied.returncode != 0:
                raise BenchError(f"patch {args.old_patch} does not apply to {args.old_tag}: {applied.stdout.strip()}")
            say(f"reference RTL: {args.old_tag} with {args.old_patch}")
        new_rtl = rtl_bench.snapshot_rtl(args.new_rtl, out / "new" / "rtl")
        same = subprocess.run(["diff", "-rq", str(old_rtl), str(new_rtl)], capture_output=True).returncode == 0
        say(f"old RTL: {args.old_tag}, new RTL: {args.new_rtl} ({'identical' if same else 'differs'})")

        old_ports = top_ports(old_rtl)
        if top_ports(new_rtl) != old_ports:
            raise BenchError("plaice_top's port list differs between the two trees")
        expected = [f"{direction}:{name}" for direction, name in old_ports]

        builds = {}
        with ThreadPoolExecutor(max_workers=2) as pool:
            jobs = max(1, args.jobs // 2)
            futures = {"old": pool.submit(rtl_bench.build, old_rtl, [BIND], release / "bench", jobs),
                       "new": pool.submit(rtl_bench.build, new_rtl, [BIND], out / "new" / "bench", jobs)}
            for label, future in futures.items():
                builds[label] = future.result()
        say(f"both benches built in {time.time() - start:.0f} s")

        runs = rtl_bench.DESIGN["bench"]["plusargs"]
        if args.only:
            runs = [plusargs for plusargs in runs if plusargs in args.only]
            if len(runs) != len(args.only):
                raise BenchError("--only names a run that design.json does not list")
        tasks = [(label, plusargs) for plusargs in runs for label in ("old", "new")]

        def one(task):
            label, plusargs = task
            name = rtl_bench.run_name(plusargs)
            (out / label).mkdir(parents=True, exist_ok=True)
            dump = out / label / f"{name}.ports"
            dump.unlink(missing_ok=True)
            began = time.time()
            code, verdict = rtl_bench.run(builds[label], plusargs, [f"+port_dump={dump}"],
                                          out / label / f"{name}.log", args.timeout)
            return task, (code, verdict, dump, time.time() - began)

        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = dict(pool.map(one, tasks))
    except BenchError as error:
        say(f"ERROR: {error}")
        return 2

    errors = mismatches = 0
    for plusargs in runs:
        name = rtl_bench.run_name(plusargs)
        old_code, old_verdict, old_dump, old_seconds = results[("old", plusargs)]
        new_code, new_verdict, new_dump, new_seconds = results[("new", plusargs)]
        problems = []
        if old_code != 0:
            problems.append(f"release run ended with status {old_code}")
        if old_verdict != "BENCH PASS":
            problems.append(f"release run gave {old_verdict}, not BENCH PASS")
        if new_code != 0:
            problems.append(f"new run ended with status {new_code}")
        for label, dump in (("release", old_dump), ("new", new_dump)):
            if not dump.is_file() or dump.stat().st_size == 0:
                problems.append(f"{label} dump {dump} is missing or empty")
        if problems:
            errors += 1
            for problem in problems:
                say(f"{name}: ERROR: {problem}")
            continue

        try:
            first, old_count, new_count, differ = compare_dumps(old_dump, new_dump, expected)
        except BenchError as error:
            errors += 1
            say(f"{name}: ERROR: {error}")
            continue
        if old_count < 2:
            errors += 1
            say(f"{name}: ERROR: the release dump holds {old_count} samples")
            continue

        if first is None and new_verdict != old_verdict:
            first = {"sample": 0, "old": old_verdict, "new": new_verdict}
            differ = 1
        if first is not None:
            mismatches += 1
            if "ports" in first:
                for port, old_value, new_value in first["ports"]:
                    say(f"{name}: first mismatch at {first['time']} ns, {first['clock']}, sample {first['sample']}, "
                        f"{port.split(':')[1]} ({port.split(':')[0]}put): old {old_value}, new {new_value}")
            else:
                say(f"{name}: first mismatch at sample {first['sample']}: old {first['old']}, new {first['new']}")
        say(f"{name}: {'MISMATCH' if first else 'match'}, {old_count} and {new_count} samples, {differ} differ, "
            f"release {old_verdict}, new {new_verdict}, {old_seconds:.1f} s and {new_seconds:.1f} s")

    say(f"{len(runs)} runs, {mismatches} with a mismatch, {errors} not compared, {time.time() - start:.0f} s")
    if errors:
        say("FAIL (comparison incomplete)")
        return 2
    if mismatches:
        say("FAIL (ports differ)")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
