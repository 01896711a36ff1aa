#!/usr/bin/env python3
"""Layer density of the block against the kit's density rules."""

import argparse
import json
import math
import pathlib
import re
import sys

import klayout.db as kdb
import numpy

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
LAYERS = ["Activ", "GatPoly"] + METALS

# Front-end layers by their names in the kit's layer properties
# The platform's layer map has no fill purpose for these, and the kit's deck
# adds the Activ mask layer to Activ.
FRONT_END = {
    "Activ": {"drawing": "Activ.drawing", "fill": "Activ.filler", "mask": "Activ.mask"},
    "GatPoly": {"drawing": "GatPoly.drawing", "fill": "GatPoly.filler"},
}

# Global rules by layer, and their keys in the kit's DRC rule values
# SG13G2 Layout Rules, sections 5.6 Activ:filler, 5.9 GatPoly:filler, 5.16 Metal1, 5.17 Metal(n=2-5),
# 5.22 TopMetal1 and 5.25 TopMetal2. GatPoly has no maximum.
GLOBAL_RULES = {
    "Activ": ("AFil.g", "AFil_g", "AFil.g1", "AFil_g1"),
    "GatPoly": ("GFil.g", "GFil_g", None, None),
    "Metal1": ("M1.j", "M1_j", "M1.k", "M1_k"),
    "Metal2": ("M2.j", "Mn_j", "M2.k", "Mn_k"),
    "Metal3": ("M3.j", "Mn_j", "M3.k", "Mn_k"),
    "Metal4": ("M4.j", "Mn_j", "M4.k", "Mn_k"),
    "Metal5": ("M5.j", "Mn_j", "M5.k", "Mn_k"),
    "TopMetal1": ("TM1.c", "TM1_c", "TM1.d", "TM1_d"),
    "TopMetal2": ("TM2.c", "TM2_c", "TM2.d", "TM2_d"),
}

# Windowed rules, for Activ and Metal1 to Metal5 only
# SG13G2 Layout Rules, sections 5.6 Activ:filler and 5.18 Metal(n=1-5):filler.
WINDOW_RULES = {
    "Activ": ("AFil.g2", "AFil_g2", "AFil.g3", "AFil_g3"),
    "Metal1": ("M1Fil.h", "MFil_h", "M1Fil.k", "MFil_k"),
    "Metal2": ("M2Fil.h", "MFil_h", "M2Fil.k", "MFil_k"),
    "Metal3": ("M3Fil.h", "MFil_h", "M3Fil.k", "MFil_k"),
    "Metal4": ("M4Fil.h", "MFil_h", "M4Fil.k", "MFil_k"),
    "Metal5": ("M5Fil.h", "MFil_h", "M5Fil.k", "MFil_k"),
}

# Window side of each layer's rules
# Layers without a windowed rule are still reported over windows of their family's side.
WINDOW_SIDES = {name: "AFil_g_w" if name in FRONT_END else "MFil_h_w" for name in LAYERS}


class InputError(Exception):
    """An input that is missing or cannot be read."""


def say(text):
    print(f"density: {text}", flush=True)


def need_file(path, what):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"no {what} at {path}")
    return path


def read_layer_map(path):
    """Drawing and fill layers of each metal, and the outline layer, from the layer map."""
    layers = {}
    for number, line in enumerate(need_file(path, "layer map").read_text().splitlines(), 1):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
            raise InputError(f"{path}:{number}: cannot read '{line}'")
        name, purposes, layer, datatype = fields[0], fields[1].split(","), int(fields[2]), int(fields[3])
        if "NET" in purposes:
            layers.setdefault(name, {})["drawing"] = (layer, datatype)
        elif purposes == ["FILL"]:
            layers.setdefault(name, {})["fill"] = (layer, datatype)
        elif name == "DIEAREA":
            layers["DIEAREA"] = {"outline": (layer, datatype)}
    for name in METALS:
        if "drawing" not in layers.get(name, {}) or "fill" not in layers.get(name, {}):
            raise InputError(f"{path} gives no drawing and fill layer for {name}")
    if "DIEAREA" not in layers:
        raise InputError(f"{path} gives no DIEAREA layer")
    return layers


def read_kit_layers(path):
    """Metal slits, which the density deck subtracts, and the front-end layers, from the kit's layer properties."""
    text = need_file(path, "layer properties").read_text()

    def find(name):
        found = re.search(rf"<name>{re.escape(name)}</name>\s*<source>(\d+)/(\d+)", text)
        if not found:
            raise InputError(f"{path} gives no {name} layer")
        return int(found.group(1)), int(found.group(2))

    slits = {name: find(f"{name}.slit") for name in METALS}
    front_end = {name: {role: find(kit_name) for role, kit_name in roles.items()}
                 for name, roles in FRONT_END.items()}
    return slits, front_end


