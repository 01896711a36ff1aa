# Metal fill of the routed layout, Metal1 to TopMetal1
#
# The fill is drawn with KLayout's fill functions, in squares whose width and
# spacing come from the kit's rule deck and rule values, read in place. Each
# layer is filled in stages, from large squares to small ones: a stage fills
# what the stages before it left, so that narrow gaps between wires take small
# squares and open areas large ones. The largest square and its spacing bound
# the density of an open area, and with it each window's maximum.

import argparse
import json
import multiprocessing
import pathlib
import re
import sys

import klayout.db as db

import fill

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
# Layers of the kit beside the metals: TRANS and NoMetFiller keep fill away
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
PIN = 2
SLIT = 24


class RuleError(Exception):
    """A rule value that cannot be found in the kit."""


def say(text):
    print(f"fill: {text}", flush=True)


def read_rules(kit):
    """Fill width and spacing rules of Metal1 to TopMetal1, from the kit's deck and rule values.

    The deck's filler checks give the minimum width (MnFil.a1, TM1Fil.a), the
    spacing between fill shapes (MnFil.b, TM1Fil.b) and to TRANS (MnFil.d,
    TM1Fil.d) in their messages; the rule values give the maximum width
    (MFil_a2, TM1Fil_a1) and the spacing to the layer's own metal (MFil_c,
    TM1Fil_c), which the deck reads from there.
    """
    decks = pathlib.Path(kit) / "libs.tech/klayout/tech/drc/rule_decks"
    deck = decks / "sg13g2_maximal.drc"
    values = decks / "sg13g2_tech_default.json"
    try:
        deck_text = deck.read_text()
        rule_values = json.loads(values.read_text())["drc_rules"]
    except (OSError, ValueError, KeyError) as error:
        raise RuleError(f"cannot read the kit's rules: {error}")
    names = {layer: (f"M{number}Fil", {"a1": "a1", "b": "b", "d": "d"}, {"a2": "MFil_a2", "c": "MFil_c"})
             for number, layer in enumerate(METALS[:5], 1)}
    names["TopMetal1"] = ("TM1Fil", {"a1": "a", "b": "b", "d": "d"}, {"a2": "TM1Fil_a1", "c": "TM1Fil_c"})
    rules = {}
    for layer in METALS:
        prefix, deck_rules, value_rules = names[layer]
        found = {}
        for rule, name in deck_rules.items():
            match = re.search(rf'output\("{prefix}\.{name}", "[^"]*= *([0-9.]+)"\)', deck_text)
            if not match:
                raise RuleError(f"{deck} has no rule {prefix}.{name}")
            found[rule] = float(match.group(1))
        for rule, key in value_rules.items():
            if key not in rule_values:
                raise RuleError(f"{values} has no rule value {key}")
            found[rule] = float(rule_values[key])
        rules[layer] = found
    return rules


def parse_stages(text, rule, layer):
    """Stages 'WIDTH/SPACE' or 'WIDTHxHEIGHT/SPACE' in um, checked against the layer's rules."""
    stages = []
    for item in text.split():
        try:
            size, space = item.split("/")
            width, _, height = size.partition("x")
            width, height, space = float(width), float(height or width), float(space)
        except ValueError:
            raise RuleError(f"cannot read the fill stage '{item}' of {layer}")
        if min(width, height) < rule["a1"] or max(width, height) > rule["a2"]:
            raise RuleError(f"{layer} fill of {width} x {height} um lies outside the kit's widths "
                            f"{rule['a1']} to {rule['a2']} um")
        if space < rule["b"]:
            raise RuleError(f"{layer} fill spacing of {space} um is below the kit's {rule['b']} um")
        stages.append((width, height, space))
    if not stages:
        raise RuleError(f"no fill stage for {layer}")
    return stages


# Shared with the worker processes, which are forked after these are set
SHARED = {}


