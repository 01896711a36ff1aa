#!/usr/bin/env python3
"""Ready outputs independent of the valid inputs."""

import argparse
import collections
import pathlib
import re
import time

from checklib import Check, CheckError, design_name, need_file

VALID_PORTS = ("req_valid", "patch_valid")
READY_PORTS = ("req_ready", "patch_ready")

# The SRAM test enable refuses transfers in the cycle that it rises, so both
# readies have a combinational path from it, which the trace must find.
KNOWN_PORT = "mbist_en"

# Liberty timing types
DELAY_TYPES = {
    "combinational", "combinational_rise", "combinational_fall",
    "three_state_enable", "three_state_enable_rise", "three_state_enable_fall",
    "three_state_disable", "three_state_disable_rise", "three_state_disable_fall",
    "rising_edge", "falling_edge", "preset", "clear",
}
CHECK_TYPES = {
    "setup_rising", "setup_falling", "hold_rising", "hold_falling",
    "recovery_rising", "recovery_falling", "removal_rising", "removal_falling",
    "skew_rising", "skew_falling", "non_seq_setup_rising", "non_seq_setup_falling",
    "non_seq_hold_rising", "non_seq_hold_falling", "nochange_high_high", "nochange_high_low",
    "nochange_low_high", "nochange_low_low", "min_pulse_width", "minimum_period",
    "max_clock_tree_path", "min_clock_tree_path",
}


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist of the layout")
    parser.add_argument("--liberty", action="append", required=True, help="kit Liberty of the cells and the macro")
    parser.add_argument("--flow-liberty", action="append", default=[],
                        help="the flow's copy of a Liberty file, which must give the same pins and arcs")
    parser.add_argument("--model", action="append", default=[], help="timing model of the layout")
    parser.add_argument("--out", required=True, help="folder of the check's files")
    return parser.parse_args()


# Liberty reader

