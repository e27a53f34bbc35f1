#!/usr/bin/env python3
"""Hand-off check: every view is present, the Liberty and LEF link with the netlists in OpenROAD, the parasitics
and constraints load on them, and the GDS holds every LEF macro that the netlists place."""

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
MODES = ["func", "shift", "capture", "bist"]
LEVELS = ["plaice_top", "plaice_engine"]

VIEWS = (["plaice_top.gds", "plaice_top.v", "plaice_engine.v", "plaice_top.lef", "plaice_engine.lef",
          "scan_chains.txt", "bist.txt"]
         + [f"{level}_{corner}.lib" for level in LEVELS for corner in CORNERS]
         + [f"{level}_{corner}.spef" for level in LEVELS for corner in ("slow", "fast")]
         + [f"{level}_{mode}.sdc" for level in LEVELS for mode in MODES])


class HandoffError(Exception):
    pass


def sram_liberty(master, corner, build):
    """The SRAM Liberty that the flow reads: the mended copy under build/kit where the platform ships one."""
    mended = build / "kit" / f"{master}_{SRAM_CORNERS[corner]}.lib"
    return mended if mended.is_file() else KIT / "sg13g2_sram" / "lib" / f"{master}_{SRAM_CORNERS[corner]}.lib"


def sram_lef(master):
    platform = PLATFORM / "lef" / f"{master}.lef"
    return platform if platform.is_file() else KIT / "sg13g2_sram" / "lef" / f"{master}.lef"


def masters(netlist):
    """{master: count} of the instances in a structural netlist."""
    counts = {}
    for master in re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", Path(netlist).read_text(), re.M):
        if master not in ("module", "input", "output", "wire"):
            counts[master] = counts.get(master, 0) + 1
    return counts


def ports(netlist):
    text = Path(netlist).read_text()
    found = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            found[name.strip()] = (direction, width)
    return found


def lef_macros(path):
    """{macro: ((width, height), {pin names}, extent of the outline and every rectangle)}"""
    text = Path(path).read_text()
    macros = {}
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
        pins = set(re.findall(r"^\s*PIN (\S+)", match.group(2), re.M))
        size = (float(size.group(1)), float(size.group(2))) if size else None
        extent = [0.0, 0.0, *size] if size else None
        for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", match.group(2)):
            x1, y1, x2, y2 = (float(value) for value in rect)
            if extent:
                extent = [min(extent[0], x1), min(extent[1], y1), max(extent[2], x2), max(extent[3], y2)]
        macros[match.group(1)] = size, pins, extent
    return macros


