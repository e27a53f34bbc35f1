#!/usr/bin/env python3
"""Scan and BIST simulation of the stitched netlists of plaice_engine and plaice_top."""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "netlist"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = KIT / "sg13g2_stdcell" / "verilog"
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"
CELL_LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
CLOCK_GATE_MODEL = ROOT / "tests" / "models" / "sg13g2_slgcp_1.v"
CHAIN_LINE = re.compile(r"chain (\d+) length (\d+): (\S.*)$")
BLOCK_LINK = re.compile(r"(u_engine\d+)/scan_in\[(\d+)\]$")

# BIST fail bit of each macro, as BIST_STATUS orders them
TOP_FAIL_BITS = {"u_queue0": 0, "u_queue1": 1, "u_queue2": 2, "u_queue3": 3, "u_sequence": 4, "u_reorder": 5}
ENGINE_FAIL_BITS = {"u_llr": 0, "u_even": 1, "u_odd": 2}


class CheckError(Exception):
    pass


def run(command, log, cwd=None, timeout=1200):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
    return result.returncode


def need(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    return path


def need_tool(name):
    if shutil.which(name) is None:
        raise CheckError(f"missing tool {name}")


def netlist(source, out, name):
    """A Verilog netlist as given, or written from an OpenROAD database."""
    source = need(source)
    if source.suffix == ".v":
        return source
    need_tool("openroad")
    target = out / f"{name}.v"
    script = out / f"{name}_write.tcl"
    script.write_text(f"read_db {{{source}}}\nwrite_verilog {{{target}}}\n")
    if run(["openroad", "-exit", "-no_init", "-threads", "2", str(script)], out / f"{name}_write.log") != 0:
        raise CheckError(f"openroad could not write a netlist from {source}")
    return need(target)


def chain_report(path):
    """{chain: (length, elements)}, every line parsed and the chains numbered from 0 without a gap."""
    chains = {}
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = CHAIN_LINE.match(line)
        if not match:
            raise CheckError(f"{path}:{number}: unparsed line")
        index = int(match.group(1))
        if index in chains:
            raise CheckError(f"{path}:{number}: chain {index} listed twice")
        chains[index] = (int(match.group(2)), match.group(3).split())
    if not chains or sorted(chains) != list(range(len(chains))):
        raise CheckError(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    return chains


def chain_lengths(level, top_report, engine_report):
    """Flops from each scan input to its scan output; a top chain continues into one engine chain."""
    engine = chain_report(engine_report)
    if level == "plaice_engine":
        return [engine[index][0] for index in sorted(engine)]
    top = chain_report(top_report)
    lengths = []
    for index in sorted(top):
        length, elements = top[index]
        if len(elements) < 4 or elements[-1] != f"scan_out[{index}]":
            raise CheckError(f"{top_report}: chain {index} does not end at scan_out[{index}]")
        links = [(position, BLOCK_LINK.match(element)) for position, element in enumerate(elements)]
        links = [(position, link) for position, link in links if link]
        if len(links) != 1:
            raise CheckError(f"{top_report}: chain {index} does not pass through exactly one engine chain")
        position, link = links[0]
        if position + 1 >= len(elements) or elements[position + 1] != f"{link.group(1)}/scan_out[{link.group(2)}]":
            raise CheckError(f"{top_report}: chain {index} does not pass through an engine chain")
        inner = int(link.group(2))
        if inner not in engine:
            raise CheckError(f"{top_report}: chain {index} enters engine chain {inner}, which {engine_report} lacks")
        lengths.append(length + engine[inner][0])
    return lengths


def break_link(source, report, spec, out):
    """A copy of the engine netlist whose flop at POSITION (from 0) of chain CHAIN takes its scan input from 0."""
    chain, position = (int(field) for field in spec.split(":"))
    elements = chain_report(report)[chain][1]
    flops = [element for element in elements[1:-1] if not element.startswith("lockup_")]
    name = flops[position].replace("\\", "")
    text = Path(source).read_text()
    pattern = re.compile(r"(\\" + re.escape(name) + r"\s+\([^;]*?\.SCD\()([^)]*)(\))", re.S)
    text, count = pattern.subn(r"\g<1>1'b0\3", text, count=1)
    if count != 1:
        raise CheckError(f"no scan input of {name} in {source}")
    target = out / "plaice_engine_broken.v"
    target.write_text(text)
    print(f"scan: chain {chain} broken at flop {position} ({name}), its scan input tied low")
    return target


def icarus_cells(out):
    """The kit's cell models with 100 ps on every flop and latch output, so a clock that reaches a flop
    through more zero-delay gates than its neighbour's never lets it sample the neighbour's new value."""
    text = need(CELL_MODELS / "sg13g2_stdcell.v").read_text()
    text, count = re.subn(r"^(\s*)(buf|not) \((Q|int_fwire_IQN), int_fwire_IQ\);", r"\1\2 #(0.1) (\3, int_fwire_IQ);",
                          text, flags=re.M)
    if count == 0:
        raise CheckError("no flop output found in the kit's cell models")
    target = out / "cells_delayed.v"
    target.write_text(text)
    return [target, need(CELL_MODELS / "sg13g2_udp.v")]


def verilator_cells(out):
    """Cell models from the Liberty; the clock gate, which read_liberty leaves out, from tests/models."""
    need_tool("yosys")
    target = out / "cells_liberty.v"
    script = f"read_liberty -ignore_miss_func -ignore_miss_data_latch {need(CELL_LIBERTY)}; write_verilog -noattr {target}"
    if run(["yosys", "-q", "-p", script], out / "cells_liberty.log") != 0:
        raise CheckError("yosys could not read the cell Liberty")
    return [target, need(CLOCK_GATE_MODEL)]


def sram_models(netlists):
    text = "".join(Path(path).read_text() for path in netlists)
    masters = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", text, flags=re.M)))
    files = [need(SRAM_MODELS / f"{master}.v") for master in masters]
    files.append(need(SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    files.append(need(SRAM_MODELS / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"))
    return files


def fingerprint(paths, extra):
    digest = hashlib.sha256(extra.encode())
    for path in paths:
        digest.update(Path(path).read_bytes())
    return digest.hexdigest()


def build(simulator, top, sources, defines, out):
    """Compile once per content; the stamp holds the hash of every source and option."""
    out.mkdir(parents=True, exist_ok=True)
    if simulator == "icarus":
        need_tool("iverilog")
        sources = sources + icarus_cells(out)
    else:
        need_tool("verilator")
        sources = sources + verilator_cells(out)
    # Hierarchical names hold escaped identifiers, so they go in a file of their own ahead of the bench
    header = out / "netlist_defines.svh"
    header.write_text("".join(f"`define {key} {value}\n" for key, value in defines.items()))
    sources = [header] + sources
    options = ["-DFUNCTIONAL"]
    stamp = out / "build.sha256"
    binary = out / ("sim.vvp" if simulator == "icarus" else "obj/sim")
    digest = fingerprint(sources + sorted(BENCH.glob("*")), " ".join(options + [simulator, top]))
    if binary.exists() and stamp.exists() and stamp.read_text() == digest:
        return binary
    stamp.unlink(missing_ok=True)
    if simulator == "icarus":
        command = ["iverilog", "-g2012", "-I", str(BENCH), "-s", top, "-o", str(binary)] + options
    else:
        # -O0 on the C++: the build dominates, and a run takes seconds either way
        command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--top-module", top, "-I" + str(BENCH), "--x-assign", "unique", "--x-initial", "unique",
                   "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-Mdir", str(out / "obj"),
                   "-o", "sim"] + options
    if run(command + [str(path) for path in sources], out / "build.log", timeout=1800) != 0 or not binary.exists():
        raise CheckError(f"{simulator} build failed, see {out / 'build.log'}")
    stamp.write_text(digest)
    return binary


def simulate(simulator, binary, plusargs, log):
    if simulator == "icarus":
        command = ["vvp", "-n", str(binary)] + plusargs
    else:
        command = [str(binary)] + plusargs
    run(command, log)
    return log.read_text()


def verdict(text, word):
    """PASS only with the bench's own pass line and no failure line."""
    lines = text.splitlines()
    failures = [line for line in lines if " FAIL" in line or line.startswith("%Error") or "Assertion" in line]
    passed = f"{word} PASS" in lines or any(line.startswith(f"{word} PASS") for line in lines)
    return passed and not failures, failures


def escaped(instance):
    return "\\" + instance + " "


def fault_word(netlists, fault):
    """Hierarchical name of the last word of the macro named by INSTANCE or u_engineN/INSTANCE, and its fail bit."""
    parts = fault.split("/")
    if len(parts) == 2 and re.fullmatch(r"u_engine[0-3]", parts[0]) and parts[1] in ENGINE_FAIL_BITS:
        engine, macro = parts
        fail_bit = 6 + 3 * int(engine[-1]) + ENGINE_FAIL_BITS[macro]
        text = Path(netlists[1]).read_text()
        prefix = f"dut.{engine}."
    elif len(parts) == 1 and parts[0] in TOP_FAIL_BITS:
        macro = parts[0]
        fail_bit = TOP_FAIL_BITS[macro]
        text = Path(netlists[0]).read_text()
        prefix = "dut."
    else:
        raise CheckError(f"unknown macro {fault}")
    match = re.search(r"^\s*(RM_IHPSG13_(1P|2P)_(\d+)x(\d+)\w*)\s+\\" + re.escape(macro) + r"\.u_macro\s", text, re.M)
    if not match:
        raise CheckError(f"no macro {macro}.u_macro in the netlist")
    ports, words, width = match.group(2), int(match.group(3)), int(match.group(4))
    model = "i_SRAM_1P_behavioral_bm_bist.memory" if ports == "1P" else "i_SRAM_2P_behavioral_bm_bist.mem_arr"
    return f"{prefix}{escaped(macro + '.u_macro')}.{model}[{words - 1}]", fail_bit, width


def top_defines(netlists, fault):
    top_text = Path(netlists[0]).read_text()
    defines = {}
    for key, instance in (("RUN_SYNC", "u_bist.u_run_sync.q_reg"), ("DONE", "u_bist.done_reg")):
        if not re.search(r"\s\\" + re.escape(instance) + r"\s", top_text):
            raise CheckError(f"no flop {instance} in the top netlist")
        defines[key] = f"dut.{escaped(instance)}.Q"
    word, fail_bit, width = fault_word(netlists, fault)
    defines["FAULT_WORD"] = word
    return defines, fail_bit, width


def scan(args, out):
    lengths = chain_lengths(args.level, args.top_chains, args.engine_chains)
    (out / "lengths.hex").write_text("".join(f"{length:x}\n" for length in lengths))
    engine = netlist(args.engine, out, "plaice_engine")
    if args.break_link:
        engine = break_link(engine, args.engine_chains, args.break_link, out)
    if args.level == "plaice_engine":
        sources = [BENCH / "engine_scan_tb.sv", engine]
        netlists = [engine]
        top, defines = "engine_scan_tb", {}
    else:
        top_netlist = netlist(args.top, out, "plaice_top")
        netlists = [top_netlist, engine]
        sources = [BENCH / "top_tb.sv", top_netlist, engine]
        top = "top_tb"
        defines, _, _ = top_defines(netlists, args.fault)
    binary = build(args.simulator, top, sources + sram_models(netlists), defines, args.build_dir or out / "build")
    results = []
    for seed in args.seeds:
        plusargs = ["+test=scan", f"+lengths={out / 'lengths.hex'}", f"+seed={seed}"]
        if args.simulator == "verilator":
            # Every flop and array starts from another random state in each run
            plusargs += ["+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
        text = simulate(args.simulator, binary, plusargs, out / f"scan_seed{seed}.log")
        passed, failures = verdict(text, "SCAN")
        results.append(passed)
        checked = len([line for line in text.splitlines() if "bits checked" in line])
        print(f"scan {args.level} seed {seed}: {'PASS' if passed else 'FAIL'}, {len(lengths)} chains of "
              f"{min(lengths)} to {max(lengths)} flops, {checked} chain flushes checked")
        for line in failures[:10]:
            print(f"  {line}")
    return all(results)


def bist(args, out):
    engine = netlist(args.engine, out, "plaice_engine")
    top_netlist = netlist(args.top, out, "plaice_top")
    netlists = [top_netlist, engine]
    defines, fail_bit, width = top_defines(netlists, args.fault)
    if not 0 <= args.fault_bit < width:
        raise CheckError(f"fault bit {args.fault_bit} outside a word of {width} bits")
    sources = [BENCH / "top_tb.sv", top_netlist, engine] + sram_models(netlists)
    binary = build("verilator", "top_tb", sources, defines, args.build_dir or out / "build")
    fault = f"{args.fault} word {defines['FAULT_WORD'].split('[')[-1][:-1]} bit {args.fault_bit} stuck at 1"
    runs = {
        "clean": ([f"+limit={args.limit}", "+expect_fail=0"], "no fault, every fail flag 0"),
        "fault": ([f"+limit={args.limit}", f"+fault_bit={args.fault_bit}", f"+expect_fail={1 << fail_bit:x}"],
                  f"{fault}, fail flag {fail_bit} alone"),
        # Bad inputs, each of which must fail
        "fault_unexpected": ([f"+limit={args.limit}", f"+fault_bit={args.fault_bit}", "+expect_fail=0"],
                             f"{fault}, every flag expected 0"),
        "short_limit": ([f"+limit={args.limit // 3}", "+expect_fail=0"], f"no fault, limit {args.limit // 3} cycles"),
    }
    results = []
    for name in args.runs:
        plusargs, description = runs[name]
        text = simulate("verilator", binary, ["+test=bist"] + plusargs, out / f"bist_{name}.log")
        passed, failures = verdict(text, "BIST")
        summary = [line for line in text.splitlines() if line.startswith("bist:")]
        print(f"bist {name} ({description}): {'PASS' if passed else 'FAIL'}; {summary[0] if summary else 'no summary'}")
        for line in failures[:10]:
            print(f"  {line}")
        results.append(passed)
    return all(results)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["scan", "bist"])
    parser.add_argument("--level", choices=["plaice_engine", "plaice_top"], default="plaice_top")
    parser.add_argument("--top", help="plaice_top database (.odb) or netlist (.v)")
    parser.add_argument("--engine", required=True, help="plaice_engine database (.odb) or netlist (.v)")
    parser.add_argument("--top-chains", help="chain report of the top")
    parser.add_argument("--engine-chains", help="chain report of the engine")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="verilator")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1])
    parser.add_argument("--fault", default="u_engine3/u_odd", help="macro for the BIST fault")
    parser.add_argument("--fault-bit", type=int, default=7)
    parser.add_argument("--limit", type=int, default=12000, help="core cycles allowed for a BIST run")
    parser.add_argument("--runs", nargs="+", default=["clean", "fault"],
                        choices=["clean", "fault", "fault_unexpected", "short_limit"], help="BIST runs")
    parser.add_argument("--break-link", metavar="CHAIN:POSITION", help="bad input: cut one engine chain")
    parser.add_argument("--build-dir", type=Path, help="simulator build, shared between checks")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    try:
        if args.check == "scan":
            if not args.engine_chains or (args.level == "plaice_top" and not (args.top and args.top_chains)):
                raise CheckError("scan needs the chain reports, and the top's netlist at the top")
            passed = scan(args, args.out)
        else:
            if not args.top:
                raise CheckError("bist needs the top's netlist")
            passed = bist(args, args.out)
    except (CheckError, subprocess.TimeoutExpired) as error:
        print(f"{args.check}: FAIL: {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
