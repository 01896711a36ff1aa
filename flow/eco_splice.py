#!/usr/bin/env python3
"""Splice an ECO's routed nets into the base layout."""

import argparse
import collections
import re
import sys


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="final DEF of the base, with its fill")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session with the changed nets routed")
    parser.add_argument("--nets", required=True, help="list of the changed nets")
    parser.add_argument("--shapes", required=True, help="new wire shapes: net, layer and box in database units")
    parser.add_argument("--cut", required=True, help="pins taken off held nets, and the shapes cut with them")
    parser.add_argument("--fill-layers", nargs="+", required=True, help="layers whose fill may be cut back")
    parser.add_argument("--keepout", type=float, required=True, help="distance from a new wire to fill, in microns")
    parser.add_argument("--out", required=True, help="patched DEF")
    return parser.parse_args()


def net_name(line):
    return line.split()[1]


def sections(lines, name):
    """Index of the first and last line of a DEF section."""
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    return start, end


def net_entries(lines, start, end):
    """Each net's lines, by name, in order."""
    entries = collections.OrderedDict()
    current = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- "):
            current = net_name(line.strip())
            entries[current] = []
        if current is None:
            raise SystemExit(f"eco splice: line outside a net: {line.strip()}")
        entries[current].append(line)
    return entries


