#!/usr/bin/env python3
"""Power breakdown of one level of a sign-off run, from its instance power, activity and routed netlist."""

import argparse
import collections
import csv
import json
import math
import os
import re
import sys

GENERATOR = "scripts/power_breakdown.py"
TOLERANCE = 0.001
CLOCK_BUFFER_NAME = re.compile(r"^(clkbuf_|clkload|trunk_|delaybuf_|eco_clock_)")
INDEXED_SCOPE = re.compile(r"^[A-Za-z_]\w*\[\d+\]$")
BANK_SUFFIX = re.compile(r"(\[\d+\])*_reg$")


class BreakdownError(Exception):
    pass


def fail(message):
    raise BreakdownError(message)


# Liberty

def read_liberty(path, cells):
    """Adds each cell of a Liberty file: pin directions, clock pins and the kind of storage."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read Liberty {path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'(\w+)\s*\(([^{};]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;{}]*);|(\})')
    stack = []
    cell = pin = None
    for match in token.finditer(text):
        group, argument, key, value, close = match.groups()
        if close:
            if stack:
                kind = stack.pop()
                if kind == "cell":
                    cell = None
                elif kind in ("pin", "bus") and cell is not None and len(stack) == 2:
                    pin = None
            continue
        if group:
            argument = argument.strip().strip('"')
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = cells.setdefault(argument, {
                    "pins": {}, "storage": None, "gate": False, "filler": False,
                    "macro": False, "library": path})
            elif group in ("pin", "bus") and cell is not None and len(stack) == 3:
                pin = cell["pins"].setdefault(argument, {"direction": None, "clock": False, "function": None})
            elif group in ("ff", "latch") and cell is not None and len(stack) == 3:
                cell["storage"] = group
            continue
        value = value.strip().strip('"')
        if cell is None:
            continue
        if len(stack) == 2:
            if key == "clock_gating_integrated_cell":
                cell["gate"] = True
            elif key == "is_filler_cell" and value == "true":
                cell["filler"] = True
            elif key == "is_macro_cell" and value == "true":
                cell["macro"] = True
        elif pin is not None and len(stack) == 3:
            if key == "direction":
                pin["direction"] = value
            elif key == "clock" and value == "true":
                pin["clock"] = True
            elif key == "function":
                pin["function"] = value.replace(" ", "")


def pin_data(cell, pin):
    """Liberty data of a pin, or of the bus that a bit like A_ADDR[3] belongs to."""
    return cell["pins"].get(pin) or cell["pins"].get(pin.split("[")[0], {})


def cell_kind(name, cell):
    """One of: macro, flop, latch, gate, buffer, inverter, tie, physical, logic."""
    if cell["macro"]:
        return "macro"
    if cell["storage"] == "ff":
        return "flop"
    if cell["storage"] == "latch":
        return "latch"
    if cell["gate"]:
        return "gate"
    inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
    outputs = [data for data in cell["pins"].values() if data["direction"] == "output"]
    if cell["filler"] or not outputs:
        return "physical"
    if len(outputs) == 1 and outputs[0]["function"] in ("0", "1") and not inputs:
        return "tie"
    if len(inputs) == 1 and len(outputs) == 1:
        function = (outputs[0]["function"] or "").replace("(", "").replace(")", "")
        if function == inputs[0]:
            return "buffer"
        if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return "inverter"
    if outputs[0]["function"] is None:
        fail(f"cell {name} has outputs without a function and is no known storage, gate or macro")
    return "logic"


# Sign-off files

def read_power_script(run):
    """Liberty files that sign-off computed the power with, from the generated power.tcl."""
    path = os.path.join(run, "power", "power.tcl")
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(r'^set ::so::libs \[list((?: "[^"]+")+)\]$', text, re.M)
    if not match:
        fail(f"no library list in {path}")
    return re.findall(r'"([^"]+)"', match.group(1))


def read_report(run):
    path = os.path.join(run, "report.json")
    try:
        figures = json.load(open(path))["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read figures from {path}: {error}")
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path} has no figure {key}")
    return figures


def read_instance_power(path):
    """instance -> (cell, internal, switching, leakage, total) in mW. Every line must parse."""
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if lines[0] != header:
        fail(f"{path}:1: header is not '{header}'")
    if lines[-1] != "":
        fail(f"{path}:{len(lines)}: last line has no line end, so the file was cut off")
    power = {}
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields instead of 6: '{line[:120]}'")
        name, cell = fields[0], fields[1]
        try:
            values = [float(field) * 1e3 for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: a power figure is not a number: '{line[:120]}'")
        if not name or not cell or not all(math.isfinite(value) for value in values):
            fail(f"{path}:{number}: empty name or cell, or a power that is not finite")
        internal, switching, leakage, total = values
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            fail(f"{path}:{number}: total_w is not the sum of its parts, so the line is damaged: '{line[:120]}'")
        if name in power:
            fail(f"{path}:{number}: instance {name} is listed twice")
        power[name] = (cell, internal, switching, leakage, total)
    if not power:
        fail(f"{path} lists no instance")
    return power


def read_activity(path):
    """pin or port name -> (transitions per second, duty)."""
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{number}: cannot parse '{line.strip()[:120]}'")
            name = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\", "")
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: activity is not a number")
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def read_clock_sources(run):
    """Clock name -> source port, from the constraints that sign-off wrote out for the power run."""
    path = os.path.join(run, "power", "mode.sdc")
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    sources = {}
    for match in re.finditer(r"^create_clock -name (\S+) .*\[get_ports \{?([^}\]]+)\}?\]", text, re.M):
        sources[match.group(1)] = match.group(2).strip()
    if re.search(r"^create_generated_clock", text, re.M):
        fail(f"{path} has generated clocks, which the clock tree trace does not follow")
    if not sources:
        fail(f"no create_clock on a port in {path}")
    return sources


def read_clock_data(path):
    """Latency at each clock pin ('inst/PIN' -> ns or None) and routed length of each clock net (um)."""
    latency, length = {}, {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, start=1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "pin" and len(fields) == 5:
                latency[fields[1]] = None if fields[4] == "-" else float(fields[4])
            elif fields[0] == "net" and len(fields) == 4:
                length[fields[1]] = float(fields[2])
            else:
                fail(f"{path}:{number}: cannot parse '{line.strip()[:120]}'")
    if not latency or not length:
        fail(f"{path} holds no clock pins or no clock nets")
    return latency, length


# Netlist

def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Ports with directions and instances with cell and scalar pin connections, from a flat netlist."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if re.search(r"^\s*assign\s", text, re.M):
        fail(f"{path} has assign statements, which this reader does not resolve")
    modules = re.findall(r"^module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules; a flat netlist with one is expected")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            name = unescape(name)
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^(){}]*?)\s*\)")
    instances = {}
    for match in statement.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        name = unescape(name)
        pins = {}
        for pin, net in connection.findall(body):
            if net.startswith("{"):
                # Concatenations list the most significant bit first
                bits = [unescape(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    if not re.match(r"^\d+'[bhd]", bit):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = unescape(net)
        if name in instances:
            fail(f"{path}: instance {name} appears twice")
        instances[name] = (cell, pins)
    if not instances:
        fail(f"{path} holds no instance")
    return ports, instances


# Units

def unit_of(name):
    """Hierarchical prefix of an instance, two levels deep, with generate-loop scopes folded into their parent."""
    scopes = [scope for scope in name.split(".")[:-1] if not INDEXED_SCOPE.match(scope)]
    return ".".join(scopes[:2]) if scopes else None


def bank_of(name):
    return BANK_SUFFIX.sub("", name)


# Tables

class Table:
    def __init__(self, name, title, columns, note=""):
        self.name, self.title, self.columns, self.note = name, title, columns, note
        self.rows = []

    def add(self, *row):
        self.rows.append(list(row))

    def cell(self, value, column):
        if value is None:
            return "-"
        if isinstance(value, float):
            if abs(value) < 5e-4:
                value = 0.0
            if column.endswith("%") or column.startswith("hold"):
                return f"{value:.1f}" if column.endswith("%") else f"{value:.3f}"
            if "um" in column:
                return f"{value:.0f}"
            if "ns" in column:
                return f"{value:.3f}"
            return f"{value:.3f}"
        return str(value)

    def write(self, folder, level):
        base = os.path.join(folder, f"{level}_{self.name}")
        with open(base + ".csv", "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(self.columns)
            for row in self.rows:
                writer.writerow(["" if value is None else value for value in row])
        text = [[self.cell(value, column) for value, column in zip(row, self.columns)] for row in self.rows]
        widths = [max([len(column)] + [len(row[index]) for row in text]) for index, column in enumerate(self.columns)]
        rule = "  ".join("=" * width for width in widths)
        numeric = [all(re.match(r"^-?[\d.]+$|^-$", row[index]) for row in text) if text else False
                   for index in range(len(widths))]

        def line(values):
            return "  ".join(value.rjust(width) if right else value.ljust(width)
                             for value, width, right in zip(values, widths, numeric)).rstrip()

        title = f"{self.title} ({level})"
        out = [title, "-" * len(title), "", f"Generated by {GENERATOR}.", ""]
        if self.note:
            out += [self.note, ""]
        out += [rule, line(self.columns), rule] + [line(row) for row in text] + [rule, ""]
        with open(base + ".txt", "w") as handle:
            handle.write("\n".join(out))
        return "\n".join(out)


# Clock trees

class ClockTree:
    def __init__(self, name, root_net, gate=None, clock=None, own_root=True):
        self.name, self.root_net, self.gate, self.clock = name, root_net, gate, clock
        self.own_root = own_root
        self.buffers = {}
        self.outputs = {}
        self.sinks = []
        self.parent = {}

    @property
    def nets(self):
        return [self.root_net] * self.own_root + list(self.outputs.values())


def trace_clocks(sources, ports, instances, kinds, cells, blocks):
    """Follows each clock from its port through buffers, inverters and clock gates to the sinks."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin_data(cells[cell], pin).get("direction") == "input":
                loads[net].append((name, pin))
    output_net = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin_data(cells[cell], pin).get("direction") == "output":
                output_net[name] = net

    trees = []
    reached = set()
    pending = [ClockTree(clock, port, clock=clock) for clock, port in sorted(sources.items())]
    for tree in pending:
        if tree.root_net not in ports:
            fail(f"clock {tree.name} has source {tree.root_net}, which is no port of the netlist")
    while pending:
        tree = pending.pop(0)
        trees.append(tree)
        walk = [(tree.root_net, 0, tree.gate)]
        while walk:
            net, level, driver = walk.pop()
            for name, pin in loads.get(net, []):
                cell, _ = instances[name]
                kind = kinds[cell]
                clock_pin = pin_data(cells[cell], pin).get("clock", False)
                if kind in ("buffer", "inverter"):
                    if name in reached:
                        fail(f"clock buffer {name} is reached from two clock roots")
                    reached.add(name)
                    tree.buffers[name] = level + 1
                    tree.parent[name] = driver
                    if name in output_net:
                        tree.outputs[name] = output_net[name]
                        walk.append((output_net[name], level + 1, name))
                elif kind == "gate" and clock_pin:
                    tree.sinks.append((name, pin, "gate", driver))
                    if name in output_net:
                        pending.append(ClockTree(name, output_net[name], gate=name, clock=tree.clock))
                elif kind in ("flop", "latch") and clock_pin:
                    tree.sinks.append((name, pin, kind, driver))
                elif kind == "physical":
                    continue
                elif kind == "macro":
                    tree.sinks.append((name, pin, "engine" if cell in blocks else "macro", driver))
                else:
                    tree.sinks.append((name, pin, "other", driver))
    return trees


