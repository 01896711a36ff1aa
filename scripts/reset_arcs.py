#!/usr/bin/env python3
"""Reset arcs of a timing model."""

import argparse
import math
import os
import pathlib
import re
import sys

NUMBER = r"-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?"
CLOCK_LINE = re.compile(rf"^clock (\S+) period ({NUMBER}) pin (\S+)$")
RESET_LINE = re.compile(rf"^reset (\S+) transition ({NUMBER}) slack ({NUMBER}) endpoint (\S+)$")
TEMPLATE = re.compile(r"lu_table_template\((\w+)\)\s*\{([^}]*)\}")
VARIABLE = re.compile(r"variable_([123])\s*:\s*(\w+)\s*;")
INDEX = re.compile(r'index_([123])\s*\(\s*"([^"]*)"\s*\)')
TIMING = re.compile(r"\btiming\s*\(\s*\)\s*\{")
TABLE = re.compile(r"\b((?:rise|fall)_constraint)\s*\((\w+)\)\s*\{")
VALUES = re.compile(r"values\s*\((.*?)\)\s*;", re.S)
ATTRIBUTE = r'\b{}\s*:\s*"?([^";\s]+)"?\s*;'
CONSTRAINED = "constrained_pin_transition"
RELATED = "related_pin_transition"


class InputError(Exception):
    """An input that is missing or cannot be read."""


def say(text):
    print(f"views: {text}", flush=True)


def read_text(path, what):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"no {what} at {path}")
    return path.read_text()


def read_figures(path):
    """Clock periods by clock pin, and the flat slack of each reset port by transition."""
    periods = {}
    slacks = {}
    for number, line in enumerate(read_text(path, "reset port slacks").splitlines(), 1):
        clock = CLOCK_LINE.match(line)
        reset = RESET_LINE.match(line)
        if clock:
            periods[clock.group(3)] = (clock.group(1), float(clock.group(2)))
        elif reset:
            slacks.setdefault(reset.group(1), []).append((float(reset.group(2)), float(reset.group(3))))
        else:
            raise InputError(f"{path}:{number}: cannot read '{line}'")
    if not periods or not slacks:
        raise InputError(f"{path} lacks the clock periods or the reset ports")
    return periods, slacks


def attribute(text, name, where):
    found = re.search(ATTRIBUTE.format(name), text)
    if not found:
        raise InputError(f"{where} has no {name}")
    return found.group(1)


def group_end(text, opening):
    """Index just past the brace that closes the group opened at text[opening]."""
    depth = 0
    for brace in re.finditer(r"[{}]", text[opening:]):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return opening + brace.end()
    raise InputError(f"the group at character {opening} is never closed")


def read_templates(text):
    templates = {}
    for found in TEMPLATE.finditer(text):
        body = found.group(2)
        variables = dict(VARIABLE.findall(body))
        indices = {axis: values.split(",") for axis, values in INDEX.findall(body)}
        templates[found.group(1)] = {"variables": variables, "indices": indices}
    return templates


def slack_at(port, transition, slacks):
    for measured, slack in slacks:
        if math.isclose(measured, transition, rel_tol=0, abs_tol=1e-9):
            return slack
    raise InputError(f"no flat slack of {port} at a transition of {transition} ns")


