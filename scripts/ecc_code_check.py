#!/usr/bin/env python3
"""Hold the code's matrix equal in the specification, the RTL package and the model."""

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import csc_ecc_model  # noqa: E402


def parse_bits(text):
    bits = set()
    for part in text.split(","):
        first, _, last = part.strip().partition("-")
        bits.update(range(int(first), int(last or first) + 1))
    return bits


def spec_rows(path):
    # Take the table that follows the row and data bits heading
    lines = path.read_text().splitlines()
    start = next((i for i, line in enumerate(lines) if re.match(r"^Row\s+Data bits\s*$", line)), None)
    if start is None:
        raise ValueError(f"{path}: no table of check rows")
    rows = {}
    current = None
    for line in lines[start + 2:]:
        if line.startswith("====="):
            break
        found = re.match(r"^(\d)\s+(.*)$", line)
        if found:
            current = int(found.group(1))
            rows[current] = found.group(2)
        elif current is not None and line.strip():
            rows[current] += " " + line.strip()
    if sorted(rows) != list(range(7)):
        raise ValueError(f"{path}: rows {sorted(rows)} found, 0 to 6 expected")
    return [parse_bits(rows[k]) for k in range(7)]


def package_rows(path):
    # Read the seven 48-bit masks, listed from check bit 6 down to 0
    text = path.read_text()
    found = re.search(r"ECC_ROWS\s*=\s*\{(.*?)\};", text, re.S)
    if not found:
        raise ValueError(f"{path}: no ECC_ROWS")
    masks = [int(value.replace("_", ""), 16) for value in re.findall(r"48'h([0-9A-Fa-f_]+)", found.group(1))]
    if len(masks) != 7:
        raise ValueError(f"{path}: {len(masks)} rows, 7 expected")
    return [{bit for bit in range(48) if mask >> bit & 1} for mask in reversed(masks)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spec", default=str(ROOT / "doc/spec.rst"))
    parser.add_argument("--package", default=str(ROOT / "rtl/ecc/csc_ecc_pkg.sv"))
    args = parser.parse_args()

    print(f"ecc code: reading {args.spec}, {args.package} and the model")
    try:
        sources = {
            "specification": spec_rows(pathlib.Path(args.spec)),
            "package": package_rows(pathlib.Path(args.package)),
            "model": [set(row) for row in csc_ecc_model.CODE.rows],
        }
    except (OSError, ValueError) as error:
        print(f"ecc code: FAIL, {error}")
        return 1

    failed = False
    reference = sources["specification"]
    for name, rows in sources.items():
        for k in range(7):
            if rows[k] != reference[k]:
                extra = sorted(rows[k] - reference[k])
                missing = sorted(reference[k] - rows[k])
                print(f"ecc code: FAIL, row {k} of the {name} differs: extra {extra}, missing {missing}")
                failed = True

    # Check the code itself: odd, distinct, nonzero columns
    columns = [sum(1 << k for k in range(7) if bit in reference[k]) for bit in range(48)]
    columns += [1 << k for k in range(7)]
    even = [bit for bit, column in enumerate(columns) if bin(column).count("1") % 2 == 0]
    if even:
        print(f"ecc code: FAIL, columns of even weight at bits {even}")
        failed = True
    if len(set(columns)) != len(columns):
        print("ecc code: FAIL, two columns are equal")
        failed = True
    if failed:
        return 1
    weights = [len(row) for row in reference]
    print(f"ecc code: PASS, the three agree, 55 distinct odd columns, rows of {min(weights)} to {max(weights)} data bits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
