#!/usr/bin/env python3
# Gates on long Metal1 wires without diodes
#
# antenna_long_wire.py TARGET_GDS

import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1 = (1, 0), (5, 0), (6, 0), (8, 0)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_long_wire")
layers = {name: layout.layer(*number) for name, number in
          {"activ": ACTIV, "gatpoly": GATPOLY, "cont": CONT, "metal1": METAL1}.items()}


def box(layer, left, bottom, right, top_edge):
    top.shapes(layers[layer]).insert(db.DBox(left, bottom, right, top_edge))


# Draw one gate of 0.13 x 1.0 um with a poly pad, a contact and a Metal1 wire
# The wire's length sets the Metal1 to gate area ratio, about 1.9 x length in um.
def gate_on_wire(y, length):
    box("activ", 0.0, y, 0.8, y + 1.0)
    box("gatpoly", 0.335, y - 0.18, 0.465, y + 1.18)
    box("gatpoly", 0.2, y + 1.18, 0.6, y + 1.58)
    box("cont", 0.32, y + 1.3, 0.48, y + 1.46)
    box("metal1", 0.3, y + 1.25, 0.5 + length, y + 1.5)


# Place one gate far over the limit and one inside the accepted margin
gate_on_wire(0.0, 150.0)
gate_on_wire(5.0, 108.0)

layout.write(sys.argv[1])
print(f"{sys.argv[1]}: two gates on Metal1 wires of 150 and 108 um, no diode")