def read_rules(kit):
    """Rule values as the density deck merges them: the deck's defaults, then the technology's own."""
    default = need_file(kit / "libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json", "default rule values")
    rules = json.loads(default.read_text())["drc_rules"]
    technology = need_file(kit / "libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json",
                           "technology rule values")
    rules.update(json.loads(technology.read_text())["drc_rules"])
    needed = [key for names in list(GLOBAL_RULES.values()) + list(WINDOW_RULES.values())
              for key in names[1::2] if key]
    needed = list(dict.fromkeys(needed + list(WINDOW_SIDES.values())))
    missing = [key for key in needed if key not in rules]
    if missing:
        raise InputError(f"the kit's rule values lack {', '.join(missing)}")
    return {key: float(rules[key]) for key in needed}


def outline_of(layout, top, layer):
    index = layout.find_layer(*layer)
    if index is None:
        raise InputError(f"the GDS has no outline layer {layer[0]}/{layer[1]}")
    # Take the top cell's own boundary, since every cell has one on this layer
    region = kdb.Region(top.shapes(index))
    if region.is_empty():
        raise InputError(f"the outline layer {layer[0]}/{layer[1]} of {top.name} is empty")
    if not region.is_box():
        raise InputError(f"the outline of {top.name} is not a rectangle")
    return region.bbox().to_dtype(layout.dbu)


class QuarterAreas(kdb.TileOutputReceiver):
    """Receives the metal area of the four quarters of each tile."""

    def __init__(self, rows, columns):
        self.areas = numpy.zeros((4, rows, columns))

    def put(self, column, row, tile, value, dbu, clip):
        self.areas[:, row, column] = [area * dbu * dbu for area in value]


def quarter_areas(layout, top, indexes, frame, step, offset, threads):
    """Counted area of each tile, split where the windows flush with the right and top edges start."""
    columns = math.ceil(frame.width() / step - 1e-9)
    rows = math.ceil(frame.height() / step - 1e-9)
    receiver = QuarterAreas(rows, columns)
    processor = kdb.TilingProcessor()
    for name, index in indexes.items():
        processor.input(name, layout, top.cell_index(), index)
    processor.dbu = layout.dbu
    processor.frame = frame
    processor.tile_origin(frame.left, frame.bottom)
    processor.tile_size(step, step)
    processor.threads = threads
    processor.var("dx", round(offset[0] / layout.dbu))
    processor.var("dy", round(offset[1] / layout.dbu))
    processor.output("areas", receiver)

    # Count drawn shapes, fill and any mask, less any slits, as the kit's deck does
    added = " + ".join(name for name in indexes if name != "slit")
    counted = f"({added}) - slit" if "slit" in indexes else f"({added})"
    processor.queue(f"""
      var counted = {counted};
      var box = _tile.bbox & _frame.bbox;
      var x = box.left + dx < box.right ? box.left + dx : box.right;
      var y = box.bottom + dy < box.top ? box.bottom + dy : box.top;
      _output(areas, [
        to_f(counted.area(Box.new(box.left, box.bottom, x, y))),
        to_f(counted.area(Box.new(x, box.bottom, box.right, y))),
        to_f(counted.area(Box.new(box.left, y, x, box.top))),
        to_f(counted.area(Box.new(x, y, box.right, box.top)))
      ]);
    """)
    processor.execute("layer density")
    return receiver.areas


def following(array, axis):
    """The next tile's value at each tile, zero past the last."""
    shifted = numpy.zeros_like(array)
    if axis == 0:
        shifted[:-1] = array[1:]
    else:
        shifted[:, :-1] = array[:, 1:]
    return shifted


