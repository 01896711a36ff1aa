#!/usr/bin/env python3
"""Cut a VCD to a window and measure the request duty in it."""

import argparse
import re
import sys


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd", help="VCD of a whole run")
    parser.add_argument("output", help="VCD of the window, starting at time 0")
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    parser.add_argument("--top", default="sterna_csc_tb", help="scope that holds the clock and request signals")
    return parser.parse_args()


def scale_to_ps(header):
    found = re.search(r"\$timescale\s+(\d+)\s*(fs|ps|ns|us|ms|s)\s+\$end", header)
    if not found:
        sys.exit("vcd-window: no timescale in the header")
    units = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6, "ms": 1e9, "s": 1e12}
    return int(found.group(1)) * units[found.group(2)]


def main():
    args = parse_args()
    wanted = {"clk": None, "req_valid": None, "req_ready": None}
    source = open(args.vcd)
    header = []
    scopes = []

    # Read the header, and find the codes of the bench's own signals
    for line in source:
        header.append(line)
        stripped = line.strip()
        if stripped.startswith("$scope"):
            scopes.append(stripped.split()[2])
        elif stripped.startswith("$upscope"):
            scopes.pop()
        elif stripped.startswith("$var") and scopes == [args.top]:
            fields = stripped.split()
            if fields[4] in wanted:
                wanted[fields[4]] = fields[3]
        elif stripped.startswith("$enddefinitions"):
            break
    timescale_ps = scale_to_ps(" ".join(line.strip() for line in header))
    missing = [name for name, code in wanted.items() if code is None]
    if missing:
        sys.exit(f"vcd-window: {', '.join(missing)} not found in scope {args.top}")

    start = round(args.from_ns * 1000 / timescale_ps)
    stop = round(args.to_ns * 1000 / timescale_ps)
    if stop <= start:
        sys.exit("vcd-window: the window is empty")

    # Follow the values up to the window
    values = {}
    time = 0
    for line in source:
        head = line[0]
        if head == "#":
            time = int(line[1:])
            if time >= start:
                break
        elif head in "01xXzZ":
            values[line[1:-1]] = line
        elif head in "bBrR":
            values[line[line.index(" ") + 1:-1]] = line
    else:
        sys.exit(f"vcd-window: the run ended at {time * timescale_ps / 1000:.1f} ns, before the window")

    # Copy the window's changes, shifted to start at 0, and count the requests
    # The bench drives its signals away from the clock edges, so a request never
    # changes at an edge's own time stamp.
    output = open(args.output, "w")
    output.writelines(line for line in header if not line.lstrip().startswith("$date"))
    output.write("#0\n$dumpvars\n")
    output.writelines(values.values())
    output.write("$end\n")
    clock_code, valid_code, ready_code = wanted["clk"], wanted["req_valid"], wanted["req_ready"]
    watched = {clock_code, valid_code, ready_code}
    level = {code: values.get(code, "x")[0] for code in watched}
    edges = 0
    accepted = 0
    valid_high = 0
    valid_since = start if level[valid_code] == "1" else None
    ended = False
    if time > start:
        output.write(f"#{time - start}\n")
    for line in source:
        head = line[0]
        if head == "#":
            time = int(line[1:])
            if time > stop:
                ended = True
                break
            output.write(f"#{time - start}\n")
            continue
        output.write(line)
        if head not in "01xXzZ":
            continue
        code = line[1:-1]
        if code not in watched:
            continue
        if code == clock_code and head == "1" and level[clock_code] == "0":
            edges += 1
            if level[valid_code] == "1" and level[ready_code] == "1":
                accepted += 1
        elif code == valid_code:
            if head == "1" and level[valid_code] != "1":
                valid_since = time
            elif head != "1" and valid_since is not None:
                valid_high += time - valid_since
                valid_since = None
        level[code] = head

    if not ended:
        sys.exit(f"vcd-window: the run ended at {time * timescale_ps / 1000:.1f} ns, inside the window")
    output.write(f"#{stop - start}\n")
    output.close()
    if valid_since is not None:
        valid_high += stop - valid_since

    # The bench drives its signals outside the clock edges, so a change at an edge's
    # time stamp never falls on the edge itself.
    span_ns = (stop - start) * timescale_ps / 1000
    print(f"vcd-window: {args.from_ns:.1f} to {args.to_ns:.1f} ns ({span_ns:.1f} ns), {edges} clk edges")
    print(f"vcd-window: requests accepted at {accepted} edges, duty {accepted / max(edges, 1):.4f}")
    print(f"vcd-window: req_valid high {valid_high / (stop - start):.4f} of the time")


if __name__ == "__main__":
    main()
