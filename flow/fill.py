# Metal and FEOL fill around the kit's generator

import argparse
import sys

import klayout.db as db

# Layer numbers of the kit: drawing, fill and nofill datatypes
LAYERS = {
    "Activ": 1,
    "GatPoly": 5,
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}
FILL = 22
NOFILL = 23
EDGE_SEAL = (39, 0)
OWN_METAL = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
METAL_STACK = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
FEOL = ["Activ", "GatPoly"]
# Frame for the generator, which fills only the holes of EdgeSeal
FRAME_WIDTH = 5000
# Tiles of the GatPoly nofill marker
# GFil.i allows a GatPoly nofill shape of at most 400 um a side. The gaps
# between tiles are narrower than the GatPoly fill bar (1.4 um), so they
# take no fill.
NOFILL_TILE = 399000
NOFILL_GAP = 1000
HALOS = ("macro_halo", "cell_halo", "pin_halo", "net_space", "net_cover", "clock_space", "clock_cover")


class InputError(Exception):
    """An input that is missing or cannot be read."""


def say(text):
    print(f"fill: {text}", flush=True)


def read_plan(path):
    plan = {"edge": {}, "stages": {}, "row": [], "macro": [], "pin": [], "wire": [], "clock": []}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read the plan {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            kind = words[0]
            if kind == "edge":
                plan["edge"][words[1]] = int(words[2])
            elif kind == "macro_layers":
                plan["macro_layers"] = words[1:]
            elif kind == "stages":
                plan["stages"][words[1]] = words[2:]
            elif kind in HALOS:
                plan[kind] = int(words[1])
            elif kind == "die":
                plan["die"] = db.Box(*map(int, words[1:5]))
            elif kind in ("row", "macro"):
                plan[kind].append(db.Box(*map(int, words[1:5])))
            elif kind in ("pin", "wire", "clock"):
                plan[kind].append((words[1], db.Box(*map(int, words[2:6]))))
            else:
                raise ValueError(kind)
        except (IndexError, ValueError):
            raise InputError(f"{path}:{number}: cannot read '{line}'")
    for key in ("die", "macro_layers") + HALOS:
        if key not in plan:
            raise InputError(f"{path} gives no {key}")
    for layer in list(plan["edge"]) + plan["macro_layers"] + [layer for layer, _ in plan["pin"] + plan["wire"] + plan["clock"]]:
        if layer not in LAYERS:
            raise InputError(f"{path} names the layer {layer}, which the fill does not know")
    if not plan["row"] or not plan["macro"]:
        raise InputError(f"{path} gives no rows or no macros")
    return plan


def top_cell(layout, name, path):
    cell = layout.cell(name)
    if cell is None:
        raise InputError(f"{path} has no cell {name}")
    return cell


def neighbours(layer, include=False):
    """Metal layers directly below and above, and the layer itself if asked."""
    index = METAL_STACK.index(layer)
    found = METAL_STACK[max(index - 1, 0):index + 2]
    return found if include else [name for name in found if name != layer]


KEEPOUT_CAUSES = ("macros", "outline", "pins", "clock nets", "critical nets")


def metal_keepouts(plan):
    """Keep-outs of Metal1 to TopMetal1 by cause, each merged on its own."""
    die = plan["die"]
    parts = {layer: {cause: db.Region() for cause in KEEPOUT_CAUSES} for layer in METAL_STACK}

    # Keep the fill spacing from the outline
    for layer, width in plan["edge"].items():
        if layer in parts:
            parts[layer]["outline"] += db.Region(die) - db.Region(die.enlarged(-width, -width))

    # Keep metal fill out of the macros' own layers
    macros = db.Region()
    for box in plan["macro"]:
        macros.insert(box)
    macros = macros.sized(plan["macro_halo"])
    for layer in plan["macro_layers"]:
        parts[layer]["macros"] += macros

    # Keep the pins open for the chip's wires and vias
    for layer, box in plan["pin"]:
        for neighbour in neighbours(layer, include=True):
            parts[neighbour]["pins"].insert(box.enlarged(plan["pin_halo"], plan["pin_halo"]))

    # Keep fill farther from the timing-critical and clock wires
    for kind, cause, space, cover in (("wire", "critical nets", "net_space", "net_cover"),
                                      ("clock", "clock nets", "clock_space", "clock_cover")):
        for layer, box in plan[kind]:
            if layer not in METAL_STACK:
                continue
            parts[layer][cause].insert(box.enlarged(plan[space], plan[space]))
            if plan[cover] > 0:
                for neighbour in neighbours(layer):
                    parts[neighbour][cause].insert(box.enlarged(plan[cover], plan[cover]))
    return {layer: {cause: region.merged() for cause, region in causes.items()} for layer, causes in parts.items()}


def nofill_regions(plan):
    """Keep-out of each layer: what the generator must leave empty."""
    die = plan["die"]
    regions = {layer: db.Region() for layer in LAYERS}
    for layer, causes in metal_keepouts(plan).items():
        for region in causes.values():
            regions[layer] += region

    # Keep the fill spacing from the outline of Activ and GatPoly
    for layer, width in plan["edge"].items():
        if layer not in METAL_STACK:
            regions[layer] += db.Region(die) - db.Region(die.enlarged(-width, -width))

    # Leave the chip's layer empty
    regions["TopMetal2"] += db.Region(die)

    # Keep FEOL fill off the rows and the macros
    cells = db.Region()
    for box in plan["row"] + plan["macro"]:
        cells.insert(box)
    cells = cells.merged().sized(plan["cell_halo"])
    for layer in FEOL:
        regions[layer] += cells
    return {layer: region.merged() for layer, region in regions.items()}


def prepare(args):
    plan = read_plan(args.plan)
    layout = db.Layout()
    layout.read(args.gds)
    top = top_cell(layout, args.top, args.gds)
    die = plan["die"]

    # Frame the outline for the generator
    frame = db.Region(die.enlarged(FRAME_WIDTH, FRAME_WIDTH)) - db.Region(die)
    top.shapes(layout.layer(*EDGE_SEAL)).insert(frame)

    # Draw each layer's keep-out on its nofill datatype
    for layer, region in nofill_regions(plan).items():
        top.shapes(layout.layer(LAYERS[layer], NOFILL)).insert(region)
        share = 100.0 * region.area() / die.area()
        say(f"{layer} kept free of fill over {share:.1f}% of the outline")
    say(f"{len(plan['clock'])} wire shapes of clock nets and {len(plan['wire'])} of critical nets kept apart, "
        f"{len(plan['pin'])} pin shapes kept open")
    layout.write(args.out)
    say(f"wrote the generator's input {args.out}")


def read_rects(path):
    """Fill rectangles by layer, one 'LAYER X1 Y1 X2 Y2' a line."""
    rects = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 5 or words[0] not in LAYERS:
            raise InputError(f"{path}:{number}: cannot read '{line}'")
        try:
            rects.setdefault(words[0], []).append(db.Box(*map(int, words[1:])))
        except ValueError:
            raise InputError(f"{path}:{number}: cannot read '{line}'")
    return rects


def collect(args):
    plan = read_plan(args.plan)
    die = plan["die"]
    keepouts = nofill_regions(plan)
    layout = db.Layout()
    layout.read(args.filled)
    top = top_cell(layout, args.top, args.filled)

    feol = db.Layout()
    feol.dbu = layout.dbu
    feol_top = feol.create_cell(args.top)
    rects = open(args.rects, "w")
    total = 0
    own = read_rects(args.metal)
    for layer, number in LAYERS.items():
        index = layout.find_layer(number, FILL)
        boxes = []
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                shape = shapes.shape()
                if not shape.is_box():
                    raise InputError(f"a {layer} fill shape is not a rectangle: {shape}")
                boxes.append(shape.box.transformed(shapes.trans()))
                shapes.next()

        # Take Metal1 to TopMetal1 from the own metal fill
        if layer in OWN_METAL:
            if boxes:
                raise InputError(f"the generator drew {len(boxes)} {layer} fill shapes, where none were asked for")
            boxes = own.get(layer, [])
            if not boxes:
                raise InputError(f"{args.metal} holds no {layer} fill")

        # Check each shape against the outline and the keep-outs
        region = db.Region()
        for box in boxes:
            region.insert(box)
        outside = region - db.Region(die)
        if not outside.is_empty():
            raise InputError(f"{layer} fill lies outside the outline, first at {outside[0].bbox()}")
        overlap = region & keepouts[layer]
        if not overlap.is_empty():
            raise InputError(f"{layer} fill lies in its keep-out, first at {overlap[0].bbox()}")
        if layer == "TopMetal2" and boxes:
            raise InputError(f"{len(boxes)} TopMetal2 fill shapes, a layer that the block leaves empty")

        # Write metal fill for the database and FEOL fill for the GDS alone
        if layer in FEOL:
            target = feol_top.shapes(feol.layer(number, FILL))
            for box in boxes:
                target.insert(box)
        else:
            for box in boxes:
                rects.write(f"{layer} {box.left} {box.bottom} {box.right} {box.top}\n")
        # Mark the outline as filled, so that the chip's generator leaves it alone
        if layer == "GatPoly":
            marks = feol_top.shapes(feol.layer(number, NOFILL))
            for left in range(die.left, die.right, NOFILL_TILE + NOFILL_GAP):
                for bottom in range(die.bottom, die.top, NOFILL_TILE + NOFILL_GAP):
                    marks.insert(db.Box(left, bottom, min(left + NOFILL_TILE, die.right),
                                        min(bottom + NOFILL_TILE, die.top)))
        elif layer != "TopMetal2":
            feol_top.shapes(feol.layer(number, NOFILL)).insert(die)
        total += len(boxes)
        if layer != "TopMetal2":
            share = 100.0 * region.merged().area() / die.area()
            say(f"{layer} {len(boxes)} fill shapes, {share:.2f}% of the outline")
    rects.close()
    feol.write(args.feol)
    if total == 0:
        raise InputError(f"{args.filled} holds no fill")
    say(f"{total} fill shapes, metal in {args.rects}, Activ and GatPoly with the nofill markers in {args.feol}")


def main():
    parser = argparse.ArgumentParser(description="Steer the kit's fill generator and collect its fill.")
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_parser = commands.add_parser("prepare", help="write the generator's input with the keep-outs")
    prepare_parser.add_argument("--gds", required=True, help="the routed layout without fill")
    prepare_parser.add_argument("--plan", required=True)
    prepare_parser.add_argument("--top", required=True)
    prepare_parser.add_argument("--out", required=True)
    collect_parser = commands.add_parser("collect", help="check and split the generator's fill")
    collect_parser.add_argument("--filled", required=True, help="the generator's output")
    collect_parser.add_argument("--plan", required=True)
    collect_parser.add_argument("--top", required=True)
    collect_parser.add_argument("--metal", required=True, help="the own fill of Metal1 to Metal5, one rectangle a line")
    collect_parser.add_argument("--rects", required=True, help="metal fill, one rectangle a line")
    collect_parser.add_argument("--feol", required=True, help="Activ and GatPoly fill and the nofill markers, as GDS")
    args = parser.parse_args()
    try:
        if args.command == "prepare":
            prepare(args)
        else:
            collect(args)
    except (InputError, OSError, RuntimeError) as error:
        sys.exit(f"fill: {error}")


if __name__ == "__main__":
    main()
