#!/usr/bin/env python3
"""Path from req_valid to req_ready, planted in copies."""

import argparse
import pathlib
import re
import sys

from checklib import CheckError, need_file
from ready_paths import Netlist, read_cells

GATE_CELL = "sg13g2_and2_1"
GATE_NAME = "ready_fault_and"
GATE_NET = "ready_fault_net"


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist to copy")
    parser.add_argument("--model", required=True, help="timing model to copy")
    parser.add_argument("--liberty", action="append", required=True, help="kit Liberty of the cells and the macro")
    parser.add_argument("--out", required=True, help="folder of the copies")
    return parser.parse_args()


def plant_gate(source, target, liberty):
    """AND the driver of req_ready with req_valid through a kit cell."""
    netlist = Netlist(source)
    used = {cell for _, cell, _ in netlist.instances} | {GATE_CELL}
    cells = read_cells(liberty, used)
    if used - set(cells):
        raise CheckError(f"no Liberty file defines {', '.join(sorted(used - set(cells)))}")
    drivers = [(name, pin) for name, cell, pins in netlist.instances for pin, bits in pins.items()
               if bits == [("req_ready", None)] and cells[cell].direction.get(pin) == "output"]
    if len(drivers) != 1:
        raise CheckError(f"{len(drivers)} drivers of req_ready found, one expected")
    driver, pin = drivers[0]
    if sorted(cells[GATE_CELL].direction.items()) != [("A", "input"), ("B", "input"), ("X", "output")]:
        raise CheckError(f"{GATE_CELL} does not have the pins A, B and X")

    # Move the driver onto a new net and put the gate in front of the port
    text = need_file(source, "netlist").read_text()
    escaped = re.escape(driver) + " " if re.search(r"[^A-Za-z0-9_$]", driver) else re.escape(driver)
    statement = re.compile(r"(\n *\S+ +\\?" + escaped + r" *\([^;]*?\." + pin + r"\()req_ready(\)[^;]*;)")
    matches = statement.findall(text)
    if len(matches) != 1:
        raise CheckError(f"the statement of {driver} was found {len(matches)} times")
    gate = (f"\n wire {GATE_NET};\n {GATE_CELL} {GATE_NAME} (.A({GATE_NET}),\n    .B(req_valid),\n"
            f"    .X(req_ready));")
    text = statement.sub(lambda found: gate + found.group(1) + GATE_NET + found.group(2), text)
    target.write_text(text)
    print(f"ready fault: {driver} ({pin}) now drives {GATE_NET}, and {GATE_NAME} ({GATE_CELL}) drives req_ready "
          f"from it and req_valid, in {target}", flush=True)


def plant_arc(source, target):
    """Give req_ready a combinational arc from req_valid in the timing model."""
    text = need_file(source, "timing model").read_text()
    pin = re.compile(r'(\n( *)pin\("?req_ready"?\) *\{\n)')
    if len(pin.findall(text)) != 1:
        raise CheckError(f"{source} has no single pin req_ready")
    lines = ["timing() {", '  related_pin : "req_valid";', "  timing_type : combinational;"]
    for table in ("cell_rise", "rise_transition", "cell_fall", "fall_transition"):
        lines += [f"  {table}(scalar) {{", '    values("0.1");', "  }"]
    lines.append("}")

    def add_arc(found):
        indent = found.group(2) + "  "
        return found.group(1) + "".join(f"{indent}{line}\n" for line in lines)

    target.write_text(pin.sub(add_arc, text))
    print(f"ready fault: combinational arc from req_valid added to req_ready in {target}", flush=True)


def main():
    args = parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        plant_gate(pathlib.Path(args.netlist), out / pathlib.Path(args.netlist).name, args.liberty)
        plant_arc(pathlib.Path(args.model), out / pathlib.Path(args.model).name)
    except CheckError as error:
        print(f"ready fault: cannot plant the path: {error}", flush=True)
        sys.exit(1)


if __name__ == "__main__":
    main()
