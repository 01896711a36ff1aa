#!/usr/bin/env python3
"""Check a block abstract against its final layout, its outline and a reference's pin edges and order."""

import argparse
import re
import sys


def read_lef(path):
    text = open(path).read()
    size = re.findall(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if len(size) != 1:
        raise SystemExit(f"abstract: FAIL, {path} gives {len(size)} sizes, one expected")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        body = match.group(2)
        direction = re.search(r"^\s*DIRECTION (\S+) ;", body, re.M)
        use = re.search(r"^\s*USE (\S+) ;", body, re.M)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) < 5:
                    raise SystemExit(f"abstract: FAIL, unread shape of pin {match.group(1)} in {path}: {line.strip()}")
                shapes.append((layer, *(round(float(value), 3) for value in words[1:5])))
        if direction is None or use is None or not shapes:
            raise SystemExit(f"abstract: FAIL, pin {match.group(1)} in {path} lacks a direction, use or shape")
        pins[match.group(1)] = (direction.group(1), use.group(1), sorted(shapes))
    if not pins:
        raise SystemExit(f"abstract: FAIL, no pin read from {path}")
    return tuple(float(value) for value in size[0]), pins


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise SystemExit(f"abstract: FAIL, {path} lacks its units, die area or pins")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    pins = {}
    for entry in section.group(1).split(";"):
        if not entry.strip():
            continue
        head = re.match(r"\s*- (\S+) \+ NET \S+ .*?\+ DIRECTION (\S+) \+ USE (\S+)", entry, re.S)
        if not head:
            raise SystemExit(f"abstract: FAIL, unread pin entry in {path}: {entry.strip()[:80]}")
        name, direction, use = head.groups()
        if use in ("POWER", "GROUND"):
            continue
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not place or not layers:
            raise SystemExit(f"abstract: FAIL, pin {name} in {path} lacks a place or a shape")
        if place.group(3) != "N":
            raise SystemExit(f"abstract: FAIL, pin {name} in {path} is placed {place.group(3)}, only N is read")
        px, py = int(place.group(1)), int(place.group(2))
        shapes = [(layer, *(round(value / scale, 3) for value in (px + int(ax), py + int(ay), px + int(bx), py + int(by))))
                  for layer, ax, ay, bx, by in layers]
        pins[name] = (direction, use, sorted(shapes))
    return (x1 - x0, y1 - y0), pins


def edge_of(shapes, width, height):
    _, left, bottom, right, top = shapes[0]
    if left <= 0.001:
        return "west", bottom
    if right >= width - 0.001:
        return "east", bottom
    if bottom <= 0.001:
        return "south", left
    if top >= height - 0.001:
        return "north", left
    return "inside", left


def edges(pins, width, height):
    found = {}
    for name, (_, use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        edge, position = edge_of(shapes, width, height)
        found.setdefault(edge, []).append((position, name))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in found.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract to check")
    parser.add_argument("--def", dest="layout", required=True, help="final layout the abstract was written from")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="outline in um that the settings freeze")
    parser.add_argument("--reference", required=True, help="abstract whose pin edges and order are kept")
    args = parser.parse_args()

    faults = []

    # Outline
    size, lef_pins = read_lef(args.lef)
    die, def_pins = read_def(args.layout)
    print(f"abstract: outline {size[0]:.2f} by {size[1]:.2f} um, layout {die[0]:.2f} by {die[1]:.2f} um, "
          f"settings {args.die[0]:.2f} by {args.die[1]:.2f} um")
    for label, figure in (("layout", die), ("settings", tuple(args.die))):
        if abs(size[0] - figure[0]) > 0.001 or abs(size[1] - figure[1]) > 0.001:
            faults.append(f"outline {size[0]:.2f} by {size[1]:.2f} um differs from the {label}'s")

    # Signal pins against the layout
    signal = {name: pin for name, pin in lef_pins.items() if pin[1] not in ("POWER", "GROUND")}
    print(f"abstract: {len(signal)} signal pins in the abstract, {len(def_pins)} in the layout")
    for name in sorted(set(def_pins) - set(signal)):
        faults.append(f"pin {name} of the layout missing")
    for name in sorted(set(signal) - set(def_pins)):
        faults.append(f"pin {name} not in the layout")
    for name in sorted(set(signal) & set(def_pins)):
        if signal[name] != def_pins[name]:
            faults.append(f"pin {name} differs from the layout in direction, use, layer or shape")

    # Supply pins
    for supply in ("VDD", "VSS"):
        if supply not in lef_pins:
            faults.append(f"supply pin {supply} missing")
        else:
            print(f"abstract: {supply} has {len(lef_pins[supply][2])} shapes on "
                  f"{', '.join(sorted({shape[0] for shape in lef_pins[supply][2]}))}")

    # Edges and order against the reference
    reference_size, reference_pins = read_lef(args.reference)
    mine = edges(lef_pins, *size)
    theirs = edges(reference_pins, *reference_size)
    for edge in sorted(set(mine) | set(theirs)):
        have, want = mine.get(edge, []), theirs.get(edge, [])
        print(f"abstract: {edge} edge {len(have)} pins, {len(want)} in the reference")
        if have != want:
            faults.append(f"{edge} edge holds other pins or another order than the reference")
    layers = {name: sorted({shape[0] for shape in pin[2]}) for name, pin in lef_pins.items()}
    for name, pin in reference_pins.items():
        if name in layers and layers[name] != sorted({shape[0] for shape in pin[2]}):
            faults.append(f"pin {name} on {layers[name]}, the reference's on another layer")

    for fault in faults[:20]:
        print(f"abstract: FAIL {fault}")
    if faults:
        print(f"abstract: FAIL, {len(faults)} differences")
        sys.exit(1)
    print("abstract: PASS, outline, pins, edges and order as required")


if __name__ == "__main__":
    main()