def split_block_trunk(trees):
    """Moves the buffers that feed only hardened blocks' clock pins into a tree of their own."""
    result = []
    for tree in trees:
        engines = [sink for sink in tree.sinks if sink[2] == "engine"]
        if not engines or tree.gate:
            result.append(tree)
            continue
        only_engine = {}
        children = collections.defaultdict(list)
        for name, parent in tree.parent.items():
            children[parent].append(name)
        sinks_below = collections.defaultdict(list)
        for sink in tree.sinks:
            sinks_below[sink[3]].append(sink)

        # A buffer without sinks below it (a dummy load) goes with the buffer that drives it
        def sinks_below_buffer(buffer):
            found, stack = [], [buffer]
            while stack:
                current = stack.pop()
                found += sinks_below[current]
                stack.extend(children[current])
            return found

        for name in sorted(tree.buffers, key=lambda name: tree.buffers[name]):
            below = sinks_below_buffer(name)
            if below:
                only_engine[name] = all(sink[2] == "engine" for sink in below)
            else:
                only_engine[name] = only_engine.get(tree.parent[name], False)

        # The root net stays with the main tree, so that its length is counted once
        trunk = ClockTree(f"{tree.name} to blocks", tree.root_net, clock=tree.clock, own_root=False)
        for name in list(tree.buffers):
            if only_engine[name]:
                trunk.buffers[name] = tree.buffers.pop(name)
                trunk.parent[name] = tree.parent.pop(name)
                if name in tree.outputs:
                    trunk.outputs[name] = tree.outputs.pop(name)
        trunk.sinks = engines
        tree.sinks = [sink for sink in tree.sinks if sink[2] != "engine"]
        result += [tree, trunk]
    return result


