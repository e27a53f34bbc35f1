"""Floorplan and scan targets of a placed level, checked against its database and flow settings.

Run under OpenROAD's Python:
    openroad -python -exit scripts/check_floorplan.py [--expect FILE] LEVEL DATABASE SETTINGS [ENGINE_DATABASE]
DATABASE is an .odb, or a .def read with the kit's LEFs. ENGINE_DATABASE gives the engine's chains at the top.
With --expect, the run passes only if it completes and every item named in FILE fails (the check's own test).
"""

import os
import subprocess
import sys

import odb

TARGETS = {
    "plaice_engine": {"utilisation": 0.54, "tolerance": 0.04, "chains": 6, "top_layer": "Metal5"},
    "plaice_top": {"utilisation": None, "tolerance": None, "chains": 24, "top_layer": "TopMetal1"},
}
CHAIN_SPREAD = 0.02
LEGAL_ORIENTATIONS = {"R0", "MX", "MY", "R180"}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
LOCKUP_MASTERS = {"sg13g2_dllrq_1"}
REPEATER_PREFIXES = ("sg13g2_buf_", "sg13g2_dlygate")


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

        self.failures = set()

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            self.failures.add(name)


STAGES = ["synth", "floorplan", "pdn", "place", "cts", "route", "finish"]


