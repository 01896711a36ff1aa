#!/usr/bin/env python3
"""Clock latency and skew at the port registers, per corner."""

import argparse
import os
import pathlib
import re

from checklib import Check, CheckError, ROOT, need_file, router

CORNERS = ("slow", "fast")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="final database or DEF")
    parser.add_argument("--spef-slow", required=True, help="parasitics of the slow corner")
    parser.add_argument("--spef-fast", required=True, help="parasitics of the fast corner")
    parser.add_argument("--out", required=True, help="folder of the check's files")
    return parser.parse_args()


def mode_files():
    """The constraint file of each mode, as the flow reads them."""
    words = os.environ.get("FLOW_SDC_FILES", "").split()
    if not words:
        text = (ROOT / "flow/config.tcl").read_text()
        found = re.search(r"^set sdc_files \[list ([^\]]+)\]", text, re.M)
        if not found:
            raise CheckError("flow/config.tcl lists no constraint files")
        words = found.group(1).split()
    if len(words) % 2:
        raise CheckError(f"the constraint list is not pairs of mode and file: {words}")
    return dict(zip(words[0::2], words[1::2]))


def clock_slew_limit(files, check):
    """The smallest set_max_transition -clock_path in the constraints, or None."""
    limits = []
    folders = {(ROOT / file).parent for file in files}
    for sdc in sorted(path for folder in folders for path in folder.glob("*.sdc")):
        for number, line in enumerate(sdc.read_text().splitlines(), 1):
            command = line.split("#")[0]
            if "set_max_transition" in command and "-clock_path" in command:
                value = re.search(r"set_max_transition\s+(?:-\S+\s+)*([0-9.]+)", command)
                if not value:
                    raise CheckError(f"{sdc}:{number}: clock-path slew limit not understood: {line.strip()}")
                check.say(f"{sdc.relative_to(ROOT)}:{number} limits the clock-path slew to {value.group(1)} ns")
                limits.append(float(value.group(1)))
    return min(limits) if limits else None


def body(check):
    args = parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    layout = need_file(args.layout, "layout")
    spefs = {"slow": need_file(args.spef_slow, "slow SPEF"), "fast": need_file(args.spef_fast, "fast SPEF")}
    modes = mode_files()
    for file in modes.values():
        need_file(ROOT / file, "constraints")

    # Look for a slew limit on the clock paths, which calls for a measure at every tree pin
    limit = clock_slew_limit(modes.values(), check)
    if limit is None:
        check.say("the constraints set no clock-path slew limit (set_max_transition -clock_path)")

    for mode in modes:
        for corner in CORNERS:
            settings = {"CHECK_LAYOUT": layout, "CHECK_SPEF": spefs[corner], "CHECK_MODE": mode,
                        "CHECK_CORNER": corner, "CHECK_CLOCK_SLEW_LIMIT": "" if limit is None else limit}
            if not router("clocks.tcl", out / f"{mode}_{corner}.log", settings, check, prefix="clocks"):
                check.fail(f"{mode} at the {corner} corner, log in {out / f'{mode}_{corner}.log'}")


if __name__ == "__main__":
    Check("check-clocks").run(body)