def sinks_under(tree):
    """For each buffer of a tree, the sinks that it drives directly or through other buffers."""
    children = collections.defaultdict(list)
    for name, parent in tree.parent.items():
        children[parent].append(name)
    direct = collections.defaultdict(list)
    for sink in tree.sinks:
        direct[sink[3]].append(sink)
    under = {}
    order = sorted(tree.buffers, key=lambda name: -tree.buffers[name])
    for name in order:
        under[name] = list(direct[name])
        for child in children[name]:
            under[name] += under.get(child, [])
    return under


# Breakdown

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off folder that holds one run folder per level")
    parser.add_argument("--level", required=True, help="design name of the level, e.g. plaice_engine")
    parser.add_argument("--clock-data", required=True, help="output of scripts/clock_tree_report.tcl for the level")
    parser.add_argument("--out", required=True, help="folder for the tables")
    parser.add_argument("--instances", help="instance power table in place of the run's power/instances.tsv")
    parser.add_argument("--busy-net", help="net that is high while the level works, for the idle toggling table")
    parser.add_argument("--idle-banks", default=r"^u_decoder\.(forward|backward|acquisition)_(state|branch)$",
                        help="pattern of the register banks for the idle toggling table")
    parser.add_argument("--hold-width", type=int, default=8)
    parser.add_argument("--hold-fraction", type=float, default=0.8)
    args = parser.parse_args()
    try:
        run(args)
    except BreakdownError as error:
        print(f"power_breakdown: FAIL {args.level}: {error}", file=sys.stderr)
        sys.exit(1)