def rewrite_table(port, table, body, template, period, slacks):
    """New values of one check table, the period less the flat slack at each constrained transition."""
    variables = template["variables"]
    indices = dict(template["indices"])
    indices.update({axis: values.split(",") for axis, values in INDEX.findall(body)})
    axes = sorted(variables)
    names = [variables[axis] for axis in axes]
    if names.count(CONSTRAINED) != 1 or any(name not in (CONSTRAINED, RELATED) for name in names):
        raise InputError(f"{port} {table}: the template's variables are {names}, "
                         f"one {CONSTRAINED} and at most one {RELATED} expected")
    shape = [len(indices[axis]) for axis in axes]
    constrained = names.index(CONSTRAINED)

    # Check the old table against the template
    values = VALUES.search(body)
    if not values:
        raise InputError(f"{port} {table} has no values")
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', values.group(1))]
    if len(shape) == 1:
        shape = [1] + shape
        constrained += 1
    if len(rows) != shape[0] or any(len(row) != shape[1] for row in rows):
        raise InputError(f"{port} {table} is not {shape[0]} by {shape[1]} as its template")

    # Write the period less the slack, rounded up in the fifth decimal
    constrained_index = indices[axes[names.index(CONSTRAINED)]]
    new_rows = []
    for row_number in range(shape[0]):
        row = []
        for column in range(shape[1]):
            position = row_number if constrained == 0 else column
            value = period - slack_at(port, float(constrained_index[position]), slacks)
            row.append(f"{math.ceil(round(value * 1e5, 3)) / 1e5:.5f}")
        new_rows.append(",".join(row))
    text = 'values("' + '",\\\n "'.join(new_rows) + '");'
    old = [value for row in rows for value in row]
    new = [float(value) for row in new_rows for value in row.split(",")]
    return values.start(), values.end(), text, (min(old), max(old)), (min(new), max(new))


def rewrite(liberty_path, figures_path):
    text = read_text(liberty_path, "timing model")
    periods, slacks = read_figures(figures_path)
    if attribute(text, "time_unit", liberty_path) != "1ns":
        raise InputError(f"{liberty_path} does not count time in ns")
    templates = read_templates(text)

    # Rewrite every check table of each reset port
    edits = []
    for port in sorted(slacks):
        found = re.search(rf'\bpin\s*\(\s*"?{re.escape(port)}"?\s*\)\s*\{{', text)
        if not found:
            raise InputError(f"{liberty_path} has no pin {port}")
        pin_start = found.end() - 1
        pin_end = group_end(text, pin_start)
        timings = list(TIMING.finditer(text, pin_start, pin_end))
        if not timings:
            raise InputError(f"{liberty_path} leaves the reset port {port} without a check")
        for timing in timings:
            timing_start = timing.end() - 1
            timing_end = group_end(text, timing_start)
            group = text[timing_start:timing_end]
            where = f"{port}'s timing group"
            kind = attribute(group, "timing_type", where)
            related = attribute(group, "related_pin", where)
            if kind != "setup_rising":
                raise InputError(f"{port} has a {kind} arc, and only setup_rising arcs are written from the bound")
            if related not in periods:
                raise InputError(f"{port}'s arc is related to {related}, which carries no clock")
            clock, period = periods[related]
            tables = list(TABLE.finditer(text, timing_start, timing_end))
            if not tables:
                raise InputError(f"{port}'s {kind} arc to {related} has no table")
            for table in tables:
                name, template_name = table.groups()
                if template_name not in templates:
                    raise InputError(f"{liberty_path} has no template {template_name}")
                body_start = table.end() - 1
                body = text[body_start:group_end(text, body_start)]
                start, end, values, old, new = rewrite_table(port, name, body, templates[template_name], period,
                                                             slacks[port])
                edits.append((body_start + start, body_start + end, values))
                say(f"{port}, {kind} to {related} ({clock}, {period:.3f} ns), {name} {new[0]:.3f} to "
                    f"{new[1]:.3f} ns, was {old[0]:.3f} to {old[1]:.3f} ns")

    # Write the model in place
    for start, end, values in sorted(edits, reverse=True):
        text = text[:start] + values + text[end:]
    temporary = pathlib.Path(f"{liberty_path}.new")
    temporary.write_text(text)
    os.replace(temporary, liberty_path)
    say(f"{len(edits)} reset check tables of {len(slacks)} ports written from the bound in {liberty_path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, help="timing model, rewritten in place")
    parser.add_argument("--figures", required=True, help="clock periods and reset port slacks of the flat layout")
    args = parser.parse_args()
    try:
        rewrite(args.liberty, args.figures)
    except InputError as error:
        say(f"cannot write the reset arcs: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
