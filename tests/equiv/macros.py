"""SRAM macro ports as read-data registers, for equivalence across narrowed enables"""
import json
import re
import sys

PINS = ("MEN", "WEN", "REN", "ADDR", "DIN", "BM", "CLK")


def const(value):
    return format(value, "032b")


class Builder:
    def __init__(self, module):
        self.module = module
        self.next_bit = 1 + max((bit for net in module["netnames"].values() for bit in net["bits"]
                                 if isinstance(bit, int)), default=1)
        self.count = 0

    def bits(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def cell(self, kind, parameters, connections, directions):
        self.module["cells"][f"$macros${kind[1:]}${self.count}"] = {
            "hide_name": 1, "type": kind, "attributes": {},
            "parameters": {name: const(value) for name, value in parameters.items()},
            "port_directions": directions, "connections": connections}
        self.count += 1

    def net(self, name, bits):
        self.module["netnames"][name] = {"hide_name": 1 if name.startswith("$") else 0, "bits": bits,
                                         "attributes": {"keep": const(1)}}

    def logic_and(self, a, b):
        y = self.bits(1)
        self.cell("$and", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                  {"A": a, "B": b, "Y": y}, {"A": "input", "B": "input", "Y": "output"})
        return y

    def mux(self, low, high, select):
        y = self.bits(len(low))
        self.cell("$mux", {"WIDTH": len(low)}, {"A": low, "B": high, "S": select, "Y": y},
                  {"A": "input", "B": "input", "S": "input", "Y": "output"})
        return y


def model(source, target, listing):
    """Each everted macro port of both sides becomes a DOUT register that takes a shared
    READ_DATA input on a read and holds otherwise, and its writes become compared outputs"""
    with open(source) as handle:
        netlist = json.load(handle)

    prefixes = None
    for side in ("gold", "gate"):
        module = netlist["modules"][side]
        ports = module["ports"]
        found = sorted(match.group(1) for name in ports
                       for match in [re.match(r"(.+\.[AB]_)MEN$", name)] if match and ports[name]["direction"] == "output")
        if prefixes is not None and found != prefixes:
            sys.exit(f"macros: the two sides have different macro ports: {prefixes} against {found}")
        prefixes = found
        build = Builder(module)

        for prefix in found:
            pins = {}
            for pin in PINS:
                if prefix + pin not in ports or ports[prefix + pin]["direction"] != "output":
                    sys.exit(f"macros: {side} has no output {prefix}{pin}")
                pins[pin] = ports.pop(prefix + pin)["bits"]
            if prefix + "DOUT" not in ports or ports[prefix + "DOUT"]["direction"] != "input":
                sys.exit(f"macros: {side} has no input {prefix}DOUT")
            dout = ports.pop(prefix + "DOUT")["bits"]

            # Clock stays compared
            ports[prefix + "CLK"] = {"direction": "output", "bits": pins["CLK"]}

            # Writes: strobe, and address, data and mask while it is high
            write = build.logic_and(pins["MEN"], pins["WEN"])
            ports[prefix + "WRITE"] = {"direction": "output", "bits": write}
            for pin in ("ADDR", "DIN", "BM"):
                held = build.mux(["0"] * len(pins[pin]), pins[pin], write)
                ports[f"{prefix}WRITE_{pin}"] = {"direction": "output", "bits": held}

            # Reads: DOUT loads the shared read data on a read and holds otherwise
            read = build.logic_and(pins["MEN"], pins["REN"])
            data = build.bits(len(dout))
            ports[prefix + "READ_DATA"] = {"direction": "input", "bits": data}
            build.net(prefix + "READ_DATA", data)
            build.cell("$dff", {"CLK_POLARITY": 1, "WIDTH": len(dout)},
                       {"CLK": pins["CLK"], "D": build.mux(dout, data, read), "Q": dout},
                       {"CLK": "input", "D": "input", "Q": "output"})
            build.net(f"$macros$read${prefix}", read)
            build.net(f"$macros$address${prefix}", pins["ADDR"])

    with open(target, "w") as handle:
        json.dump(netlist, handle)
    with open(listing, "w") as handle:
        handle.write("".join(f"{prefix}\n" for prefix in prefixes))
    print(f"macros: {len(prefixes)} macro ports modelled")


def cross(source, target, listing):
    """In the module made by equiv_make, both sides must read the same address in each cycle
    where both read, since both then take the same read data"""
    with open(source) as handle:
        netlist = json.load(handle)
    with open(listing) as handle:
        prefixes = [line.strip() for line in handle if line.strip()]
    module = netlist["modules"]["equiv"]
    build = Builder(module)
    names = module["netnames"]

    for prefix in prefixes:
        found = {}
        for kind in ("read", "address"):
            for side in ("gold", "gate"):
                name = f"$macros${kind}${prefix}_{side}"
                if name not in names:
                    sys.exit(f"macros: {name} not found after equiv_make")
                found[kind, side] = names[name]["bits"]
        both = build.logic_and(found["read", "gold"], found["read", "gate"])
        width = len(found["address", "gold"])
        gold = build.mux(["0"] * width, found["address", "gold"], both)
        gate = build.mux(["0"] * width, found["address", "gate"], both)
        build.net(f"{prefix}READ_ADDR_gold", gold)
        build.net(f"{prefix}READ_ADDR_gate", gate)
        result = build.bits(width)
        build.net(f"{prefix}READ_ADDR", result)
        for index in range(width):
            build.cell("$equiv", {}, {"A": [gold[index]], "B": [gate[index]], "Y": [result[index]]},
                       {"A": "input", "B": "input", "Y": "output"})

    with open(target, "w") as handle:
        json.dump(netlist, handle)


if __name__ == "__main__":
    {"model": model, "cross": cross}[sys.argv[1]](*sys.argv[2:5])
