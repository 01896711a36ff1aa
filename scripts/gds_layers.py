#!/usr/bin/env python3
"""Compare two layouts layer by layer, and name the masks that differ."""

import argparse
import sys
from xml.etree import ElementTree

import klayout.db as db


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="GDS of the base")
    parser.add_argument("--changed", required=True, help="GDS of the changed layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument("--threads", type=int, default=4)
    return parser.parse_args()


def mask_names(path):
    """Name of each GDS layer number, from the drawing entries of the kit's layer properties."""
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        source = (properties.findtext("source") or "").split("/")
        if name.endswith(".drawing") and len(source) == 2 and source[0].isdigit():
            names.setdefault(int(source[0]), name[:-len(".drawing")])
    if not names:
        sys.exit(f"gds layers: no drawing layer named in {path}")
    return names


def main():
    args = parse_args()
    names = mask_names(args.layers)
    layouts = []
    for path in (args.base, args.changed):
        layout = db.Layout()
        layout.read(path)
        top = layout.cell(args.top)
        if top is None:
            sys.exit(f"gds layers: {path} has no cell {args.top}")
        layouts.append((layout, top))
    numbers = sorted({(info.layer, info.datatype) for layout, _ in layouts for info in layout.layer_infos()})
    print(f"gds layers: comparing {len(numbers)} layers of {args.changed} with {args.base}", flush=True)

    # XOR each layer and datatype over the whole hierarchy
    store = db.DeepShapeStore()
    store.threads = args.threads
    changed = {}
    for number, datatype in numbers:
        regions = []
        for layout, top in layouts:
            index = layout.find_layer(number, datatype)
            region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index), store)
            regions.append(region)
        difference = regions[0] ^ regions[1]
        name = names.get(number, f"layer {number}")
        if difference.is_empty():
            continue
        area = difference.area() * layouts[0][0].dbu ** 2
        changed.setdefault(name, []).append((datatype, difference.count(), area))
        print(f"gds layers: {name} {number}/{datatype} differs, {difference.count()} polygons, {area:.2f} um2",
              flush=True)

    # Name the masks: every datatype of a layer number goes to its mask
    held = sorted({names.get(number, f"layer {number}") for number, _ in numbers} - set(changed))
    print(f"gds layers: masks changed ({len(changed)}): {', '.join(sorted(changed)) or 'none'}")
    print(f"gds layers: masks held ({len(held)}): {', '.join(held)}")


if __name__ == "__main__":
    main()
