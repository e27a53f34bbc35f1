#!/usr/bin/env python3
"""Scan chain description of plaice_top for product test, traced through the SCD, D and Q connections of the
final netlists of plaice_top and plaice_engine."""

import argparse
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
CELL_LIBERTY = PLATFORM / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
CLOCK_PORTS = {"core_clk", "host_clk", "tck"}

# Flops that are left off the chains on purpose, by instance prefix
UNCHAINED_REASONS = {
    "u_tap.": "TAP register on tck; it holds test_mode and the instruction, which must keep their values while "
              "the chains shift",
}

# Spare flops of the metal-only ECOs, at either level, on no chain and never clocked
SPARE_PREFIX = "spare_"
SPARE_REASON = "spare flop for metal-only ECOs, with its clock tied low and its reset held inactive"
TIE_LOW = "sg13g2_tielo"


class TraceError(Exception):
    pass


def liberty_cells(path):
    """{cell: {"outputs": {pin: function}, "inputs": [pins], "flop": clock pin, "latch": enable, "gate": clock}}"""
    text = Path(path).read_text()
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell \(\"?(\w+)\"?\)", text, re.M)]
    cells = {}
    for index, (start, name) in enumerate(starts):
        body = text[start:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
        cell = {"outputs": {}, "inputs": [], "flop": None, "latch": None, "gate": None}
        for pin in re.finditer(r"^\s*pin \(\"?(\w+)\"?\) \{(.*?)(?=^\s*pin \(|\Z)", body, re.M | re.S):
            direction = re.search(r"direction : \"?(\w+)", pin.group(2))
            function = re.search(r"function : \"([^\"]*)\"", pin.group(2))
            if not direction:
                continue
            if direction.group(1) == "output":
                cell["outputs"][pin.group(1)] = function.group(1).strip() if function else ""
            elif direction.group(1) == "input":
                cell["inputs"].append(pin.group(1))
        flop = re.search(r"^\s*ff \(.*?clocked_on : \"([^\"]+)\"", body, re.M | re.S)
        latch = re.search(r"^\s*latch \(.*?enable : \"([^\"]+)\"", body, re.M | re.S)
        if flop:
            cell["flop"] = flop.group(1)
        if latch:
            cell["latch"] = latch.group(1)
        if "clock_gating_integrated_cell" in body:
            cell["gate"] = next(pin for pin in cell["inputs"] if pin in ("CLK", "CK"))
        cells[name] = cell
    if not cells:
        raise TraceError(f"no cell in {path}")
    return cells


def polarity(expression):
    """(pin, inverted) of a Liberty clock or enable expression such as CLK, !CLK or GATE_N'."""
    expression = expression.replace(" ", "").strip("()")
    inverted = expression.startswith("!") or expression.endswith("'")
    return expression.strip("!'"), inverted


def net_name(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


class Netlist:
    """One module of a structural netlist: ports, instances and the driver of every net."""

    def __init__(self, path):
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        header = re.match(r"\s*module (\w+)", text)
        if not header:
            raise TraceError(f"{path}: no module")
        self.path = path
        self.name = header.group(1)
        self.ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                bits = [name.strip()]
                if width:
                    high, low = (int(value) for value in width[1:-1].split(":"))
                    bits = [f"{name.strip()}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                for bit in bits:
                    self.ports[bit] = direction
        self.instances = {}
        body = text[text.index(");", header.end()) + 2:]
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
            pins = {}
            for pin, connection in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", match.group(3)):
                if connection.startswith("{"):
                    pins[pin] = [net_name(item) for item in connection[1:-1].split(",")]
                elif connection:
                    pins[pin] = [net_name(connection)]
            self.instances[net_name(match.group(2))] = (match.group(1), pins)
        if not self.instances:
            raise TraceError(f"{path}: no instance")

    def index_drivers(self, cells, blocks):
        """Net -> (instance, pin, bit) for every output pin of a known cell or hardened block."""
        self.drivers = {}
        for instance, (master, pins) in self.instances.items():
            if master in cells:
                outputs = cells[master]["outputs"]
                for pin, nets in pins.items():
                    if pin in outputs:
                        self.drivers[nets[0]] = (instance, pin, None)
            elif master in blocks:
                for pin, nets in pins.items():
                    for position, net in enumerate(nets):
                        bit = None if pin in blocks[master].ports else len(nets) - 1 - position
                        name = pin if bit is None else f"{pin}[{bit}]"
                        if blocks[master].ports.get(name) == "output":
                            self.drivers[net] = (instance, pin, bit)

    def pin_net(self, instance, pin, bit=None):
        nets = self.instances[instance][1].get(pin)
        if not nets:
            raise TraceError(f"{self.name}: {instance} has no connection on {pin}")
        return nets[0] if bit is None else nets[len(nets) - 1 - bit]


def buffer_input(cell):
    """(input pin, inverting) of a one-input buffer or inverter, else None."""
    if len(cell["outputs"]) != 1 or len(cell["inputs"]) != 1 or cell["flop"] or cell["latch"]:
        return None
    function = next(iter(cell["outputs"].values())).replace(" ", "")
    pin = cell["inputs"][0]
    if function in (pin, f"({pin})"):
        return pin, False
    if function in (f"!{pin}", f"!({pin})", f"{pin}'"):
        return pin, True
    return None


class Tracer:
    def __init__(self, top, engine, cells):
        self.top = top
        self.engine = engine
        self.cells = cells
        self.blocks = {engine.name: engine}
        top.index_drivers(cells, self.blocks)
        engine.index_drivers(cells, {})
        self.clock_cache = {}

    def source(self, netlist, net):
        """Walk back through buffers and inverters: (kind, instance, pin, bit, inversion)."""
        inversion = False
        for _ in range(1000):
            if netlist.ports.get(net) == "input":
                return "port", None, net, None, inversion
            if re.fullmatch(r"\d+'b[01]", net):
                raise TraceError(f"{netlist.name}: the path is tied to {net}, so a chain or clock is cut")
            if net not in netlist.drivers:
                raise TraceError(f"{netlist.name}: net {net} has no driver")
            instance, pin, bit = netlist.drivers[net]
            master = netlist.instances[instance][0]
            if master in self.blocks:
                return "block", instance, pin, bit, inversion
            cell = self.cells[master]
            through = buffer_input(cell)
            if through:
                net = netlist.pin_net(instance, through[0])
                inversion ^= through[1]
                continue
            return "cell", instance, pin, bit, inversion
        raise TraceError(f"{netlist.name}: a buffer loop behind {net}")

    def clock(self, netlist, net, prefix=""):
        """(clock port, inverted, gated) that reaches a clock pin's net."""
        key = (netlist.name, prefix, net)
        if key in self.clock_cache:
            return self.clock_cache[key]
        kind, instance, pin, bit, inversion = self.source(netlist, net)
        gated = False
        if kind == "port" and netlist is self.engine:
            if not prefix:
                raise TraceError(f"engine clock net {net} traced without its instance")
            port, upper_inversion, gated = self.clock(self.top, self.top.pin_net(prefix, pin))
            result = (port, inversion ^ upper_inversion, gated)
        elif kind == "port":
            if pin not in CLOCK_PORTS:
                raise TraceError(f"{netlist.name}: clock net {net} comes from port {pin}")
            result = (pin, inversion, False)
        elif kind == "cell" and self.cells[netlist.instances[instance][0]]["gate"]:
            gate_pin = self.cells[netlist.instances[instance][0]]["gate"]
            port, upper_inversion, gated = self.clock(netlist, netlist.pin_net(instance, gate_pin), prefix)
            result = (port, inversion ^ upper_inversion, True)
        else:
            raise TraceError(f"{netlist.name}: clock net {net} is driven by {instance}/{pin}, no clock port")
        self.clock_cache[key] = result
        return result

    def element(self, netlist, instance, prefix):
        """A chain element: its kind, its name at the top, clock and active edge or phase."""
        master = netlist.instances[instance][0]
        cell = self.cells[master]
        name = f"{prefix}/{instance}" if prefix else instance
        if cell["flop"]:
            clock_pin, negative = polarity(cell["flop"])
            port, inverted, gated = self.clock(netlist, netlist.pin_net(instance, clock_pin), prefix)
            inverted ^= negative
            return {"kind": "flop", "name": name, "cell": master, "clock": port,
                    "edge": "fall" if inverted else "rise", "gated": gated}
        if cell["latch"]:
            enable_pin, negative = polarity(cell["latch"])
            port, inverted, gated = self.clock(netlist, netlist.pin_net(instance, enable_pin), prefix)
            inverted ^= negative
            return {"kind": "lockup", "name": name, "cell": master, "clock": port,
                    "edge": "low" if inverted else "high", "gated": gated}
        raise TraceError(f"{netlist.name}: {instance} ({master}) sits on a chain but is neither flop nor latch")

    def spare(self, netlist, instance, prefix):
        """A spare flop, listed with no clock. Its clock pin must hang directly on a tie-low cell."""
        master = netlist.instances[instance][0]
        name = f"{prefix}/{instance}" if prefix else instance
        clock_pin, _ = polarity(self.cells[master]["flop"])
        nets = netlist.instances[instance][1].get(clock_pin)
        if not nets:
            raise TraceError(f"spare flop {name} has nothing on {clock_pin}")
        driver = netlist.drivers.get(nets[0])
        if not driver or netlist.instances[driver[0]][0] != TIE_LOW:
            raise TraceError(f"spare flop {name}: {clock_pin} net {nets[0]} is not driven by a {TIE_LOW}")
        return {"kind": "flop", "name": name, "cell": master, "clock": "tied_low", "edge": "none", "gated": False}

    def walk(self, netlist, net, prefix="", stop_ports=None):
        """Elements from a scan output net back to a scan input port, each with the inversion on the wire that
        leaves it; returns (port, inversion on the wire from the port, elements in shift order)."""
        backward = []
        for _ in range(100000):
            kind, instance, pin, bit, inversion = self.source(netlist, net)
            if kind == "port":
                backward.reverse()
                return pin, inversion, backward
            if kind == "block":
                block_chain = f"{pin}[{bit}]" if bit is not None else pin
                if not re.fullmatch(r"scan_out\[\d+\]", block_chain):
                    raise TraceError(f"{netlist.name}: chain enters {instance} through {block_chain}")
                inner = block_chain.replace("scan_out", "scan_in")
                port, first_inversion, inner_elements = self.walk(
                    self.engine, self.engine_out(block_chain), prefix=instance)
                if port != inner:
                    raise TraceError(f"{instance}: {block_chain} traces back to {port}, not {inner}")
                segment = {"kind": "segment", "name": instance, "in": inner, "out": block_chain,
                           "inversion": inversion, "first_inversion": first_inversion, "elements": inner_elements}
                backward.append(segment)
                net = self.top.pin_net(instance, "scan_in", int(inner[len("scan_in["):-1]))
                continue
            element = self.element(netlist, instance, prefix)
            element["inversion"] = inversion
            backward.append(element)
            master_cell = self.cells[netlist.instances[instance][0]]
            net = netlist.pin_net(instance, "SCD" if master_cell["flop"] else "D")
        raise TraceError(f"{netlist.name}: no scan input behind {net}")

    def engine_out(self, port):
        if self.engine.ports.get(port) != "output":
            raise TraceError(f"{self.engine.name} has no output {port}")
        return port


def flatten(first_inversion, elements):
    """Shift-order records with the inversion from the scan input to each element's stored value."""
    records = []
    parity = first_inversion
    position = 0
    segments = []

    def visit(items, parity):
        nonlocal position
        for index, item in enumerate(items):
            if item["kind"] == "segment":
                start = position
                entry = parity
                parity = visit(item["elements"], parity ^ item["first_inversion"])
                segments.append((item["name"], item["in"], item["out"], start, position - start, int(entry),
                                 int(parity)))
                parity ^= item["inversion"]
                continue
            record = dict(item, position=position, polarity=int(parity))
            records.append(record)
            if item["kind"] == "flop":
                position += 1
            parity ^= item["inversion"]
        return parity

    final = visit(elements, first_inversion)
    return records, segments, int(final)


def describe(top_path, engine_path, liberty):
    cells = liberty_cells(liberty)
    top = Netlist(top_path)
    engine = Netlist(engine_path)
    tracer = Tracer(top, engine, cells)
    outputs = sorted((port for port, way in top.ports.items() if way == "output" and port.startswith("scan_out[")),
                     key=lambda port: int(port[9:-1]))
    if not outputs:
        raise TraceError(f"{top_path}: no scan_out port")
    chains = []
    chained = set()
    for port in outputs:
        scan_in, first_inversion, elements = tracer.walk(top, port)
        if not scan_in.startswith("scan_in["):
            raise TraceError(f"{port} traces back to port {scan_in}, not a scan input")
        records, segments, out_inversion = flatten(first_inversion, elements)
        chains.append({"in": scan_in, "out": port, "records": records, "segments": segments,
                       "out_inversion": out_inversion})
        for record in records:
            if record["name"] in chained:
                raise TraceError(f"{record['name']} sits on two chains")
            chained.add(record["name"])

    # Every flop of both levels, the engines' once for each instance
    unchained = []
    engines = [name for name, (master, _) in top.instances.items() if master == engine.name]
    for netlist, prefixes in ((top, [""]), (engine, engines)):
        for instance, (master, _) in netlist.instances.items():
            if master not in cells or not cells[master]["flop"]:
                continue
            for prefix in prefixes:
                name = f"{prefix}/{instance}" if prefix else instance
                if name in chained:
                    continue
                if instance.startswith(SPARE_PREFIX):
                    unchained.append((tracer.spare(netlist, instance, prefix), SPARE_REASON))
                    continue

                # Reason first, since a flop that nobody expected may well have no clock to trace
                reason = next((text for start, text in UNCHAINED_REASONS.items() if name.startswith(start)), None)
                if reason is None:
                    raise TraceError(f"flop {name} is on no chain, and no reason is known for it")
                unchained.append((tracer.element(netlist, instance, prefix), reason))
    return chains, unchained


def write(path, chains, unchained, top_path, engine_path):
    lines = [
        "# Scan chains of plaice_top, written by scripts/scan_description.py from the SCD, D and Q connections of",
        f"# {Path(top_path).name} (plaice_top) and {Path(engine_path).name} (plaice_engine)",
        "#",
        "# chain N in PORT out PORT length FLOPS lockups LATCHES out_inversion 0|1",
        "# segment INSTANCE in PIN out PIN from POSITION length FLOPS inversion_in 0|1 inversion_out 0|1",
        "#                                                 (an engine chain inside this chain, with the inversion",
        "#                                                 from scan_in to its input and output pins)",
        "# flop POSITION NAME CELL CLOCK rise|fall INVERSION              (position 0 is nearest scan_in)",
        "# lockup POSITION NAME CELL CLOCK low|high INVERSION            (a latch ahead of the flop at POSITION,",
        "#                                                               transparent while CLOCK is low|high)",
        "# unchained NAME CELL CLOCK rise|fall REASON",
        "# unchained NAME CELL tied_low none REASON                      (a spare flop, its clock pin on a tie-low",
        "#                                                               cell, so no clock is traced)",
        "# INVERSION is 1 where the cell holds the complement of the bit that entered at scan_in. After a shift",
        "# edge the flop at POSITION p of a chain of length L holds the bit that scan_in carried p edges earlier,",
        "# and that bit reaches scan_out L - p - 1 edges later.",
    ]
    for index, chain in enumerate(chains):
        flops = [record for record in chain["records"] if record["kind"] == "flop"]
        lockups = [record for record in chain["records"] if record["kind"] == "lockup"]
        lines.append(f"chain {index} in {chain['in']} out {chain['out']} length {len(flops)} lockups {len(lockups)} "
                     f"out_inversion {chain['out_inversion']}")
        for name, pin_in, pin_out, start, length, entry, exit_ in chain["segments"]:
            lines.append(f"segment {name} in {pin_in} out {pin_out} from {start} length {length} "
                         f"inversion_in {entry} inversion_out {exit_}")
        for record in chain["records"]:
            lines.append(f"{record['kind']} {record['position']} {record['name']} {record['cell']} {record['clock']} "
                         f"{record['edge']} {record['polarity']}")
        lines.append("end")
    for element, reason in sorted(unchained, key=lambda item: item[0]["name"]):
        lines.append(f"unchained {element['name']} {element['cell']} {element['clock']} {element['edge']} {reason}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="final netlist of plaice_top")
    parser.add_argument("--engine", required=True, help="final netlist of plaice_engine")
    parser.add_argument("--liberty", default=str(CELL_LIBERTY), help="cell Liberty, for pin directions")
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect", help="a description that the written one must equal, for the script's own test")
    args = parser.parse_args()
    try:
        for path in (args.top, args.engine, args.liberty):
            if not Path(path).is_file():
                raise TraceError(f"missing file {path}")
        chains, unchained = describe(args.top, args.engine, args.liberty)
    except TraceError as error:
        print(f"scan_description: FAIL: {error}")
        return 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    write(args.out, chains, unchained, args.top, args.engine)
    lengths = [sum(record["kind"] == "flop" for record in chain["records"]) for chain in chains]
    lockups = sum(record["kind"] == "lockup" for chain in chains for record in chain["records"])
    print(f"scan_description: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} flops, "
          f"{lockups} lockup latches, {len(unchained)} flops on no chain; written to {args.out}")
    if args.expect:
        written = Path(args.out).read_text().splitlines()
        expected = Path(args.expect).read_text().splitlines()
        for number, (line, wanted) in enumerate(zip(written, expected), 1):
            if line != wanted:
                print(f"scan_description: FAIL: line {number} reads '{line}', expected '{wanted}'")
                return 1
        if len(written) != len(expected):
            print(f"scan_description: FAIL: {len(written)} lines, expected {len(expected)}")
            return 1
        print(f"scan_description: PASS, equal to {args.expect}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