def read_settings(level, path):
    """Globals of the flow's Tcl settings, after the common ones, as strings. PATH is a file or a folder of stages."""
    path = os.path.abspath(path)
    if os.path.isdir(path):
        parent = os.path.dirname(path)
        names = sorted(name for name in os.listdir(path) if name.endswith(".tcl"))
        names.sort(key=lambda name: STAGES.index(name[:-4]) if name[:-4] in STAGES else len(STAGES))
        files = [os.path.join(path, name) for name in names]
    else:
        parent = os.path.dirname(path)
        files = [path]
    common = os.path.join(parent, "common.tcl")
    if not os.path.exists(common):
        common = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings", "common.tcl")
    if not files:
        raise RuntimeError(f"settings {path} hold no Tcl file")
    sources = "".join(f"source {{{name}}}\n" for name in [common, *files])
    script = (
        "if {[catch {\n" + sources + "} message]} { puts stderr $message; exit 1 }\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {$name in {env argv argv0 argc tcl_interactive}} continue\n"
        "  if {[array exists ::$name]} continue\n"
        "  puts \"$name\\t[string map {\\n { }} [set ::$name]]\"\n"
        "}\n"
        "exit 0\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"settings {path} do not read: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def read_database(path, settings):
    if not os.path.isfile(path):
        raise RuntimeError(f"there is no database {path}")
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        lefs = [settings["tech_lef"], settings["cell_lef"]]
        for master in settings.get("macro_masters", "").split():
            lefs.append(os.path.join(settings["sram_dir"], "lef", master + ".lef"))
        tech = None
        for number, lef in enumerate(lefs):
            if number == 0:
                tech = odb.read_lef(db, lef)
            else:
                odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        raise RuntimeError(f"{path} holds no design")
    return db, block


def box_of(shape):
    return shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def is_macro(inst):
    return inst.getMaster().isBlock()


def counted_cell(master):
    kind = master.getType()
    if master.isFiller() or kind in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP"):
        return False
    return "decap" not in master.getName().lower() and "fill" not in master.getName().lower()


def check_utilisation(report, block, settings, targets):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_macro(inst) or counted_cell(master):
            used += master.getWidth() * master.getHeight()
    placed = used / core_area if core_area else 0.0
    target = targets["utilisation"]
    detail = f"{100 * placed:.1f}% of {core.dx() / dbu:.0f} x {core.dy() / dbu:.0f} um"
    if target is None:
        report.item("utilisation", core_area > 0, detail + " (no target at this level)")
        return
    setting = settings.get("target_utilisation")
    report.item("utilisation/setting", setting is not None and abs(float(setting) - target) < 0.005,
                f"target_utilisation is {setting}, the floorplan's {target}")
    report.item("utilisation/placed", abs(placed - target) <= targets["tolerance"],
                detail + f", allowed {100 * target:.0f} +- {100 * targets['tolerance']:.0f}")


def check_keepouts(report, block, settings):
    dbu = block.getDbUnitsPerMicron()
    halo = float(settings.get("macro_halo", "0"))
    macros = [inst for inst in block.getInsts() if is_macro(inst)]
    report.item("keepout/halo", halo > 0, f"macro_halo is {halo} um")
    margin = int(round(halo * dbu))
    zones = []
    for macro in macros:
        x0, y0, x1, y1 = box_of(macro.getBBox())
        zones.append((macro.getName(), (x0 - margin, y0 - margin, x1 + margin, y1 + margin)))
    intruders = []
    for inst in block.getInsts():
        if is_macro(inst) or not inst.isPlaced() or not counted_cell(inst.getMaster()):
            continue
        box = box_of(inst.getBBox())
        for name, zone in zones:
            if overlaps(box, zone):
                intruders.append(f"{inst.getName()} in {name}")
                break
    report.item("keepout/cells", bool(macros) and not intruders,
                f"{len(macros)} macros, {len(intruders)} standard cells inside a halo" +
                (f": {', '.join(intruders[:3])}" if intruders else ""))


def side_of(box, die):
    """The die edge nearest a pin, and its position along that edge as a fraction from the west or south end."""
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    side = min(distances, key=distances.get)
    along = (x - die[0]) / (die[2] - die[0]) if side in ("north", "south") else (y - die[1]) / (die[3] - die[1])
    return side, along


def pin_rules(level):
    """(name, port prefixes, sides allowed, range of position along the edge)."""
    if level == "plaice_engine":
        return [
            ("pins/load", ("ld_",), {"south"}, (0.0, 1.0)),
            ("pins/drain", ("dr_",), {"south"}, (0.0, 1.0)),
            ("pins/bist", ("bist_",), {"south"}, (0.0, 1.0)),
            ("pins/test", ("scan_", "rst_n", "test_mode"), {"south"}, (0.0, 1.0)),
            ("pins/clock", ("core_clk",), {"south"}, (0.45, 0.55)),
        ]
    return [
        ("pins/ingress", ("in_",), {"west"}, (0.0, 1.0)),
        ("pins/output", ("out_",), {"east"}, (0.0, 1.0)),
        ("pins/host", ("reg_", "host_", "tap_", "tck", "trst_n"), {"south"}, (0.0, 0.25)),
        ("pins/scan", ("scan_",), {"south"}, (0.25, 0.75)),
        ("pins/clock", ("core_clk", "core_rst_n"), {"west", "north"}, None),
    ]


def check_pins(report, block, level):
    die = box_of(block.getDieArea())
    places = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = bterm.getBBox()
        if box.dx() == 0 and box.dy() == 0 and not bterm.getBPins():
            places[bterm.getName()] = None
            continue
        places[bterm.getName()] = side_of(box_of(box), die)
    for name, prefixes, sides, span in pin_rules(level):
        members = [port for port in places if port.startswith(prefixes)]
        wrong = []
        for port in members:
            place = places[port]
            if place is None:
                wrong.append(f"{port} unplaced")
                continue
            side, along = place
            if side not in sides:
                wrong.append(f"{port} on {side}")
            elif span is not None and not span[0] <= along <= span[1]:
                wrong.append(f"{port} at {100 * along:.0f}% of the {side} edge")
            elif span is None and not (side == "west" and along >= 0.8 or side == "north" and along <= 0.2):
                wrong.append(f"{port} at {100 * along:.0f}% of the {side} edge, away from the northwest corner")
        report.item(name, bool(members) and not wrong,
                    f"{len(members)} ports" + (f", {len(wrong)} misplaced: {', '.join(wrong[:3])}" if wrong else ""))


def check_macros(report, block, level):
    dbu = block.getDbUnitsPerMicron()
    macros = [inst for inst in block.getInsts() if is_macro(inst)]
    illegal = [f"{inst.getName()} {inst.getOrient()}" for inst in macros if inst.getOrient() not in LEGAL_ORIENTATIONS]
    report.item("macros/orientation", bool(macros) and not illegal,
                f"{len(macros)} macros" + (f", illegal: {', '.join(illegal[:3])}" if illegal else ""))
    if level != "plaice_engine":
        return
    core = box_of(block.getCoreArea())
    rows = {inst.getBBox().yMax() for inst in macros}
    far = [inst.getName() for inst in macros if core[3] - inst.getBBox().yMax() > 20 * dbu]
    report.item("macros/row", len(rows) == 1 and not far,
                f"{len(rows)} rows of macros" + (f", away from the north edge: {', '.join(far)}" if far else ""))
    facing = []
    for inst in macros:
        middle = (inst.getBBox().yMin() + inst.getBBox().yMax()) / 2
        heights = [(iterm.getBBox().yMin() + iterm.getBBox().yMax()) / 2 for iterm in inst.getITerms()
                   if iterm.getSigType() == "SIGNAL" and iterm.getMTerm().getMPins()]
        if not heights or sum(heights) / len(heights) >= middle:
            facing.append(inst.getName())
    report.item("macros/pins", not facing,
                "signal pins face the logic to the south" + (f", except {', '.join(facing)}" if facing else ""))


def is_repeater(inst):
    """A buffer or delay cell that placement repair may put on a chain net."""
    name = inst.getMaster().getName()
    return name.startswith(REPEATER_PREFIXES)


def chain_loads(net, seen=None):
    """Input pins and output ports that a net reaches, through any repeaters on it."""
    seen = set() if seen is None else seen
    if net.getName() in seen:
        return [], []
    seen.add(net.getName())
    iterms = []
    bterms = list(net.getBTerms())
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_repeater(inst):
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    more_iterms, more_bterms = chain_loads(output.getNet(), seen)
                    iterms += more_iterms
                    bterms += more_bterms
        else:
            iterms.append(iterm)
    return iterms, bterms


def next_stage(net, visited):
    """The scan flop or lockup latch that a chain net feeds, an engine's scan input, or the scan output port."""
    iterms, bterms = chain_loads(net)
    for bterm in bterms:
        if bterm.getName().startswith("scan_out") and bterm.getIoType() == "OUTPUT":
            return "port", bterm.getName()
    found = []
    for iterm in iterms:
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if inst.getName() in visited:
            continue
        if pin == "SCD":
            found.append(("flop", iterm))
        elif inst.getMaster().getName() in LOCKUP_MASTERS and pin == "D":
            found.append(("latch", iterm))
        elif is_macro(inst) and pin.startswith("scan_in"):
            found.append(("block", iterm))
    if len(found) != 1:
        return ("none", None) if not found else ("branch", len(found))
    return found[0]


def trace_chains(block, block_chains=None):
    """{scan_in port: (length, scan_out port or a fault)}."""
    chains = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if not name.startswith("scan_in") or bterm.getNet() is None:
            continue
        net, length, visited, end = bterm.getNet(), 0, set(), None
        while end is None:
            kind, where = next_stage(net, visited)
            if kind == "port":
                end = where
            elif kind in ("none", "branch"):
                end = f"broken after {length} flops ({kind})"
            else:
                inst = where.getInst()
                visited.add(inst.getName())
                if kind == "flop":
                    length += 1
                    output = inst.findITerm("Q")
                elif kind == "latch":
                    output = inst.findITerm("Q")
                else:
                    bit = where.getMTerm().getName().replace("scan_in", "scan_out")
                    if block_chains is None:
                        end = f"runs into {inst.getName()}, whose chains are unknown"
                        continue
                    engine_in = where.getMTerm().getName()
                    length += block_chains.get(engine_in, (0, None))[0]
                    output = inst.findITerm(bit)
                if output is None or output.getNet() is None:
                    end = f"broken at {inst.getName()}"
                else:
                    net = output.getNet()
        chains[name] = (length, end)
    return chains


def check_chains(report, block, settings, targets, block_chains):
    stated = settings.get("scan_chains")
    report.item("chains/setting", stated == str(targets["chains"]), f"scan_chains is {stated}, the plan's {targets['chains']}")
    chains = trace_chains(block, block_chains)
    complete = {name: length for name, (length, end) in chains.items() if end.startswith("scan_out")}
    broken = [f"{name} {end}" for name, (_, end) in chains.items() if not end.startswith("scan_out")]
    report.item("chains/count", len(complete) == targets["chains"] and not broken,
                f"{len(complete)} complete chains of {targets['chains']}" + (f", {len(broken)} incomplete: {', '.join(broken[:2])}" if broken else ""))
    if complete:
        longest, shortest = max(complete.values()), min(complete.values())
        spread = (longest - shortest) / longest if longest else 1.0
        report.item("chains/balance", longest > 0 and spread <= CHAIN_SPREAD,
                    f"{shortest} to {longest} flops, a spread of {100 * spread:.1f}% (at most {100 * CHAIN_SPREAD:.0f}%)")
    else:
        report.item("chains/balance", False, "no chain to measure")
    return chains


def check_layers(report, block, settings, targets):
    wanted = targets["top_layer"]
    stated = settings.get("max_routing_layer") or (settings.get("signal_layers", "").split() or [""])[-1]
    within = stated in LAYER_ORDER and LAYER_ORDER.index(stated) <= LAYER_ORDER.index(wanted)
    report.item("layers/setting", within, f"signal routing ends on {stated or 'nothing'}, at most the floorplan's {wanted}")
    limit = LAYER_ORDER.index(wanted)
    high = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in LAYER_ORDER and LAYER_ORDER.index(layer.getName()) > limit:
                    high.append(f"{bterm.getName()} on {layer.getName()}")
    report.item("layers/pins", not high, f"signal pins at or below {wanted}" + (f", except {', '.join(high[:3])}" if high else ""))


def main(arguments):
    expected = None
    if arguments[:1] == ["--expect"] and len(arguments) > 1:
        with open(arguments[1]) as listing:
            expected = {line.strip() for line in listing if line.strip()}
        arguments = arguments[2:]
    if len(arguments) not in (3, 4) or arguments[0] not in TARGETS:
        print(f"usage: check_floorplan.py {{{'|'.join(TARGETS)}}} DATABASE SETTINGS [ENGINE_DATABASE]")
        return 2
    level, database, settings_path = arguments[:3]
    targets = TARGETS[level]
    report = Report()
    try:
        settings = read_settings(level, settings_path)
        _, block = read_database(database, settings)
    except Exception as error:
        print(f"FAIL  read                   {error}")
        return 1 if expected is None or "read" not in expected else 0

    print(f"floorplan check of {level}: {database} with {settings_path}")
    check_utilisation(report, block, settings, targets)
    check_keepouts(report, block, settings)
    check_pins(report, block, level)
    check_macros(report, block, level)
    block_chains = None
    if level == "plaice_top":
        if len(arguments) == 4:
            try:
                _, engine = read_database(arguments[3], settings)
                block_chains = trace_chains(engine)
            except Exception as error:
                report.item("chains/engine", False, f"engine database does not read: {error}")
        else:
            report.item("chains/engine", False, "no engine database given, so chain lengths through the engines are unknown")
    check_chains(report, block, settings, targets, block_chains)
    check_layers(report, block, settings, targets)
    print(f"floorplan: {report.passed} items passed and {report.failed} failed")
    if expected is not None:
        missed = sorted(expected - report.failures)
        print(f"expected failures: {len(expected) - len(missed)} of {len(expected)} seen" + (f", missing {', '.join(missed)}" if missed else ""))
        return 1 if missed else 0
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
