#!/usr/bin/env python3
"""Capacitance that the fill adds on the nets of the worst paths."""

import argparse
import pathlib
import re
import sys

DNET = re.compile(r"^\*D_NET (\S+) ([-+0-9.eE]+)")
UNIT = re.compile(r"^\*C_UNIT ([-+0-9.eE]+) (PF|FF)")


class InputError(Exception):
    """An input that is missing or cannot be read."""


def say(text):
    print(f"fill capacitance: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Total capacitance of each net in pF."""
    path = pathlib.Path(path)
    if not path.is_file():
        raise InputError(f"no parasitics at {path}")
    names = {}
    totals = {}
    scale = None
    in_map = False
    with path.open() as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                found = UNIT.match(line)
                if not found:
                    raise InputError(f"{path}: cannot read '{line.strip()}'")
                scale = float(found.group(1)) * (1.0 if found.group(2) == "PF" else 1e-3)
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = plain(words[1])
                elif words and words[0] in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    in_map = False
            elif line.startswith("*D_NET"):
                found = DNET.match(line)
                if not found:
                    raise InputError(f"{path}: cannot read '{line.strip()}'")
                key = found.group(1)
                totals[names.get(key, plain(key))] = float(found.group(2))
    if scale is None or not totals:
        raise InputError(f"{path} gives no capacitance unit or no nets")
    return {name: value * scale for name, value in totals.items()}


def read_paths(path, scene):
    """Nets of each ranked path of the scene, in path order."""
    path = pathlib.Path(path)
    if not path.is_file():
        raise InputError(f"no path list at {path}")
    paths = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 5:
            raise InputError(f"{path}:{number}: cannot read '{line}'")
        if words[0] != scene:
            continue
        rank = int(words[1])
        entry = paths.setdefault(rank, {"slack": float(words[2]), "endpoint": words[3], "nets": []})
        net = plain(words[4])
        if net not in entry["nets"]:
            entry["nets"].append(net)
    if not paths:
        raise InputError(f"{path} lists no path of the scene {scene}")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--paths", required=True, help="nets of the worst paths, written by finish.tcl")
    parser.add_argument("--scene", required=True)
    parser.add_argument("--plain", required=True, help="parasitics without the fill")
    parser.add_argument("--fill", required=True, help="parasitics with the fill grounded")
    parser.add_argument("--count", type=int, default=5, help="number of worst paths")
    args = parser.parse_args()
    try:
        paths = read_paths(args.paths, args.scene)
        without = read_spef(args.plain)
        with_fill = read_spef(args.fill)
        say(f"{args.scene}: nets of the worst setup paths, capacitance without and with the fill grounded")
        print(f"{'Path':>4} {'Slack':>7} {'Nets':>5} {'Without pF':>11} {'With pF':>9} {'Added':>7}  Endpoint")
        worst = sorted(paths, key=lambda rank: paths[rank]["slack"])[:args.count]
        for number, rank in enumerate(worst, 1):
            entry = paths[rank]
            missing = [net for net in entry["nets"] if net not in without or net not in with_fill]
            if missing:
                raise InputError(f"the parasitics lack the net {missing[0]} of path {number}")
            before = sum(without[net] for net in entry["nets"])
            after = sum(with_fill[net] for net in entry["nets"])
            print(f"{number:>4} {entry['slack']:>7.3f} {len(entry['nets']):>5} {before:>11.4f} {after:>9.4f} "
                  f"{100 * (after - before) / before:>6.1f}%  {entry['endpoint']}")

        # Compare every net that both files hold
        common = [net for net in without if net in with_fill]
        if not common:
            raise InputError("the two parasitics files share no net")
        before = sum(without[net] for net in common)
        after = sum(with_fill[net] for net in common)
        say(f"{args.scene}: average net {1000 * before / len(common):.2f} fF without the fill, "
            f"{1000 * after / len(common):.2f} fF with it ({100 * (after - before) / before:+.1f}%), over {len(common)} nets")
    except (InputError, ValueError) as error:
        say(f"cannot measure: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