def run(args):
    level_run = os.path.join(args.signoff, args.level)
    report = read_report(level_run)
    power = read_instance_power(args.instances or os.path.join(level_run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(level_run, "activity", "activity.tcl"))
    ports, instances = read_netlist(os.path.join(level_run, "layout", "final.v"))
    sources = read_clock_sources(level_run)
    latency, net_length = read_clock_data(args.clock_data)
    cells = {}
    libraries = read_power_script(level_run)
    for library in libraries:
        read_liberty(library, cells)
    if not any("stdcell" in os.path.basename(library) for library in libraries):
        fail(f"no standard cell library among {libraries}")

    # Every cell outside the standard cell library is a macro
    for cell in cells.values():
        if "stdcell" not in os.path.basename(cell["library"]):
            cell["macro"] = True

    # Netlist and power table must list the same instances
    # Fill and decap cells are in the power table but not in the netlist, so only those may be missing from it.
    for name, (cell, *_) in power.items():
        if cell not in cells:
            fail(f"cell {cell} of {name} is in no Liberty file that sign-off read, so it cannot be classified")
    for name, (cell, _) in instances.items():
        if cell not in cells:
            fail(f"cell {cell} of {name} is in no Liberty file that sign-off read, so it cannot be classified")
    used = {cell for cell, _ in instances.values()} | {entry[0] for entry in power.values()}

    # Hardened blocks count with their own run's power
    blocks = {}
    for cell in sorted(used):
        block_report = os.path.join(args.signoff, cell, "report.json")
        if cell != args.level and os.path.exists(block_report):
            blocks[cell] = read_report(os.path.join(args.signoff, cell))
            cells[cell]["macro"] = True
    kinds = {cell: cell_kind(cell, cells[cell]) for cell in used}

    missing = sorted(set(instances) - set(power))
    extra = sorted(name for name in set(power) - set(instances) if kinds[power[name][0]] != "physical")
    if missing or extra:
        fail(f"{len(missing)} netlist instances have no power line (first {missing[:3]}), "
             f"{len(extra)} power lines of logic cells name no netlist instance (first {extra[:3]})")
    for name, (cell, _) in instances.items():
        if power[name][0] != cell:
            fail(f"instance {name} is {cell} in the netlist but {power[name][0]} in the power table")
    for name in set(power) - set(instances):
        instances[name] = (power[name][0], {})

    trees = split_block_trunk(trace_clocks(sources, ports, instances, kinds, cells, blocks))
    tree_by_buffer = {name: tree for tree in trees for name in tree.buffers}
    gated_tree = {tree.gate: tree for tree in trees if tree.gate}

    # Groups
    def group_of(name, cell):
        kind = kinds[cell]
        if kind == "physical" or name.startswith("spare_"):
            return "fill, decap, antenna and spare cells"
        if kind == "macro":
            return "hardened blocks" if cell in blocks else "macros (SRAM)"
        if name in tree_by_buffer or kind == "gate":
            return "clock network"
        if kind in ("flop", "latch"):
            return "registers"
        return "combinational logic"

    named_clock_buffers = [name for name, (cell, _) in instances.items()
                           if CLOCK_BUFFER_NAME.match(name) and name not in tree_by_buffer
                           and kinds[cell] not in ("physical",)]
    group = {name: group_of(name, cell) for name, (cell, _) in instances.items()}
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, *values) in power.items():
        entry = sums[group[name]]
        entry[0] += 1
        for index, value in enumerate(values):
            entry[index + 1] += value
    for cell, block in blocks.items():
        count = sum(1 for other, _ in instances.values() if other == cell)
        entry = sums["hardened blocks"]
        entry[1] += count * block["internal_power_mw"]
        entry[2] += count * block["switching_power_mw"]
        entry[3] += count * block["leakage_power_mw"]
        entry[4] += count * block["power_mw"]
    total = sum(entry[4] for entry in sums.values())
    difference = (total - report["power_mw"]) / report["power_mw"]

    level = args.level
    notes = []
    os.makedirs(args.out, exist_ok=True)
    printed = []
    block_label = ", ".join(f"{sum(1 for other, _ in instances.values() if other == cell)} x {cell}"
                            for cell in blocks)
    groups = Table("groups", "Power by group", ["group", "cells", "internal mW", "switching mW", "leakage mW",
                                                "total mW", "share %"],
                   note=(f"Instance power from the sign-off run's power table (typical corner, workload activity of "
                         f"{report['workload_ns']:.0f} ns). Clock network: buffers and inverters on the traced clock "
                         f"trees and the clock gates, with the switching power of the nets they drive. "
                         + (f"Hardened blocks ({block_label}) count with their own run's power_mw. " if blocks else "")
                         + "OpenSTA's own groups from report.json are in the second part; they class a cell by "
                           "the clock on its output, so they differ."))
    order = ["clock network", "registers", "combinational logic", "macros (SRAM)", "hardened blocks",
             "fill, decap, antenna and spare cells"]
    for name in order:
        if name not in sums or (name.startswith("fill") and sums[name][4] == 0):
            continue
        count, internal, switching, leakage, subtotal = sums[name]
        label = f"{name}: {block_label}" if name == "hardened blocks" else name
        groups.add(label, count, internal, switching, leakage, subtotal, 100 * subtotal / total)
    groups.add("total", sum(entry[0] for entry in sums.values()), *[sum(entry[index] for entry in sums.values())
                                                                     for index in (1, 2, 3)], total, 100.0)
    groups.add("report.json power_mw", None, None, None, None, report["power_mw"], None)
    groups.add("difference %", None, None, None, None, 100 * difference, None)
    for key, label in (("clock_power_mw", "OpenSTA clock"), ("sequential_power_mw", "OpenSTA sequential"),
                       ("combinational_power_mw", "OpenSTA combinational"), ("macro_power_mw", "OpenSTA macro"),
                       ("internal_power_mw", "OpenSTA internal, own cells"),
                       ("switching_power_mw", "OpenSTA switching, own cells"),
                       ("leakage_power_mw", "OpenSTA leakage, own cells")):
        groups.add(f"report.json {label}", None, None, None, None, report[key], None)
    printed.append(groups.write(args.out, level))
    if abs(difference) > TOLERANCE:
        fail(f"groups add up to {total:.4f} mW, but report.json says power_mw {report['power_mw']:.4f} "
             f"({100 * difference:+.3f} %, at most {100 * TOLERANCE} % allowed)")

    # Clock buffer power shared out by sinks
    clock_share = collections.defaultdict(float)
    unattributed_clock = 0.0
    # A clock gate among the sinks stands for the sinks of its own tree
    terminal = {}

    def terminal_sinks(gate):
        if gate not in terminal:
            terminal[gate] = []
            for sink in gated_tree[gate].sinks if gate in gated_tree else []:
                terminal[gate] += terminal_sinks(sink[0]) if sink[2] == "gate" else [sink]
        return terminal[gate] or [(gate, "CLK", "gate", None)]

    for tree in trees:
        under = {name: [leaf for sink in sinks for leaf in (terminal_sinks(sink[0]) if sink[2] == "gate" else [sink])]
                 for name, sinks in sinks_under(tree).items()}
        members = list(tree.buffers) + ([tree.gate] if tree.gate else [])
        if tree.gate:
            under[tree.gate] = terminal_sinks(tree.gate)
        for name in members:
            sinks = under[name]
            ancestor = tree.parent.get(name)
            while not sinks and ancestor in under:
                sinks = under[ancestor]
                ancestor = tree.parent.get(ancestor)
            if not sinks and tree.gate:
                sinks = terminal_sinks(tree.gate)
            if not sinks:
                unattributed_clock += power[name][4]
                continue
            for sink in sinks:
                clock_share[unit_label(sink[0], instances, blocks) or "unattributed"] += power[name][4] / len(sinks)

    # Units
    spread = spread_by_fanout(instances, cells, kinds, group, lambda name: unit_label(name, instances, blocks), ports)
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, (cell, *values) in power.items():
        kind_group = group[name]
        unit = unit_label(name, instances, blocks)
        if kind_group == "clock network" and (name in tree_by_buffer or name in gated_tree):
            continue
        column = {"registers": "registers", "combinational logic": "combinational", "clock network": "clock",
                  "macros (SRAM)": "macros", "hardened blocks": "macros"}.get(kind_group, "physical")
        if column == "physical":
            unit = "fill, decap, antenna and spare cells"
        if column == "combinational" and unit is None:
            for target, fraction in spread[name].items():
                units[target]["combinational"] += values[3] * fraction
                units[target]["fanout"] += values[3] * fraction
            continue
        units[unit or "unattributed"][column] += values[3]
    for unit, value in clock_share.items():
        units[unit]["clock"] += value
    units["unattributed"]["clock"] += unattributed_clock
    for cell, block in blocks.items():
        label = unit_label(next(name for name, (other, _) in instances.items() if other == cell), instances, blocks)
        count = sum(1 for other, _ in instances.values() if other == cell)
        units[label]["macros"] += count * block["power_mw"]
    unit_table = Table("units", "Power by unit", ["unit", "registers mW", "combinational mW", "by fan-out mW",
                                                  "clock share mW", "macros mW", "other mW", "total mW", "share %"],
                       note="Unit is the instance name's hierarchical prefix, two levels deep, with generate-loop "
                            "scopes folded into their parent. Clock buffers and clock gates are shared out over "
                            "the units by the sinks below them (registers, macro and block clock pins, through "
                            "clock gates). "
                            "Logic without a hierarchical name is shared out by fan-out: each cell goes in equal "
                            "parts to the loads on its output, through other such cells, up to a named cell "
                            "or an output port; what reaches nothing stays unattributed. By fan-out is the part of the "
                            "combinational column found that way. Other is fill, decap, antenna and spare cells.")
    unit_rows = []
    for unit, columns in units.items():
        subtotal = sum(columns.values())
        subtotal -= columns["fanout"]
        unit_rows.append((unit, columns["registers"], columns["combinational"], columns["fanout"], columns["clock"],
                          columns["macros"], columns["physical"], subtotal))
    unit_rows.sort(key=lambda row: -row[-1])
    unit_total = sum(row[-1] for row in unit_rows)
    for row in unit_rows:
        unit_table.add(*row, 100 * row[-1] / unit_total)
    unit_table.add("total", *[sum(row[index] for row in unit_rows) for index in range(1, 8)], 100.0)
    printed.append(unit_table.write(args.out, level))
    if abs(unit_total - total) > TOLERANCE * total:
        fail(f"units add up to {unit_total:.4f} mW, the groups to {total:.4f} mW")

    # Clock trees
    tree_table = Table("clock_trees", "Clock trees", [
        "tree", "root", "buffers", "by cell", "by level", "flops", "latches", "gates", "macro pins", "block pins",
        "other loads", "wire um", "latency min ns", "latency mean ns", "latency max ns", "internal mW",
        "switching mW"],
        note="Latency is the rising-edge arrival at each sink's clock pin less the source edge, at "
             "slow_1p08V_125C with the slow SPEF (late, mode func), from the port for every tree. A tree's "
             "power is that of its buffers and, for a gated tree, of its clock gate. Wire is the routed length "
             "of the tree's nets from the database. Other loads are clock nets reaching pins that are no clock "
             "pin of a register, gate or macro (antenna diodes are not counted).")
    missing_latency = 0
    missing_length = []
    for tree in trees:
        by_cell = collections.Counter(instances[name][0].replace("sg13g2_", "") for name in tree.buffers)
        by_level = collections.Counter(tree.buffers.values())
        counts = collections.Counter(sink[2] for sink in tree.sinks)
        delays = []
        for name, pin, kind, _ in tree.sinks:
            if kind == "other":
                continue
            value = latency.get(f"{name}/{pin}")
            if value is None:
                missing_latency += 1
            else:
                delays.append(value)
        lengths = [net_length.get(net) for net in tree.nets]
        missing_length += [net for net, value in zip(tree.nets, lengths) if value is None]
        members = list(tree.buffers) + ([tree.gate] if tree.gate else [])
        tree_table.add(
            tree.name, tree.root_net, len(tree.buffers),
            " ".join(f"{cell}:{count}" for cell, count in sorted(by_cell.items())) or "-",
            " ".join(f"{depth}:{count}" for depth, count in sorted(by_level.items())) or "-",
            counts["flop"], counts["latch"], counts["gate"], counts["macro"], counts["engine"], counts["other"],
            sum(value for value in lengths if value is not None),
            min(delays) if delays else None, sum(delays) / len(delays) if delays else None,
            max(delays) if delays else None,
            sum(power[name][1] for name in members), sum(power[name][2] for name in members))
    columns = list(zip(*tree_table.rows))
    tree_table.add("total", None, *[sum(columns[index]) for index in (2,)], None, None,
                   *[sum(columns[index]) for index in range(5, 12)], None, None, None,
                   sum(columns[15]), sum(columns[16]))
    printed.append(tree_table.write(args.out, level))
    traced_nets = {net for tree in trees for net in tree.nets}
    untraced = sorted(set(net_length) - traced_nets)
    if untraced:
        notes.append(f"{len(untraced)} nets carry a clock in the timer but are on no traced tree "
                     f"(first {untraced[:3]})")
    if missing_length:
        fail(f"{len(missing_length)} clock tree nets have no routed length in {args.clock_data} "
             f"(first {missing_length[:3]})")
    if missing_latency:
        fail(f"{missing_latency} clock sinks have no latency in {args.clock_data}")
    block_pins = [(tree, sink) for tree in trees for sink in tree.sinks if sink[2] == "engine"]
    if block_pins:
        pin_table = Table("block_clock_pins", "Clock latency at the hardened blocks' clock pins",
                          ["pin", "tree", "buffers on the path", "latency ns"],
                          note="Latency at slow_1p08V_125C with the slow SPEF, as in the clock tree table.")
        for tree, (name, pin, _, driver) in sorted(block_pins, key=lambda item: item[1][0]):
            depth, current = 0, driver
            while current:
                depth += 1
                current = tree.parent.get(current)
            pin_table.add(f"{name}/{pin}", tree.name, depth, latency.get(f"{name}/{pin}"))
        printed.append(pin_table.write(args.out, level))

    # Registers: clock gate, activity, banks
    register_tree = {}
    for tree in trees:
        for name, pin, kind, _ in tree.sinks:
            if kind in ("flop", "latch"):
                register_tree[name] = (tree, pin)
    gated = collections.defaultdict(lambda: [0, 0, 0, 0.0, 0.0])
    banks = {}
    missing_activity = []
    for name, (cell, pins) in instances.items():
        kind = kinds[cell]
        if kind not in ("flop", "latch") or group[name] != "registers":
            continue
        unit = unit_label(name, instances, blocks) or "unattributed"
        tree, clock_pin = register_tree.get(name, (None, None))
        row = gated[unit]
        is_flop = kind == "flop"
        row[0] += is_flop
        row[2] += not is_flop
        row[3] += power[name][4]
        if tree and tree.gate:
            row[1] += is_flop
            row[4] += power[name][4]
        clock_pin = clock_pin or next(pin for pin, data in cells[cell]["pins"].items() if data["clock"])
        clock_rate = activity.get(f"{name}.{clock_pin}")
        q_rate = activity.get(f"{name}.Q")
        if clock_rate is None or q_rate is None:
            missing_activity.append(name)
            continue
        bank = banks.setdefault(bank_of(name), {"width": 0, "edges": 0.0, "toggles": 0.0, "power": 0.0,
                                                "gates": set(), "clocks": set(), "unit": unit, "kinds": set()})
        bank["width"] += 1
        bank["edges"] += clock_rate[0] / 2
        bank["toggles"] += q_rate[0]
        bank["power"] += power[name][4]
        bank["gates"].add(tree.gate if tree and tree.gate else None)
        bank["clocks"].add(tree.clock if tree else "none")
        bank["kinds"].add(kind)
    if missing_activity:
        fail(f"{len(missing_activity)} registers have no activity on their clock pin or Q "
             f"(first {missing_activity[:3]})")

    gated_table = Table("clock_gating", "Clock-gated share", ["unit", "flops", "gated flops", "gated %", "latches",
                                                              "register mW", "gated register mW", "ungated mW"],
                        note="A flop is gated when its clock pin traces back through buffers and inverters to "
                             "the GCLK of a clock gate. Register power includes the clock pin's internal power.")
    for unit, row in sorted(gated.items(), key=lambda item: -item[1][3]):
        gated_table.add(unit, row[0], row[1], 100 * row[1] / row[0] if row[0] else None, row[2], row[3], row[4],
                        row[3] - row[4])
    sums_gated = [sum(row[index] for row in gated.values()) for index in range(5)]
    gated_table.add("total", sums_gated[0], sums_gated[1], 100 * sums_gated[1] / max(sums_gated[0], 1),
                    sums_gated[2], sums_gated[3], sums_gated[4], sums_gated[3] - sums_gated[4])
    printed.append(gated_table.write(args.out, level))

    # Holding banks
    bank_rows = []
    for name, bank in banks.items():
        hold = 1 - bank["toggles"] / bank["edges"] if bank["edges"] > 0 else None
        gates = sorted(gate for gate in bank["gates"] if gate)
        clock = ",".join(sorted(bank["clocks"]))
        ungated = not gates and None in bank["gates"]
        listed = ungated and bank["width"] >= args.hold_width and hold is not None and hold >= args.hold_fraction
        bank_rows.append((name, bank["unit"], bank["width"], clock, ",".join(gates) or "ungated",
                          bank["edges"] / bank["width"] / 1e6, hold, bank["power"], listed))
    bank_rows.sort(key=lambda row: -row[7])
    all_banks = Table("banks", "Register banks", ["bank", "unit", "width", "clock", "gate", "clock MHz",
                                                  "hold fraction", "power mW", "listed"])
    for row in bank_rows:
        all_banks.add(*row[:8], "yes" if row[8] else "no")
    all_banks.write(args.out, level)
    holding = Table("holding", "Holding register banks", ["bank", "width", "clock", "clock MHz", "hold fraction",
                                                          "power mW"],
                    note=(f"Ungated banks of at least {args.hold_width} registers whose Q holds on at least "
                          f"{args.hold_fraction:.0%} of the edges at their clock pin (hold fraction is 1 - Q "
                          f"transitions per second / clock pin transitions per second x 2). Every bank is in "
                          f"{level}_banks.csv."))
    for row in bank_rows:
        if row[8]:
            holding.add(row[0], row[2], row[3], row[5], row[6], row[7])
    listed_rows = [row for row in bank_rows if row[8]]
    holding.add("total", sum(row[2] for row in listed_rows), None, None, None, sum(row[7] for row in listed_rows))
    printed.append(holding.write(args.out, level))
    holding_units = Table("holding_units", "Holding register banks by unit", ["unit", "banks", "registers",
                                                                              "power mW", "unit register mW"])
    per_unit = collections.defaultdict(lambda: [0, 0, 0.0])
    for row in listed_rows:
        per_unit[row[1] or "unattributed"][0] += 1
        per_unit[row[1] or "unattributed"][1] += row[2]
        per_unit[row[1] or "unattributed"][2] += row[7]
    for unit, row in sorted(per_unit.items(), key=lambda item: -item[1][2]):
        holding_units.add(unit, *row, gated[unit][3])
    holding_units.add("total", *[sum(row[index] for row in per_unit.values()) for index in range(3)],
                      sums_gated[3])
    printed.append(holding_units.write(args.out, level))

    # Idle toggling
    pattern = re.compile(args.idle_banks)
    idle_banks = [name for name in banks if pattern.match(name)]
    if args.busy_net or idle_banks:
        printed.append(idle_table(args, level, banks, idle_banks, instances, kinds, cells, activity, sources,
                                  gated_tree, power))

    if named_clock_buffers:
        notes.append(f"{len(named_clock_buffers)} cells named like clock buffers are on no traced clock tree and "
                     f"count as combinational logic (first {named_clock_buffers[:3]})")
    print("\n\n".join(printed))
    for note in notes:
        print(f"note: {note}")
    print(f"power_breakdown: PASS {level}: groups add up to {total:.4f} mW, report.json power_mw "
          f"{report['power_mw']:.4f} mW ({100 * difference:+.4f} %)")


