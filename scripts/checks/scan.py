#!/usr/bin/env python3
"""Scan shift through every chain."""

import argparse
import pathlib
import re

from checklib import Check, CheckError, ROOT, kit_models, need_file, router, simulate, write_file_list, write_netlist


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="database or DEF with the chains stitched")
    parser.add_argument("--out", required=True, help="folder of the check's files")
    return parser.parse_args()


def body(check):
    args = parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    layout = need_file(args.layout, "layout")

    # Trace the chains in the layout and judge how they share the flops
    check.say(f"tracing the chains of {layout}")
    if not router("scan_chains.tcl", out / "chains.log", {"CHECK_LAYOUT": layout, "CHECK_OUT": out}, check,
                  prefix="scan-chains"):
        check.fail(f"the chains break the scan rules, log in {out / 'chains.log'}")
    chains = need_file(out / "chains.args", "chain lengths")
    lengths = re.findall(r"\+chain(\d+)_length=(\d+)", chains.read_text())
    if len(lengths) != 8:
        raise CheckError(f"{len(lengths)} chains traced, 8 expected")

    # Shift the patterns through every chain of the netlist
    netlist = write_netlist(layout, out / "netlist.v", check)
    files = write_file_list(out / "files.f", kit_models() + [netlist, ROOT / "tb/scan_shift_tb.sv"])
    check.say("shifting through every chain at 25 MHz")
    status, text = simulate(files, "scan_shift_tb", out / "shift.log", arguments=chains)
    for line in text.splitlines():
        if line.startswith("scan:") or line.startswith("SCAN SHIFT"):
            print(line, flush=True)
    if status != 0 or "SCAN SHIFT PASS" not in text:
        check.fail(f"the shift simulation failed (exit status {status}), log in {out / 'shift.log'}")


if __name__ == "__main__":
    Check("check-scan").run(body)
