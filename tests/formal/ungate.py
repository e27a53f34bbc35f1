"""Clock gates to enables, for the single-clock model of a Yosys JSON netlist"""
import json
import sys

GATE = "sg13g2_slgcp_1"
WITH_ENABLE = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre"}


def main(source, target, strict=False):
    with open(source) as handle:
        netlist = json.load(handle)

    changed = 0
    for name, module in netlist["modules"].items():
        cells = module.get("cells", {})
        gates = {cell_name: cell for cell_name, cell in cells.items() if cell["type"] == GATE}
        if not gates:
            continue
        next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

        # Gated clock nets and what they come from
        by_clock = {}
        for cell_name, cell in gates.items():
            gated = cell["connections"]["GCLK"][0]
            by_clock[gated] = cell_name

        # With --strict, a gated clock that leaves the module (an everted macro pin, say) stops
        # the script too, because deleting the gate would leave that port undriven
        if strict:
            for port_name, port in module["ports"].items():
                if any(bit in by_clock for bit in port["bits"]):
                    sys.exit(f"ungate: {name} port {port_name} carries a gated clock")

        # A flop behind the latch-based gate takes data at an edge exactly when the enable was
        # high before it, which holds while the enable comes from flops on the same edge. Any
        # other load on a gated clock, or a flop with an enable already, stops the script.
        for cell_name, cell in list(cells.items()):
            if cell["type"] == GATE:
                continue
            for port, bits in list(cell["connections"].items()):
                gated = [bit for bit in bits if bit in by_clock]
                if not gated:
                    continue
                if port != "CLK" or cell["type"] not in WITH_ENABLE:
                    sys.exit(f"ungate: {name}/{cell_name} ({cell['type']}) takes a gated clock at {port}")
                gate = gates[by_clock[gated[0]]]["connections"]

                # enable = GATE | SCE, as the latch holds it through the high phase
                enable = next_bit
                next_bit += 1
                cells[f"$ungate${changed}"] = {
                    "hide_name": 1, "type": "$or", "attributes": {},
                    "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
                    "port_directions": {"A": "input", "B": "input", "Y": "output"},
                    "connections": {"A": gate["GATE"], "B": gate["SCE"], "Y": [enable]},
                }
                module["netnames"][f"$ungate${changed}$enable"] = {"hide_name": 1, "bits": [enable], "attributes": {}}
                cell["type"] = WITH_ENABLE[cell["type"]]
                cell["parameters"]["EN_POLARITY"] = "1"
                cell["connections"]["CLK"] = gate["CLK"]
                cell["connections"]["EN"] = [enable]
                cell.setdefault("port_directions", {})["EN"] = "input"
                changed += 1
                break

        for cell_name in gates:
            del cells[cell_name]

    with open(target, "w") as handle:
        json.dump(netlist, handle)
    print(f"ungate: {changed} flops now take an enable")
    if changed == 0:
        sys.exit("ungate: no flop behind a clock gate")


if __name__ == "__main__":
    arguments = [argument for argument in sys.argv[1:] if argument != "--strict"]
    main(arguments[0], arguments[1], strict="--strict" in sys.argv[1:])
