# Metal fill of the routed layout, Metal1 to TopMetal1
#
# The fill is drawn with KLayout's fill functions, in squares whose width and
# spacing come from the kit's rule deck and rule values, read in place. Each
# layer is filled in stages, from large squares to small ones: a stage fills
# what the stages before it left, so that narrow gaps between wires take small
# squares and open areas large ones. The largest square and its spacing bound
# the density of an open area, and with it each window's maximum. A fitted
# stage instead cuts rectangles to the shape of what is left. The log then
# gives each layer's density and its empty area by cause and part of the
# outline, and a map shows the density of every layer.

import argparse
import json
import multiprocessing
import pathlib
import re
import struct
import sys
import zlib

import klayout.db as db
import numpy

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
        for rule, key in {**value_rules, "grid": "grid"}.items():
            if key not in rule_values:
                raise RuleError(f"{values} has no rule value {key}")
            found[rule] = float(rule_values[key])
        rules[layer] = found
    return rules


def parse_stages(text, rule, layer):
    """Stages in um, checked against the layer's rules.

    'WIDTH/SPACE' and 'WIDTHxHEIGHT/SPACE' place squares or bars on a grid;
    'LOW-HIGH/SPACE' fits rectangles of LOW to HIGH a side to what is left.
    """
    stages = []
    for item in text.split():
        try:
            size, space = item.split("/")
            fitted = "-" in size
            width, _, height = size.partition("-" if fitted else "x")
            width, height, space = float(width), float(height or width), float(space)
        except ValueError:
            raise RuleError(f"cannot read the fill stage '{item}' of {layer}")
        if min(width, height) < rule["a1"] or max(width, height) > rule["a2"]:
            raise RuleError(f"{layer} fill of {width} x {height} um lies outside the kit's widths "
                            f"{rule['a1']} to {rule['a2']} um")
        if space < rule["b"]:
            raise RuleError(f"{layer} fill spacing of {space} um is below the kit's {rule['b']} um")
        stages.append((width, height, space, fitted))
    if not stages:
        raise RuleError(f"no fill stage for {layer}")
    return stages


# Shared with the worker processes, which are forked after these are set
SHARED = {}


def largest_rectangle(boxes, low):
    """Largest rectangle of at least LOW a side in a union of boxes, or None."""
    xs = sorted({box.left for box in boxes} | {box.right for box in boxes})
    ys = sorted({box.bottom for box in boxes} | {box.top for box in boxes})
    column = {x: index for index, x in enumerate(xs)}
    row = {y: index for index, y in enumerate(ys)}
    inside = [[False] * (len(xs) - 1) for _ in range(len(ys) - 1)]
    for box in boxes:
        for j in range(row[box.bottom], row[box.top]):
            for i in range(column[box.left], column[box.right]):
                inside[j][i] = True
    best = None
    best_area = 0
    for first in range(len(xs) - 1):
        open_rows = [True] * (len(ys) - 1)
        for last in range(first, len(xs) - 1):
            open_rows = [is_open and cells[last] for is_open, cells in zip(open_rows, inside)]
            if not any(open_rows):
                break
            width = xs[last + 1] - xs[first]
            if width < low:
                continue
            start = None
            for j in range(len(ys)):
                if j < len(ys) - 1 and open_rows[j]:
                    if start is None:
                        start = j
                    continue
                if start is not None:
                    height = ys[j] - ys[start]
                    if height >= low and width * height > best_area:
                        best = db.Box(xs[first], ys[start], xs[last + 1], ys[j])
                        best_area = width * height
                    start = None
    return best


