#!/usr/bin/env python3
# Antenna ratios of a level's GDS, by a strict copy of the kit's antenna deck
#
# The kit's deck counts a gate as protected when any diffusion joins its net, even where only a higher metal
# joins it. The copy counts a diode or driver only on the layers from which the metal joins it, and reads the
# metal and gates inside the SRAMs and hardened blocks, which check_antennas does not see. A cumulative metal
# ratio up to 220 (limit 200) may stand, as the sign-off command's notes for the kit allow for this copy.
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

LIMIT = 200.0

# The cumulative ratio that each metal's Ant.b item is judged by
METAL_RATIOS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
METAL_ORDER = list(METAL_RATIOS)

# Each edit of the kit's deck, as a pattern, its replacement and the number of lines that it must change
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", lambda match: "area(d) > 0.16 ? 0 : " + match.group(0), 1),
]


def fail(message):
    print(f"antennas: FAIL: {message}")
    sys.exit(1)


def strict_deck(deck_dir):
    path = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    lines = open(path).read().split("\n")
    for pattern, replacement, expected in EDITS:
        changed = 0
        for number, line in enumerate(lines):
            new_line = re.sub(pattern, replacement, line, count=1)
            if new_line != line:
                lines[number] = new_line
                changed += 1
        if changed != expected:
            fail(f"the kit's antenna deck has {changed} lines matching '{pattern}', not {expected}")
    script_lines = [number for number, line in enumerate(lines) if re.match(r"^ *script_dir = ", line)]
    if len(script_lines) != 1:
        fail(f"the kit's antenna deck sets script_dir on {len(script_lines)} lines, not 1")
    lines[script_lines[0]] = f"script_dir = '{deck_dir}'"
    return "\n".join(lines)


def value_map(item):
    values = {}
    polygon = None
    for value in item.iter("value"):
        text = value.text or ""
        tagged = re.match(r"^\[#(\w+)\] float: (\S+)$", text)
        if tagged:
            values[tagged.group(1)] = float(tagged.group(2))
        elif text.startswith("polygon: "):
            polygon = text[len("polygon: "):]
        else:
            fail(f"unparsed value '{text}'")
    return polygon, values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--allow", type=float, default=220.0)
    parser.add_argument("--timeout", type=int, default=4 * 3600)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"missing file {args.gds}")
    # KLayout takes a relative report path from the layout's folder
    args.gds = os.path.abspath(args.gds)
    args.out = os.path.abspath(args.out)
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    deck_dir = os.path.join(pdk_root, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    os.makedirs(args.out, exist_ok=True)
    deck = os.path.join(args.out, "strict.drc")
    with open(deck, "w") as file:
        file.write(strict_deck(deck_dir))

    # The deck itself
    report = os.path.join(args.out, "antenna.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    command = [os.environ.get("KLAYOUT", "klayout"), "-b", "-r", deck, "-rd", f"input={args.gds}",
               "-rd", f"topcell={args.top}", "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    with open(os.path.join(args.out, "klayout.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"the deck ran past {args.timeout} s")
        except FileNotFoundError:
            fail(f"no {command[0]}")
    if result.returncode != 0:
        fail(f"klayout ended with {result.returncode}, see {log.name}")
    if not os.path.isfile(report):
        fail(f"the deck wrote no report {report}")
    root = ElementTree.parse(report).getroot()
    categories = [element.findtext("name") for element in root.iter("category")]
    if "Ant.b_Metal4" not in categories or "Ant.i" not in categories:
        fail("the report lacks the deck's categories")

    # One entry a gate: its first metal over the limit and its worst cumulative ratio
    gates = {}
    others = defaultdict(int)
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell")
        polygon, values = value_map(item)
        if polygon is None:
            fail(f"an item of {category} has no polygon")
        metal = category[len("Ant.b_"):] if category.startswith("Ant.b_") else None
        if metal not in METAL_RATIOS:
            others[category] += 1
            continue
        ratio_name = METAL_RATIOS[metal]
        if ratio_name not in values:
            fail(f"an item of {category} has no {ratio_name}")
        ratio = values[ratio_name]
        key = (cell, polygon)
        first, worst, worst_metal = gates.get(key, (metal, 0.0, metal))
        if METAL_ORDER.index(metal) < METAL_ORDER.index(first):
            first = metal
        if ratio > worst:
            worst, worst_metal = ratio, metal
        gates[key] = (first, worst, worst_metal)

    lines = []
    over = 0
    for (cell, polygon), (first, worst, worst_metal) in sorted(gates.items(), key=lambda entry: -entry[1][1]):
        standing = worst <= args.allow
        over += not standing
        lines.append(f"  {'stands' if standing else 'over'} {worst:.1f} on {worst_metal}, first over {LIMIT:.0f} on "
                     f"{first}, gate {polygon} in {cell}")
    for category, count in sorted(others.items()):
        lines.append(f"  over {count} items of {category}")
    summary = (f"antennas: {len(gates)} gates at or over the ratio of {LIMIT:.0f}, {over} over {args.allow:.0f}, "
               f"{sum(others.values())} items of other rules")
    with open(os.path.join(args.out, "summary.txt"), "w") as file:
        file.write("\n".join([summary] + lines) + "\n")
    print(summary)
    print("\n".join(lines[:40]))
    if over or others:
        print("antennas: FAIL")
        sys.exit(1)
    print("antennas: PASS")


if __name__ == "__main__":
    main()