def fill_tile(job):
    """Fill one layer inside one tile; return the squares in database units."""
    layer, tile = job
    layout = SHARED["layout"]
    top = SHARED["top"]
    rule = SHARED["rules"][layer]
    dbu = layout.dbu
    space_to_metal = round(rule["c"] / dbu)
    space_to_trans = round(rule["d"] / dbu)
    reach = tile.enlarged(space_to_trans + 1000, space_to_trans + 1000)

    # Everything of the layer near the tile, sized by the fill's spacing to it
    number = fill.LAYERS[layer]
    taken = db.Region()
    for datatype in (0, PIN, SLIT):
        index = layout.find_layer(number, datatype)
        if index is not None:
            taken += db.Region(top.begin_shapes_rec_touching(index, reach))
    blocked = taken.merged().sized(space_to_metal)
    for kind, size in ((TRANS, space_to_trans), (NO_METAL_FILL, 0)):
        index = layout.find_layer(*kind)
        if index is not None:
            blocked += db.Region(top.begin_shapes_rec_touching(index, reach)).sized(size)
    blocked += SHARED["keepouts"][layer] & db.Region(reach)
    # Keep half the layer's widest fill spacing from the tile's edges, so that squares of neighbouring tiles stay apart
    margin = SHARED["tile_margin"][layer]
    free = (db.Region(tile.enlarged(-margin, -margin)) & SHARED["inside"]) - blocked

    # Fill from the largest square down
    squares = []
    scratch = db.Layout()
    scratch.dbu = dbu
    holder = scratch.create_cell("TILE")
    for width, height, space in SHARED["stages"][layer]:
        if free.is_empty():
            break
        size_x = round(width / dbu)
        size_y = round(height / dbu)
        gap = round(space / dbu)
        pattern = scratch.create_cell(f"FILL_{size_x}_{size_y}")
        box = db.Box(0, 0, size_x, size_y)
        pattern.shapes(scratch.layer(number, fill.FILL)).insert(box)
        # Fill on a fixed grid, then again on grids shifted by half a step
        # KLayout's per-polygon origin fills a polygon in several passes that
        # keep no spacing between them, so each pass here has its own origin,
        # and the next pass fills only what lies beyond the spacing.
        step_x = size_x + gap
        step_y = size_y + gap
        for shift_x, shift_y in ((0, 0), (step_x // 2, 0), (0, step_y // 2), (step_x // 2, step_y // 2)):
            if free.is_empty():
                break
            # The fill returns the rest of the polygons that took fill apart from those that took none
            left = db.Region()
            unfilled = db.Region()
            origin = db.Point(tile.left + shift_x, tile.bottom + shift_y)
            holder.fill_region(free, pattern.cell_index(), box, db.Vector(step_x, 0), db.Vector(0, step_y),
                               origin, left, db.Vector(gap, gap), unfilled)
            free = left + unfilled
    for instance in holder.each_inst():
        array = instance.cell_inst
        box = scratch.cell(array.cell_index).bbox()
        for trans in array.each_trans():
            corner = trans.disp
            squares.append((corner.x, corner.y, corner.x + box.width(), corner.y + box.height()))
    return layer, squares


def main():
    parser = argparse.ArgumentParser(description="Fill Metal1 to TopMetal1 of the routed layout.")
    parser.add_argument("--gds", required=True, help="the routed layout without fill")
    parser.add_argument("--plan", required=True, help="keep-outs from the fill plan")
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit", required=True, help="the IHP SG13G2 kit folder")
    parser.add_argument("--tile", type=float, default=200.0, help="tile side in um")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--rects", required=True, help="metal fill, one rectangle a line")
    args = parser.parse_args()

    try:
        rules = read_rules(args.kit)
        plan = fill.read_plan(args.plan)
        missing = [layer for layer in METALS if layer not in plan["stages"]]
        if missing:
            raise RuleError(f"the plan gives no fill stages for {', '.join(missing)}")
        stages = {layer: parse_stages(" ".join(plan["stages"][layer]), rules[layer], layer) for layer in METALS}
        for layer in METALS:
            rule = rules[layer]
            say(f"{layer}: kit width {rule['a1']} to {rule['a2']} um, spacing {rule['b']} um, "
                f"{rule['c']} um to {layer}, {rule['d']} um to TRANS; stages "
                + ", ".join(f"{width}x{height}/{space}" for width, height, space in stages[layer]))

        keepouts = fill.nofill_regions(plan)
        layout = db.Layout()
        layout.read(args.gds)
        top = fill.top_cell(layout, args.top, args.gds)
    except (RuleError, fill.InputError, OSError, RuntimeError) as error:
        sys.exit(f"fill: {error}")

    # The outline less each layer's edge band is what may take fill
    die = plan["die"]
    margins = {layer: round(max(space for _, _, space in stages[layer]) / 2 / layout.dbu) + 1 for layer in METALS}
    SHARED.update(layout=layout, top=top, rules=rules, stages=stages, keepouts=keepouts,
                  inside=db.Region(die), tile_margin=margins)
    step = round(args.tile / layout.dbu)
    jobs = [(layer, db.Box(x, y, min(x + step, die.right), min(y + step, die.top)))
            for layer in METALS
            for x in range(die.left, die.right, step)
            for y in range(die.bottom, die.top, step)]
    counts = {layer: 0 for layer in METALS}
    areas = {layer: 0 for layer in METALS}
    with multiprocessing.get_context("fork").Pool(args.threads) as pool, open(args.rects, "w") as rects:
        for layer, squares in pool.imap(fill_tile, jobs, chunksize=1):
            for square in squares:
                rects.write(f"{layer} {square[0]} {square[1]} {square[2]} {square[3]}\n")
                areas[layer] += (square[2] - square[0]) * (square[3] - square[1])
            counts[layer] += len(squares)
    for layer in METALS:
        if counts[layer] == 0:
            sys.exit(f"fill: no {layer} fill")
        say(f"{layer} {counts[layer]} fill squares, {100.0 * areas[layer] / die.area():.2f}% of the outline")
    say(f"metal fill in {args.rects}")


if __name__ == "__main__":
    main()
