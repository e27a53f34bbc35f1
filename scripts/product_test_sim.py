#!/usr/bin/env python3
"""Scan and BIST simulations of the final netlists driven by the product-test descriptions: chain lengths,
inversions and cell order from the chain description, TAP codes, status map and the TCK sequence of a run
from the BIST description."""

import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_sim  # noqa: E402
from netlist_sim import BENCH, CheckError, need, need_tool  # noqa: E402


# Descriptions
def read_chains(path):
    """[{"index", "in", "out", "length", "out_inversion", "flops": [(position, name, inversion)], "segments"}] and
    the names of the flops on no chain"""
    chains = []
    unchained = []
    current = None
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            if fields[0] == "chain":
                current = {"index": int(fields[1]), "in": fields[3], "out": fields[5], "length": int(fields[7]),
                           "lockups": int(fields[9]), "out_inversion": int(fields[11]), "flops": [],
                           "latches": 0, "segments": []}
            elif fields[0] == "segment":
                current["segments"].append({"name": fields[1], "in": fields[3], "out": fields[5],
                                            "from": int(fields[7]), "length": int(fields[9]),
                                            "inversion_in": int(fields[11]), "inversion_out": int(fields[13])})
            elif fields[0] == "flop":
                current["flops"].append((int(fields[1]), fields[2], int(fields[6])))
            elif fields[0] == "lockup":
                current["latches"] += 1
            elif fields[0] == "end":
                chains.append(current)
                current = None
            elif fields[0] == "unchained":
                unchained.append(fields[1])
            else:
                raise ValueError(fields[0])
        except (ValueError, IndexError, TypeError):
            raise CheckError(f"{path}:{number}: unparsed line")
    if current is not None or not chains:
        raise CheckError(f"{path}: no complete chain")
    for order, chain in enumerate(chains):
        if chain["index"] != order or chain["in"] != f"scan_in[{order}]" or chain["out"] != f"scan_out[{order}]":
            raise CheckError(f"{path}: chain {order} is not listed from scan_in[{order}] to scan_out[{order}]")
        if chain["lockups"] != chain["latches"]:
            raise CheckError(f"{path}: chain {order} lists {chain['latches']} lockups, not {chain['lockups']}")
        positions = [flop[0] for flop in chain["flops"]]
        if positions != list(range(len(positions))):
            raise CheckError(f"{path}: chain {order} positions are not 0 to {len(positions) - 1} in order")
    return chains, unchained


def read_bist(path):
    bist = {"instructions": {}, "status": {}, "values": {}, "steps": []}
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            if fields[0] == "instruction":
                bist["instructions"][fields[1]] = (fields[2], int(fields[3]))
            elif fields[0] == "status":
                bist["status"][int(fields[1])] = fields[2:]
            elif fields[0] == "value":
                bist["values"][fields[1]] = int(fields[2], 16)
            elif fields[0] == "step":
                bist["steps"].append(fields[1:])
            elif fields[0] in ("ir_length", "status_length", "run_limit", "march_operations"):
                bist[fields[0]] = int(fields[1])
            elif fields[0] == "idcode":
                bist["idcode"] = int(fields[1], 16)
            else:
                raise ValueError(fields[0])
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number}: unparsed line")
    for key in ("ir_length", "status_length", "run_limit", "march_operations"):
        if key not in bist:
            raise CheckError(f"{path}: no {key}")
    for name in ("SCAN_MODE", "BIST_CTRL", "BIST_STATUS"):
        if name not in bist["instructions"]:
            raise CheckError(f"{path}: no instruction {name}")
    bist["macros"] = [(bit, fields[1]) for bit, fields in sorted(bist["status"].items()) if fields[0] == "fail"]
    flags = {fields[0]: bit for bit, fields in bist["status"].items() if fields[0] in ("done", "busy")}
    if bist["values"].get("pass") != 1 << flags.get("done", -1) or \
            bist["values"].get("running") != 1 << flags.get("busy", -1):
        raise CheckError(f"{path}: the pass and running values disagree with the done and busy bits")
    if not bist["macros"] or not bist["steps"]:
        raise CheckError(f"{path}: no fail bits or no steps")
    return bist


