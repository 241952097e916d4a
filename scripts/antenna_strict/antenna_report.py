#!/usr/bin/env python3
# Strict antenna report
#
# antenna_report.py REPORT TOP --points FILE     gate centres for the net look-up
# antenna_report.py REPORT TOP [--places FILE --nets FILE]  each violation and the verdict

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_TAGS = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
VIA_TAGS = ["v1", "v2", "v3", "v4", "tv1", "tv2"]
METAL_SUMS = ["m1_ratio"] + [f"sum_m1_{tag}" for tag in METAL_TAGS[1:]]
VIA_SUMS = ["sum_v1"] + [f"sum_v1_{tag}" for tag in VIA_TAGS[1:]]

# Rules of the deck, with the cumulative ratio that each layer's check reads
RULES = {"Ant.a": None, "Ant.c": None, "Ant.g": None, "Ant.h": None, "Ant.i": None}
for family in ("Ant.b", "Ant.e"):
    RULES.update({f"{family}_{layer}": (family, layer, total) for layer, total in zip(METALS, METAL_SUMS)})
for family in ("Ant.d", "Ant.f"):
    RULES.update({f"{family}_{layer}": (family, layer, total) for layer, total in zip(VIAS, VIA_SUMS)})

# Only the metal ratio without a diode has an accepted margin
ACCEPTED = {"Ant.b": 220.0}


class Unread(Exception):
    pass


def number(text):
    try:
        return float(text)
    except ValueError:
        raise Unread(f"'{text}' is not a number")


# Read a placement such as 'r90 *1 10.5,-3' into a function on points
def placement(text):
    match = re.fullmatch(r"([rm])(\d+) \*([0-9.eE+-]+) ([0-9.eE+-]+),([0-9.eE+-]+)", text.strip())
    if not match:
        raise Unread(f"placement '{text}'")
    kind, angle, scale, dx, dy = match.group(1), int(match.group(2)), *map(number, match.groups()[2:])
    if kind == "r" and angle in (0, 90, 180, 270):
        turn = {0: (1, 0, 0, 1), 90: (0, -1, 1, 0), 180: (-1, 0, 0, -1), 270: (0, 1, -1, 0)}[angle]
    elif kind == "m" and angle in (0, 45, 90, 135):
        turn = {0: (1, 0, 0, -1), 45: (0, 1, 1, 0), 90: (-1, 0, 0, 1), 135: (0, -1, -1, 0)}[angle]
    else:
        raise Unread(f"placement '{text}'")
    a, b, c, d = turn
    return lambda x, y: (scale * (a * x + b * y) + dx, scale * (c * x + d * y) + dy)


def read_report(path, top):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unread(f"{path} cannot be read: {error}")
    if root.findtext("top-cell", "").strip() != top:
        raise Unread(f"{path} is for cell '{root.findtext('top-cell', '').strip()}', not {top}")

    categories = {element.findtext("name", "").strip(): element.findtext("description", "").strip()
                  for element in root.iter("category")}
    missing = sorted(set(RULES) - set(categories))
    if missing:
        raise Unread(f"{path} lacks the rules {', '.join(missing)}: the deck did not finish")
    limits = {}
    for name, text in categories.items():
        found = re.search(r"[=:] *([0-9]+(?:\.[0-9]+)?)\.?$", text)
        limits[name] = float(found.group(1)) if found else None

    # Cells and one placement of each in its parent
    parents = {}
    for cell in root.find("cells") if root.find("cells") is not None else []:
        name = cell.findtext("name", "").strip()
        reference = cell.find("references/ref")
        if reference is not None:
            parents[name] = (reference.findtext("parent", "").strip(),
                             placement(reference.findtext("trans", "")))

    items = []
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip().strip("'")
        cell = item.findtext("cell", "").strip()
        if rule not in RULES:
            raise Unread(f"an item of unknown rule '{rule}'")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            tagged = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            shape = re.fullmatch(r"(polygon|box): \((.*)\)", text)
            if tagged:
                values[tagged.group(1)] = number(tagged.group(2))
            elif shape:
                points = [tuple(map(number, pair.split(","))) for pair in re.split(r"[;]", shape.group(2))]
                polygon = points
            else:
                raise Unread(f"value '{text[:80]}' of a {rule} item")
        if polygon is None:
            raise Unread(f"a {rule} item in {cell} without a shape")
        items.append({"rule": rule, "cell": cell, "polygon": polygon, "values": values})
    return items, limits, parents


# Place a point of a cell into the top cell by the first placement of each parent
def to_top(cell, x, y, parents, top):
    seen = set()
    while cell != top:
        if cell not in parents or cell in seen:
            raise Unread(f"cell {cell} has no placement in {top}")
        seen.add(cell)
        cell, place = parents[cell]
        x, y = place(x, y)
    return x, y