def liberty_pins(path, cell):
    text = Path(path).read_text()
    start = re.search(rf"cell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)", text)
    if not start:
        raise HandoffError(f"{path.name}: no cell {cell}")
    names = re.findall(r"^\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text[start.end():], re.M)
    return {re.sub(r"\[\d+\]$", "", name) for name in names}


def run_openroad(openroad, script, log, timeout=1800):
    with open(log, "w") as handle:
        result = subprocess.run([openroad, "-exit", "-no_init", "-threads", "1", str(script)], stdout=handle,
                                stderr=subprocess.STDOUT, timeout=timeout)
    text = Path(log).read_text()
    problems = [line for line in text.splitlines() if re.search(r"\[ERROR|^Error|\[WARNING (STA|ORD|ODB)", line)]
    if result.returncode != 0 or "check_handoff: loaded" not in text:
        problems.append(f"session ended with code {result.returncode} before its last step")
    return problems


def level_session(level, mode, views, build, work):
    """Liberty and LEF of every master, the level's netlist linked, its parasitics and one mode's constraints."""
    used = masters(views / f"{level}.v")
    srams = sorted(name for name in used if name.startswith("RM_IHPSG13_"))
    blocks = sorted(name for name in used if name == "plaice_engine") if level == "plaice_top" else []
    lines = ["define_corners slow typ fast"]
    for corner, suffix in CORNERS.items():
        lines.append(f"read_liberty -corner {corner} {PLATFORM}/lib/sg13g2_stdcell_{suffix}.lib")
        lines += [f"read_liberty -corner {corner} {sram_liberty(master, corner, build)}" for master in srams]
        lines += [f"read_liberty -corner {corner} {views}/{block}_{corner}.lib" for block in blocks]
    lines += [f"read_lef {PLATFORM}/lef/sg13g2_tech.lef", f"read_lef {PLATFORM}/lef/sg13g2_stdcell.lef"]
    lines += [f"read_lef {sram_lef(master)}" for master in srams]
    lines += [f"read_lef {views}/{block}.lef" for block in blocks]
    lines += [f"read_verilog {views}/{level}.v", f"link_design {level}"]
    lines += [
        "puts \"check_handoff: [llength [get_cells *]] instances\"",
    ]
    lines += [f"read_spef -corner {corner} {views}/{level}_{corner}.spef" for corner in ("slow", "fast")]
    lines += [
        f"read_sdc {views}/{level}_{mode}.sdc",
        "report_checks -path_delay max -corner slow -group_path_count 1 -format end",
        "report_checks -path_delay min -corner fast -group_path_count 1 -format end",
        f"puts \"check_handoff: loaded {level} {mode}\"",
    ]
    script = work / f"{level}_{mode}.tcl"
    script.write_text("\n".join(lines) + "\n")
    return script


def abstract_session(views, work, top_ports):
    """The top as one hard block: its LEF and Liberty at each corner with a chip netlist that places it once."""
    connections = ",\n    ".join(f".{name}({name})" for name in top_ports)
    declarations = "\n".join(f"  {direction} {width} {name};".replace("  ", " ").replace(" ;", ";")
                             for name, (direction, width) in top_ports.items())
    chip = work / "chip.v"
    chip.write_text(f"module chip ({', '.join(top_ports)});\n{declarations}\n  plaice_top u_block (\n    "
                    f"{connections});\nendmodule\n")
    lines = ["define_corners slow typ fast"]
    for corner in CORNERS:
        lines.append(f"read_liberty -corner {corner} {views}/plaice_top_{corner}.lib")
    lines += [f"read_lef {PLATFORM}/lef/sg13g2_tech.lef", f"read_lef {views}/plaice_top.lef",
              f"read_verilog {chip}", "link_design chip",
              "set block [get_cells u_block]",
              "puts \"check_handoff: [get_full_name $block] is a [get_property $block ref_name]\"",
              "puts \"check_handoff: loaded plaice_top abstract\""]
    script = work / "abstract.tcl"
    script.write_text("\n".join(lines) + "\n")
    return script


GDS_SCRIPT = r"""
import json, sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
found = {}
for cell in layout.each_cell():
    children = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        children[name] = children.get(name, 0) + instance.size()
    box = cell.bbox()
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    outline = [box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu]
    found[cell.name] = {"children": children, "shapes": shapes, "box": outline, "top": cell.is_top()}
print(json.dumps(found))
"""


def check_gds(views, python):
    result = subprocess.run([python, "-c", GDS_SCRIPT, str(views / "plaice_top.gds")], capture_output=True, text=True,
                            timeout=1800)
    if result.returncode != 0:
        raise HandoffError(f"KLayout could not read plaice_top.gds: {result.stderr.strip()[-300:]}")
    cells = json.loads(result.stdout)
    problems = []
    tops = [name for name, cell in cells.items() if cell["top"]]
    if tops != ["plaice_top"]:
        problems.append(f"GDS top cells {tops}, expected plaice_top alone")

    # Every master that a netlist places is a LEF macro with a cell of its name, placed as often as the netlist says
    lefs = lef_macros(views / "plaice_top.lef") | lef_macros(views / "plaice_engine.lef")
    lefs |= lef_macros(PLATFORM / "lef" / "sg13g2_stdcell.lef")
    for level in LEVELS:
        used = masters(views / f"{level}.v")
        for master, count in sorted(used.items()):
            if master.startswith("RM_IHPSG13_"):
                lefs |= lef_macros(sram_lef(master))
            if master not in lefs:
                problems.append(f"{level} places {master}, which no LEF defines")
            if master not in cells:
                problems.append(f"{level} places {master}, which the GDS lacks")
            elif cells[master]["shapes"] == 0 and not cells[master]["children"]:
                problems.append(f"GDS cell {master} is empty")
            placed = cells.get(level, {}).get("children", {}).get(master, 0)
            if placed != count:
                problems.append(f"GDS cell {level} places {master} {placed} times, the netlist {count}")

    # Extents of the two blocks against their abstracts, pins and obstructions included. A LEF shape past the
    # outline is allowed here, since the LEF declares it, and is printed for the chip floorplan.
    notes = []
    for level in LEVELS:
        size, _, extent = lefs[level]
        box = cells.get(level, {}).get("box")
        if not extent or not box or any(abs(one - other) > 0.005 for one, other in zip(box, extent)):
            problems.append(f"GDS cell {level} spans {box}, its LEF {extent}")
        elif extent != [0.0, 0.0, *size]:
            notes.append(f"NOTE {level}: LEF and GDS reach {extent} past the outline 0 0 {size[0]} {size[1]}")
    summary = (f"GDS: {len(cells)} cells, plaice_top places {sum(cells['plaice_top']['children'].values())} "
               f"instances with {cells['plaice_top']['children'].get('plaice_engine', 0)} engines, each engine "
               f"{sum(cells['plaice_engine']['children'].values())}") if "plaice_engine" in cells else "GDS: no engine"
    return problems, summary, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--build", type=Path, default=ROOT / "build", help="for the flow's mended SRAM Liberty")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--klayout-python", default="python3")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    missing = [view for view in VIEWS if not (args.views / view).is_file() or (args.views / view).stat().st_size == 0]
    for view in missing:
        print(f"FAIL missing view {view}")
    if missing:
        print(f"check_handoff: FAIL, {len(missing)} of {len(VIEWS)} views missing")
        return 1
    print(f"PASS all {len(VIEWS)} views present")

    failed = 0
    try:
        # Pins of the abstracts against the netlists
        top_ports = ports(args.views / "plaice_top.v")
        engine_ports = ports(args.views / "plaice_engine.v")
        for level, level_ports in (("plaice_top", top_ports), ("plaice_engine", engine_ports)):
            lef_pins = lef_macros(args.views / f"{level}.lef")[level][1]
            lef_buses = {re.sub(r"\[\d+\]$", "", pin) for pin in lef_pins}
            signal = set(level_ports)
            if not signal <= lef_buses:
                print(f"FAIL {level}.lef lacks pins {sorted(signal - lef_buses)[:5]}")
                failed += 1
            for corner in CORNERS:
                lib_pins = liberty_pins(args.views / f"{level}_{corner}.lib", level)
                if not signal <= lib_pins:
                    print(f"FAIL {level}_{corner}.lib lacks pins {sorted(signal - lib_pins)[:5]}")
                    failed += 1
        if not failed:
            print(f"PASS LEF and Liberty pins of both levels match their netlists' ports")

        # OpenROAD sessions, two at a time
        scripts = [(f"{level} {mode}", level_session(level, mode, args.views, args.build, args.work))
                   for level in LEVELS for mode in MODES]
        scripts.append(("plaice_top abstract", abstract_session(args.views, args.work, top_ports)))
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            outcomes = list(pool.map(
                lambda item: (item[0], run_openroad(args.openroad, item[1], item[1].with_suffix(".log"))), scripts))
        for name, problems in outcomes:
            if problems:
                failed += 1
                print(f"FAIL OpenROAD {name}: " + "; ".join(problems[:5]))
            else:
                print(f"PASS OpenROAD {name}: linked, parasitics and constraints loaded")

        problems, summary, notes = check_gds(args.views, args.klayout_python)
        for note in notes:
            print(note)
        for problem in problems[:20]:
            print(f"FAIL {problem}")
        failed += bool(problems)
        if not problems:
            print(f"PASS {summary}")
    except (HandoffError, subprocess.TimeoutExpired, OSError, KeyError) as error:
        print(f"FAIL {error}")
        failed += 1
    print(f"check_handoff: {'FAIL' if failed else 'PASS'}, {failed} checks failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