def vectors(bist, expected_values, path):
    """The description's steps as tck vectors for tap_play: kind, first, second, expected TDO (2 for none)."""
    rows = []
    ir_length = bist["ir_length"]
    selected = "IDCODE"

    def shift(ir, bits_in, count, expected):
        rows.extend([(0, 1, 0, 2)] + ([(0, 1, 0, 2)] if ir else []) + [(0, 0, 0, 2), (0, 0, 0, 2)])
        rows.append((3, 0, 0, 0))
        for index in range(count):
            wanted = 2 if expected is None else (expected >> index) & 1
            rows.append((0, int(index == count - 1), (bits_in >> index) & 1, wanted))
        rows.append((3, count, 0, 0))
        rows.extend([(0, 1, 0, 2), (0, 0, 0, 2)])

    for step in bist["steps"]:
        if step[0] == "reset":
            trst, tms = int(step[2]), int(step[4])
            rows.append((1, trst, 0, 0))
            cycles = int(step[6]) if len(step) > 6 else 0
            rows.extend([(0, tms, 0, 2)] * cycles)
        elif step[0] == "idle":
            rows.extend([(0, 0, 0, 2)] * int(step[2]))
        elif step[0] == "ir":
            code, _ = bist["instructions"][step[1]]
            if len(code) != ir_length or step[2] != code:
                raise CheckError(f"step ir {step[1]} {step[2]} disagrees with instruction {step[1]} {code}")
            shift(True, int(code, 2), ir_length, None)
            selected = step[1]
        elif step[0] == "dr":
            count, value = int(step[1]), int(step[2])
            if count != bist["instructions"][selected][1]:
                raise CheckError(f"step dr {count} disagrees with the {selected} register length")
            expected = expected_values[step[4]] if len(step) > 4 else None
            shift(False, value, count, expected)
        elif step[0] == "wait":
            rows.append((2, int(step[2]), 0, 0))
        else:
            raise CheckError(f"unknown step {' '.join(step)}")
    path.write_text("".join(f"{' '.join(str(value) for value in row)}\n" for row in rows))
    return path


# Build
# Macros that the bench can fault, in a fixed order, so that a new description needs no new build
BENCH_MACROS = sorted(netlist_sim.TOP_FAIL_BITS) + [f"u_engine{engine}/{macro}" for engine in range(4)
                                                     for macro in sorted(netlist_sim.ENGINE_FAIL_BITS)]
FLOP = re.compile(r"^\s*(sg13g2_s?df\w*)\s+(\\\S+|\w+)\s*\(", re.M)


def netlist_flops(level, netlists):
    """Every flop of the level, engines' flops once for each instance, in name order. The bench is built from
    this list alone, so a new description needs no new build."""
    top_text = Path(netlists[0]).read_text()
    if level == "plaice_engine":
        return sorted(plain_name(name) for _, name in FLOP.findall(top_text))
    engine_text = Path(netlists[1]).read_text()
    engines = sorted(re.findall(r"^\s*plaice_engine\s+(\w+)\s*\(", top_text, re.M))
    flops = [plain_name(name) for _, name in FLOP.findall(top_text)]
    for engine in engines:
        flops += [f"{engine}/{plain_name(name)}" for _, name in FLOP.findall(engine_text)]
    return sorted(flops)


def plain_name(name):
    """An instance name without the escape of a Verilog identifier."""
    return name[1:] if name.startswith("\\") else name


