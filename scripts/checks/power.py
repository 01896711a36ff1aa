#!/usr/bin/env python3
"""Standard-cell power of the bench's idle, partial-load and full-load runs."""

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys

from checklib import (Check, CheckError, CHECK_DIR, ROOT, kit_models, need_file, router, simulate, write_file_list,
                      write_netlist)

RUNS = ("idle", "partial", "workload")
RANDOM_SEED = 1
IDLE_LIMIT = 0.15
PARTIAL_LIMIT = 0.45
PARTIAL_DUTY = 0.35
DUTY_TOLERANCE = 0.005


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="routed database or DEF")
    parser.add_argument("--spef", default="", help="its parasitics; empty to estimate them from placement")
    parser.add_argument("--out", required=True, help="folder of the check's files")
    parser.add_argument("--period-ns", type=float, required=True, help="clk period of the bench runs")
    return parser.parse_args()


def figure(text, name):
    found = re.findall(rf"^FIGURE {name} (\S+)", text, re.M)
    if len(found) != 1:
        raise CheckError(f"the bench printed {len(found)} figures {name}, one expected")
    return float(found[0])


def measure_run(check, files, out, layout, spef, run):
    """Run the bench on the netlist, cut its VCD to the run's window and measure its power."""
    log = out / f"{run}.log"
    vcd = out / f"{run}.vcd"
    status, text = simulate(files, "sterna_csc_tb", log, arguments=out / f"{run}.args", vcd=vcd,
                            random_seed=RANDOM_SEED)
    if status != 0 or "BENCH PASS" not in text:
        failures = [line for line in text.splitlines() if line.startswith("BENCH FAIL")]
        raise CheckError(f"{run}: the bench fails on the netlist (exit status {status}): {failures[:2]}, log in {log}")
    window = (figure(text, "window_from_ns"), figure(text, "window_to_ns"))
    result = {"bench_duty": figure(text, "request_duty_permille") / 1000 if run == "partial" else None}

    window_vcd = out / f"{run}.window.vcd"
    cut = subprocess.run([sys.executable, str(CHECK_DIR / "vcd_window.py"), str(vcd), str(window_vcd),
                          "--from-ns", str(window[0]), "--to-ns", str(window[1])],
                         capture_output=True, text=True, cwd=ROOT)
    vcd.unlink()
    if cut.returncode != 0:
        raise CheckError(f"{run}: the VCD could not be cut: {cut.stderr.strip() or cut.stdout.strip()}")
    for line in cut.stdout.strip().splitlines():
        check.say(f"{run}: {line}")
    result["vcd_duty"] = float(re.search(r"duty (\S+)", cut.stdout).group(1))

    # One router thread each, as the three runs go side by side
    power_file = out / f"{run}.power"
    settings = {"CHECK_LAYOUT": layout, "CHECK_SPEF": spef, "CHECK_RUN": run, "CHECK_VCD": window_vcd,
                "CHECK_RESULT": power_file, "CHECK_THREADS": 1}
    result["complete"] = router("power.tcl", out / f"{run}.power.log", settings, check, prefix="power")
    values = dict(line.split() for line in need_file(power_file, "power result").read_text().splitlines())
    result.update({key: float(value) for key, value in values.items() if key != "run"})
    return run, result


def body(check):
    args = parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    layout = need_file(args.layout, "layout")
    spef = need_file(args.spef, "SPEF") if args.spef else ""
    if not spef:
        check.say("note: no SPEF given, so the parasitics are estimated from placement")

    # Count the flops behind clock gates
    if not router("clock_gating.tcl", out / "gating.log", {"CHECK_LAYOUT": layout}, check, prefix="gating"):
        check.fail("too few flops are behind clock gates")

    # Run the three runs side by side, one thread each, from a random two-state start
    # From all X, registers that load only through a clock gate whose enable
    # compares them with their own next value stay unknown in the netlist, and the
    # bench then fails on the event counters. A random start resolves them as
    # silicon does.
    netlist = write_netlist(layout, out / "netlist.v", check)
    files = write_file_list(out / "files.f", kit_models() + [netlist, ROOT / "tb/sterna_csc_tb.sv"])
    for run in RUNS:
        (out / f"{run}.args").write_text(f"+test={run}\n+period_ns={args.period_ns:g}\n")
    check.say(f"simulating the runs {', '.join(RUNS)} on the netlist at clk {args.period_ns:g} ns, with a VCD each")
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(RUNS)) as pool:
        power = dict(pool.map(lambda run: measure_run(check, files, out, layout, spef, run), RUNS))
    for run in RUNS:
        if not power[run]["complete"]:
            check.fail(f"{run}: the run leaves pins without activity")

    # Hold the partial run to the specification's request duty
    bench_duty, vcd_duty = power["partial"]["bench_duty"], power["partial"]["vcd_duty"]
    check.say(f"partial: request duty {bench_duty:.3f} by the bench, {vcd_duty:.4f} in the VCD, {PARTIAL_DUTY:.2f} specified")
    for source, duty in (("bench", bench_duty), ("VCD", vcd_duty)):
        if abs(duty - PARTIAL_DUTY) > DUTY_TOLERANCE:
            check.fail(f"partial: request duty {duty:.4f} by the {source}, not {PARTIAL_DUTY:.2f}")

    # Judge the ratios of standard-cell power, macros left out
    full = power["workload"]["cells_mw"]
    if full <= 0:
        raise CheckError("the full-load run gives no power")
    check.say("standard-cell power at typical (1.20 V, 25 C), macros apart:")
    for run in RUNS:
        check.say(f"  {run:9s} {power[run]['cells_mw']:8.3f} mW, clock network {power[run]['clock_mw']:7.3f} mW, "
                  f"macros {power[run]['macros_mw']:7.3f} mW, {power[run]['cells_mw'] / full:6.1%} of full load")
    for run, limit in (("idle", IDLE_LIMIT), ("partial", PARTIAL_LIMIT)):
        ratio = power[run]["cells_mw"] / full
        check.say(f"{run} over full load {ratio:.1%}, at most {limit:.0%}")
        if ratio > limit:
            check.fail(f"{run} draws {ratio:.1%} of the full-load standard-cell power, over {limit:.0%}")


if __name__ == "__main__":
    Check("check-power").run(body)
