#!/usr/bin/env python3
"""Known outputs after both resets."""

import argparse
import pathlib
import re

from checklib import Check, ROOT, kit_models, need_file, rtl_files, simulate, write_file_list, write_netlist

RANDOM_SEEDS = (1, 2)


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="database or DEF whose netlist is simulated")
    parser.add_argument("--out", required=True, help="folder of the check's files")
    return parser.parse_args()


def run(check, files, log, title, random_seed=None):
    """Simulate once, show the result and return the output signature."""
    status, text = simulate(files, "reset_x_tb", log, random_seed=random_seed)
    for line in text.splitlines():
        if line.startswith("reset: unknown") or line.startswith("reset: final") or re.match(r"reset: \d+ samples", line):
            print(f"{title}: {line}", flush=True)
    found = re.search(r"^reset: signature (\S+)", text, re.M)
    if status != 0 or "RESET X PASS" not in text or not found:
        check.fail(f"{title}: outputs unknown after reset, or the run failed (exit status {status}), log in {log}")
        return None
    return found.group(1)


def body(check):
    args = parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    layout = need_file(args.layout, "layout")
    netlist = write_netlist(layout, out / "netlist.v", check)
    bench = ROOT / "tb/reset_x_tb.sv"
    designs = {
        "rtl": write_file_list(out / "rtl.f", kit_models() + rtl_files() + [bench]),
        "netlist": write_file_list(out / "netlist.f", kit_models() + [netlist, bench]),
    }

    # Run each design from all X, then from random start states in two states
    # With two states nothing can be unknown, so the outputs after reset must
    # instead be the same from every start state.
    for design, files in designs.items():
        check.say(f"{design}: both resets for 80 ns from all X, then 400 idle clk cycles")
        signatures = {"all X": run(check, files, out / f"{design}_x.log", f"{design}, all X")}
        for seed in RANDOM_SEEDS:
            title = f"{design}, random start {seed}"
            check.say(f"{title}: the same in two states")
            signatures[f"random start {seed}"] = run(check, files, out / f"{design}_random_{seed}.log", title, seed)
        known = {start: value for start, value in signatures.items() if value}
        check.say(f"{design}: output signatures " + ", ".join(f"{start} {value or 'unknown'}" for start, value in signatures.items()))
        if len(set(known.values())) > 1:
            check.fail(f"{design}: the outputs after reset depend on the start state")


if __name__ == "__main__":
    Check("check-reset-x").run(body)