def window_extremes(areas, frame, step, window, offset):
    """Lowest and highest density over the windows inside the outline, on the grid of either edge."""
    lower_left, lower_right, upper_left, upper_right = areas
    cells = round(window / step)
    found = []
    for shift_y in (0, 1):
        if shift_y:
            left = upper_left + following(lower_left, 0)
            right = upper_right + following(lower_right, 0)
        else:
            left = lower_left + upper_left
            right = lower_right + upper_right
        for shift_x in (0, 1):
            grid = right + following(left, 1) if shift_x else left + right
            start_x = offset[0] * shift_x
            start_y = offset[1] * shift_y
            columns = math.floor((frame.width() - window - start_x) / step + 1e-9) + 1
            rows = math.floor((frame.height() - window - start_y) / step + 1e-9) + 1
            if columns < 1 or rows < 1:
                continue

            # Sum each window from the running totals of the grid
            total = numpy.zeros((grid.shape[0] + 1, grid.shape[1] + 1))
            total[1:, 1:] = grid.cumsum(0).cumsum(1)
            sums = (total[cells:cells + rows, cells:cells + columns] - total[:rows, cells:cells + columns]
                    - total[cells:cells + rows, :columns] + total[:rows, :columns])
            density = sums / (window * window)
            for pick in (density.argmin(), density.argmax()):
                row, column = numpy.unravel_index(pick, density.shape)
                found.append((density[row, column], frame.left + start_x + column * step,
                              frame.bottom + start_y + row * step))
    if not found:
        return None
    return min(found), max(found)


def judge(value, low, high):
    if value < low:
        return "below"
    if high is not None and value > high:
        return "above"
    return "within"


def count_fill(layout, top, layer, frame):
    """Fill shapes of one layer that reach into the outline."""
    index = layout.find_layer(*layer)
    if index is None:
        return 0
    box = frame.to_itype(layout.dbu)
    return sum(1 for _ in top.begin_shapes_rec_touching(index, box))


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="final GDS of the block")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--map", required=True, help="the platform's GDS layer map")
    parser.add_argument("--kit", required=True, help="the IHP SG13G2 kit folder")
    parser.add_argument("--empty", nargs="*", default=[], help="layers that may hold no shape")
    parser.add_argument("--step", type=float, default=10.0, help="window step in um")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True, help="report file")
    return parser.parse_args()


