#!/usr/bin/env python3
"""Timing model accuracy at the block's ports."""

import argparse
import pathlib
import re
import sys

DELAYS = {"set_input_delay", "set_output_delay"}
KEPT = {"create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis",
        "set_driving_cell", "set_load", "set_input_transition", "set_timing_derate"}
EXCEPTIONS = {"set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"}
LEFT_OUT = {
    "current_design": "names the flat design",
    "set_max_capacitance": "a design rule limit, not a slack",
    "set_max_transition": "a design rule limit, not a slack",
    "set_max_fanout": "a design rule limit, not a slack",
}
INNER_OBJECTS = re.compile(r"\[get_(cells|pins|nets)\b")
NUMBER = r"-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?"
DELAY_LINE = re.compile(rf"^(set_input_delay|set_output_delay) ({NUMBER}) (.+)$")
REFERENCE = re.compile(r"\s*-reference_pin \[get_pins \{([^}]+)\}\]")
REFERENCE_LINE = re.compile(rf"^reference (\S+) late ({NUMBER}) early ({NUMBER})$")
REQUIRED_LINE = re.compile(rf"^output (\S+) required setup ({NUMBER}|none) hold ({NUMBER}|none)$")
CLOCK_LINE = re.compile(rf"^create_clock -name (\S+) -period ({NUMBER}) ")
UNCERTAINTY_LINE = re.compile(rf"^set_clock_uncertainty -(setup|hold) ({NUMBER}) (?:\[get_clocks \{{)?([^\s}}\]]+)")
CLOCK_WORD = re.compile(r"-clock \[get_clocks \{([^}]+)\}\]")
SLACK = rf"({NUMBER}|none)"
PORT_LINE = re.compile(rf"^port (\S+) (input|output|inout) setup {SLACK} hold {SLACK} "
                       rf"inside_setup {SLACK} inside_hold {SLACK}$")
CHECKS = ("setup", "hold", "inside_setup", "inside_hold")
INSIDE_LINE = re.compile(rf"^inside (setup|hold) register ({NUMBER}) (\S+) (\S+)$")
GATE_LINE = re.compile(rf"^inside gate ({NUMBER}) (\S+) (\S+)$")
PORT_NAMES = re.compile(r"\[get_ports \{([^}]+)\}\]")


class InputError(Exception):
    """An input that is missing or cannot be read."""


def say(text):
    print(f"accuracy: {text}", flush=True)


def read_text(path, what):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"no {what} at {path}")
    return path.read_text()


def statements(text, path):
    """SDC commands, with continued lines joined."""
    found = []
    current = ""
    for line in text.splitlines():
        stripped = line.strip()
        if not current and (not stripped or stripped.startswith("#")):
            continue
        if stripped.endswith("\\"):
            current += stripped[:-1] + " "
            continue
        found.append(current + stripped)
        current = ""
    if current:
        raise InputError(f"{path} ends inside a continued line")
    return found


def read_figures(path):
    """Clock arrivals at the reference pins, and data required times at the outputs."""
    references = {}
    required = {}
    for number, line in enumerate(read_text(path, "clock arrivals and required times").splitlines(), 1):
        reference = REFERENCE_LINE.match(line)
        output = REQUIRED_LINE.match(line)
        if reference:
            references[reference.group(1)] = {"max": float(reference.group(2)), "min": float(reference.group(3))}
        elif output:
            setup, hold = output.group(2), output.group(3)
            required[output.group(1)] = {"max": None if setup == "none" else float(setup),
                                         "min": None if hold == "none" else float(hold)}
        else:
            raise InputError(f"{path}:{number}: cannot read '{line}'")
    return references, required


def read_clocks(commands, path):
    """Period and uncertainties of each clock."""
    clocks = {}
    for statement in commands:
        command = statement.split()[0]
        if command == "create_clock":
            found = CLOCK_LINE.match(statement)
            if not found:
                raise InputError(f"{path}: cannot read '{statement[:120]}'")
            clocks[found.group(1)] = {"period": float(found.group(2)), "setup": 0.0, "hold": 0.0}
    for statement in commands:
        if statement.split()[0] == "set_clock_uncertainty":
            found = UNCERTAINTY_LINE.match(statement)
            if not found or found.group(3) not in clocks:
                raise InputError(f"{path}: cannot read '{statement[:120]}'")
            clocks[found.group(3)][found.group(1)] = float(found.group(2))
    return clocks