def cell_checks(flops, path):
    """The Q of every flop on one vector, by its index in the flop list, and check_cells over it. One assign a
    flop keeps the Verilator build small, where a task call a flop would be inlined 20,000 times."""
    lines = ["// Written by scripts/product_test_sim.py from the netlists' flops",
             f"localparam int SCAN_CELL_COUNT = {len(flops)};",
             "wire [SCAN_CELL_COUNT-1:0] scan_cell_q;"]
    for index, name in enumerate(flops):
        if "/" in name:
            instance, cell = name.split("/", 1)
            reference = f"dut.{instance}.\\{cell} .Q"
        else:
            reference = f"dut.\\{name} .Q"
        lines.append(f"assign scan_cell_q[{index}] = {reference};")
    lines += ["task automatic check_cells(input int last);",
              "  for (int index = 0; index < SCAN_CELL_COUNT; index++) begin",
              "    check_cell(index, scan_cell_q[index], last);",
              "  end",
              "endtask"]
    path.write_text("\n".join(lines) + "\n")


def cell_codes(chains, unchained, flops, path):
    """Chain, inversion and position of each flop of the list for the bench, all ones for a flop on no chain.
    Every flop of the netlist must be on a chain or listed as unchained, and no other."""
    codes = {}
    for chain_index, chain in enumerate(chains):
        for position, name, inversion in chain["flops"]:
            codes[name] = (chain_index << 24) | (inversion << 16) | position
    known = set(flops)
    strangers = sorted((set(codes) | set(unchained)) - known)
    if strangers:
        raise CheckError(f"the description names {len(strangers)} flops that the netlist lacks, {strangers[0]} first")
    missing = sorted(known - set(codes) - set(unchained))
    if missing:
        raise CheckError(f"{len(missing)} flops of the netlist are neither on a chain nor unchained, {missing[0]} first")
    path.write_text("".join(f"{codes.get(name, 0xFFFFFFFF):08x}\n" for name in flops))
    return path


def build(simulator, top, sources, defines, include, out):
    """Compile once per content, as netlist_sim does, with the generated include folder ahead of the bench."""
    out.mkdir(parents=True, exist_ok=True)
    if simulator == "icarus":
        need_tool("iverilog")
        sources = sources + netlist_sim.icarus_cells(out)
    else:
        need_tool("verilator")
        sources = sources + netlist_sim.verilator_cells(out)
    header = out / "netlist_defines.svh"
    header.write_text("".join(f"`define {key} {value}\n" for key, value in defines.items()))
    sources = [header] + sources
    options = ["-DFUNCTIONAL"]
    stamp = out / "build.sha256"
    binary = out / ("sim.vvp" if simulator == "icarus" else "obj/sim")
    generated = sorted(include.glob("*.svh"))
    digest = netlist_sim.fingerprint(sources + generated + sorted(BENCH.glob("*")),
                                     " ".join(options + [simulator, top]))
    if binary.exists() and stamp.exists() and stamp.read_text() == digest:
        return binary
    stamp.unlink(missing_ok=True)
    if simulator == "icarus":
        command = ["iverilog", "-g2012", "-I", str(include), "-I", str(BENCH), "-s", top, "-o", str(binary)] + options
    else:
        command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--top-module", top, "-I" + str(include), "-I" + str(BENCH), "--x-assign", "unique",
                   "--x-initial", "unique", "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0",
                   "-Mdir", str(out / "obj"), "-o", "sim"] + options
    print(f"building {top} with {simulator} in {out}", flush=True)
    if netlist_sim.run(command + [str(path) for path in sources], out / "build.log", timeout=3000) != 0 \
            or not binary.exists():
        raise CheckError(f"{simulator} build failed, see {out / 'build.log'}")
    stamp.write_text(digest)
    return binary


