# Stream the routed layout to GDS

import argparse
import os
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the kit's cell and macro layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--map", dest="map_file", required=True, help="the kit's layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--fill", help="fill shapes to add to the top cell, as GDS")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = parse_arguments()

    # Read the cell layouts that stand in for the LEF macros
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        print(f"stream: {library.cells()} cells from {os.path.basename(path)}")

    # Read the DEF with absolute LEF paths, so no LEF is looked up beside the DEF
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.abspath(args.map_file)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layouts = libraries
    config.macro_resolution_mode = 0
    layout = db.Layout()
    layout.read(args.def_file, options)

    # Check that every instantiated LEF macro has a drawn layout
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: no top cell {args.top}")
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    drawn = {cell.name for library in libraries for cell in library.each_cell()}
    used = {layout.cell(index).name for index in top.called_cells()}
    missing = sorted((used & macros) - drawn)
    if missing:
        sys.exit(f"stream: {len(missing)} cells without a layout, first {missing[0]}")
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            sys.exit(f"stream: stray top cell {cell.name}")

    # Move the database's fill into the top cell
    # The DEF reader puts it into a cell of its own, and the block's fill
    # belongs in the top cell.
    fill_cells = [inst.cell for inst in top.each_inst() if inst.cell.name == f"{args.top}_DEF_FILL"]
    for inst in list(top.each_inst()):
        if inst.cell.name == f"{args.top}_DEF_FILL":
            inst.flatten()
    for cell in fill_cells:
        if not cell.is_top():
            sys.exit(f"stream: the fill cell {cell.name} is still placed")
        layout.delete_cell(cell.cell_index())
    if fill_cells:
        print(f"stream: fill of the database moved into {args.top}")

    # Add the fill that the database does not hold
    if args.fill:
        fill = db.Layout()
        fill.read(args.fill)
        fill_top = fill.cell(args.top)
        if fill_top is None or fill_top.child_cells() != 0:
            sys.exit(f"stream: {args.fill} has no flat top cell {args.top}")
        if fill.dbu != layout.dbu:
            sys.exit(f"stream: {args.fill} has a database unit of {fill.dbu}, the layout {layout.dbu}")
        count = 0
        for index in fill.layer_indexes():
            target = top.shapes(layout.layer(fill.get_info(index)))
            for shape in fill_top.shapes(index).each():
                target.insert(shape.box)
                count += 1
        print(f"stream: fill added from {args.fill}, {count} shapes")

    # Count the shapes of the block's own wiring by layer
    wiring = {}
    for index in layout.layer_indexes():
        count = top.shapes(index).size()
        if count:
            info = layout.get_info(index)
            wiring[f"{info.layer}/{info.datatype}"] = count
    print("stream: top cell shapes by layer " + ", ".join(f"{key} {value}" for key, value in sorted(wiring.items())))
    fill_shapes = sum(value for key, value in wiring.items() if key.endswith("/22"))
    print(f"stream: fill shapes in the top cell {fill_shapes}")

    layout.write(args.out)
    print(f"stream: wrote {args.out} with {len(top.called_cells())} cells below {args.top}")


if __name__ == "__main__":
    main()
