"""Names that equiv_make matches: ports and registers, less those left unmatched around SRAM macros"""
import json
import re
import sys

OUTPUTS = {"Y", "Q", "GCLK"}


def registers(module):
    """Public nets whose every bit is a flop output"""
    outputs = set()
    for cell in module["cells"].values():
        if "Q" in cell["connections"] and ("CLK" in cell["connections"] or cell["type"] in ("$ff", "$_FF_")):
            outputs.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    return {name for name, net in module["netnames"].items()
            if not net.get("hide_name", 0) and net["bits"] and all(bit in outputs for bit in net["bits"])}


def read_list(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def match(source, target, report, unmatched_file):
    """Hides every other public name on both sides"""
    with open(source) as handle:
        netlist = json.load(handle)
    gold, gate = netlist["modules"]["gold"], netlist["modules"]["gate"]
    unmatched = set(read_list(unmatched_file))

    # A register of either side keeps its name on both, so that a bank moved into a generate
    # block still meets the old register through the wire that now carries its value
    found = {"gold": registers(gold), "gate": registers(gate)}
    keep = (found["gold"] | found["gate"] | set(gold["ports"]) | set(gate["ports"])) - unmatched
    for module in (gold, gate):
        module["netnames"] = {(name if name in keep or name.startswith("$") else f"$hidden${name}"): net
                              for name, net in module["netnames"].items()}

    with open(target, "w") as handle:
        json.dump(netlist, handle)

    names = {"gold": set(gold["netnames"]), "gate": set(gate["netnames"])}
    summary = {
        "old_registers": len(found["gold"]),
        "new_registers": len(found["gate"]),
        "matched": len((found["gold"] | found["gate"]) & names["gold"] & names["gate"]),
        "old_only": sorted(found["gold"] - names["gate"] - unmatched),
        "new_only": sorted(found["gate"] - names["gold"] - unmatched),
        "unmatched": sorted(unmatched),
    }
    with open(report, "w") as handle:
        json.dump(summary, handle, indent=1)


def direction(cell, port):
    return cell.get("port_directions", {}).get(port, "output" if port in OUTPUTS else "input")


def macro_cones(module, prefixes):
    """Bits reached from the modelled macros' read data through logic and flops, and bits that
    reach their read strobes through logic alone"""
    readers, drivers = {}, {}
    for cell in module["cells"].values():
        inputs = [bit for port, bits in cell["connections"].items() if direction(cell, port) == "input"
                  for bit in bits if isinstance(bit, int)]
        outputs = [bit for port, bits in cell["connections"].items() if direction(cell, port) == "output"
                   for bit in bits if isinstance(bit, int)]
        for bit in inputs:
            readers.setdefault(bit, []).append(outputs)
        if "CLK" not in cell["connections"]:
            for bit in outputs:
                drivers.setdefault(bit, []).append(inputs)

    def reach(start, edges):
        reached, work = set(start), list(start)
        while work:
            for bits in edges.get(work.pop(), []):
                for bit in bits:
                    if bit not in reached:
                        reached.add(bit)
                        work.append(bit)
        return reached

    data = [bit for prefix in prefixes for bit in module["ports"][prefix + "READ_DATA"]["bits"]]
    strobes = [bit for prefix in prefixes for bit in module["netnames"][f"$macros$read${prefix}"]["bits"]]
    return reach(data, readers) | reach(strobes, drivers)


def retreat(status, source, unmatched_file, listing):
    """Adds unproven registers in the macros' cones to the unmatched list; 0 when any was added"""
    with open(source) as handle:
        netlist = json.load(handle)
    prefixes = read_list(listing)
    if not prefixes:
        return 1
    unproven = set()
    with open(status) as handle:
        for line in handle:
            found = re.search(r"Unproven \$equiv \S+: .*\\(\S+?)_gate", line)
            if found:
                unproven.add(found.group(1))
    if not unproven:
        return 1

    # An output, or a read address check, that stays unproven after induction stays so with
    # fewer names matched, so the retreat ends there
    modules = [netlist["modules"][side] for side in ("gold", "gate")]
    if any(name in module["ports"] for name in unproven for module in modules) \
            or any(all(name not in module["netnames"] for module in modules) for name in unproven):
        return 1

    cones = {side: macro_cones(netlist["modules"][side], prefixes) for side in ("gold", "gate")}
    candidates = set()
    for name in unproven:
        for side in ("gold", "gate"):
            module = netlist["modules"][side]
            net = module["netnames"].get(name)
            if name not in module["ports"] and net and any(isinstance(bit, int) for bit in net["bits"]) \
                    and all(bit in cones[side] for bit in net["bits"] if isinstance(bit, int)):
                candidates.add(name)
    unproven = candidates

    # Where the point is a register on both sides, every other name of the same flops goes too
    # (a port of a child, say)
    both = registers(netlist["modules"]["gold"]) & registers(netlist["modules"]["gate"])
    for side in ("gold", "gate"):
        module = netlist["modules"][side]
        bits = {bit for name in unproven & both for bit in module["netnames"][name]["bits"]}
        unproven |= {name for name, net in module["netnames"].items()
                     if not net.get("hide_name", 0) and name not in module["ports"] and net["bits"]
                     and all(bit in bits for bit in net["bits"])}

    unmatched = set(read_list(unmatched_file))
    if unproven <= unmatched:
        return 1
    with open(unmatched_file, "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(unmatched | unproven)))
    return 0


if __name__ == "__main__":
    if sys.argv[1] == "retreat":
        sys.exit(retreat(*sys.argv[2:6]))
    match(*sys.argv[2:6])