def model_delays(command, value, rest, figures, path):
    """Port delays that count from the ideal clock edge at the model's clock pin."""
    references, required, clocks = figures
    found = REFERENCE.search(rest)
    if not found:
        return [f"{command} {value} {rest}"]
    pin = found.group(1)
    if pin not in references:
        raise InputError(f"{path}: no clock arrival for the reference pin {pin}")
    words = REFERENCE.sub("", rest).split()
    if "-clock_fall" in words:
        raise InputError(f"{path}: a port delay counts from a falling edge at {pin}, which is not handled")
    clock = CLOCK_WORD.search(rest)
    ports = PORT_NAMES.findall(rest)
    if not clock or clock.group(1) not in clocks or len(ports) != 1:
        raise InputError(f"{path}: cannot find the clock and the one port of '{command} {value} {rest[:100]}'")
    clock = clocks[clock.group(1)]
    port = ports[0]
    sides = [side for side in ("max", "min") if f"-{side}" in words] or ["max", "min"]
    kept = [word for word in words if word not in ("-max", "-min")]
    # Set an output delay so that the model's required time is the flat layout's
    lines = []
    for side in sides:
        if command == "set_input_delay":
            shifted = float(value) + references[pin][side]
        elif port in required and required[port][side] is not None:
            if side == "max":
                shifted = clock["period"] - clock["setup"] - required[port][side]
            else:
                shifted = clock["hold"] - required[port][side]
        else:
            shifted = float(value) - references[pin][side]
        lines.append(f"{command} {shifted:.6f} -{side} {' '.join(kept)}")
    return lines


def write_constraints(args):
    text = read_text(args.sdc, "constraints of the flat session")
    commands = statements(text, args.sdc)
    references, required = read_figures(args.figures)
    clocks = read_clocks(commands, args.sdc)

    # Check that each output with a reference pin counts from one clock alone
    # Its required time comes from its worst path, which belongs to one clock.
    output_clocks = {}
    for statement in commands:
        if statement.startswith("set_output_delay ") and REFERENCE.search(statement):
            clock = CLOCK_WORD.search(statement)
            for port in PORT_NAMES.findall(statement):
                output_clocks.setdefault(port, set()).add(clock.group(1) if clock else "")
    for port, names in output_clocks.items():
        if len(names) != 1:
            raise InputError(f"{args.sdc}: the output {port} has delays to the clocks {sorted(names)}, one expected")

    # Shift the port delays, and keep what names only ports and clocks
    kept = []
    left_out = {}
    for statement in commands:
        command = statement.split()[0]
        if command in DELAYS:
            found = DELAY_LINE.match(statement)
            if not found:
                raise InputError(f"{args.sdc}: cannot read '{statement[:120]}'")
            kept.extend(model_delays(*found.groups(), (references, required, clocks), args.sdc))
        elif command in KEPT or command in EXCEPTIONS:
            if INNER_OBJECTS.search(statement):
                reason = f"{command} on objects inside the block"
                left_out[reason] = left_out.get(reason, 0) + 1
            else:
                kept.append(statement)
        elif command in LEFT_OUT:
            reason = f"{command}, {LEFT_OUT[command]}"
            left_out[reason] = left_out.get(reason, 0) + 1
        else:
            raise InputError(f"{args.sdc}: no rule for the command {command}")

    # Keep the dropped commands as comments, so that the report can list them
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    lines = [f"# Port constraints of func for the {args.corner} timing model"]
    lines += [f"# left out: {count} {reason}" for reason, count in sorted(left_out.items())]
    lines += kept
    out.write_text("\n".join(lines) + "\n")
    timed = sum(1 for times in required.values() if times["max"] is not None or times["min"] is not None)
    say(f"{len(kept)} commands for the {args.corner} model in {out}")
    for pin, value in references.items():
        say(f"input delays from {pin} shifted by {value['max']:.3f} ns in setup and {value['min']:.3f} ns in hold")
    say(f"output delays of {timed} outputs set from their required times in the flat layout")
    for reason, count in sorted(left_out.items()):
        say(f"left out {count} {reason}")


def read_ports(path, what):
    ports = {}
    for number, line in enumerate(read_text(path, what).splitlines(), 1):
        found = PORT_LINE.match(line)
        if not found:
            raise InputError(f"{path}:{number}: cannot read '{line}'")
        name, direction, *slacks = found.groups()
        ports[name] = {"direction": direction}
        for check, slack in zip(CHECKS, slacks):
            ports[name][check] = None if slack == "none" else float(slack)
    return ports