def top_build(args, chains, bist):
    """One Verilator build of top_tb for the scan and BIST runs, with a fault word for every described fail bit."""
    top = netlist_sim.netlist(args.top, args.out, "plaice_top")
    engine = netlist_sim.netlist(args.engine, args.out, "plaice_engine")
    netlists = [top, engine]
    defines, _, _ = netlist_sim.top_defines(netlists, BENCH_MACROS[-1])
    del defines["FAULT_WORD"]
    for index, macro in enumerate(BENCH_MACROS):
        defines[f"FAULT_WORD_{index}"] = netlist_sim.fault_word(netlists, macro)[0]
    include = args.build_dir / "generated"
    include.mkdir(parents=True, exist_ok=True)
    flops = netlist_flops("plaice_top", netlists)
    cell_checks(flops, include / "scan_cells.svh")
    defines["SCAN_CELLS"] = "1"
    sources = [BENCH / "top_tb.sv", top, engine] + netlist_sim.sram_models(netlists)
    return build("verilator", "top_tb", sources, defines, include, args.build_dir), flops


def engine_chains(chains):
    """The engine's own chains, as the segments of the top chains show them in u_engine0."""
    found = {}
    for chain in chains:
        for segment in chain["segments"]:
            inner = int(segment["in"][len("scan_in["):-1])
            flops = [(position - segment["from"], name.split("/", 1)[1], inversion ^ segment["inversion_in"])
                     for position, name, inversion in chain["flops"]
                     if segment["from"] <= position < segment["from"] + segment["length"]]
            if any(not name.startswith(segment["name"] + "/") for _, name, _ in
                   chain["flops"][segment["from"]:segment["from"] + segment["length"]]):
                raise CheckError(f"chain {chain['index']}: segment {segment['name']} holds cells of another level")
            entry = {"index": inner, "length": segment["length"], "flops": flops,
                     "out_inversion": segment["inversion_out"] ^ segment["inversion_in"]}
            if inner in found and (found[inner]["length"], [flop[1:] for flop in found[inner]["flops"]]) != \
                    (entry["length"], [flop[1:] for flop in flops]):
                raise CheckError(f"engine chain {inner} differs between the engine instances")
            found.setdefault(inner, entry)
    if not found or sorted(found) != list(range(len(found))):
        raise CheckError("the chain description does not cover the engine chains 0 to N")
    return [found[index] for index in sorted(found)]


