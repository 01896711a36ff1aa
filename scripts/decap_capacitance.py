#!/usr/bin/env python3
"""Decoupling capacitance of the decap cells in a layout."""

import argparse
import collections
import pathlib
import re
import subprocess
import sys
import tempfile

CELLS = ["sg13g2_decap_8", "sg13g2_decap_4"]


def say(text):
    print(f"decap: {text}", flush=True)


def fail(text):
    say(f"cannot measure: {text}")
    sys.exit(1)


def count_cells(def_file):
    """Placed instances of each decap cell in the DEF."""
    counts = collections.Counter()
    try:
        text = pathlib.Path(def_file).read_text()
    except OSError as error:
        fail(f"cannot read {def_file}: {error}")
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not components:
        fail(f"{def_file} has no COMPONENTS section")
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", components.group(2), re.MULTILINE):
        if master in CELLS:
            counts[master] += 1
    return counts


def simulate(kit, corner, voltage, frequency):
    """Capacitance of each cell from a small-signal analysis at its supply voltage."""
    models = kit / "libs.tech/ngspice/models/cornerMOSlv.lib"
    cells = kit / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"
    osdi = kit / "libs.tech/ngspice/osdi/psp103.osdi"
    for path in (models, cells, osdi):
        if not path.is_file():
            fail(f"no {path}")

    # Drive each cell from a source of its own and read the source's current
    lines = [
        "* decap capacitance",
        f".lib {models} mos_{corner}",
        f".include {cells}",
    ]
    for index, cell in enumerate(CELLS):
        lines += [f"V{index} supply{index} 0 DC {voltage} AC 1", f"X{index} supply{index} 0 {cell}"]
    lines += [".control", f"pre_osdi {osdi}", f"ac lin 1 {frequency} {frequency}"]
    for index, cell in enumerate(CELLS):
        lines.append(f"let c{index} = -imag(i(V{index}))/(2*pi*{frequency})")
        lines.append(f"print c{index}")
    lines += [".endc", ".end"]
    with tempfile.TemporaryDirectory() as folder:
        deck = pathlib.Path(folder) / "decap.sp"
        deck.write_text("\n".join(lines) + "\n")
        try:
            result = subprocess.run(["ngspice", "-b", str(deck)], capture_output=True, text=True, timeout=300)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"ngspice did not run: {error}")
    values = {}
    for index, cell in enumerate(CELLS):
        found = re.search(rf"^c{index} = ([-+0-9.eE]+)", result.stdout, re.MULTILINE)
        if result.returncode != 0 or not found:
            fail(f"no capacitance of {cell} in the simulator's output (exit {result.returncode})")
        values[cell] = float(found.group(1))
        if values[cell] <= 0:
            fail(f"{cell} reads {values[cell]} F")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout")
    parser.add_argument("--kit", required=True, help="the IHP SG13G2 kit folder")
    parser.add_argument("--corner", default="tt")
    parser.add_argument("--voltage", type=float, default=1.2)
    parser.add_argument("--frequency", type=float, default=1e6)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    counts = count_cells(args.def_file)
    if not counts:
        fail(f"{args.def_file} holds no decap cell")
    values = simulate(pathlib.Path(args.kit), args.corner, args.voltage, args.frequency)
    lines = [f"Decap cells of {args.def_file}, {args.corner} models at {args.voltage} V, "
             f"small signal at {args.frequency:g} Hz", ""]
    total = 0.0
    for cell in CELLS:
        total += counts[cell] * values[cell]
        lines.append(f"{cell:<16} {counts[cell]:>7} cells  {values[cell] * 1e15:7.2f} fF each  "
                     f"{counts[cell] * values[cell] * 1e9:7.3f} nF")
    lines.append(f"{'total':<16} {sum(counts.values()):>7} cells  {'':>16}  {total * 1e9:7.3f} nF")
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    say(f"report in {out}")


if __name__ == "__main__":
    main()