# Join each gate's items over the layers of one rule family
def gates(items, limits, parents, top):
    joined = {}
    for item in items:
        rule = RULES[item["rule"]]
        family, layer, total = rule if rule else (item["rule"], None, None)
        key = (family, item["cell"], tuple(item["polygon"]))
        entry = joined.setdefault(key, {
            "family": family, "cell": item["cell"], "layers": [], "ratio": None, "unread": None,
            "limit": limits.get(item["rule"]), "values": item["values"], "polygon": item["polygon"]})
        if layer is None:
            continue
        entry["layers"].append(layer)
        if total not in item["values"]:
            entry["unread"] = f"{item['rule']} has no {total}"
            continue
        ratio = item["values"][total]
        if entry["ratio"] is None or ratio >= entry["ratio"]:
            entry["ratio"], entry["values"] = ratio, item["values"]
    for entry in joined.values():
        xs = [x for x, _ in entry["polygon"]]
        ys = [y for _, y in entry["polygon"]]
        entry["local"] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        entry["centre"] = to_top(entry["cell"], *entry["local"], parents, top)
    return sorted(joined.values(), key=lambda entry: (-(entry["ratio"] or 1e30), entry["centre"]))


# Name the layers that add to a gate's ratio
def shares(entry):
    if entry["family"] in ("Ant.b", "Ant.e"):
        names, tags = METALS, METAL_TAGS
    elif entry["family"] in ("Ant.d", "Ant.f"):
        names, tags = VIAS, VIA_TAGS
    else:
        return ""
    parts = [f"{name} {entry['values'][tag + '_ratio']:.1f}" for name, tag in zip(names, tags)
             if entry["values"].get(tag + "_ratio", 0.0) > 0.0]
    return f" ({', '.join(parts)})" if parts else ""


def judge(entry):
    accepted = ACCEPTED.get(entry["family"])
    if entry["unread"] or (entry["layers"] and entry["ratio"] is None):
        return "FAIL", "ratio unread: " + (entry["unread"] or "no ratio")
    if entry["ratio"] is None:
        return "FAIL", "the deck gives no ratio for this rule"
    if accepted is None:
        return "FAIL", f"no margin is accepted on {entry['family']}"
    if entry["ratio"] > accepted:
        return "FAIL", f"above {accepted:g}"
    return "stands", f"within {accepted:g}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("top")
    parser.add_argument("--points")
    parser.add_argument("--places")
    parser.add_argument("--nets")
    arguments = parser.parse_args()

    try:
        items, limits, parents = read_report(arguments.report, arguments.top)
        found = gates(items, limits, parents, arguments.top)
    except Unread as error:
        print(f"FAIL antenna_strict: {error}")
        return 1

    if arguments.points:
        with open(arguments.points, "w") as handle:
            for index, entry in enumerate(found):
                handle.write(f"{index}\t{entry['centre'][0]:.3f}\t{entry['centre'][1]:.3f}\n")
        print(f"antenna_strict: {len(items)} items, {len(found)} gates written to {arguments.points}")
        return 0

    # Read the blocks and nets traced for each gate
    places, nets = {}, {}
    for path, table in ((arguments.places, places), (arguments.nets, nets)):
        if path:
            with open(path) as handle:
                for line in handle:
                    index, _, text = line.rstrip("\n").partition("\t")
                    table[index] = text

    # Print each gate once, with the layers where it breaks the rule
    failed = 0
    standing = 0
    print(f"antenna_strict: {len(items)} items in {arguments.report}, {len(found)} gates")
    for index, entry in enumerate(found):
        verdict, reason = judge(entry)
        failed += verdict == "FAIL"
        standing += verdict == "stands"
        layers = sorted(entry["layers"], key=(METALS + VIAS).index)
        rule = entry["family"] + (f" from {layers[0]}" if layers else "")
        ratio = f"ratio {entry['ratio']:.1f}" if entry["ratio"] is not None else "no ratio"
        limit = f" of {entry['limit']:g}" if entry["limit"] is not None else ""
        where = f"({entry['centre'][0]:.3f}, {entry['centre'][1]:.3f})"
        if entry["cell"] != arguments.top:
            where += f", in cell {entry['cell']} at ({entry['local'][0]:.3f}, {entry['local'][1]:.3f}) and each copy"
        where += f", {places[str(index)]}" if str(index) in places else ""
        net = f", {nets.get(str(index), 'no input pin traced')}" if arguments.nets else ""
        print(f"{'FAIL' if verdict == 'FAIL' else 'stands'}: {rule}, {ratio}{limit}{shares(entry)}, "
              f"gate at {where}{net}: {reason}")

    worst = max((entry["ratio"] for entry in found if entry["ratio"] is not None), default=None)
    figures = f"{failed} failing and {standing} standing of {len(found)} gates over a limit"
    figures += f", worst ratio {worst:.1f}" if worst is not None else ""
    if failed:
        print(f"FAIL antenna_strict: {figures}")
        return 1
    if found:
        print(f"PASS antenna_strict: {figures}")
    else:
        print("PASS antenna_strict: no gate over any limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
