#!/usr/bin/env python3
"""Compare the outline and the pins of two abstracts of the block."""

import argparse
import re
import sys


def read_abstract(path):
    text = open(path).read()
    size = re.findall(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if len(size) != 1:
        raise SystemExit(f"lef pins: FAIL, {path} gives {len(size)} sizes, one expected")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        # Antenna figures follow the routing inside, so only the pin's own lines count
        lines = [line.split() for line in match.group(2).splitlines()
                 if re.match(r"\s*(DIRECTION|USE|SHAPE|PORT|LAYER|RECT|POLYGON|END)\b", line)]
        pins[match.group(1)] = lines
    if not pins:
        raise SystemExit(f"lef pins: FAIL, no pin read from {path}")
    order = list(pins)
    return size[0], pins, order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="abstract whose outline and pins are kept")
    parser.add_argument("--lef", required=True, help="abstract to compare")
    args = parser.parse_args()

    reference_size, reference_pins, reference_order = read_abstract(args.reference)
    size, pins, order = read_abstract(args.lef)
    faults = []
    if size != reference_size:
        faults.append(f"outline {' by '.join(size)} um, {' by '.join(reference_size)} um in the reference")
    for name in sorted(set(reference_pins) - set(pins)):
        faults.append(f"pin {name} missing")
    for name in sorted(set(pins) - set(reference_pins)):
        faults.append(f"pin {name} not in the reference")
    for name in reference_order:
        if name in pins and pins[name] != reference_pins[name]:
            faults.append(f"pin {name} differs in direction, use, layer or shape")
    if order != reference_order and not faults:
        faults.append("pins listed in another order")
    print(f"lef pins: {len(pins)} pins on an outline of {' by '.join(size)} um, "
          f"{len(reference_pins)} in the reference")
    for fault in faults[:20]:
        print(f"lef pins: FAIL {fault}")
    if faults:
        print(f"lef pins: FAIL, {len(faults)} differences")
        sys.exit(1)
    print("lef pins: PASS, outline and pins equal")


if __name__ == "__main__":
    main()