def spread_by_fanout(instances, cells, kinds, group, unit, ports):
    """For each combinational cell without a unit, the fraction of its power that goes to each unit."""
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            direction = pin_data(cells[cell], pin).get("direction")
            if direction == "input":
                loads[net].append(name)
            elif direction == "output":
                outputs[name].append(net)

    def spreads(name):
        return group[name] == "combinational logic" and unit(name) is None

    shares = {}
    for start in instances:
        if not spreads(start) or start in shares:
            continue
        stack, on_stack = [start], {start}
        while stack:
            name = stack[-1]
            targets = [load for net in outputs[name] for load in loads[net]
                       if kinds[instances[load][0]] != "physical"]
            targets += [None for net in outputs[name] if ports.get(net) == "output"]
            waiting = [load for load in targets
                       if load and spreads(load) and load not in shares and load not in on_stack]
            if waiting:
                stack.extend(waiting)
                on_stack.update(waiting)
                continue
            share = collections.defaultdict(float)
            for load in targets:
                if load is None:
                    share["output ports"] += 1.0 / len(targets)
                elif spreads(load):
                    # A load still on the stack closes a combinational loop, so that part stays unattributed.
                    for target, fraction in shares.get(load, {"unattributed": 1.0}).items():
                        share[target] += fraction / len(targets)
                else:
                    share[unit(load) or "unattributed"] += 1.0 / len(targets)
            shares[name] = share or {"unattributed": 1.0}
            stack.pop()
            on_stack.discard(name)
    return shares


