#!/usr/bin/env python3
# Trace each reported gate to the input pin that its net reaches
#
# antenna_probe.py GDS TOP POINTS PINS NETS

import sys
import time
from collections import defaultdict

import klayout.db as db

METALS = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0),
          "TopMetal1": (126, 0), "TopMetal2": (134, 0)}
VIAS = [(19, 0), (29, 0), (49, 0), (66, 0), (125, 0), (133, 0)]
ACTIV, GATPOLY, CONT = (1, 0), (5, 0), (6, 0)
MARGIN_UM = 1.0

gds, top_name, points_path, pins_path, nets_path = sys.argv[1:6]
start = time.time()

points = {}
with open(points_path) as handle:
    for line in handle:
        number, x, y = line.split("\t")
        points[number] = db.DPoint(float(x), float(y))

# Group the pin shapes by the cell outline that holds them, so that each outline is extracted once
windows = defaultdict(lambda: defaultdict(list))
with open(pins_path) as handle:
    for line in handle:
        number, window, layer, corners, pin, text = line.rstrip("\n").split("\t")
        windows[window][number].append((layer, db.DBox(*map(float, corners.split())), pin, text))

layout = db.Layout()
layout.read(gds)
top = layout.cell(top_name)
print(f"antenna_strict: tracing {len(points)} gates in {len(windows)} cell outlines of {gds}")


# Connect gate, poly, diffusion, contacts and the metal stack inside a clip of one window
# The extractor refuses a shape iterator limited to a region, so the window is clipped into a cell.
def extract(window):
    clip = layout.clip(top.cell_index(), window.enlarged(MARGIN_UM, MARGIN_UM))
    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, layout.cell(clip), []))
    activ = l2n.make_layer(layout.layer(*ACTIV), "activ")
    poly = l2n.make_layer(layout.layer(*GATPOLY), "poly")
    cont = l2n.make_layer(layout.layer(*CONT), "cont")
    metals = {name: l2n.make_layer(layout.layer(*number), name) for name, number in METALS.items()}
    vias = [l2n.make_layer(layout.layer(*number), f"via{index}") for index, number in enumerate(VIAS)]
    gate, field_poly, diffusion = poly & activ, poly - activ, activ - poly
    for name, region in (("gate", gate), ("field_poly", field_poly), ("diffusion", diffusion)):
        l2n.register(region, name)
    for region in [gate, field_poly, diffusion, cont] + list(metals.values()) + vias:
        l2n.connect(region)
    l2n.connect(gate, field_poly)
    l2n.connect(gate, cont)
    l2n.connect(field_poly, cont)
    l2n.connect(diffusion, cont)
    l2n.connect(cont, metals["Metal1"])
    stack = list(metals.values())
    for index, via in enumerate(vias):
        l2n.connect(stack[index], via)
        l2n.connect(via, stack[index + 1])
    l2n.extract_netlist()
    return l2n, gate, metals, clip


# Find the placement of a net's cell in the extractor's layout, through the instances over a point
# A net that stays inside a hardened block lives in that block's cell, not in the clip's.
def placement(cells, cell_index, target, point, trans=db.ICplxTrans()):
    if cell_index == target:
        return trans
    for instance in cells.cell(cell_index).each_inst():
        child = instance.cell_index
        inner = trans * instance.cplx_trans
        if child != target and target not in cells.cell(child).called_cells():
            continue
        if cells.cell(child).bbox().transformed(inner).contains(point):
            found = placement(cells, child, target, point, inner)
            if found is not None:
                return found
    return None


# Take the pins whose shapes the gate's net touches on the pin's own layer
named = {}
for window, gates in windows.items():
    l2n, gate, metals, clip = extract(db.DBox(*map(float, window.split())))
    for number, pins in gates.items():
        net = l2n.probe_net(gate, points[number])
        if net is None:
            continue
        trans = placement(l2n.internal_layout(), l2n.internal_top_cell().cell_index(), net.circuit().cell_index,
                          points[number].to_itype(layout.dbu))
        if trans is None:
            continue
        found = defaultdict(list)
        for layer, box, pin, text in pins:
            if layer not in metals:
                continue
            shapes = l2n.shapes_of_net(net, metals[layer], True, trans)
            if shapes.interacting(db.Region(box.to_itype(layout.dbu))).count() and pin not in found[text]:
                found[text].append(pin)
        for text, names in found.items():
            named.setdefault(number, []).append(f"pin{'s' if len(names) > 1 else ''} {', '.join(names)}, {text}")
    l2n._destroy()
    layout.prune_cell(clip, -1)

with open(nets_path, "w") as handle:
    for number, texts in named.items():
        handle.write(f"{number}\t{'; '.join(texts)}\n")
print(f"antenna_strict: {len(named)} of {len(points)} gates traced to an input pin in {time.time() - start:.0f} s")
