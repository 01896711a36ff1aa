#!/usr/bin/env python3
"""No shape of the block on TopMetal2."""

import argparse
import os
import pathlib
import re

from checklib import Check, CheckError, need_file

LAYER_NAME = "TopMetal2"


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="final GDS of the block")
    parser.add_argument("--top", default="", help="top cell; the GDS's only top cell by default")
    return parser.parse_args()


def kit_layers(check):
    """Layer and datatype names from the kit's layer map and layer properties."""
    tech = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech"
    layer_map = need_file(tech / "sg13g2.map", "layer map")
    properties = need_file(tech / "sg13g2.lyp", "layer properties")
    names = {}
    numbers = {}
    for found in re.finditer(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)", properties.read_text()):
        name, layer, datatype = found.group(1), int(found.group(2)), int(found.group(3))
        names.setdefault((layer, datatype), name)
        numbers.setdefault(name.split(".")[0], set()).add(layer)
    for line in layer_map.read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and not line.startswith("#") and fields[2].isdigit() and fields[3].isdigit():
            names.setdefault((int(fields[2]), int(fields[3])), f"{fields[0]} {fields[1].lower()}")
            numbers.setdefault(fields[0], set()).add(int(fields[2]))
    forbidden = numbers.get(LAYER_NAME, set())
    if len(forbidden) != 1:
        raise CheckError(f"the kit's layer files give {LAYER_NAME} the layer numbers {sorted(forbidden)}, one expected")
    layer = forbidden.pop()
    check.say(f"{LAYER_NAME} is GDS layer {layer} in {layer_map.name} and {properties.name}, every datatype")
    return layer, names


def body(check):
    import klayout.db as kdb

    args = parse_args()
    gds = need_file(args.gds, "GDS")
    forbidden, names = kit_layers(check)
    layout = kdb.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if args.top:
        tops = [cell for cell in tops if cell.name == args.top]
    if len(tops) != 1:
        raise CheckError(f"{len(tops)} top cells in {gds} ({', '.join(cell.name for cell in layout.top_cells())})")
    top = tops[0]
    check.say(f"{gds}: top cell {top.name}, {layout.cells()} cells, {top.dbbox().width():.2f} x {top.dbbox().height():.2f} um")

    # List the layers that hold shapes, and count those on TopMetal2
    for index in sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype)):
        info = layout.get_info(index)
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        name = names.get((info.layer, info.datatype), "not in the kit's layer files")
        check.say(f"layer {info.layer}/{info.datatype} ({name}) holds shapes")
        if info.layer != forbidden:
            continue
        shapes = top.begin_shapes_rec(index)
        count = 0
        while not shapes.at_end():
            if count < 5:
                place = shapes.shape().dbbox().transformed(shapes.dtrans())
                check.say(f"  {info.layer}/{info.datatype} in cell {shapes.cell().name} at {place}")
            count += 1
            shapes.next()
        check.fail(f"{count} shapes on {LAYER_NAME} ({info.layer}/{info.datatype}), within {box}")


if __name__ == "__main__":
    Check("check-topmetal2").run(body)
