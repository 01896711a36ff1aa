# Picture of a placed layout

import argparse
import math
import os
import re

import klayout.db as db
import klayout.lay as lay
import numpy

# Density classes by their lowest density, in percent of the area free of macros
DENSITY_CLASSES = [
    (0, "#ffffcc"),
    (25, "#fed976"),
    (45, "#feb24c"),
    (55, "#fd8d3c"),
    (65, "#f03b20"),
    (75, "#bd0026"),
]
MACRO_FILL = "#8796a8"
MACRO_FRAME = "#2b3542"
OUTLINE_FRAME = "#606060"
PIN_COLOUR = "#1a1a1a"
TEXT_COLOUR = "#000000"
HALO_COLOUR = "#ffffff"


def parse_arguments():
    parser = argparse.ArgumentParser(description="Draw the macros, the cell density and the pins of a placed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--out", required=True)
    parser.add_argument("--resolution", type=float, default=3.0, help="um a pixel")
    parser.add_argument("--bin", type=float, default=6.0, help="side of a density bin in um")
    parser.add_argument("--reach", type=int, default=3, help="bins on each side averaged into a bin")
    return parser.parse_args()


def overlaps(low, high, start, size, count):
    first = max(int((low - start) // size), 0)
    last = min(int(math.ceil((high - start) / size)), count)
    for index in range(first, last):
        left = start + index * size
        length = min(high, left + size) - max(low, left)
        if length > 0:
            yield index, length


def add_style(view, layout, layer, fill, frame, width=1):
    node = lay.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.frame_color = int(frame[1:], 16)
    node.width = width
    if fill:
        node.fill_color = int(fill[1:], 16)
        node.dither_pattern = 0
    else:
        node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)


def add_label(cell, layer, text, x, y, halo_layer=None, pixel=0):
    offsets = [(0, 0, layer)]
    if halo_layer is not None:
        offsets = [(dx * pixel, dy * pixel, halo_layer) for dx in (-1, 0, 1) for dy in (-1, 0, 1) if dx or dy] + offsets
    for dx, dy, target in offsets:
        label = db.DText(text, db.DTrans(db.DVector(x + dx, y + dy)))
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        cell.shapes(target).insert(label)


def main():
    args = parse_arguments()

    # Read the class and size of every LEF macro
    masters = {}
    for path in args.lef:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+([^;]+);", match.group(2), re.M)
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", match.group(2), re.M)
            if kind and size:
                masters[match.group(1)] = (kind.group(1).split(), db.DBox(0, 0, float(size.group(1)), float(size.group(2))))

    # Read the placement alone
    # The reader warns once for each routing layer that it leaves out, which is expected.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.produce_routing = False
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_obstructions = False
    config.produce_lef_pins = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cells()[0]
    die = top.dbbox()
    print(f"picture: read {args.def_file}, die {die.width():.2f} by {die.height():.2f} um")

    # Sort the placed instances into macros and cells, without fillers
    macros = []
    cells = []
    for instance in top.each_inst():
        master = masters.get(instance.cell.name)
        if master is None:
            continue
        kind, outline = master
        if kind[0] == "BLOCK":
            macros.append(instance.dcplx_trans * outline)
        elif kind[:2] != ["CORE", "SPACER"]:
            cells.append(instance.dcplx_trans * outline)
    print(f"picture: {len(macros)} macros, {len(cells)} cells")

    # Sum the cell and macro area in each bin
    columns = int(math.ceil(die.width() / args.bin))
    rows = int(math.ceil(die.height() / args.bin))
    cell_area = numpy.zeros((rows, columns))
    macro_area = numpy.zeros((rows, columns))
    for boxes, area in ((cells, cell_area), (macros, macro_area)):
        for box in boxes:
            for column, width in overlaps(box.left, box.right, die.left, args.bin, columns):
                for row, height in overlaps(box.bottom, box.top, die.bottom, args.bin, rows):
                    area[row, column] += width * height
    free_area = args.bin * args.bin - macro_area

    # Average the density over a window of about 40 um
    # Single bins only show whether a flop happens to lie in them. The window
    # counts the area free of macros alone, so bins beside a macro keep the
    # density of the rows that they hold.
    reach = args.reach
    padded_cells = numpy.pad(cell_area, reach)
    padded_free = numpy.pad(free_area, reach)
    window_cells = numpy.zeros_like(cell_area)
    window_free = numpy.zeros_like(free_area)
    for row in range(2 * reach + 1):
        for column in range(2 * reach + 1):
            window_cells += padded_cells[row:row + rows, column:column + columns]
            window_free += padded_free[row:row + rows, column:column + columns]
    density = 100 * window_cells / numpy.maximum(window_free, 1e-9)

    # Draw the density of the bins that are mostly free of macros
    picture = db.Layout()
    picture.dbu = layout.dbu
    canvas = picture.create_cell(top.name)
    density_layers = [picture.layer(index + 1, 0) for index in range(len(DENSITY_CLASSES))]
    for row in range(rows):
        for column in range(columns):
            if free_area[row, column] < 0.5 * args.bin * args.bin or window_cells[row, column] <= 0:
                continue
            index = max(i for i, (lowest, _) in enumerate(DENSITY_CLASSES) if density[row, column] >= lowest)
            left = die.left + column * args.bin
            bottom = die.bottom + row * args.bin
            box = db.DBox(left, bottom, min(left + args.bin, die.right), min(bottom + args.bin, die.top))
            canvas.shapes(density_layers[index]).insert(box)
    print(f"picture: highest density {density[free_area >= 0.5 * args.bin * args.bin].max():.0f}%")

    # Draw the macros and the die
    macro_layer = picture.layer(20, 0)
    for box in macros:
        canvas.shapes(macro_layer).insert(box)
    outline_layer = picture.layer(21, 0)
    canvas.shapes(outline_layer).insert(die)

    # Mark the signal pins, which lie on the die edge
    # The supply pins are TopMetal1 straps inside the die and are left out.
    pixel = args.resolution
    pin_layer = picture.layer(22, 0)
    inside = die.enlarged(-2 * pixel, -2 * pixel)
    pins = 0
    for index in layout.layer_indexes():
        if not layout.get_info(index).name.endswith(".PIN"):
            continue
        for shape in top.shapes(index).each():
            center = shape.dbbox().center()
            if inside.contains(center):
                continue
            canvas.shapes(pin_layer).insert(db.DBox(center, center).enlarged(pixel, pixel))
            pins += 1
    print(f"picture: {pins} signal pins")

    # Label the channels, the centre column and the north band
    # A column is a stack of macros of one width, and a channel is a gap between
    # two macros of a column.
    text_layer = picture.layer(30, 0)
    halo_layer = picture.layer(31, 0)
    stacks = {}
    for box in macros:
        stacks.setdefault((round(box.left, 3), round(box.right, 3)), []).append(box)
    for (left, right), stack in stacks.items():
        stack.sort(key=lambda box: box.bottom)
        for below, above in zip(stack, stack[1:]):
            if above.bottom - below.top > 10 * pixel:
                add_label(canvas, text_layer, "channel", (left + right) / 2, (below.top + above.bottom) / 2, halo_layer, pixel)
    if len(stacks) == 2:
        (_, west_right), (east_left, _) = sorted(stacks)
        lowest = min(box.bottom for box in macros)
        highest = max(box.top for box in macros)
        add_label(canvas, text_layer, "centre column", (west_right + east_left) / 2, (lowest + highest) / 2, halo_layer, pixel)
        add_label(canvas, text_layer, "north band", die.center().x, (highest + die.top) / 2, halo_layer, pixel)

    # Draw the key of the density classes below the die
    # The font has a fixed size in pixels, so the key is laid out in pixels.
    key_top = die.bottom - 6 * pixel
    key_bottom = key_top - 14 * pixel
    key = db.DText("cell density, %", db.DTrans(db.DVector(die.left, (key_top + key_bottom) / 2)))
    key.valign = db.VAlign.VAlignCenter
    canvas.shapes(text_layer).insert(key)
    swatch_left = die.left + 130 * pixel
    for layer, (lowest, colour) in zip(density_layers, DENSITY_CLASSES):
        swatch = db.DBox(swatch_left, key_bottom, swatch_left + 26 * pixel, key_top)
        canvas.shapes(layer).insert(swatch)
        brightness = sum(int(colour[i:i + 2], 16) for i in (1, 3, 5)) / 3
        add_label(canvas, text_layer if brightness > 140 else halo_layer, str(lowest), swatch.center().x, swatch.center().y)
        swatch_left += 28 * pixel
    canvas.shapes(outline_layer).insert(db.DBox(die.left + 129 * pixel, key_bottom - pixel, swatch_left - pixel, key_top + pixel))
    swatch = db.DBox(swatch_left + 20 * pixel, key_bottom, swatch_left + 46 * pixel, key_top)
    canvas.shapes(macro_layer).insert(swatch)
    key = db.DText("macro", db.DTrans(db.DVector(swatch.right + 6 * pixel, swatch.center().y)))
    key.valign = db.VAlign.VAlignCenter
    canvas.shapes(text_layer).insert(key)

    # Render with a margin of 9 pixels
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.show_layout(picture, False)
    view.max_hier()
    view.clear_layers()
    for layer, (_, colour) in zip(density_layers, DENSITY_CLASSES):
        add_style(view, picture, layer, colour, colour)
    add_style(view, picture, macro_layer, MACRO_FILL, MACRO_FRAME)
    add_style(view, picture, outline_layer, None, OUTLINE_FRAME)
    add_style(view, picture, pin_layer, PIN_COLOUR, PIN_COLOUR)
    # Draw the text layers without a frame, which would mark each text origin with a dot
    add_style(view, picture, halo_layer, None, HALO_COLOUR, 0)
    add_style(view, picture, text_layer, None, TEXT_COLOUR, 0)
    margin = 9 * pixel
    target = db.DBox(die.left - margin, key_bottom - margin, die.right + margin, die.top + margin)
    width = int(round(target.width() / pixel))
    height = int(round(target.height() / pixel))
    view.save_image_with_options(args.out, width, height, 0, 1, 0, target, False)
    print(f"picture: wrote {args.out}, {width} by {height} pixels")


if __name__ == "__main__":
    main()