# Runs
def scan(args, chains, unchained, bist):
    if args.level == "plaice_engine":
        chains = engine_chains(chains)
        unchained = [name.split("/", 1)[1] for name in unchained if name.startswith("u_engine0/")]
    lengths = [chain["length"] for chain in chains]
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise CheckError(f"chain {chain['index']} lists {len(chain['flops'])} flops for length {chain['length']}")
    (args.out / "lengths.hex").write_text("".join(f"{length:x}\n" for length in lengths))
    inversions = sum(chain["out_inversion"] << order for order, chain in enumerate(chains))
    plusargs = ["+test=scan", f"+lengths={args.out / 'lengths.hex'}", f"+out_inversion={inversions:x}"]
    if args.level == "plaice_engine":
        engine = netlist_sim.netlist(args.engine, args.out, "plaice_engine")
        include = args.build_dir / "generated"
        include.mkdir(parents=True, exist_ok=True)
        flops = netlist_flops("plaice_engine", [engine])
        cell_checks(flops, include / "scan_cells.svh")
        binary = build("icarus", "engine_scan_tb", [BENCH / "engine_scan_tb.sv", engine] +
                       netlist_sim.sram_models([engine]), {"SCAN_CELLS": "1"}, include, args.build_dir)
        simulator = "icarus"
    else:
        code, _ = bist["instructions"]["SCAN_MODE"]
        plusargs += [f"+ir_scan_mode={code}", f"+ir_length={bist['ir_length']}"]
        binary, flops = top_build(args, chains, bist)
        simulator = "verilator"
    plusargs.append(f"+cells={cell_codes(chains, unchained, flops, args.out / 'cells.hex')}")
    results = []
    for seed in args.seeds:
        runs = plusargs + [f"+seed={seed}"]
        if simulator == "verilator":
            runs += ["+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
        text = netlist_sim.simulate(simulator, binary, runs, args.out / f"scan_seed{seed}.log")
        passed, failures = netlist_sim.verdict(text, "SCAN")
        cells = [line for line in text.splitlines() if line.startswith("scan: ") and "cells hold" in line]
        results.append(passed)
        print(f"scan {args.level} seed {seed}: {'PASS' if passed else 'FAIL'}, {len(lengths)} chains of "
              f"{min(lengths)} to {max(lengths)} flops; {cells[0][6:] if cells else 'cells not checked'}")
        for line in failures[:10]:
            print(f"  {line}")
    return all(results)


def bist_runs(args, chains, bist):
    binary, _ = top_build(args, chains, bist)
    status_pass = bist["values"]["pass"]
    runs = [("clean", -1, {"pass": status_pass, "running": bist["values"]["running"]})]
    described = [macro for _, macro in bist["macros"]]
    if sorted(described) != sorted(BENCH_MACROS):
        raise CheckError(f"the BIST description names {len(described)} fail bits for {len(set(described))} "
                         f"macros, not one bit for each of the netlist's {len(BENCH_MACROS)}")
    for bit, macro in bist["macros"]:
        if macro not in BENCH_MACROS:
            raise CheckError(f"the BIST description names {macro}, which is no macro of the netlist")
        if args.faults == "all" or macro in args.faults.split(","):
            runs.append((macro, BENCH_MACROS.index(macro),
                         {"pass": status_pass | (1 << bit), "running": bist["values"]["running"]}))

    def one(name, index, expected):
        label = name.replace("/", "_")
        file = vectors(bist, expected, args.out / f"vectors_{label}.txt")
        plusargs = ["+test=bist", f"+vectors={file}", f"+limit={bist['run_limit']}",
                    f"+run_min={2 * bist['march_operations']}", f"+fail_low={bist['macros'][0][0]}"]
        if index >= 0:
            plusargs += [f"+fault_macro={index}", f"+fault_bit={args.fault_bit}"]
        text = netlist_sim.simulate("verilator", binary, plusargs, args.out / f"bist_{label}.log")
        passed, failures = netlist_sim.verdict(text, "BIST")
        reads = [line for line in text.splitlines() if line.startswith("tap: read")]
        cycles = [line for line in text.splitlines() if line.startswith("bist: cycles")]
        summary = [f"bist {name}: {'PASS' if passed else 'FAIL'}; status {reads[-1][10:] if reads else 'not read'}; "
                   f"{cycles[0][6:] if cycles else 'no cycle count'}"]
        return passed, summary + [f"  {line}" for line in failures[:10]]

    # Two runs at a time, each on one thread
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda run: one(*run), runs))
    for _, lines in outcomes:
        print("\n".join(lines))
    return all(passed for passed, _ in outcomes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["scan", "bist"])
    parser.add_argument("--level", choices=["plaice_engine", "plaice_top"], default="plaice_top")
    parser.add_argument("--top", help="plaice_top database (.odb) or netlist (.v)")
    parser.add_argument("--engine", required=True, help="plaice_engine database (.odb) or netlist (.v)")
    parser.add_argument("--chains", required=True, type=Path, help="chain description")
    parser.add_argument("--bist", required=True, type=Path, help="BIST description")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1])
    parser.add_argument("--faults", default="all", help="'all' or macros of the BIST description, comma-separated")
    parser.add_argument("--fault-bit", type=int, default=7)
    parser.add_argument("--jobs", type=int, default=2, help="BIST runs at a time")
    parser.add_argument("--build-dir", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    try:
        chains, unchained = read_chains(args.chains)
        bist = read_bist(args.bist)
        if args.level == "plaice_top" and not args.top:
            raise CheckError("the top's checks need its netlist")
        passed = scan(args, chains, unchained, bist) if args.check == "scan" else bist_runs(args, chains, bist)
    except (CheckError, subprocess.TimeoutExpired) as error:
        print(f"{args.check}: FAIL: {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
