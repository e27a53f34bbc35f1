# Bad input of the strict antenna check: two gates of 0.2 um2 under 60 um2 of Metal4, one with a diode
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")
layers = {name: layout.layer(number, 0) for name, number in {
    "Activ": 1, "GatPoly": 5, "Cont": 6, "Metal1": 8, "Metal2": 10, "Via1": 19, "Via2": 29, "Metal3": 30,
    "Via3": 49, "Metal4": 50}.items()}


def box(layer, x1, y1, x2, y2, dy):
    top.shapes(layers[layer]).insert(db.DBox(x1, y1 + dy, x2, y2 + dy))


# A transistor whose gate reaches Metal4 through a stack of vias on its poly, and a 120 um Metal4 wire
def gate_with_wire(dy):
    box("Activ", 0.0, 0.0, 2.0, 1.0, dy)
    box("GatPoly", 0.9, -0.5, 1.1, 1.5, dy)
    box("GatPoly", 0.7, 1.5, 1.3, 2.1, dy)
    box("Cont", 0.92, 1.72, 1.08, 1.88, dy)
    for metal in ("Metal1", "Metal2", "Metal3"):
        box(metal, 0.75, 1.55, 1.25, 2.05, dy)
    for via in ("Via1", "Via2", "Via3"):
        box(via, 0.905, 1.705, 1.095, 1.895, dy)
    box("Metal4", 0.75, 1.55, 120.75, 2.05, dy)


# The unprotected gate fails on Metal4 and above, with a ratio near 300
gate_with_wire(0.0)

# The same gate with an n+ diode of 1 um2 joined on Metal1 passes
gate_with_wire(20.0)
box("Activ", 3.0, 1.3, 4.0, 2.3, 20.0)
box("Cont", 3.42, 1.72, 3.58, 1.88, 20.0)
box("Metal1", 0.75, 1.55, 3.8, 2.05, 20.0)

layout.write(sys.argv[1])