LIBERTY_TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f]+|/\*.*?\*/|\\[ \t\r]*\n)
  | (?P<newline>\n)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>(?:[^\s(){}:;,"\[\]\\]+|\[[^\]]*\])+)
  | (?P<bad>.)
""", re.S | re.X)

Group = collections.namedtuple("Group", "kind names attributes groups line")


def liberty_tokens(text, path):
    line = 1
    for match in LIBERTY_TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "bad":
            raise CheckError(f"{path}:{line}: unexpected character {value!r}")
        if kind != "space":
            yield kind, value[1:-1] if kind == "string" else value, line
        line += value.count("\n")


def read_liberty(path):
    """The library group of a Liberty file, as nested groups."""
    path = need_file(path, "Liberty file")
    tokens = list(liberty_tokens(path.read_text(errors="replace"), path))
    position = 0

    def skip_lines():
        nonlocal position
        while position < len(tokens) and tokens[position][0] == "newline":
            position += 1

    def take(expected=None):
        nonlocal position
        skip_lines()
        if position >= len(tokens):
            raise CheckError(f"{path}: ends inside a group")
        kind, value, line = tokens[position]
        if expected and value != expected:
            raise CheckError(f"{path}:{line}: {expected!r} expected, not {value!r}")
        position += 1
        return kind, value, line

    def peek(lines=False):
        if not lines:
            skip_lines()
        return tokens[position][1] if position < len(tokens) else None

    def statements(kind, names, line):
        group = Group(kind, names, collections.defaultdict(list), [], line)
        while True:
            if peek() == "}":
                take()
                return group
            token, name, where = take()
            if token not in ("word", "string"):
                raise CheckError(f"{path}:{where}: statement expected, not {name!r}")
            # A simple attribute ends at a semicolon or at the end of its line
            if peek() == ":":
                take()
                value = []
                while peek(lines=True) not in (";", "}", "\n", None):
                    token, text, where = take()
                    if token not in ("word", "string"):
                        raise CheckError(f"{path}:{where}: value of {name} expected, not {text!r}")
                    value.append(text)
                if peek() == ";":
                    take()
                group.attributes[name].append(" ".join(value))
                continue
            take("(")
            arguments = []
            while peek() != ")":
                token, text, where = take()
                if token == "punct" and text != ",":
                    raise CheckError(f"{path}:{where}: argument of {name} expected, not {text!r}")
                if text != ",":
                    arguments.append(text)
            take(")")
            if peek() == "{":
                take()
                group.groups.append(statements(name, arguments, where))
            else:
                if peek() == ";":
                    take()
                group.attributes[name].append(arguments)

    _, kind, line = take()
    names = []
    take("(")
    while peek() != ")":
        names.append(take()[1])
    take(")")
    take("{")
    library = statements(kind, names, line)
    skip_lines()
    if kind != "library" or position != len(tokens):
        raise CheckError(f"{path}: one library group expected")
    return library


def attribute(group, name, default=None):
    values = group.attributes.get(name)
    if not values:
        return default
    if len(values) > 1 or not isinstance(values[0], str):
        raise CheckError(f"{group.kind} {' '.join(group.names)} (line {group.line}) sets {name} more than once")
    return values[0]


def subgroups(group, kind):
    return [child for child in group.groups if child.kind == kind]


class Cell:
    """Pins and delay arcs of one Liberty cell."""

    def __init__(self, group, types, path):
        self.name = group.names[0]
        self.where = f"{path}, cell {self.name}"
        self.direction = {}
        self.buses = {}
        self.power_pins = {child.names[0] for child in subgroups(group, "pg_pin")}
        self.arcs = collections.defaultdict(set)
        self.pin_groups = {}
        self.sequential = any(subgroups(group, kind) for kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable",
                                                                  "memory"))
        timings = []
        functions = []

        # Collect pins, buses and their timing groups
        for child in group.groups:
            if child.kind == "type":
                types[child.names[0]] = child
        for child in group.groups:
            if child.kind == "pin":
                for name in child.names:
                    self.add_pin(name, child, None, timings, functions)
            elif child.kind == "bus":
                self.add_bus(child, types, timings, functions)

        # Turn timing groups into arcs
        # Checks join no pins. A clock, preset or clear pin carries a change on
        # to the output, but a data pin has only checks, so a cone ends there.
        for pins, timing in timings:
            kind = attribute(timing, "timing_type", "combinational")
            if kind in CHECK_TYPES:
                continue
            if kind not in DELAY_TYPES:
                raise CheckError(f"{self.where}: timing type {kind} of {pins[0]} is not known")
            related = (attribute(timing, "related_pin", "") + " " + attribute(timing, "related_bus_pins", "")).split()
            if not related:
                raise CheckError(f"{self.where}: a timing group of {pins[0]} has no related pin")
            for pin in pins:
                if self.direction[pin] not in ("output", "inout"):
                    raise CheckError(f"{self.where}: delay arc ends on {pin}, which is not an output")
                for source in related:
                    for bit in self.bits(source):
                        self.arcs[bit].add(pin)

        # Give a clock gate without a latch an arc from its enable
        # A latch-based gate holds its enable from the rising edge of the clock
        # and its output is low before that edge, so the enable stops the cone
        # like a data pin. Without the latch, it reaches the gated clock at once.
        style = attribute(group, "clock_gating_integrated_cell")
        if style and not style.startswith("latch"):
            enables = [pin for pin, child in self.pin_groups.items() if attribute(child, "clock_gate_enable_pin") == "true"
                       or attribute(child, "clock_gate_test_pin") == "true"]
            outputs = [pin for pin, child in self.pin_groups.items() if attribute(child, "clock_gate_out_pin") == "true"]
            for enable in enables:
                self.arcs[enable].update(outputs)

        # Hold every combinational function to its arcs
        for pin, text in functions:
            for name in set(re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*", text)):
                if name in self.direction and pin not in self.arcs.get(name, ()):
                    raise CheckError(f"{self.where}: {pin} is a function of {name}, but no timing arc joins them")

        # Every input of a cell without state must reach an output
        outputs = [pin for pin, direction in self.direction.items() if direction in ("output", "inout")]
        if outputs and not self.sequential and not style:
            for pin, direction in self.direction.items():
                if direction == "input" and not self.arcs.get(pin):
                    raise CheckError(f"{self.where}: input {pin} has no timing arc to an output")

        self.reverse = collections.defaultdict(set)
        for source, targets in self.arcs.items():
            for target in targets:
                self.reverse[target].add(source)

    def add_pin(self, name, child, inherited, timings, functions):
        direction = attribute(child, "direction", inherited)
        bits = self.bits(name) if inherited is not None else [name]
        for bit in bits:
            if direction is None and bit not in self.direction:
                raise CheckError(f"{self.where}: pin {bit} has no direction")
            if direction is not None:
                self.direction[bit] = direction
            self.pin_groups[bit] = child
        for timing in subgroups(child, "timing"):
            timings.append((bits, timing))
        for key in ("function", "three_state"):
            text = attribute(child, key)
            if text:
                functions.extend((bit, text) for bit in bits)

    def add_bus(self, child, types, timings, functions):
        name = child.names[0]
        kind = attribute(child, "bus_type")
        if kind not in types:
            raise CheckError(f"{self.where}: bus {name} has no type")
        bus_type = types[kind]
        first = int(attribute(bus_type, "bit_from"))
        last = int(attribute(bus_type, "bit_to"))
        step = -1 if first > last else 1
        self.buses[name] = [f"{name}[{index}]" for index in range(first, last + step, step)]
        direction = attribute(child, "direction")
        for bit in self.buses[name]:
            if direction is None:
                raise CheckError(f"{self.where}: bus {name} has no direction")
            self.direction[bit] = direction
        for pin in subgroups(child, "pin"):
            for pin_name in pin.names:
                self.add_pin(pin_name, pin, direction, timings, functions)
        for timing in subgroups(child, "timing"):
            timings.append((self.buses[name], timing))

    def bits(self, name):
        """Bit pins of a pin, a bus or a bus range."""
        if name in self.buses:
            return self.buses[name]
        found = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
        if found and found.group(1) in self.buses:
            first, last = int(found.group(2)), int(found.group(3))
            step = -1 if first > last else 1
            return [f"{found.group(1)}[{index}]" for index in range(first, last + step, step)]
        if name in self.direction:
            return [name]
        raise CheckError(f"{self.where}: pin {name} is not defined")

    def signature(self):
        return {bit: (self.direction[bit], tuple(sorted(self.arcs.get(bit, ())))) for bit in self.direction}


def read_cells(paths, used):
    cells = {}
    for path in paths:
        library = read_liberty(path)
        types = {child.names[0]: child for child in subgroups(library, "type")}
        for group in subgroups(library, "cell"):
            if group.names[0] in used:
                cells[group.names[0]] = Cell(group, types, path)
    return cells


# Netlist reader

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<punct>[()\[\]{},;.:=#])
  | (?P<bad>.)
""", re.S | re.X)


class Netlist:
    """Ports, nets and instances of a flat structural netlist."""

    def __init__(self, path):
        self.path = need_file(path, "netlist")
        self.tokens = []
        for match in VERILOG_TOKEN.finditer(self.path.read_text(errors="replace")):
            if match.lastgroup == "bad":
                raise CheckError(f"{self.path}: unexpected character {match.group()!r}")
            if match.lastgroup != "space":
                text = match.group()
                self.tokens.append(text[1:] if match.lastgroup == "escaped" else text)
        self.position = 0
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []
        self.parse()

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise CheckError(f"{self.path}: ends inside the module")
        token = self.tokens[self.position]
        if expected and token != expected:
            raise CheckError(f"{self.path}: {expected!r} expected near {' '.join(self.tokens[self.position:self.position + 6])}")
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def parse(self):
        self.take("module")
        self.module = self.take()
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                self.take()
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self.declare(word)
            elif word == "assign":
                self.assign()
            elif re.fullmatch(r"[A-Za-z_]\S*", word):
                self.instance(word)
            else:
                raise CheckError(f"{self.path}: cannot read the statement that starts with {word!r}")
        if self.position != len(self.tokens):
            raise CheckError(f"{self.path}: more than one module, a flat netlist is expected")

    def declare(self, kind):
        if self.peek() == "wire":
            self.take()
        width = None
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            self.take(":")
            last = int(self.take())
            self.take("]")
            width = (first, last)
        while True:
            name = self.take()
            self.widths[name] = width
            if kind != "wire":
                self.ports[name] = kind
            if self.take() == ";":
                return

    def assign(self):
        while True:
            target = self.expression()
            self.take("=")
            source = self.expression()
            if len(target) != len(source):
                raise CheckError(f"{self.path}: assign of {len(source)} bits to {len(target)}")
            self.assigns.extend(zip(source, target))
            if self.take() == ";":
                return

    def instance(self, cell):
        if self.peek() == "#":
            raise CheckError(f"{self.path}: instance of {cell} with parameters")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() != ".":
                raise CheckError(f"{self.path}: {name} connects its pins by position")
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances.append((name, cell, pins))

    def expression(self):
        """Bits of a net expression, the most significant first."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if "'" in token:
            size, value = token.split("'", 1)
            return [("constant", value)] * int(size or 32)
        if token not in self.widths:
            raise CheckError(f"{self.path}: net {token} is not declared")
        width = self.widths[token]
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            last = first
            if self.peek() == ":":
                self.take()
                last = int(self.take())
            self.take("]")
        elif width is None:
            return [(token, None)]
        else:
            first, last = width
        if width is None:
            raise CheckError(f"{self.path}: bit select of the scalar net {token}")
        low, high = sorted(width)
        step = -1 if first > last else 1
        indices = list(range(first, last + step, step))
        if any(index < low or index > high for index in indices):
            raise CheckError(f"{self.path}: {token}[{first}:{last}] is outside its declaration")
        return [(token, index) for index in indices]


def net_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


class Graph:
    """Net bits joined by the delay arcs of the instances."""

    def __init__(self, netlist, cells):
        self.sinks = collections.defaultdict(list)
        self.drivers = collections.defaultdict(list)
        self.cell_of = {}
        self.connections = {}
        for name, cell_name, pins in netlist.instances:
            cell = cells.get(cell_name)
            if cell is None:
                raise CheckError(f"instance {name} is of the cell {cell_name}, which no Liberty file defines")
            self.cell_of[name] = cell
            connected = {}
            for pin, bits in pins.items():
                if pin in cell.power_pins or not bits:
                    continue
                pin_bits = cell.buses.get(pin) or ([pin] if pin in cell.direction else None)
                if pin_bits is None:
                    raise CheckError(f"instance {name} connects {pin}, which {cell_name} does not have")
                if len(pin_bits) != len(bits):
                    raise CheckError(f"instance {name} connects {len(bits)} bits to {pin} of {len(pin_bits)}")
                for pin_bit, net in zip(pin_bits, bits):
                    direction = cell.direction[pin_bit]
                    if direction not in ("input", "output", "inout"):
                        raise CheckError(f"instance {name} connects {pin_bit}, a pin of direction {direction}")
                    if net[0] == "constant":
                        continue
                    connected[pin_bit] = net
                    if direction in ("input", "inout"):
                        self.sinks[net].append((name, pin_bit))
                    if direction in ("output", "inout"):
                        self.drivers[net].append((name, pin_bit))
            self.connections[name] = connected
        self.aliases = collections.defaultdict(list)
        self.alias_sources = collections.defaultdict(list)
        for source, target in netlist.assigns:
            if source[0] != "constant":
                self.aliases[source].append(target)
                self.alias_sources[target].append(source)

    def forward(self, start):
        """Trace the fan-out cone of a net bit through delay arcs."""
        came_from = {start: None}
        passed = set()
        stops = collections.Counter()
        stopped_cells = set()
        queue = collections.deque([start])
        while queue:
            net = queue.popleft()
            steps = [(target, ("assign", None, None)) for target in self.aliases.get(net, ())]
            for name, pin in self.sinks.get(net, ()):
                cell = self.cell_of[name]
                outputs = cell.arcs.get(pin)
                if not outputs:
                    stops[f"{cell.name} {pin.split('[')[0]}"] += 1
                    stopped_cells.add(name)
                    continue
                passed.add(name)
                for output in sorted(outputs):
                    target = self.connections[name].get(output)
                    if target is not None:
                        steps.append((target, (name, pin, output)))
            for target, step in steps:
                if target not in came_from:
                    came_from[target] = (net, step)
                    queue.append(target)
        return came_from, passed, stopped_cells - passed, stops

    def backward(self, start):
        """Trace the fan-in cone of a net bit through delay arcs."""
        seen = {start}
        passed = set()
        queue = collections.deque([start])
        while queue:
            net = queue.popleft()
            sources = list(self.alias_sources.get(net, ()))
            for name, pin in self.drivers.get(net, ()):
                passed.add(name)
                cell = self.cell_of[name]
                for source_pin in cell.reverse.get(pin, ()):
                    source = self.connections[name].get(source_pin)
                    if source is not None:
                        sources.append(source)
            for source in sources:
                if source not in seen:
                    seen.add(source)
                    queue.append(source)
        return seen, passed


def path_text(came_from, end, graph):
    hops = []
    net = end
    while came_from[net] is not None:
        net, (name, pin, output) = came_from[net]
        if name == "assign":
            hops.append("assign")
        else:
            hops.append(f"{name} ({graph.cell_of[name].name} {pin} to {output})")
    return ", ".join(reversed(hops)) or "the same net"


def check_netlist(check, args, out):
    started = time.monotonic()
    check.say(f"reading {args.netlist}")
    netlist = Netlist(args.netlist)
    used = {cell for _, cell, _ in netlist.instances}
    check.say(f"module {netlist.module}: {len(netlist.ports)} ports, {len(netlist.instances)} instances of "
              f"{len(used)} cells, {len(netlist.assigns)} assigned bits")
    if netlist.module != design_name():
        raise CheckError(f"the netlist holds {netlist.module}, not {design_name()}")

    # Read the kit's cells and compare them with the flow's copy
    cells = read_cells(args.liberty, used)
    missing = sorted(used - set(cells))
    if missing:
        raise CheckError(f"no Liberty file defines {', '.join(missing)}")
    check.say(f"{len(cells)} cells read from {', '.join(pathlib.Path(path).name for path in args.liberty)}")
    if args.flow_liberty:
        copies = read_cells(args.flow_liberty, used)
        differ = sorted(name for name in cells if name not in copies or copies[name].signature() != cells[name].signature())
        if differ:
            check.fail(f"the flow's Liberty gives other pins or arcs for {', '.join(differ)}")
        else:
            check.say(f"the flow's copy of the Liberty gives the same pins, directions and arcs for all {len(cells)}")

    graph = Graph(netlist, cells)

    for port, kind in [(port, "input") for port in VALID_PORTS] + [(port, "output") for port in READY_PORTS]:
        if netlist.ports.get(port) != kind:
            raise CheckError(f"the netlist has no {kind} port {port}")

    # Trace each valid forward
    lines = []
    found = {}
    for port in VALID_PORTS:
        start = (port, None)
        came_from, passed, stopped, stops = graph.forward(start)
        if not passed and not stopped:
            check.fail(f"{port} drives no cell, so there is nothing to trace")
            continue
        reached = sorted(net_name(net) for net in came_from if net[0] in netlist.ports and netlist.ports[net[0]] != "input")
        check.say(f"{port}: fan-out cone traced, {len(came_from)} nets, {len(passed)} cells passed through, "
                  f"{len(stopped)} more cells where it ends")
        check.say(f"{port}: ends at " + ", ".join(f"{count} {pin}" for pin, count in stops.most_common()))
        check.say(f"{port}: output ports in the cone: {', '.join(reached) or 'none'}")
        for ready in READY_PORTS:
            if (ready, None) in came_from:
                found[(port, ready)] = path_text(came_from, (ready, None), graph)
        lines.append(f"{port} fan-out cone")
        lines.extend(f"  {name} {graph.cell_of[name].name} passed" for name in sorted(passed))
        lines.extend(f"  {name} {graph.cell_of[name].name} ends" for name in sorted(stopped))

    # Trace each ready backward
    for port in READY_PORTS:
        end = (port, None)
        if not graph.drivers.get(end) and not graph.alias_sources.get(end):
            check.fail(f"nothing drives {port}, so there is nothing to trace")
            continue
        seen, passed = graph.backward(end)
        inputs = sorted({net[0] for net in seen if netlist.ports.get(net[0]) == "input"})
        check.say(f"{port}: fan-in cone traced, {len(seen)} nets, {len(passed)} cells, from the input ports "
                  f"{', '.join(inputs)}")

        # Expect the known path from mbist_en, so that a blind trace cannot pass
        if KNOWN_PORT not in inputs:
            check.fail(f"{port}: the known combinational path from {KNOWN_PORT} was not found, so the trace is not trusted")
        for valid in VALID_PORTS:
            if (valid, None) in seen and (valid, port) not in found:
                raise CheckError(f"{valid} reaches {port} backward but not forward")
            if (valid, None) not in seen and (valid, port) in found:
                raise CheckError(f"{valid} reaches {port} forward but not backward")
        lines.append(f"{port} fan-in cone")
        lines.extend(f"  {name} {graph.cell_of[name].name}" for name in sorted(passed))

    (out / "cones.txt").write_text("\n".join(lines) + "\n")
    for (valid, ready), text in sorted(found.items()):
        check.fail(f"combinational path {valid} -> {ready} through {text}")
    if not found:
        check.say(f"no combinational path from {' or '.join(VALID_PORTS)} to {' or '.join(READY_PORTS)}")
    check.say(f"netlist traced in {time.monotonic() - started:.1f} s, cones listed in {out / 'cones.txt'}")


def check_models(check, args):
    started = time.monotonic()
    for path in args.model:
        library = read_liberty(path)
        cells = [group for group in subgroups(library, "cell") if group.names[0] == design_name()]
        if len(cells) != 1:
            raise CheckError(f"{path} defines no cell {design_name()}")
        pins = {name: child for child in subgroups(cells[0], "pin") for name in child.names}
        arcs = {}
        for port in VALID_PORTS + READY_PORTS:
            if port not in pins:
                raise CheckError(f"{path} has no pin {port}")
        for ready in READY_PORTS:
            timings = subgroups(pins[ready], "timing")
            if not timings:
                check.fail(f"{pathlib.Path(path).name}: {ready} has no timing arc, so there is nothing to read")
            arcs[ready] = sorted({(attribute(timing, "related_pin", ""), attribute(timing, "timing_type", "combinational"))
                                  for timing in timings})
            for related, kind in arcs[ready]:
                if set(related.split()) & set(VALID_PORTS):
                    check.fail(f"{pathlib.Path(path).name}: {kind} arc from {related} to {ready}")
            if not any(KNOWN_PORT in related.split() and kind == "combinational" for related, kind in arcs[ready]):
                check.fail(f"{pathlib.Path(path).name}: no combinational arc from {KNOWN_PORT} to {ready}, "
                           "the known path, so the model is not trusted")
        check.say(f"{pathlib.Path(path).name}: " + "; ".join(
            f"{ready} from " + ", ".join(f"{related} ({kind})" for related, kind in arcs[ready]) for ready in READY_PORTS))
    check.say(f"timing models read in {time.monotonic() - started:.1f} s")


def body(check):
    args = parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    check_netlist(check, args, out)
    if args.model:
        check.say(f"reading {len(args.model)} timing models")
        check_models(check, args)


if __name__ == "__main__":
    Check("check-ready-paths").run(body)
