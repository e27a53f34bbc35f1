"""Equivalence of every changed RTL unit against release 1.2, one Yosys run per unit and parameter set"""
import argparse
import concurrent.futures
import json
import math
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
BOXES = ["plaice_engine"]


# Source text

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_units(folder):
    """Modules and packages of an RTL folder, each with its own text"""
    units = {}
    files = sorted(Path(folder).glob("*/*.sv"))
    if not files:
        sys.exit(f"equiv: no RTL under {folder}")
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"^(module|package)\s+(\w+).*?^end\1\b[^\n]*", text, flags=re.S | re.M):
            kind, name = match.group(1), match.group(2)
            if name in units:
                sys.exit(f"equiv: {name} is defined twice under {folder}")
            units[name] = {"kind": kind, "file": path, "text": match.group(0)}
    return units


def balanced(text, start):
    """Text inside the parenthesis that opens at start"""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return text[start + 1:index], index
    raise ValueError("unbalanced parentheses")


def split_top(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return [part.strip() for part in parts]


def parse_module(name, text, known):
    """Parameters, local parameters and instances of one module"""
    text = strip_comments(text)
    header = re.match(r"module\s+\w+\s*(?:import[^;]*;\s*)*", text)
    params, locals_ = [], []
    rest = text[header.end():]
    if rest.startswith("#"):
        inside, end = balanced(rest, rest.index("("))
        for item in split_top(inside):
            found = re.match(r"(parameter|localparam)?\s*(?:\w+\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*=\s*(.+)$", item, flags=re.S)
            if not found:
                raise ValueError(f"{name}: parameter '{item}' not understood")
            target = locals_ if found.group(1) == "localparam" else params
            target.append((found.group(2), found.group(3).strip()))
        rest = rest[end + 1:]
    body = rest
    for found in re.finditer(r"\b(?:parameter|localparam)\s+(?:\w+\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*=\s*([^;]+);", body):
        locals_.append((found.group(1), found.group(2).strip()))

    instances = []
    for found in re.finditer(r"\b(\w+)\s*(#\s*\(|\w+\s*(?:\[[^\]]*\]\s*)?\()", body):
        module = found.group(1)
        if module not in known or module == name:
            continue
        overrides = {}
        if found.group(2).startswith("#"):
            inside, _ = balanced(body, found.start(2) + found.group(2).index("("))
            for item in split_top(inside):
                assignment = re.match(r"\.(\w+)\s*\((.*)\)$", item, flags=re.S)
                if not assignment:
                    raise ValueError(f"{name}: parameter assignment '{item}' of {module} not understood")
                overrides[assignment.group(1)] = assignment.group(2).strip()
        instances.append((module, overrides))
    return {"params": params, "locals": locals_, "instances": instances}


def evaluate(expression, values):
    """Integer value of a constant expression over known parameters"""
    text = expression.strip()
    text = re.sub(r"(?<![\w$])\d*'[sS]?([bBoOdDhH])([0-9a-fA-F_xXzZ]+)",
                  lambda m: str(int(m.group(2).replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[m.group(1).lower()])), text)
    text = text.replace("$clog2", "clog2").replace("/", "//")
    names = set(re.findall(r"\b[A-Za-z_]\w*\b", text)) - {"clog2"}
    missing = names - set(values)
    if missing:
        raise ValueError(f"'{expression}' needs {', '.join(sorted(missing))}")
    scope = {"clog2": lambda value: max(0, math.ceil(math.log2(value))) if value > 0 else 0}
    scope.update(values)
    value = eval(text, {"__builtins__": {}}, scope)
    if not isinstance(value, int):
        raise ValueError(f"'{expression}' is not an integer")
    return int(value)


def environment(info, overrides, outer):
    values = {}
    for name, default in info["params"]:
        values[name] = evaluate(overrides[name], outer) if name in overrides else evaluate(default, values)
    for name, expression in info["locals"]:
        try:
            values[name] = evaluate(expression, values)
        except (ValueError, SyntaxError, TypeError, NameError):
            pass
    return values


def parameter_sets(parsed):
    """Per module, its default parameters and every set an instance in the hierarchy gives it"""
    instantiated = {module for info in parsed.values() for module, _ in info["instances"]}
    tops = sorted(name for name in parsed if name not in instantiated)
    sets = {name: set() for name in parsed}
    errors = {name: [] for name in parsed}

    def walk(name, overrides, outer, depth):
        info = parsed[name]
        try:
            values = environment(info, overrides, outer)
        except (ValueError, SyntaxError, TypeError, NameError) as error:
            errors[name].append(str(error))
            return
        sets[name].add(tuple((param, values[param]) for param, _ in info["params"]))
        if depth < 32:
            for module, assignments in info["instances"]:
                walk(module, assignments, values, depth + 1)

    for name in parsed:
        walk(name, {}, {}, 32)
    for top in tops:
        walk(top, {}, {}, 0)
    return sets, errors


# One proof

def summarize_points(lines):
    """Unproven $equiv cells as signal names with their bits collapsed"""
    points = {}
    for line in lines:
        found = re.search(r"Unproven \$equiv \S+: .*\\(\S+?)_gate(?: \[(\d+)\])?", line)
        if found:
            points.setdefault(found.group(1), []).append(found.group(2))
    text = []
    for name in sorted(points):
        bits = sorted(int(bit) for bit in points[name] if bit is not None)
        text.append(f"{name}[{bits[0]}]" if len(bits) == 1 else f"{name} ({len(bits)} bits)" if bits else name)
    return text


def clock_points(prepared):
    """Registers of the same name whose clock or edge differs between the two sides"""
    netlist = json.loads(Path(prepared).read_text())
    signatures = {}
    for side in ("gold", "gate"):
        module = netlist["modules"][side]
        names = {}
        for name, net in sorted(module["netnames"].items()):
            if not net.get("hide_name", 0):
                for bit in net["bits"]:
                    if isinstance(bit, int):
                        names.setdefault(bit, name)
        clocks = {}
        for cell in module["cells"].values():
            if "CLK" not in cell["connections"] or "Q" not in cell["connections"]:
                continue
            clock = cell["connections"]["CLK"][0]
            source = names.get(clock, f"net {clock}") if isinstance(clock, int) else f"constant {clock}"
            edge = int(str(cell["parameters"].get("CLK_POLARITY", "1")), 2)
            for bit in cell["connections"]["Q"]:
                clocks[bit] = (source, "rising" if edge else "falling")
        signatures[side] = {name: sorted(set(clocks[bit] for bit in net["bits"]))
                            for name, net in module["netnames"].items()
                            if not net.get("hide_name", 0) and net["bits"] and all(bit in clocks for bit in net["bits"])}
    return [f"clock of {register}: {signatures['gold'][register]} against {signatures['gate'][register]}"
            for register in sorted(set(signatures["gold"]) & set(signatures["gate"]))
            if signatures["gold"][register] != signatures["gate"][register]]


def prove(unit, params, old_files, new_files, folder, timeout):
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    environment = dict(os.environ,
                       EQUIV_TOP=unit, EQUIV_OUT=str(folder), EQUIV_BOXES=" ".join(BOXES),
                       EQUIV_PARAMS=" ".join(f"{name}={value}" for name, value in params),
                       EQUIV_GOLD_FILES=" ".join(map(str, old_files)), EQUIV_GATE_FILES=" ".join(map(str, new_files)))
    start = time.monotonic()
    command = [os.environ.get("YOSYS", "yosys"), "-q", "-l", str(folder / "yosys.log"), "-c", str(HERE / "unit.tcl")]
    with open(folder / "stdout.txt", "w") as output:
        process = subprocess.Popen(command, env=environment, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 9)
            process.wait()
            return {"verdict": "UNDECIDED", "seconds": time.monotonic() - start,
                    "points": [f"no result within {timeout:g} s"], "notes": []}
    seconds = time.monotonic() - start
    notes = []
    ports = folder / "ports.txt"
    if ports.exists():
        lines = ports.read_text().split("\n")
        notes += [f"box pin {line.split()[2]} only on the {'new' if line.split()[1] == 'gate' else 'old'} side, tied to 0"
                  for line in lines if line.startswith("dropped ")]
        unmatched = [f"port {line.split()[2]} only on the {'new' if line.split()[1] == 'gate' else 'old'} side"
                     for line in lines if line.startswith("unmatched ")]
        if unmatched:
            return {"verdict": "FAILED", "seconds": seconds, "points": unmatched, "notes": notes}
    status_file = folder / "status.txt"
    if status != 0 or not status_file.exists():
        log_file = folder / "yosys.log"
        log = log_file.read_text(errors="replace").split("\n") if log_file.exists() else []
        log += (folder / "stdout.txt").read_text(errors="replace").split("\n")
        errors = [line.strip() for line in log
                  if re.search(r": error:|^ERROR:|equiv:|^ungate:", line.strip())
                  and "flops now take" not in line and "see full log" not in line
                  and not line.strip().endswith("Yosys command produced an error")]
        return {"verdict": "FAILED", "seconds": seconds,
                "points": [f"Yosys stopped with status {status}: {(errors or ['no error message'])[0]}"], "notes": notes}

    status_lines = status_file.read_text().split("\n")
    counted = [re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", line) for line in status_lines]
    counted = [found for found in counted if found]
    if len(counted) != 1:
        return {"verdict": "FAILED", "seconds": seconds, "points": ["equiv_status gave no count"], "notes": notes}
    proven, unproven = int(counted[0].group(1)), int(counted[0].group(2))
    labels = {"WRITE": "SRAM write strobe", "WRITE_ADDR": "SRAM write address", "WRITE_DIN": "SRAM write data",
              "WRITE_BM": "SRAM write mask", "READ_ADDR": "SRAM read address in a cycle where both sides read"}
    points = []
    for point in summarize_points(status_lines):
        pin = re.search(r"\.[AB]_(WRITE|WRITE_ADDR|WRITE_DIN|WRITE_BM|READ_ADDR)\b", point)
        points.append(f"{point} ({labels[pin.group(1)]})" if pin else point)
    if unproven and not points:
        points = [f"{unproven} unproven $equiv cells without names"]
    points += clock_points(folder / "prepared.json")
    output = (folder / "stdout.txt").read_text()
    gated = re.search(r"ungate: (\d+) flops now take an enable", output)
    macros = re.search(r"macros: (\d+) macro ports modelled", output)
    notes.append(f"{gated.group(1) if gated else 'no'} gated flop cells taken as flops with an enable, "
                 f"{macros.group(1) if macros else 'no'} SRAM macro ports modelled")
    registers = json.loads((folder / "registers.json").read_text())
    notes.append(f"{proven} equivalence points proved; {registers['matched']} register names matched, "
                 f"{registers['old_registers']} registers old and {registers['new_registers']} new")
    if registers["unmatched"]:
        notes.append(f"left unmatched around SRAM macros with a narrowed read: {', '.join(registers['unmatched'])}")
    if registers["old_only"]:
        notes.append(f"old registers without a new signal of their name: {', '.join(registers['old_only'])}")
    if registers["new_only"]:
        shown = ", ".join(registers["new_only"][:8]) + (", ..." if len(registers["new_only"]) > 8 else "")
        notes.append(f"{len(registers['new_only'])} new flop outputs without an old name, checked only through "
                     f"the signals they drive: {shown}")
    if proven == 0:
        points.append("no equivalence point at all")
    return {"verdict": "FAILED" if points else "PROVED", "seconds": seconds, "points": points, "notes": notes}


# All units

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="release 1.2 RTL folder")
    parser.add_argument("--new", required=True, help="RTL folder to prove")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=300)
    parser.add_argument("--against", help="run only the modules that differ between this folder and --new")
    parser.add_argument("--expect-failure", action="store_true", help="pass only if every unit run is FAILED")
    arguments = parser.parse_args()

    old, new = read_units(arguments.old), read_units(arguments.new)
    out = Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # Changed, added and removed
    changed = sorted(name for name in new if name in old and new[name]["text"] != old[name]["text"])
    added = sorted(set(new) - set(old))
    removed = sorted(set(old) - set(new))
    packages = [name for name in changed if new[name]["kind"] == "package"]
    for package in packages:
        changed.remove(package)
        for name, unit in new.items():
            if unit["kind"] == "module" and re.search(rf"\b{package}::", unit["text"]) and name not in changed:
                changed.append(name)
    changed = sorted(name for name in changed if name in old and old[name]["kind"] == "module")
    if arguments.against:
        base = read_units(arguments.against)
        changed = [name for name in changed if name not in base or base[name]["text"] != new[name]["text"]]

    known = {name for name, unit in new.items() if unit["kind"] == "module"}
    parsed = {}
    parse_errors = {}
    for name in known:
        try:
            parsed[name] = parse_module(name, new[name]["text"], known)
        except ValueError as error:
            parse_errors[name] = str(error)
            parsed[name] = {"params": [], "locals": [], "instances": []}
    sets, set_errors = parameter_sets(parsed)

    old_files = sorted(Path(arguments.old).glob("*/*.sv"))
    new_files = sorted(Path(arguments.new).glob("*/*.sv"))

    # Proofs, a few at a time
    jobs = []
    results = {}
    for name in changed:
        # A module not parsed may hide a parameter set of any unit below it
        problems = list(parse_errors.values()) + set_errors[name]
        if problems:
            results[name] = [("unknown", {"verdict": "FAILED", "seconds": 0.0, "notes": [],
                                   "points": [f"parameters not evaluated: {problem}" for problem in problems]})]
            continue
        results[name] = []
        defaults = environment(parsed[name], {}, {})
        for params in sorted(sets[name]):
            given = [(param, value) for param, value in params if defaults[param] != value]
            label = " ".join(f"{param}={value}" for param, value in given) or "defaults"
            folder = out / name / (label.replace(" ", "_").replace("=", "") if given else "defaults")
            jobs.append((name, label, given, folder))

    # Largest units first, so that the long runs overlap
    def size(name, depth=0):
        return 1 + sum(size(module, depth + 1) for module, _ in parsed[name]["instances"]) if depth < 32 else 1
    jobs.sort(key=lambda job: -size(job[0]))

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(prove, name, given, old_files, new_files, folder, arguments.timeout): (name, label)
                   for name, label, given, folder in jobs}
        for future in concurrent.futures.as_completed(futures):
            name, label = futures[future]
            try:
                result = future.result()
            except Exception as error:
                result = {"verdict": "FAILED", "seconds": 0.0, "points": [f"script error: {error}"], "notes": []}
            results[name].append((label, result))
            print(f"{result['verdict']} {name} ({label}, {result['seconds']:.1f} s)", flush=True)

    # Verdicts
    lines = [f"Equivalence of {arguments.new} against {arguments.old}, written by tests/equiv/units.py", ""]
    width = max([len(name) for name in changed + added + removed] + [4])
    lines.append(f"{'unit':<{width}}  {'verdict':<9}  {'time':>7}  parameters")
    lines.append(f"{'-' * width}  {'-' * 9}  {'-' * 7}  {'-' * 10}")
    passed = True
    for name in changed:
        for label, result in sorted(results[name], key=lambda item: item[0]):
            lines.append(f"{name:<{width}}  {result['verdict']:<9}  {result['seconds']:>6.1f}s  {label}")
            passed = passed and result["verdict"] == "PROVED"
    for name in added:
        lines.append(f"{name:<{width}}  {'ADDED':<9}  {'':>7}  new in this RTL, elaborated inside the changed units that use it")
    for name in removed:
        lines.append(f"{name:<{width}}  {'REMOVED':<9}  {'':>7}  only in release 1.2")
    for package in packages:
        lines.append(f"{package:<{width}}  {'PACKAGE':<9}  {'':>7}  changed package, its modules are units above")
    lines.append("")
    for name in changed:
        for label, result in sorted(results[name], key=lambda item: item[0]):
            for point in result["points"]:
                lines.append(f"{result['verdict']} {name} ({label}): {point}")
            for note in result["notes"]:
                lines.append(f"note {name} ({label}): {note}")
    if not changed:
        lines.append("FAILED: no module differs from release 1.2, so nothing was proved")
        passed = False
    verdicts = [result["verdict"] for name in changed for _, result in results[name]]
    lines.append("")
    lines.append(f"{len(changed)} changed units in {len(verdicts)} proofs: "
                 + ", ".join(f"{verdicts.count(verdict)} {verdict}" for verdict in ("PROVED", "FAILED", "UNDECIDED"))
                 + (" (an UNDECIDED proof is a failure)" if "UNDECIDED" in verdicts else ""))
    if not arguments.expect_failure:
        lines.append("equiv-units: " + ("PASS" if passed else "FAIL"))

    summary = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(summary)
    print(summary, end="")

    if arguments.expect_failure:
        verdicts = [result["verdict"] for name in changed for _, result in results[name]]
        failed_on_points = all(result["verdict"] == "FAILED" and not any(point.startswith(("Yosys stopped", "script error", "parameters"))
                                                                       for point in result["points"])
                               for name in changed for _, result in results[name])
        if changed and failed_on_points:
            print(f"PASS bad input: {', '.join(changed)} FAILED on unproved points, as it must")
            return 0
        print(f"FAIL bad input: expected FAILED on unproved points, got {verdicts or 'no unit'}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