def fit_rectangles(free, tile, low, high, space, grid):
    """Rectangles of LOW to HIGH a side cut from the free region, SPACE apart; return them and what is left.

    The free region is cut into cells of HIGH a side along lines SPACE wide,
    and each cell takes its largest rectangles in turn, each SPACE from the
    last. A second pass on a grid shifted by half a cell takes what the
    first pass cut apart.
    """
    rectangles = []
    pitch = high + space
    half = (low - 1) // 2
    for shift in (0, pitch // 2 // grid * grid):
        opened = free.sized(-half).sized(half) & free
        if opened.is_empty():
            break

        # Cut the free region into cells
        left = tile.left + shift
        bottom = tile.bottom + shift
        lines = db.Region()
        for x in range(left - pitch, tile.right + pitch, pitch):
            lines.insert(db.Box(x + high, tile.bottom - pitch, x + pitch, tile.top + pitch))
        for y in range(bottom - pitch, tile.top + pitch, pitch):
            lines.insert(db.Box(tile.left - pitch, y + high, tile.right + pitch, y + pitch))
        cells = {}
        for polygon in (opened - lines).each():
            box = polygon.bbox()
            cells.setdefault(((box.left - left) // pitch, (box.bottom - bottom) // pitch), []).append(polygon)

        # Take the largest rectangles of each cell, on the drawing grid
        placed = db.Region()
        for key in sorted(cells):
            region = db.Region()
            for polygon in cells[key]:
                region.insert(polygon)
            while not region.is_empty():
                boxes = []
                for part in region.decompose_trapezoids_to_region().each():
                    box = part.bbox()
                    box = db.Box(-(-box.left // grid) * grid, -(-box.bottom // grid) * grid,
                                 box.right // grid * grid, box.top // grid * grid)
                    if box.width() > 0 and box.height() > 0:
                        boxes.append(box)
                box = largest_rectangle(boxes, low) if boxes else None
                if box is None:
                    break
                rectangles.append(box)
                placed.insert(box)
                region -= db.Region(box.enlarged(space, space))
        free -= placed.sized(space)
    return rectangles, free


def fill_tile(job):
    """Fill one layer inside one tile; return the fill shapes in database units and the tile's figures."""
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
    near_metal = blocked.dup()
    blocked += SHARED["keepouts"][layer] & db.Region(reach)
    # Keep half the layer's widest fill spacing from the tile's edges, so that squares of neighbouring tiles stay apart
    margin = SHARED["tile_margin"][layer]
    free = (db.Region(tile.enlarged(-margin, -margin)) & SHARED["inside"]) - blocked

    # Fill from the largest square down
    squares = []
    scratch = db.Layout()
    scratch.dbu = dbu
    holder = scratch.create_cell("TILE")
    fitted = []
    for width, height, space, fitted_stage in SHARED["stages"][layer]:
        if free.is_empty():
            break
        if fitted_stage:
            rectangles, free = fit_rectangles(free, tile, round(width / dbu), round(height / dbu), round(space / dbu),
                                              round(rule["grid"] / dbu))
            fitted += rectangles
            continue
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
    squares += [(box.left, box.bottom, box.right, box.top) for box in fitted]
    return layer, squares, measure_tile(layer, tile, near_metal, squares)


# Causes of the empty area of a layer, in the order in which each takes its share
LOSSES = [*fill.KEEPOUT_CAUSES, "metal spacing", "tile edges", "fill spacing", "narrow gaps", "unfilled"]


def layout_regions(plan, dbu):
    """Parts of the outline for the report, each a region, in the order of the table."""
    die = db.Region(plan["die"])
    macros = db.Region()
    for box in plan["macro"]:
        macros.insert(box)
    macros.merge()
    rows = db.Region()
    for box in plan["row"]:
        rows.insert(box)
    rows = rows.merged() - macros
    core = rows.bbox() + macros.bbox()
    top = max(box.top for box in plan["macro"])
    north = rows & db.Region(db.Box(core.left, top, core.right, core.top))

    # Group the macros into columns by their x extents
    columns = []
    for box in sorted(plan["macro"], key=lambda box: box.left):
        if columns and box.left < columns[-1][1]:
            columns[-1][1] = max(columns[-1][1], box.right)
            columns[-1][2].append(box)
        else:
            columns.append([box.left, box.right, [box]])

    # Each channel is the rows between two macros of a column
    channels = []
    for left, right, boxes in columns:
        middle = (left + right) / 2
        side = "west" if middle < plan["die"].center().x else "east"
        if len(columns) > 2:
            side = f"column {columns.index([left, right, boxes]) + 1}"
        boxes.sort(key=lambda box: box.bottom)
        for lower, upper in zip(boxes, boxes[1:]):
            if upper.bottom > lower.top:
                channel = rows & db.Region(db.Box(left, lower.top, right, upper.bottom))
                if not channel.is_empty():
                    channels.append((f"channel {side} {lower.top * dbu:.0f}", channel))
    centre = rows - north
    for _, channel in channels:
        centre -= channel
    return ([("north band", north), ("centre column", centre)] + channels
            + [("halos", db.Region(core) - rows - macros), ("macros", macros), ("die margin", die - db.Region(core))])


def measure_tile(layer, tile, near_metal, squares):
    """Area of one layer in one tile, drawn, filled and empty by cause, in each part of the outline."""
    layout = SHARED["layout"]
    top = SHARED["top"]
    whole = db.Region(tile)
    number = fill.LAYERS[layer]
    drawn = db.Region()
    index = layout.find_layer(number, 0)
    if index is not None:
        drawn += db.Region(top.begin_shapes_rec_touching(index, tile))
    index = layout.find_layer(number, SLIT)
    if index is not None:
        drawn -= db.Region(top.begin_shapes_rec_touching(index, tile))
    drawn &= whole
    filled = db.Region()
    for square in squares:
        filled.insert(db.Box(*square))

    # Give the empty area to one cause after another
    empty = whole - drawn - filled
    kinds = [("drawn", drawn), ("fill", filled)]
    for cause in fill.KEEPOUT_CAUSES:
        lost = empty & SHARED["causes"][layer][cause]
        kinds.append((cause, lost))
        empty -= lost
    lost = empty & near_metal
    kinds.append(("metal spacing", lost))
    empty -= lost
    margin = SHARED["tile_margin"][layer]
    inner = db.Region(tile.enlarged(-margin, -margin))
    kinds.append(("tile edges", empty - inner))
    empty &= inner
    spacing = round(max(stage[2] for stage in SHARED["stages"][layer]) / layout.dbu)
    lost = empty & filled.sized(spacing)
    kinds.append(("fill spacing", lost))
    empty -= lost
    # A gap narrower than the smallest fill vanishes when shrunk by half of it
    half = round(min(min(stage[:2]) for stage in SHARED["stages"][layer]) / 2 / layout.dbu)
    wide = empty.sized(-half).sized(half) & empty
    kinds.append(("narrow gaps", empty - wide))
    kinds.append(("unfilled", wide))

    # Split each kind by the parts of the outline
    figures = {}
    for name, part in SHARED["regions"]:
        part = part & whole
        if part.is_empty():
            continue
        figures[(name, "area")] = part.area()
        for kind, region in kinds:
            figures[(name, kind)] = (region & part).area()

    # Raster the drawn and filled area for the density map
    pixel = SHARED["pixel"]
    columns = -(-tile.width() // pixel)
    rows = -(-tile.height() // pixel)
    origin = db.Point(tile.left, tile.bottom)
    covered = (drawn + filled).merged().rasterize(origin, db.Vector(pixel, pixel), db.Vector(pixel, pixel), columns, rows)
    figures["raster"] = numpy.array(covered)
    return figures


def report_layer(layer, figures, die_area):
    """Print a layer's table: each part's area and density, and where its empty area went."""
    dbu2 = SHARED["layout"].dbu ** 2
    kinds = ["drawn", "fill"] + LOSSES
    header = "".join(f" {kind.replace(' ', '_'):>9}" for kind in ["density"] + kinds)
    say(f"{layer} by part of the outline, in % of the part's area; the empty area goes to the first cause that "
        "covers it, in the order of the columns")
    say(f"  {'part':<18} {'um2':>9} {'outline':>8}{header}")
    totals = {kind: 0.0 for kind in kinds}
    for name, _ in SHARED["regions"]:
        area = figures.get((name, "area"), 0)
        if area == 0:
            continue
        values = [figures.get((name, kind), 0) for kind in kinds]
        for kind, value in zip(kinds, values):
            totals[kind] += value
        shares = [100.0 * (values[0] + values[1]) / area] + [100.0 * value / area for value in values]
        say(f"  {name:<18} {area * dbu2:>9.0f} {100.0 * area / die_area:>7.1f}%"
            + "".join(f" {share:>8.2f}%" for share in shares))
    shares = [100.0 * (totals["drawn"] + totals["fill"]) / die_area] + [100.0 * totals[kind] / die_area for kind in kinds]
    say(f"  {'outline':<18} {die_area * dbu2:>9.0f} {100.0:>7.1f}%" + "".join(f" {share:>8.2f}%" for share in shares))


# Pixels a side of the square over which the map shows each pixel's density
MAP_WINDOW = 5
# Colour ramp of the density map, from empty through the kit's minimum to full
RAMP = [(0.0, (40, 0, 60)), (0.25, (150, 30, 40)), (0.35, (240, 200, 40)), (0.50, (60, 170, 90)),
        (0.75, (40, 90, 200)), (1.0, (230, 230, 255))]
# Digits and letters of the panel labels, five rows of three pixels
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", "M": "101111111101101", "T": "111010010010010",
}


def colour(density):
    """RGB of each density in an array, by linear steps along the ramp."""
    image = numpy.zeros(density.shape + (3,))
    levels = [level for level, _ in RAMP]
    for channel in range(3):
        image[..., channel] = numpy.interp(density, levels, [rgb[channel] for _, rgb in RAMP])
    return image.astype(numpy.uint8)


def draw_text(image, text, x, y, scale=2):
    """Draw white text into an image, its top left corner at x, y."""
    for character in text:
        glyph = GLYPHS[character]
        for index, bit in enumerate(glyph):
            if bit == "1":
                row, column = divmod(index, 3)
                image[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = 255
        x += 4 * scale


def write_png(path, image):
    """Write an RGB image as a PNG file."""
    height, width, _ = image.shape
    raw = b"".join(b"\0" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                   + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def box_sum(array, size):
    """Sum of each pixel's square neighbourhood of SIZE pixels a side, clipped at the edges."""
    total = numpy.zeros((array.shape[0] + 1, array.shape[1] + 1))
    total[1:, 1:] = array.cumsum(0).cumsum(1)
    low = size // 2
    rows = numpy.arange(array.shape[0])
    columns = numpy.arange(array.shape[1])
    bottom = numpy.clip(rows - low, 0, array.shape[0])[:, None]
    top = numpy.clip(rows - low + size, 0, array.shape[0])[:, None]
    left = numpy.clip(columns - low, 0, array.shape[1])[None, :]
    right = numpy.clip(columns - low + size, 0, array.shape[1])[None, :]
    return total[top, right] - total[bottom, right] - total[top, left] + total[bottom, left]


def write_map(path, layers, maps, coverage, macros, die, window):
    """One panel a layer, north up, with the macros outlined and a scale of 0 to 100 % below.

    Each pixel shows the density of the WINDOW pixels around it, since a
    single pixel is no wider than a few fill squares.
    """
    pixel = SHARED["pixel"]
    panels = []
    area = box_sum(coverage, window)
    for layer in layers:
        density = numpy.divide(box_sum(maps[layer], window), area, out=numpy.zeros_like(area), where=area > 0)
        image = colour(density)
        for box in macros:
            left = (box.left - die.left) // pixel
            right = min((box.right - die.left) // pixel, image.shape[1] - 1)
            bottom = (box.bottom - die.bottom) // pixel
            top = min((box.top - die.bottom) // pixel, image.shape[0] - 1)
            image[bottom:top + 1, [left, right]] = 255
            image[[bottom, top], left:right + 1] = 255
        image = image[::-1]
        label = numpy.zeros((16, image.shape[1], 3), numpy.uint8)
        name = layer.replace("Metal", "M").replace("TopM", "TM")
        draw_text(label, name, 4, 3)
        panels.append(numpy.concatenate([label, image]))
    gap = numpy.zeros((panels[0].shape[0], 6, 3), numpy.uint8)
    rows = []
    for start in range(0, len(panels), 3):
        row = panels[start:start + 3]
        while len(row) < 3:
            row.append(numpy.zeros_like(panels[0]))
        rows.append(numpy.concatenate(sum(([panel, gap] for panel in row), [])[:-1], axis=1))
    width = rows[0].shape[1]
    scale = colour(numpy.tile(numpy.linspace(0.0, 1.0, width), (12, 1)))
    ticks = numpy.zeros((14, width, 3), numpy.uint8)
    for level in (0, 25, 35, 50, 75):
        x = min(round(level / 100 * (width - 1)), width - 1)
        scale[:, x] = 255
        draw_text(ticks, f"{level}", max(min(x - 4, width - 28), 0), 2)
    write_png(path, numpy.concatenate(rows + [scale, ticks]))


def main():
    parser = argparse.ArgumentParser(description="Fill Metal1 to TopMetal1 of the routed layout.")
    parser.add_argument("--gds", required=True, help="the routed layout without fill")
    parser.add_argument("--plan", required=True, help="keep-outs from the fill plan")
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit", required=True, help="the IHP SG13G2 kit folder")
    parser.add_argument("--tile", type=float, default=200.0, help="tile side in um")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--rects", required=True, help="metal fill, one rectangle a line")
    parser.add_argument("--map", help="density map of each layer, as PNG")
    parser.add_argument("--pixel", type=float, default=5.0, help="pixel side of the density map in um")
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
                + ", ".join(f"{width}{'-' if fitted else 'x'}{height}/{space}"
                            for width, height, space, fitted in stages[layer]))

        keepouts = fill.nofill_regions(plan)
        layout = db.Layout()
        layout.read(args.gds)
        top = fill.top_cell(layout, args.top, args.gds)
    except (RuleError, fill.InputError, OSError, RuntimeError) as error:
        sys.exit(f"fill: {error}")

    # The outline less each layer's edge band is what may take fill
    die = plan["die"]
    margins = {layer: round(max(stage[2] for stage in stages[layer]) / 2 / layout.dbu) + 1 for layer in METALS}
    step = round(args.tile / layout.dbu)
    pixel = round(args.pixel / layout.dbu)
    if step % pixel:
        sys.exit(f"fill: the map's pixel of {args.pixel} um does not divide the tile of {args.tile} um")
    SHARED.update(layout=layout, top=top, rules=rules, stages=stages, keepouts=keepouts,
                  inside=db.Region(die), tile_margin=margins, pixel=pixel,
                  causes=fill.metal_keepouts(plan), regions=layout_regions(plan, layout.dbu))
    jobs = [(layer, db.Box(x, y, min(x + step, die.right), min(y + step, die.top)))
            for layer in METALS
            for x in range(die.left, die.right, step)
            for y in range(die.bottom, die.top, step)]
    counts = {layer: 0 for layer in METALS}
    areas = {layer: 0 for layer in METALS}
    figures = {layer: {} for layer in METALS}
    columns = -(-die.width() // pixel)
    rows = -(-die.height() // pixel)
    maps = {layer: numpy.zeros((rows, columns)) for layer in METALS}
    with multiprocessing.get_context("fork").Pool(args.threads) as pool, open(args.rects, "w") as rects:
        for (layer, tile), (_, squares, tile_figures) in zip(jobs, pool.imap(fill_tile, jobs, chunksize=1)):
            for square in squares:
                rects.write(f"{layer} {square[0]} {square[1]} {square[2]} {square[3]}\n")
                areas[layer] += (square[2] - square[0]) * (square[3] - square[1])
            counts[layer] += len(squares)
            raster = tile_figures.pop("raster")
            row = (tile.bottom - die.bottom) // pixel
            column = (tile.left - die.left) // pixel
            maps[layer][row:row + raster.shape[0], column:column + raster.shape[1]] = raster
            for key, value in tile_figures.items():
                figures[layer][key] = figures[layer].get(key, 0) + value
    for layer in METALS:
        if counts[layer] == 0:
            sys.exit(f"fill: no {layer} fill")
        say(f"{layer} {counts[layer]} fill shapes, {100.0 * areas[layer] / die.area():.2f}% of the outline")
    say(f"metal fill in {args.rects}")

    # Report where each layer is drawn, filled and left empty
    for layer in METALS:
        report_layer(layer, figures[layer], die.area())
    if args.map:
        coverage = numpy.array(db.Region(die).rasterize(db.Point(die.left, die.bottom), db.Vector(pixel, pixel),
                                                        db.Vector(pixel, pixel), columns, rows))
        write_map(args.map, METALS, maps, coverage, plan["macro"], die, MAP_WINDOW)
        say(f"density map of {', '.join(METALS)} in {args.map}, {args.pixel:g} um a pixel, "
            f"each the density over {MAP_WINDOW * args.pixel:g} um around it")


if __name__ == "__main__":
    main()
