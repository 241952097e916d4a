#!/usr/bin/env python3
# Fill between routes, by the fill rules

import argparse
import collections
import sys

WIRE = 200
LENGTH = 60000
PITCH = 480

# Gaps between Metal2 wires and the width of the shape that each must take, in dbu
# A gap in a bus has single wires with free area beyond them; a walled gap has
# five wires at the routing pitch on each side.
CASES = [("bus", 1840, 1000), ("bus", 2160, 1000), ("bus", 2500, 1500), ("walled", 1840, 1000),
         ("walled", 2500, 1500), ("walled", 3000, 2000), ("walled", 4000, 3000)]
BUS_GAPS = 4
LEAST_SHAPES = 8


def plan():
    wires = []
    gaps = []
    x = 10000
    for kind, gap, width in CASES:
        if kind == "bus":
            for index in range(BUS_GAPS + 1):
                wires.append(x)
                if index < BUS_GAPS:
                    gaps.append((f"bus_{gap / 1000:.2f}_{index}", x + WIRE // 2, x + WIRE // 2 + gap, width))
                x += WIRE + gap
        else:
            wires += [x + index * PITCH for index in range(5)]
            left = x + 4 * PITCH
            right = left + WIRE + gap
            gaps.append((f"walled_{gap / 1000:.2f}", left + WIRE // 2, right - WIRE // 2, width))
            wires += [right + index * PITCH for index in range(5)]
            x = right + 4 * PITCH
        x += 10000
    return wires, gaps, x


def write(def_path):
    wires, gaps, width = plan()
    with open(def_path, "w") as handle:
        handle.write('VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN fill_gaps ;\n')
        handle.write(f"UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( {width} {LENGTH} ) ;\n")
        handle.write(f"NETS {len(wires)} ;\n")
        for index, x in enumerate(wires):
            handle.write(f"- wire{index} + ROUTED Metal2 ( {x} 0 ) ( * {LENGTH} ) ;\n")
        handle.write("END NETS\nEND DESIGN\n")
    print(f"fill_gaps: {len(wires)} wires and {len(gaps)} gaps written to {def_path}")


def check(fill_path):
    _, gaps, _ = plan()
    fills = []
    for line in open(fill_path):
        layer, *box = line.split()
        if layer == "Metal2":
            fills.append(tuple(int(value) for value in box))
    print(f"fill_gaps: {len(fills)} Metal2 fill shapes read from {fill_path}")
    failures = 0
    for name, low, high, width in gaps:
        inside = [box for box in fills if box[0] >= low and box[2] <= high]
        widths = collections.Counter((box[2] - box[0]) / 1000 for box in inside)
        fitting = sum(count for shape, count in widths.items() if shape * 1000 >= width)
        shapes = ", ".join(f"{count} of {shape:g} um" for shape, count in sorted(widths.items())) or "none"
        verdict = "ok" if fitting >= LEAST_SHAPES else "problem"
        if fitting < LEAST_SHAPES:
            failures += 1
        print(f"{verdict}: {name}: gap {(high - low) / 1000:.2f} um, shapes {shapes}, "
              f"{fitting} of {width / 1000:g} um or wider against {LEAST_SHAPES}")
    if failures:
        print(f"FAIL fill_gaps: {failures} of {len(gaps)} gaps without their shape")
        return 1
    print(f"PASS fill_gaps: every one of {len(gaps)} gaps takes its shape")
    return 0


parser = argparse.ArgumentParser(prog="fill_gaps.py", description="Fill between Metal2 routes by the fill rules")
parser.add_argument("step", choices=["write", "check"])
parser.add_argument("path")
arguments = parser.parse_args()
if arguments.step == "write":
    write(arguments.path)
else:
    sys.exit(check(arguments.path))