def special_ports(path):
    """Clock ports, ports held constant and ports with a port delay, from the model's constraints."""
    clocks = set()
    constant = {}
    delayed = set()
    for statement in statements(read_text(path, "model constraints"), path):
        command = statement.split()[0]
        if command == "create_clock":
            clocks.update(PORT_NAMES.findall(statement))
        elif command == "set_case_analysis":
            value = statement.split()[1]
            for name in PORT_NAMES.findall(statement):
                constant[name] = value
        elif command in DELAYS:
            delayed.update(PORT_NAMES.findall(statement))
    return clocks, constant, delayed


def group_of(name):
    return re.sub(r"\[[0-9]+\]$", "", name)


def show(value):
    return "none" if value is None else f"{value:.3f}"


def worse(old, new):
    if new is None:
        return old
    return new if old is None else min(old, new)


def read_inside(path):
    registers = []
    gates = []
    for number, line in enumerate(read_text(path, "flat paths inside the block").splitlines(), 1):
        register = INSIDE_LINE.match(line)
        gate = GATE_LINE.match(line)
        if register:
            registers.append(register.groups())
        elif gate:
            gates.append(gate.groups())
        else:
            raise InputError(f"{path}:{number}: cannot read '{line}'")
    if sorted(check for check, *rest in registers) != ["hold", "setup"]:
        raise InputError(f"{path} lacks the worst register path of setup or hold")
    return registers, gates


def group_table(names, flat, model, checks, kinds):
    """Lines of the table by port group, the differences and the ports timed on one side only."""
    groups = {}
    differences = []
    one_side = []
    for name in names:
        group = groups.setdefault(group_of(name), {"ports": 0, "kind": kinds.get(name)})
        group["ports"] += 1
        if group["kind"]:
            continue
        for check in checks:
            model_slack = model[name][check]
            flat_slack = flat[name][check]
            entry = group.setdefault(check, {"model": None, "flat": None, "difference": None, "one side": 0})
            entry["model"] = worse(entry["model"], model_slack)
            entry["flat"] = worse(entry["flat"], flat_slack)
            if (model_slack is None) != (flat_slack is None):
                entry["one side"] += 1
                one_side.append((name, check, "model" if flat_slack is None else "flat layout"))
            elif model_slack is not None:
                difference = model_slack - flat_slack
                if entry["difference"] is None or abs(difference) > abs(entry["difference"]):
                    entry["difference"] = difference
                differences.append((difference, name, check))
    lines = [f"{'Group':<14} {'Ports':>5}  {'Setup model':>11} {'flat':>8} {'diff':>8}  "
             f"{'Hold model':>10} {'flat':>8} {'diff':>8}"]
    for name, group in sorted(groups.items()):
        if group["kind"]:
            lines.append(f"{name:<14} {group['ports']:>5}  {group['kind']}")
            continue
        cells = []
        for check, width in zip(checks, (11, 10)):
            entry = group[check]
            difference = "one side" if entry["one side"] else show(entry["difference"])
            cells.append(f"{show(entry['model']):>{width}} {show(entry['flat']):>8} {difference:>8}")
        lines.append(f"{name:<14} {group['ports']:>5}  {cells[0]}  {cells[1]}")
    return lines, differences, one_side


def largest_line(label, differences, flat, model):
    if not differences:
        raise InputError(f"no {label} has a slack in both the model and the flat layout")
    difference, name, check = max(differences, key=lambda item: abs(item[0]))
    return (f"Largest difference, {label}: {difference:+.3f} ns, {check.replace('_', ' ')} at {name} "
            f"(model {show(model[name][check])}, flat {show(flat[name][check])})")