def main():
    args = parse_args()
    kit = pathlib.Path(args.kit)

    # Read the layers and rules of the kit
    layers = read_layer_map(args.map)
    slits, front_end = read_kit_layers(kit / "libs.tech/klayout/tech/sg13g2.lyp")
    for name in METALS:
        layers[name]["slit"] = slits[name]
    layers.update(front_end)
    rules = read_rules(kit)
    windows = {name: rules[key] for name, key in WINDOW_SIDES.items()}
    for window in windows.values():
        if round(window / args.step) * args.step != window:
            raise InputError(f"the step of {args.step} um does not divide the window of {window} um")
    sizes = sorted(set(windows.values()))
    if len(sizes) == 1:
        sides = f"{sizes[0]:.0f} x {sizes[0]:.0f} um"
    else:
        sides = " and ".join(f"{size:.0f} x {size:.0f} um for "
                             + ", ".join(name for name in LAYERS if windows[name] == size) for size in sizes)
    say(f"rules from the kit's density deck values, windows of {sides}")

    # Read the GDS and find the outline
    gds = need_file(args.gds, "GDS")
    layout = kdb.Layout()
    layout.read(str(gds))
    top = layout.cell(args.top)
    if top is None:
        raise InputError(f"{gds} has no cell {args.top}")
    frame = outline_of(layout, top, layers["DIEAREA"]["outline"])
    say(f"{gds}: top cell {top.name}, outline {frame.width():.2f} x {frame.height():.2f} um")

    # Count the fill of each layer
    fill_counts = {name: count_fill(layout, top, layers[name]["fill"], frame) for name in LAYERS}
    filled = [f"{name} {fill_counts[name]}" for name in LAYERS if fill_counts[name]]
    unfilled = [name for name in LAYERS if not fill_counts[name]]
    if not filled:
        fill_line = "The outline holds no fill shape on any measured layer."
    elif not unfilled:
        fill_line = f"Fill shapes in the outline: {', '.join(filled)}."
    else:
        fill_line = f"Fill shapes in the outline: {', '.join(filled)}. No fill on {', '.join(unfilled)}."
    say(fill_line)

    # Measure each layer over tiles, then over windows of tiles
    results = []
    empty = []
    for name in LAYERS:
        drawing = layers[name]["drawing"]
        index = layout.find_layer(*drawing)
        if index is None or top.bbox_per_layer(index).empty():
            if name not in args.empty:
                raise InputError(f"{gds} holds no {name} shape on {drawing[0]}/{drawing[1]}")
            say(f"{name}: no shape on {drawing[0]}/{drawing[1]}, as expected")
            empty.append(name)
        indexes = {role: layout.layer(*layer) for role, layer in layers[name].items()}

        # Find where the windows flush with the right and top edges start within a tile
        window = windows[name]
        offset = ((frame.width() - window) % args.step, (frame.height() - window) % args.step)
        areas = quarter_areas(layout, top, indexes, frame, args.step, offset, args.threads)
        density = areas.sum() / (frame.width() * frame.height())
        extremes = window_extremes(areas, frame, args.step, window, offset)
        if extremes is None:
            raise InputError(f"the outline is smaller than one {window:.0f} um window")
        results.append((name, drawing, density, extremes))
        say(f"{name}: {100 * density:.2f}% of the outline, windows {100 * extremes[0][0]:.2f}% to "
            f"{100 * extremes[1][0]:.2f}%")

    # Write the table
    lines = [
        f"Layer density of {top.name}, {gds}",
        f"Outline {frame.width():.2f} x {frame.height():.2f} um. Windows of {sides} at every "
        f"{args.step:g} um step from either edge, so every window of the kit's deck inside the outline is among them.",
        fill_line,
        "Densities count drawn shapes and fill, with the Activ mask and less the metal slits, as the kit's deck does.",
        "",
        f"{'Layer':<10} {'GDS':>6}  {'Density':>7}  {'Global rule':<24} {'Result':<7}  {'Window min':>10} "
        f"{'max':>7}  {'Window rule':<24} {'Result':<7}",
    ]
    for name, drawing, density, (lowest, highest) in results:
        low_name, low_key, high_name, high_key = GLOBAL_RULES[name]
        low = rules[low_key]
        high = rules[high_key] if high_key else None
        global_rule = f"{low_name} {100 * low:.0f}%"
        if high is not None:
            global_rule += f", {high_name} {100 * high:.0f}%"
        if name in WINDOW_RULES:
            low_name, low_key, high_name, high_key = WINDOW_RULES[name]
            low_window, high_window = rules[low_key], rules[high_key]
            window_rule = f"{low_name} {100 * low_window:.0f}%, {high_name} {100 * high_window:.0f}%"
            window_state = " and ".join(state for state, beyond in (("below", lowest[0] < low_window),
                                        ("above", highest[0] > high_window)) if beyond) or "within"
        else:
            window_rule = "none"
            window_state = "-"
        lines.append(f"{name:<10} {drawing[0]:>4}/{drawing[1]:<1}  {100 * density:>6.2f}%  {global_rule:<24} "
                     f"{judge(density, low, high):<7}  {100 * lowest[0]:>9.2f}% {100 * highest[0]:>6.2f}%  "
                     f"{window_rule:<24} {window_state:<7}")
    for name in empty:
        lines.append(f"{name} holds no shape of the block, as expected.")
    lines.append("")
    lines.append("Windows of the lowest and highest density, lower left corner in um:")
    for name, drawing, density, (lowest, highest) in results:
        lines.append(f"  {name:<10} lowest {100 * lowest[0]:6.2f}% at ({lowest[1]:.2f}, {lowest[2]:.2f}), "
                     f"highest {100 * highest[0]:6.2f}% at ({highest[1]:.2f}, {highest[2]:.2f})")

    # Judge every layer that the block owns against its global and window bars
    misses = []
    for name, drawing, density, (lowest, highest) in results:
        if name in empty:
            continue
        low_name, low_key, high_name, high_key = GLOBAL_RULES[name]
        if density < rules[low_key]:
            misses.append(f"{name} {100 * density:.2f}% over the outline, below {low_name} {100 * rules[low_key]:.0f}%")
        if high_key and density > rules[high_key]:
            misses.append(f"{name} {100 * density:.2f}% over the outline, above {high_name} {100 * rules[high_key]:.0f}%")
        if name in WINDOW_RULES:
            low_name, low_key, high_name, high_key = WINDOW_RULES[name]
            if lowest[0] < rules[low_key]:
                misses.append(f"{name} {100 * lowest[0]:.2f}% in the window at ({lowest[1]:.2f}, {lowest[2]:.2f}), "
                              f"below {low_name} {100 * rules[low_key]:.0f}%")
            if highest[0] > rules[high_key]:
                misses.append(f"{name} {100 * highest[0]:.2f}% in the window at ({highest[1]:.2f}, {highest[2]:.2f}), "
                              f"above {high_name} {100 * rules[high_key]:.0f}%")
    lines.append("")
    if misses:
        lines.append(f"FAIL: {len(misses)} density bars missed")
        lines.extend(f"  {miss}" for miss in misses)
    else:
        lines.append("PASS: every layer of the block meets its global and window bars")

    # Write the report
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    say(f"report in {out}")
    if misses:
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        say(f"cannot measure: {error}")
        sys.exit(1)
