#!/usr/bin/env python3
# Pins of two abstracts compared

import argparse
import re
import sys


def progress(text):
    print(f"lef_pins_equal: {text}", flush=True)


def fail(text):
    print(f"FAIL lef_pins_equal: {text}", flush=True)
    sys.exit(1)


# Read each pin's direction, use and shapes, and the macro's size
def read_pins(path):
    pins = {}
    size = None
    pin = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = " ".join(words[1:4])
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
                layer = None
            elif pin is not None and words[:2] == ["END", pin]:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] in ("RECT", "POLYGON"):
                if layer is None:
                    fail(f"{path}:{number}: shape of pin {pin} before any layer")
                values = [float(value) for value in re.findall(r"-?[0-9.]+", line)]
                pins[pin]["shapes"].append((layer, words[0], tuple(values)))
    if size is None or not pins:
        fail(f"{path}: no SIZE or no PIN found")
    for entry in pins.values():
        entry["shapes"].sort()
    return size, pins


parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("candidate")
arguments = parser.parse_args()

progress(f"reading {arguments.reference} and {arguments.candidate}")
reference_size, reference = read_pins(arguments.reference)
candidate_size, candidate = read_pins(arguments.candidate)

# Compare size, pin names and every pin's attributes and shapes
problems = []
if reference_size != candidate_size:
    problems.append(f"size {candidate_size} against {reference_size}")
for name in sorted(set(reference) - set(candidate)):
    problems.append(f"pin {name} missing")
for name in sorted(set(candidate) - set(reference)):
    problems.append(f"pin {name} added")
for name in sorted(set(reference) & set(candidate)):
    for key in ("direction", "use", "shapes"):
        if reference[name][key] != candidate[name][key]:
            problems.append(f"pin {name} differs in {key}")

if problems:
    fail(f"{len(problems)} difference(s): " + "; ".join(problems[:10]))
shapes = sum(len(entry["shapes"]) for entry in reference.values())
print(f"PASS lef_pins_equal: {len(reference)} pins with {shapes} shapes and the size {reference_size} are equal")