def compare(args):
    flat = read_ports(args.flat, "flat port slack")
    model = read_ports(args.model, "model port slack")

    # Check that the model has the netlist's ports
    if set(flat) != set(model):
        only_flat = sorted(set(flat) - set(model))
        only_model = sorted(set(model) - set(flat))
        raise InputError(f"the model's ports differ from the netlist's: {only_flat[:5]} only in the netlist, "
                         f"{only_model[:5]} only in the model")
    # Read what each session found
    clocks, constant, delayed = special_ports(args.sdc)
    registers, gates = read_inside(args.inside)
    left_out = [line[len("# left out: "):] for line in read_text(args.sdc, "model constraints").splitlines()
                if line.startswith("# left out: ")]
    kinds = {name: "clock" for name in clocks}
    kinds.update({name: f"held at {value}" for name, value in constant.items()})
    names = sorted(flat)
    inputs = [name for name in names if flat[name]["direction"] == "input"]

    # Compare every path of each port, then the inputs' paths that end inside the block
    lines = [
        f"Timing model accuracy, mode func, {args.corner} corner",
        "",
        "Slacks in ns, the worst of each group. A difference is the model's slack less the flat",
        "layout's at the same port, the largest of the group.",
        "",
        "All paths of each port:",
    ]
    table, differences, one_side = group_table(names, flat, model, ("setup", "hold"), kinds)
    lines += table
    lines += ["", "Paths from each input that end inside the block, at a register, a clock gate or the model's check:"]
    table, inside_differences, inside_one_side = group_table(inputs, flat, model, ("inside_setup", "inside_hold"),
                                                             kinds)
    lines += table
    one_side += inside_one_side

    # Name the largest differences
    lines.append("")
    every = differences + inside_differences
    clocked = [item for item in every if item[1] in delayed]
    lines.append(largest_line("all ports", every, flat, model))
    lines.append(largest_line("ports with a port delay", clocked, flat, model))
    if one_side:
        lines.append("")
        lines.append("Timed on one side only:")
        lines.extend(f"  {name} {check.replace('_', ' ')}, only in the {where}" for name, check, where in one_side)

    # List what the model leaves out
    lines.append("")
    lines.append("Paths inside the block, which the model leaves out:")
    for check, slack, start, end in registers:
        lines.append(f"  worst register path in {check}, {float(slack):.3f} ns, {start} to {end}")
    lines.append("Clock gate enables reached from ports, flat gating check and the model's slack inside:")
    if not gates:
        lines.append("  none")
    for slack, start, end in gates:
        lines.append(f"  {start} to {end}, setup {float(slack):.3f} ns, model {show(model[start]['inside_setup'])} ns")
    lines.append("Constraints of the flat session left out of the model's:")
    lines.extend(f"  {reason}" for reason in left_out)

    # Judge each port, where only an optimistic model or an untimed port fails
    failures = []
    safe = []
    for difference, name, check in sorted(every, key=lambda item: (item[1], CHECKS.index(item[2]))):
        where = f"{name} {check.replace('_', ' ')}"
        figures = f"(model {show(model[name][check])}, flat {show(flat[name][check])})"
        if difference > args.limit:
            failures.append(f"{where} optimistic by {difference:.3f} ns {figures}")
        elif difference < -args.limit:
            safe.append(f"{where} pessimistic by {-difference:.3f} ns {figures}")
    for name, check, where in one_side:
        if where == "flat layout":
            failures.append(f"{name} {check.replace('_', ' ')} untimed in the model (flat {show(flat[name][check])})")
        else:
            safe.append(f"{name} {check.replace('_', ' ')} timed only in the model "
                        f"(model {show(model[name][check])})")
    lines.append("")
    lines.append(f"Ports beyond {args.limit:.3f} ns of the flat layout, failing if optimistic or untimed:")
    lines.extend(f"  FAIL {line}" for line in failures)
    lines.extend(f"  pass {line}" for line in safe)
    if not failures and not safe:
        lines.append("  none")

    # Write the report
    out = pathlib.Path(args.out)
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    difference, name, check = max(every, key=lambda item: abs(item[0]))
    say(f"{args.corner}: largest difference {difference:+.3f} ns, {check.replace('_', ' ')} at {name}, table in {out}")
    for line in failures:
        say(f"{args.corner}: {line}")
    if failures:
        say(f"{args.corner}: FAIL, the model is optimistic or leaves a port untimed at {len(failures)} checks")
        sys.exit(1)
    say(f"{args.corner}: PASS, no port optimistic by more than {args.limit:.3f} ns, {len(safe)} checks pessimistic")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    constraints = steps.add_parser("constraints", help="port constraints for the model's session")
    constraints.add_argument("--corner", required=True)
    constraints.add_argument("--sdc", required=True, help="constraints written by the flat session")
    constraints.add_argument("--figures", required=True,
                             help="clock arrivals at the reference pins and required times at the outputs")
    constraints.add_argument("--out", required=True)
    table = steps.add_parser("compare", help="table of model and flat slack by port group")
    table.add_argument("--corner", required=True)
    table.add_argument("--flat", required=True, help="port slack of the flat layout")
    table.add_argument("--model", required=True, help="port slack of the model")
    table.add_argument("--inside", required=True, help="flat paths that stay inside the block")
    table.add_argument("--sdc", required=True, help="the model's constraints")
    table.add_argument("--limit", required=True, type=float, help="largest optimism of the model in ns")
    table.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = parse_args()
    try:
        if args.step == "constraints":
            write_constraints(args)
        else:
            compare(args)
    except InputError as error:
        say(f"cannot measure: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