def main():
    args = parse_args()
    changed = [line.strip() for line in open(args.nets) if line.strip()]
    base = open(args.base).read().split("\n")
    routed = open(args.routed).read().split("\n")

    # Take the changed nets from the scratch session
    start, end = sections(routed, "NETS")
    routed_nets = net_entries(routed, start, end)
    missing = [name for name in changed if name not in routed_nets]
    if missing:
        raise SystemExit(f"eco splice: {len(missing)} changed nets not in the routed DEF, such as {missing[0]}")
    for name in changed:
        text = "\n".join(routed_nets[name])
        if "ROUTED" not in text:
            raise SystemExit(f"eco splice: net {name} has no wires in the routed DEF")

    # Replace them in the base, and add the new ones
    start, end = sections(base, "NETS")
    base_nets = net_entries(base, start, end)
    replaced = 0
    for name in changed:
        if name in base_nets:
            replaced += 1
        base_nets[name] = routed_nets[name]
    added = len(changed) - replaced
    cuts = read_cuts(args.cut)
    for name, (pins, shapes) in cuts.items():
        if name not in base_nets:
            raise SystemExit(f"eco splice: net {name} to cut is not in the base")
        base_nets[name] = cut_net(name, base_nets[name], pins, shapes)
    nets = [f"NETS {len(base_nets)} ;"] + [line for entry in base_nets.values() for line in entry]
    print(f"eco splice: {replaced} nets rewired, {added} nets added, {len(base_nets)} nets in all")
    for name, (pins, shapes) in cuts.items():
        print(f"eco splice: {name} cut, {len(pins)} pins and {len(shapes)} wire elements taken off")

    # Cut the fill back from the new wires on their own layer
    keepout = round(args.keepout * units(base))
    bin_size = 20 * units(base)
    boxes = collections.defaultdict(list)
    for line in open(args.shapes):
        fields = line.split()
        if len(fields) != 6:
            raise SystemExit(f"eco splice: unreadable shape line: {line.strip()}")
        box = tuple(int(value) for value in fields[2:])
        for bin_x in range((box[0] - keepout) // bin_size, (box[2] + keepout) // bin_size + 1):
            for bin_y in range((box[1] - keepout) // bin_size, (box[3] + keepout) // bin_size + 1):
                boxes[fields[1], bin_x, bin_y].append(box)
    fill_start, fill_end = sections(base, "FILLS")
    fills = []
    removed = collections.Counter()
    layer = None
    pattern = re.compile(r"^\s*- LAYER (\S+)(.*)$")
    rect = re.compile(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    for line in base[fill_start + 1:fill_end]:
        match = pattern.match(line)
        if match:
            layer = match.group(1)
        found = rect.search(line)
        if found and layer in args.fill_layers:
            x0, y0, x1, y1 = (int(value) for value in found.groups())
            near = set()
            for bin_x in range(x0 // bin_size, x1 // bin_size + 1):
                for bin_y in range(y0 // bin_size, y1 // bin_size + 1):
                    near.update(boxes.get((layer, bin_x, bin_y), ()))
            if any(x0 < bx1 + keepout and bx0 - keepout < x1 and y0 < by1 + keepout and by0 - keepout < y1
                   for bx0, by0, bx1, by1 in near):
                removed[layer] += 1
                continue
        fills.append(line)
    shapes = sum(1 for line in fills if rect.search(line))
    print("eco splice: fill removed near the new wires: "
          + (", ".join(f"{name} {count}" for name, count in sorted(removed.items())) or "none"))

    out = (base[:fill_start] + [f"FILLS {shapes} ;"] + fills + base[fill_end:start] + nets + base[end:])
    with open(args.out, "w") as file:
        file.write("\n".join(out))
    print(f"eco splice: wrote {args.out}")


def read_cuts(path):
    """Pins and shapes to take off each held net, by net."""
    cuts = collections.OrderedDict()
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        pins, shapes = cuts.setdefault(fields[1], ([], []))
        if fields[0] == "pin":
            pins.append((fields[2], fields[3]))
        elif fields[0] == "shape" and fields[2] == "via":
            shapes.append(("via", fields[3], int(fields[4]), int(fields[5])))
        elif fields[0] == "shape" and fields[2] == "box":
            shapes.append(("box", fields[3]) + tuple(int(value) for value in fields[4:8]))
        else:
            raise SystemExit(f"eco splice: unreadable cut line: {line.strip()}")
    return cuts


ELEMENT = re.compile(r"^(\s*)(\+ ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) \)(.*?)( ;)?$")
SEGMENT_END = re.compile(r"^ \( (\*|-?\d+) (\*|-?\d+) \)$")
PATCH = re.compile(r"^ RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$")
VIA = re.compile(r"^ (\S+)$")


def matches(shape, layer, x, y, rest):
    """Tell whether a wire element of the DEF is the given shape."""
    if shape[0] == "via":
        found = VIA.match(rest)
        return bool(found) and (found.group(1), x, y) == shape[1:]
    if layer != shape[1]:
        return False
    x0, y0, x1, y1 = shape[2:]
    found = PATCH.match(rest)
    if found:
        dx0, dy0, dx1, dy1 = (int(value) for value in found.groups())
        return (x + dx0, y + dy0, x + dx1, y + dy1) == (x0, y0, x1, y1)
    found = SEGMENT_END.match(rest)
    if not found:
        return False
    end_x = x if found.group(1) == "*" else int(found.group(1))
    end_y = y if found.group(2) == "*" else int(found.group(2))
    inside = all(x0 <= px <= x1 and y0 <= py <= y1 for px, py in ((x, y), (end_x, end_y)))
    return inside and abs((x0 + x1) - (x + end_x)) <= 1 and abs((y0 + y1) - (y + end_y)) <= 1


def cut_net(name, entry, pins, shapes):
    """The base's lines of a held net, less the pins taken off and the shapes cut."""
    lines = list(entry)
    for inst, pin in pins:
        token = f" ( {inst} {pin} )"
        found = [i for i, line in enumerate(lines) if token in line and not ELEMENT.match(line)]
        if len(found) != 1:
            raise SystemExit(f"eco splice: pin {inst}/{pin} not found once on net {name}")
        lines[found[0]] = lines[found[0]].replace(token, "", 1)
    for shape in shapes:
        found = []
        for i, line in enumerate(lines):
            element = ELEMENT.match(line)
            if element and matches(shape, element.group(3), int(element.group(4)), int(element.group(5)),
                                   element.group(6)):
                found.append(i)
        if len(found) != 1:
            raise SystemExit(f"eco splice: {len(found)} wire elements of net {name} match the cut shape {shape}")
        del lines[found[0]]
    elements = [i for i, line in enumerate(lines) if ELEMENT.match(line)]
    if not elements:
        raise SystemExit(f"eco splice: net {name} has no wire left after the cut")
    first = ELEMENT.match(lines[elements[0]])
    if first.group(2) == "NEW":
        lines[elements[0]] = lines[elements[0]].replace("NEW ", "+ ROUTED ", 1)
    if not lines[-1].endswith(";"):
        lines[-1] += " ;"
    return lines


def units(lines):
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            return int(line.split()[3])
    raise SystemExit("eco splice: no UNITS line")


if __name__ == "__main__":
    sys.exit(main())