def unit_label(name, instances, blocks):
    """Unit of an instance; hardened blocks form one unit together."""
    if instances[name][0] in blocks:
        cell = instances[name][0]
        count = sum(1 for other, _ in instances.values() if other == cell)
        return f"{count} x {cell}"
    return unit_of(name)


def idle_table(args, level, banks, idle_banks, instances, kinds, cells, activity, sources, gated_tree, power):
    """Toggles of the metric registers, and what the window-average activity can say about idle cycles."""
    clock = next(iter(sorted(sources)))
    core = activity.get(sources[clock])
    if core is None:
        fail(f"no activity on clock port {sources[clock]}")
    cycles = core[0] / 2
    busy = None
    if args.busy_net:
        driver = [(name, pin) for name, (cell, pins) in instances.items() for pin, net in pins.items()
                  if net == args.busy_net and pin_data(cells[cell], pin).get("direction") == "output"]
        if len(driver) != 1 or f"{driver[0][0]}.{driver[0][1]}" not in activity:
            fail(f"busy net {args.busy_net} has no single driver with activity")
        busy = activity[f"{driver[0][0]}.{driver[0][1]}"][1]
    note = ("The activity holds one average rate and duty per pin over the whole workload window, so it cannot "
            "tell in which cycles a register toggled, and the toggles in idle cycles are not measured here. "
            "What follows from the averages alone is a lower bound: a register toggles at most once a cycle, so "
            "toggles beyond one per busy cycle, and gated clock edges beyond the busy cycles, must fall in idle "
            "cycles. A bound of 0 means the averages cannot show idle toggling, not that there is none. "
            "A gate evaluates once per clock edge at its input. Exact idle toggling needs a workload activity "
            "split by the busy state (two annotations, or a VCD window over the idle cycles).")
    if busy is None:
        note += " No busy net was given, so not even the bound is computed."
    else:
        note += (f" Busy net {args.busy_net}: high for {busy:.1%} of the window; {clock} runs "
                 f"{cycles / 1e6:.2f} M cycles/s, of which {busy * cycles / 1e6:.2f} M busy.")
    table = Table("idle", "Metric registers in idle cycles", [
        "bank", "width", "gate", "clock edges M/s", "Q toggles M/s", "toggles per bit-edge", "power mW",
        "idle edges M/s at least", "idle toggles M/s at least"], note=note)
    for name in sorted(idle_banks):
        bank = banks[name]
        gates = ",".join(sorted(gate for gate in bank["gates"] if gate)) or "ungated"
        edges_per_bit = bank["edges"] / bank["width"]
        idle_edges = idle_toggles = None
        if busy is not None:
            idle_edges = max(0.0, edges_per_bit - busy * cycles) / 1e6
            idle_toggles = max(0.0, bank["toggles"] - bank["width"] * busy * cycles) / 1e6
        table.add(name, bank["width"], gates, edges_per_bit / 1e6, bank["toggles"] / 1e6,
                  bank["toggles"] / bank["edges"] if bank["edges"] else None, bank["power"], idle_edges,
                  idle_toggles)
    if not idle_banks:
        table.add(f"no bank matches {args.idle_banks}", None, None, None, None, None, None, None, None)
    return table.write(args.out, level)


if __name__ == "__main__":
    main()
