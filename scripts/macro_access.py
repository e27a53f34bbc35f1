#!/usr/bin/env python3
"""SRAM macro accesses of the workload run, per instance and port, priced at the macros' typical Liberty."""

import argparse
import itertools
import os
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import rtl_bench  # noqa: E402
from rtl_bench import ROOT, BenchError  # noqa: E402

BIND = ROOT / "tests" / "power" / "macro_access.sv"
WORKLOAD = "+test=workload"
CORNER = "typ_1p20V_25C"
PLATFORM_LIBS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lib"
KIT_LIBS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"
STATE_BITS = ("MEN", "WEN", "REN")


def say(message):
    print(f"macro_access: {message}", flush=True)


def liberty_file(master):
    for folder in (PLATFORM_LIBS, KIT_LIBS):
        path = folder / f"{master}_{CORNER}.lib"
        if path.is_file():
            return path
    raise BenchError(f"no {CORNER} Liberty of {master} in {PLATFORM_LIBS} or {KIT_LIBS}")


def group_body(text, start):
    """Text of the brace group that opens at or after start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[opening + 1:index]
    raise BenchError("unbalanced braces in a Liberty file")


def evaluate(condition, values):
    """A Liberty when condition over the pins in values (! & | and parentheses only)."""
    tokens = re.findall(r"\w+|[!&|()]|\S", condition)
    words = []
    for token in tokens:
        if token in values:
            words.append("True" if values[token] else "False")
        elif token in {"!": "not", "&": "and", "|": "or", "(": "(", ")": ")"}:
            words.append({"!": "not", "&": "and", "|": "or"}.get(token, token))
        else:
            raise BenchError(f"unparsed token {token} in the when condition {condition}")
    return bool(eval(" ".join(words), {"__builtins__": {}}))  # only the words built above


def clock_prices(text, path, pin, prefix):
    """Energy in pJ of one clock edge, rise plus fall, for each state (MEN, WEN, REN) of the port, with the
    when condition it came from."""
    match = re.search(r"\bpin\s*\(\s*" + pin + r"\s*\)", text)
    if match is None:
        raise BenchError(f"{path} has no pin {pin}")
    body = group_body(text, match.end())
    groups = []
    for power in re.finditer(r"internal_power\s*\(\s*\)", body):
        block = group_body(body, power.end())
        when = re.search(r'when\s*:\s*"([^"]*)"', block)
        rise = re.search(r'rise_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([-0-9.eE+]+)"?\s*\)', block)
        fall = re.search(r'fall_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([-0-9.eE+]+)"?\s*\)', block)
        if when is None or rise is None or fall is None:
            raise BenchError(f"{path}: an internal_power group of {pin} is not a scalar with a when condition")
        groups.append((" ".join(when.group(1).split()), float(rise.group(1)) + float(fall.group(1))))
    prices = {}
    for state in itertools.product((0, 1), repeat=3):
        values = {f"{prefix}{bit}": level for bit, level in zip(STATE_BITS, state)}
        matching = [group for group in groups if evaluate(group[0], values)]
        if len(matching) != 1:
            raise BenchError(f"{path}: {len(matching)} when conditions of {pin} hold for "
                             f"{', '.join(f'{name}={level}' for name, level in values.items())}")
        prices[state] = matching[0]
    return prices


def liberty(master):
    path = liberty_file(master)
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)

    # Internal power is in capacitive_load_unit x voltage_unit squared per toggle, here pF x V^2 = pJ
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text) \
            or not re.search(r'voltage_unit\s*:\s*"1V"', text):
        raise BenchError(f"{path}: capacitive_load_unit is not 1 pF or voltage_unit is not 1 V")
    unit = re.search(r'leakage_power_unit\s*:\s*"1(nW|uW|mW)"', text)
    leakage = re.search(r"\bcell_leakage_power\s*:\s*([0-9.eE+-]+)", text)
    if unit is None or leakage is None:
        raise BenchError(f"{path}: no leakage_power_unit or cell_leakage_power")
    leakage_mw = float(leakage.group(1)) * {"nW": 1e-6, "uW": 1e-3, "mW": 1.0}[unit.group(1)]

    ports = ["A", "B"] if "_2P_" in master else ["A"]
    prices = {}
    for port in ports:
        prices[port] = {"clock": clock_prices(text, path, f"{port}_CLK", f"{port}_"),
                        "bist_clock": clock_prices(text, path, f"{port}_BIST_CLK", f"{port}_BIST_")}
    return {"path": path, "leakage_mw": leakage_mw, "prices": prices}


def instances(rtl):
    """Hierarchical suffix (u_engine.u_llr style, from the wrapper's parent) of every macro, with its master."""
    masters = {}
    for wrapper in sorted((rtl / "common").glob("plaice_sram_*.sv")):
        found = re.search(r"\b(RM_IHPSG13_\w+)\s+u_macro\b", wrapper.read_text())
        if found is None:
            raise BenchError(f"no u_macro in {wrapper}")
        masters[wrapper.stem] = found.group(1)
    placed = {}
    for parent in (rtl / "top" / "plaice_top.sv", rtl / "engine" / "plaice_engine.sv"):
        for wrapper, name in re.findall(r"^\s*(plaice_sram_\w+)\s+(u_\w+)\s*\(", parent.read_text(), re.M):
            placed[(parent.stem, name)] = masters[wrapper]
    return placed


def parse_log(log):
    access, states, use, run = {}, {}, {}, None
    for line in log.read_text(errors="replace").splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "MACRO_ACCESS":
            path, port = fields[1].rsplit(".", 1)[0], fields[2]
            access[(path, port)] = {fields[index]: int(fields[index + 1]) for index in range(3, len(fields), 2)}
        elif fields[0] == "MACRO_STATES":
            path, port = fields[1].rsplit(".", 1)[0], fields[2]
            clock = [int(value) for value in fields[4:12]]
            bist = [int(value) for value in fields[13:21]]
            if fields[3] != "clock" or fields[12] != "bist_clock" or len(fields) != 21:
                raise BenchError(f"unparsed line: {line}")
            states[(path, port)] = {"clock": clock, "bist_clock": bist}
        elif fields[0] == "MACRO_USE":
            path = fields[1].rsplit(".", 1)[0] + "." + fields[2]
            counts = {fields[index]: int(fields[index + 1]) for index in range(5, len(fields), 2)}
            if set(counts) != {"reads", "taken", "unused", "in_flight"}:
                raise BenchError(f"unparsed line: {line}")
            use.setdefault((path, fields[3]), {})[fields[4]] = counts
        elif fields[0] == "MACRO_RUN":
            run = {"cycles": int(fields[3]), "ns": float(fields[5])}
    return access, states, use, run


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL folder (default rtl/)")
    source.add_argument("--tag", help="take the RTL from this git tag instead")
    parser.add_argument("--label", required=True, help="name of the result, as in macro_access_<label>.txt")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "power" / "macro_access")
    parser.add_argument("--report", type=Path, help="default build/power/macro_access_<label>.txt")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    start = time.time()
    work = args.out.resolve() / args.label
    report = args.report or ROOT / "build" / "power" / f"macro_access_{args.label}.txt"

    try:
        rtl_bench.need_tool("prlimit")
        if args.tag:
            rtl = rtl_bench.release_rtl(args.tag, work / "source")
            origin = f"git tag {args.tag}"
        else:
            rtl = rtl_bench.snapshot_rtl(args.rtl, work / "source" / "rtl")
            origin = f"folder {args.rtl}"
        placed = instances(rtl)
        libraries = {master: liberty(master) for master in sorted(set(placed.values()))}
        binary = rtl_bench.build(rtl, [BIND], work / "bench", args.jobs)
        log = work / "workload.log"
        code, verdict = rtl_bench.run(binary, WORKLOAD, [], log, args.timeout)
        if code != 0 or verdict != "BENCH PASS":
            raise BenchError(f"the workload run ended with status {code} and {verdict}, see {log}")
        access, states, use, run = parse_log(log)
    except BenchError as error:
        say(f"ERROR: {error}")
        return 2

    # One row a macro port, in hierarchy order
    problems = []
    if run is None or run["cycles"] == 0:
        problems.append("no MACRO_RUN line")
    rows = []
    for (path, port) in sorted(access):
        parent = "plaice_engine" if re.search(r"\.u_engine\d+\.[^.]+$", path) else "plaice_top"
        name = path.rsplit(".", 1)[1]
        master = placed.get((parent, name))
        if master is None:
            problems.append(f"{path} is no macro wrapper of {parent}")
            continue
        if (path, port) not in states:
            problems.append(f"no MACRO_STATES line of {path} {port}")
            continue
        prices = libraries[master]["prices"][port]
        energy = {}
        for clock in ("clock", "bist_clock"):
            energy[clock] = sum(count * prices[clock][state][1]
                                for count, state in zip(states[(path, port)][clock],
                                                        itertools.product((0, 1), repeat=3)))
        rows.append({"path": path, "port": port, "master": master, "counts": access[(path, port)],
                     "edges": sum(states[(path, port)]["clock"]), "use": use.get((path, port)),
                     "energy": energy, "leakage_mw": libraries[master]["leakage_mw"] if port == "A" else 0.0})
    engines = len(re.findall(r"^\s*plaice_engine\s+u_\w+\s*\(", (rtl / "top" / "plaice_top.sv").read_text(), re.M))
    expected = sum(len(libraries[master]["prices"]) * (engines if parent == "plaice_engine" else 1)
                   for (parent, _), master in placed.items())
    if len(rows) != expected:
        problems.append(f"{len(rows)} macro ports counted, the RTL has {expected}")
    for row in rows:
        if row["counts"]["men"] != row["counts"]["reads"] + row["counts"]["writes"]:
            problems.append(f"{row['path']} {row['port']}: MEN cycles differ from reads plus writes")

        # A read that no known unit issued has no consumer either
        if row["use"] is not None:
            issued = sum(counts["reads"] for counts in row["use"].values())
            row["unattributed"] = row["counts"]["reads"] - issued
            row["unused"] = row["unattributed"] + sum(counts["unused"] for counts in row["use"].values())
            if row["unattributed"] < 0:
                problems.append(f"{row['path']} {row['port']}: the issuers add up to {issued} reads of "
                                f"{row['counts']['reads']}")
    if problems:
        for problem in problems:
            say(f"ERROR: {problem}")
        return 2

    run_ns = run["ns"]
    lines = [f"# Macro accesses of the workload run ({WORKLOAD} {rtl_bench.PERIOD_PLUSARG}), written by "
             f"scripts/macro_access.py",
             f"# RTL: {origin}; run: {verdict}, {run['cycles']} core_clk cycles, {run_ns:.3f} ns",
             "# Energy: internal power of each clock pin's rising and falling edge under the when condition that "
             "holds at the edge,",
             "# for the functional clock (A_CLK, B_CLK) and the BIST clock, which the wrappers tie to the same "
             "clock. mW = pJ / run ns.",
             "#"]
    for master, library in sorted(libraries.items()):
        lines.append(f"# {master}: {library['path']}, cell_leakage_power {library['leakage_mw'] * 1e6:.4f} nW")
        for port, prices in library["prices"].items():
            for clock, pin in (("clock", f"{port}_CLK"), ("bist_clock", f"{port}_BIST_CLK")):
                for state, (when, price) in prices[clock].items():
                    label = " ".join(f"{bit}={level}" for bit, level in zip(STATE_BITS, state))
                    lines.append(f"#   {pin:11} {label:17} {price:9.4f} pJ  when \"{when}\"")
    lines.append("#")
    header = ("instance", "port", "reads", "writes", "men", "bist_en", "bist_acc", "unused", "cycles",
              "clock_pJ", "bist_pJ", "dyn_mW", "leak_mW", "total_mW")
    table = [header]
    totals = {"reads": 0, "writes": 0, "men": 0, "unused": 0, "clock": 0.0, "bist": 0.0, "leak": 0.0}
    for row in rows:
        counts = row["counts"]
        unused = "-" if row["use"] is None else str(row["unused"])
        dynamic = (row["energy"]["clock"] + row["energy"]["bist_clock"]) / run_ns
        table.append((row["path"].replace("plaice_tb.dut.", ""), row["port"], str(counts["reads"]),
                      str(counts["writes"]), str(counts["men"]), str(counts["bist_en"]), str(counts["bist_access"]),
                      unused, str(run["cycles"]), f"{row['energy']['clock']:.1f}", f"{row['energy']['bist_clock']:.1f}",
                      f"{dynamic:.4f}", f"{row['leakage_mw']:.6f}", f"{dynamic + row['leakage_mw']:.4f}"))
        totals["reads"] += counts["reads"]
        totals["writes"] += counts["writes"]
        totals["men"] += counts["men"]
        totals["unused"] += 0 if row["use"] is None else row["unused"]
        totals["clock"] += row["energy"]["clock"]
        totals["bist"] += row["energy"]["bist_clock"]
        totals["leak"] += row["leakage_mw"]
    dynamic = (totals["clock"] + totals["bist"]) / run_ns
    table.append(("total", "", str(totals["reads"]), str(totals["writes"]), str(totals["men"]), "", "",
                  str(totals["unused"]), str(run["cycles"]), f"{totals['clock']:.1f}", f"{totals['bist']:.1f}",
                  f"{dynamic:.4f}", f"{totals['leak']:.6f}", f"{dynamic + totals['leak']:.4f}"))
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    for row in table:
        lines.append("  ".join(cell.ljust(width) if column < 2 else cell.rjust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())

    # Consumers' view, where the bench binds one
    lines.append("")
    lines.append("# Reads by issuing unit, checked against the unit's consumer (tests/power/macro_access.sv). unused "
                 "in the table above is the sum of the unused reads and the reads that no unit issued.")
    detail = [("instance", "port", "issuer", "reads", "taken", "unused", "in_flight")]
    for row in rows:
        if row["use"] is None:
            continue
        name = row["path"].replace("plaice_tb.dut.", "")
        for issuer, counts in sorted(row["use"].items()):
            detail.append((name, row["port"], issuer, str(counts["reads"]), str(counts["taken"]),
                           str(counts["unused"]), str(counts["in_flight"])))
        detail.append((name, row["port"], "none", str(row["unattributed"]), "0", str(row["unattributed"]), "0"))
    widths = [max(len(row[column]) for row in detail) for column in range(len(detail[0]))]
    for row in detail:
        lines.append("  ".join(cell.ljust(width) if column < 3 else cell.rjust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    say(f"wrote {report} in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
