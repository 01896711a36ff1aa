#!/usr/bin/env python3
"""Final and starting utilization."""

import argparse
import pathlib

from checklib import Check, need_file, router

TOLERANCE_PCT = 1.0


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="final database or DEF")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--out", required=True, help="folder of the check's files")
    parser.add_argument("--planned-pct", type=float, default=53.0, help="planned starting utilization")
    parser.add_argument("--at-least", action="store_true", help="the outline was sized for the planned figure or more")
    return parser.parse_args()


def read_result(path):
    return {key: float(value) for key, value in (line.split() for line in need_file(path, "result").read_text().splitlines())}


def body(check):
    args = parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    layout = need_file(args.layout, "layout")
    synth = need_file(args.synth, "synthesized netlist")

    router("utilization.tcl", out / "final.log", {"CHECK_LAYOUT": layout, "CHECK_RESULT": out / "final.txt"}, check,
           prefix="utilization")
    core = read_result(out / "final.txt")["core_um2"]

    # Hold the synthesized netlist to the outline's starting utilization
    router("utilization.tcl", out / "start.log", {"CHECK_SYNTH_NETLIST": synth, "CHECK_CORE_AREA": core,
           "CHECK_RESULT": out / "start.txt"}, check, prefix="utilization")
    start = read_result(out / "start.txt")["start_pct"]
    planned = args.planned_pct
    if args.at_least:
        check.say(f"starting utilization {start:.2f}%, at least {planned:.0f}% planned")
        if start < planned:
            check.fail(f"the synthesized netlist fills {start:.2f}% of the core, under {planned:.0f}%")
    else:
        check.say(f"starting utilization {start:.2f}%, {planned:.0f}% planned within {TOLERANCE_PCT:.0f} point")
        if abs(start - planned) > TOLERANCE_PCT:
            check.fail(f"the synthesized netlist fills {start:.2f}% of the core, not {planned:.0f}%")


if __name__ == "__main__":
    Check("check-utilization").run(body)
