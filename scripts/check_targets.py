"""Targets that sign-off does not measure, from the databases, the chain reports, flat timing and the BIST run.

Run under OpenROAD's Python:
    openroad -python -exit scripts/check_targets.py --engine-db DB --top-db DB --top-chains RPT
        --engine-chains RPT --flat-timing DIR --bist LOG
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
CHANNEL_MAX_UM = 40.0
INSERTION_MAX_NS = 5.1
SKEW_MAX_NS = 0.7
HOLD_SHARE_MAX = 0.10
CHAIN_COUNT = 24
CHAIN_SPREAD = 0.02
BIST_CYCLES_MAX = 12000
ENGINES = ["u_engine0", "u_engine1", "u_engine2", "u_engine3"]
MODES = ["func", "shift", "capture", "bist"]

# repair_timing -hold names its buffers hold<N>; delay cells may come from it or from an ECO
HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_MASTER = re.compile(r"^sg13g2_dlygate")


class Report:
    def __init__(self):
        self.counts = {"PASS": 0, "FAIL": 0, "ESTIMATED": 0}

    def item(self, status, name, detail):
        self.counts[status] += 1
        print(f"{status:<9} {name:<22} {detail}")

    def check(self, name, ok, detail):
        self.item("PASS" if ok else "FAIL", name, detail)


def load(path):
    if not Path(path).is_file():
        raise RuntimeError(f"missing database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        raise RuntimeError(f"{path} holds no design")
    return block


def counted(master):
    kind = master.getType()
    name = master.getName().lower()
    if master.isFiller() or kind in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP"):
        return False
    return "decap" not in name and "fill" not in name and not master.isBlock()


def utilisation(report, engine_db):
    """Left to the floorplan check, run here on the engine's latest database."""
    command = ["openroad", "-python", "-exit", str(ROOT / "scripts" / "check_floorplan.py"), "plaice_engine",
               str(engine_db), str(ROOT / "flow" / "settings" / "plaice_engine")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    lines = [line for line in result.stdout.splitlines() if re.match(r"(PASS|FAIL)\s+utilisation/placed\s", line)]
    if len(lines) != 1:
        report.check("utilisation", False, f"check_floorplan.py gave no utilisation line on {engine_db}")
        return
    status, _, detail = lines[0].split(None, 2)
    report.check("utilisation", status == "PASS", f"{detail} on {Path(engine_db).name} (check_floorplan.py)")


def channels(report, top):
    dbu = top.getDbUnitsPerMicron()
    boxes = {}
    for name in ENGINES:
        inst = top.findInst(name)
        if inst is None:
            report.check("channels", False, f"no instance {name} in the top")
            return
        box = inst.getBBox()
        boxes[name] = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    macros = [inst.getBBox() for inst in top.getInsts() if inst.getMaster().isBlock() and inst.getName() not in ENGINES]
    widest = 0.0
    details = []
    ok = True
    for first_index, first in enumerate(ENGINES):
        for second in ENGINES[first_index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[1] < b[3] and b[1] < a[3]:
                gap = max(b[0] - a[2], a[0] - b[2]) / dbu
            elif a[0] < b[2] and b[0] < a[2]:
                # Engines one above the other face each other across the spine, unless nothing lies between
                low, high = (a, b) if a[1] < b[1] else (b, a)
                between = [box for box in macros if box.yMin() >= low[3] and box.yMax() <= high[1]]
                if between:
                    continue
                gap = (high[1] - low[3]) / dbu
            else:
                continue
            widest = max(widest, gap)
            details.append(f"{first}-{second} {gap:.2f} um")
            if gap < 0 or gap > CHANNEL_MAX_UM:
                ok = False
    if not details:
        report.check("channels", False, "no two engines face each other")
        return
    report.check("channels", ok, f"{', '.join(details)} (at most {CHANNEL_MAX_UM:.0f} um)")


def hold_buffers(report, engine, top):
    def measure(block):
        cells = hold = count = 0
        for inst in block.getInsts():
            master = inst.getMaster()
            if not counted(master):
                continue
            area = master.getWidth() * master.getHeight()
            cells += area
            if HOLD_NAME.match(inst.getName()) or HOLD_MASTER.match(master.getName()):
                hold += area
                count += 1
        return cells, hold, count

    engine_cells, engine_hold, engine_count = measure(engine)
    top_cells, top_hold, top_count = measure(top)
    total_cells = top_cells + len(ENGINES) * engine_cells
    total_hold = top_hold + len(ENGINES) * engine_hold
    for name, cells, hold, count in (("hold/engine", engine_cells, engine_hold, engine_count),
                                     ("hold/top", top_cells, top_hold, top_count),
                                     ("hold/total", total_cells, total_hold, top_count + len(ENGINES) * engine_count)):
        share = hold / cells if cells else 1.0
        report.check(name, cells > 0 and share < HOLD_SHARE_MAX,
                     f"{count} hold buffers, {100 * share:.2f}% of cell area (under {100 * HOLD_SHARE_MAX:.0f}%)")


def chain_lengths(path):
    lengths = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = re.match(r"chain (\d+) length (\d+): (\S.*)$", line)
        if not match:
            raise RuntimeError(f"{path}:{number}: unparsed line")
        lengths[int(match.group(1))] = (int(match.group(2)), match.group(3).split())
    if not lengths or sorted(lengths) != list(range(len(lengths))):
        raise RuntimeError(f"{path}: chains are not numbered from 0 without a gap")
    return lengths


def chains(report, top_report, engine_report):
    top = chain_lengths(top_report)
    engine = chain_lengths(engine_report)
    totals = []
    for index in sorted(top):
        length, elements = top[index]
        links = [re.match(r"(u_engine\d+)/scan_in\[(\d+)\]$", element) for element in elements]
        links = [(position, link) for position, link in enumerate(links) if link]
        link = None
        if len(links) == 1:
            position, found = links[0]
            after = elements[position + 1] if position + 1 < len(elements) else ""
            if after == f"{found.group(1)}/scan_out[{found.group(2)}]":
                link = found
        if not link or int(link.group(2)) not in engine:
            report.check("chains", False, f"top chain {index} does not continue into an engine chain")
            return
        totals.append(length + engine[int(link.group(2))][0])
    longest, shortest = max(totals), min(totals)
    spread = (longest - shortest) / longest
    report.check("chains", len(totals) == CHAIN_COUNT and spread <= CHAIN_SPREAD,
                 f"{len(totals)} chains of {shortest} to {longest} flops, a spread of {100 * spread:.2f}% "
                 f"({CHAIN_COUNT} chains, at most {100 * CHAIN_SPREAD:.0f}%)")


def flat_clock(report, folder):
    """Insertion delay and skew from the flat timing of the func mode; estimated until parasitics exist."""
    path = Path(folder) / "func.txt"
    if not path.is_file():
        report.check("clock", False, f"missing flat timing result {path}")
        return
    text = path.read_text()
    clock = re.search(r"^clock core_clk sinks (\d+) insertion (\S+) skew (\S+) corner slow$", text, re.M)
    parasitics = re.search(r"^parasitics (.+)$", text, re.M)
    if not clock or not parasitics:
        report.check("clock", False, f"{path} holds no clock or parasitics line")
        return
    sinks, insertion, skew = int(clock.group(1)), float(clock.group(2)), float(clock.group(3))
    for name, value, limit in (("clock/insertion", insertion, INSERTION_MAX_NS), ("clock/skew", skew, SKEW_MAX_NS)):
        detail = f"{value:.3f} ns over {sinks} sinks at the slow corner (at most {limit} ns)"
        if parasitics.group(1) == "extracted":
            report.check(name, value <= limit, detail)
        else:
            report.item("ESTIMATED", name, detail + ", without parasitics, so not judged")


def bist_cycles(report, log):
    path = Path(log)
    if not path.is_file():
        report.check("bist", False, f"missing BIST log {path}")
        return
    text = path.read_text()
    summary = re.search(r"^bist: cycles (-?\d+) limit (\d+) fail (\S+)", text, re.M)
    if not summary or "BIST PASS" not in text.splitlines():
        report.check("bist", False, f"{path} holds no passing BIST run")
        return
    cycles = int(summary.group(1))
    report.check("bist", 0 < cycles <= BIST_CYCLES_MAX,
                 f"done {cycles} core cycles after the synchronized start, fail flags {summary.group(3)} "
                 f"(at most {BIST_CYCLES_MAX})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine-db", required=True)
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--engine-chains", required=True)
    parser.add_argument("--flat-timing", required=True)
    parser.add_argument("--bist", required=True)
    args = parser.parse_args()
    report = Report()
    steps = [
        ("utilisation", lambda: utilisation(report, args.engine_db)),
        ("channels", lambda: channels(report, load(args.top_db))),
        ("hold", lambda: hold_buffers(report, load(args.engine_db), load(args.top_db))),
        ("chains", lambda: chains(report, args.top_chains, args.engine_chains)),
        ("clock", lambda: flat_clock(report, args.flat_timing)),
        ("bist", lambda: bist_cycles(report, args.bist)),
    ]
    for name, step in steps:
        try:
            step()
        except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
            report.check(name, False, f"could not run: {error}")
    counts = report.counts
    print(f"targets: {counts['PASS']} passed, {counts['FAIL']} failed, {counts['ESTIMATED']} estimated")
    return 1 if counts["FAIL"] else 0


if __name__ == "__main__":
    sys.exit(main())
