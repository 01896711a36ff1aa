#!/usr/bin/env python3
"""Nets through the channel mouths, by what drives them and what they reach."""

import argparse
import collections
import re
import sys

GROUPS = ["read data", "write data, addresses", "tie, scan enable, reset trees", "chains, clock, other logic"]
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def sort_net(pins):
    """Group of a net from its driver and the pins that it reaches."""
    loads = [pin for pin in pins if pin["output"] == "0" and pin["inst"] != "PORT"]
    kinds = {re.sub(r"\[\d+\]", "", pin["pin"]) for pin in loads}
    drivers = [pin for pin in pins if pin["output"] == "1"]
    driver = drivers[0]["inst"].replace("\\", "") if drivers else "PORT"
    tie = drivers and drivers[0]["pin"] in {"L_HI", "L_LO"}
    if kinds <= {"CLK", "A", "GATE"} and "CLK" in kinds:
        return GROUPS[3]
    if tie or (kinds <= {"SCE", "A", "GATE"} and "SCE" in kinds) or (kinds <= {"RESET_B", "A"} and "RESET_B" in kinds):
        return GROUPS[2]
    if ".u_macro" in driver or re.match(r"u_sram_\d\.(read_data|word_q|upper_q)", driver):
        return GROUPS[0]
    if any(pin["pin"].startswith("A_") for pin in loads) or re.match(r"u_sram_\d\.", driver):
        return GROUPS[1]
    if kinds <= {"D", "A"} and "D" in kinds:
        return GROUPS[1]
    return GROUPS[3]


def read(path):
    table = collections.defaultdict(collections.Counter)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"mouth: cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"mouth: {path} line {number} has {len(fields)} fields, not 4")
        mouth, _, _, pin_text = fields
        pins = []
        for item in pin_text.split():
            parts = item.split("|")
            if len(parts) != 6:
                sys.exit(f"mouth: {path} line {number} has a pin of {len(parts)} parts")
            pins.append(dict(zip(["inst", "pin", "master", "output", "x", "y"], parts)))
        table[mouth][sort_net(pins)] += 1
    if not table:
        sys.exit(f"mouth: {path} holds no net")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("nets", nargs="+", help="net lists written by mouth_nets.tcl, a before and an after")
    args = parser.parse_args()
    tables = [read(path) for path in args.nets]
    mouths = sorted({mouth for table in tables for mouth in table})
    print("mouth: " + " / ".join(args.nets))
    print(f"{'Mouth':24s}" + "".join(f"{group:>34s}" for group in GROUPS) + f"{'All':>14s}")
    for mouth in mouths:
        cells = [" / ".join(str(table[mouth][group]) for table in tables) for group in GROUPS]
        total = " / ".join(str(sum(table[mouth].values())) for table in tables)
        print(f"{mouth:24s}" + "".join(f"{cell:>34s}" for cell in cells) + f"{total:>14s}")


if __name__ == "__main__":
    main()
