#!/usr/bin/env python3
"""Floorplan and scan check of a placed stage."""

import argparse
import re
import sys
from collections import defaultdict

EDGES = ("north", "south", "west", "east")
OUTPUT_PINS = {"Q", "X", "Y", "GCLK", "L_HI", "L_LO", "Q_N"}
SPARE_NAME = re.compile(r"spare_c(\d{2})_([a-z0-9]+)_(\d+)")


class Check:
    def __init__(self, name="floorplan check"):
        self.name = name
        self.faults = 0
        self.passes = 0

    def expect(self, condition, text):
        if condition:
            self.passes += 1
        else:
            self.faults += 1
            print(f"{self.name}: FAIL {text}", flush=True)
        return condition

    def note(self, text):
        print(f"{self.name}: {text}", flush=True)


def read_settings(paths):
    """Settings of the flow, a later file's over an earlier one's."""
    settings = {}
    pattern = re.compile(r"^(?:set\s+(\w+)\s+(\{[^}]*\}|\S+)|unset\s+(.+))$", re.M)
    for path in [paths] if isinstance(paths, str) else paths:
        for name, value, removed in pattern.findall(open(path).read()):
            if removed:
                for gone in removed.split():
                    settings.pop(gone, None)
            else:
                settings[name] = value.strip("{}").split()
    return settings


def expand_port(name):
    bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not bus:
        return [name]
    base, first, last = bus.group(1), int(bus.group(2)), int(bus.group(3))
    step = 1 if last >= first else -1
    return [f"{base}[{i}]" for i in range(first, last + step, step)]


def read_pin_order(path):
    order = {edge: [] for edge in EDGES}
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        order[words[0]].extend(expand_port(words[1]))
    return order


def read_cell_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [],
              "special_layers": set(), "routed_layers": set()}
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(v) / scale for v in die.groups()]

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "placed": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["placed"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                component["orient"] = words[index + 5]
                component["status"] = word
        design["components"][unescape(words[1])] = component

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"layers": set(), "placed": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layers"].add(words[index + 1])
            if word in ("PLACED", "FIXED"):
                pin["placed"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
        design["pins"][unescape(words[1])] = pin

    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if blockages:
        for match in re.finditer(r"PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1)):
            box = [int(v) / scale for v in match.groups()[1:]]
            partial = re.search(r"PARTIAL (\S+)", match.group(1))
            design["blockages"].append((box, float(partial.group(1)) if partial else 100.0))

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\w+)", special.group(1)))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        head = entry.split("+")[0]
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        design["nets"][unescape(words[1])] = connections
        design["routed_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", entry))
    return design


class Links:
    """Driver, loads and pins of every net."""

    def __init__(self, design):
        self.pins_of = defaultdict(dict)
        self.loads = defaultdict(list)
        self.driver = {}
        self.port_net = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    self.port_net[pin] = net
                    continue
                self.pins_of[inst][pin] = net
                if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        self.port_of_net = {net: port for port, net in self.port_net.items()}

    def clock_source(self, inst):
        """Port behind a clock pin, and the clock gates passed on the way."""
        net = self.pins_of[inst].get("CLK")
        gates = 0
        for _ in range(32):
            if net is None:
                return None, gates
            if net in self.port_of_net:
                return self.port_of_net[net], gates
            source = self.driver.get(net)
            if source is None:
                return None, gates
            if source[1] == "GCLK":
                gates += 1
            pins = self.pins_of[source[0]]
            net = pins.get("CLK", pins.get("A"))
        return None, gates


def cell_kind(master):
    return re.sub(r"^sg13g2_|_\d+$", "", master)


def is_spare_flop(name, component, settings):
    spare = SPARE_NAME.fullmatch(name)
    flop = settings.get("spare_flop", [""])[0]
    return bool(spare) and component["master"] == flop and spare.group(2) == cell_kind(flop)


def overlaps(a, b):
    # Boxes that only abut, within rounding, do not overlap
    tolerance = 1e-6
    return (a[0] < b[2] - tolerance and b[0] < a[2] - tolerance
            and a[1] < b[3] - tolerance and b[1] < a[3] - tolerance)


def cell_box(component, sizes):
    width, height = sizes[component["master"]]
    x, y = component["placed"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_settings(check, settings, planned):
    target = float(settings["target_utilization"][0])
    check.expect(target == planned, f"starting utilization target is {100 * target:.0f} %, "
                 f"not the planned {100 * planned:.0f} %")
    check.expect(float(settings["aspect_ratio"][0]) == 1.5, "aspect ratio is not 1.5")
    check.expect(float(settings["channel_min_height"][0]) >= 80.0, "channel height under 80 um")
    for name in ("signal_layers", "clock_layers"):
        top = settings[name][0].split("-")[-1]
        check.expect(top == "Metal5", f"{name} reach {top}, not Metal5")
    check.expect(int(settings["scan_chains"][0]) == 8, "scan chain count is not 8")
    clocks = settings["scan_clock_of_chain"]
    check.expect(clocks == ["pclk"] + ["clk"] * 7, f"chain clocks {clocks}, pclk then seven of clk expected")


def check_outline(check, design, settings, sizes, start, planned):
    die = design["die"]
    xs = [row[0] for row in design["rows"]] + [row[2] for row in design["rows"]]
    ys = [row[1] for row in design["rows"]]
    row_height = float(settings["row_height"][0])
    core = (min(xs), min(ys), max(xs), max(ys) + row_height)
    width, height = core[2] - core[0], core[3] - core[1]
    check.expect(abs(width / height - 1.5) < 0.01, f"core {width:.2f} x {height:.2f} um is not 1.5 to 1")
    margin_x, margin_y = float(settings["core_margin_x"][0]), float(settings["core_margin_y"][0])
    check.expect(abs(core[0] - die[0] - margin_x) < 0.01 and abs(die[3] - core[3] - margin_y) < 0.01,
                 "core margins differ from the settings")

    def utilization(components):
        area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components.values())
        return area / (width * height)

    starting = utilization(start["components"])
    placed = utilization(design["components"])
    check.note(f"core {width:.2f} x {height:.2f} um, starting utilization {100 * starting:.2f} %, "
               f"now {100 * placed:.2f} %")
    # A frozen outline keeps its size, and only the netlist that froze it started at 53 %
    if "frozen_sites" in settings:
        sites = round(width / float(settings["site_width"][0]))
        rows = round(height / row_height)
        frozen = (int(settings["frozen_sites"][0]), int(settings["frozen_rows"][0]))
        check.expect((sites, rows) == frozen, f"core of {sites} sites by {rows} rows, the frozen outline has "
                     f"{frozen[0]} by {frozen[1]}")
    if "outline_utilization_floor" in settings:
        target = float(settings["target_utilization"][0])
        check.expect(starting >= target, f"starting utilization {100 * starting:.2f} % under {100 * target:.0f} %")
    elif "frozen_sites" not in settings:
        check.expect(abs(starting - float(settings["target_utilization"][0])) <= 0.005,
                     f"starting utilization {100 * starting:.2f} % is not {100 * planned:.0f} %")
    if "die_area_max" in settings:
        area = (die[2] - die[0]) * (die[3] - die[1])
        check.expect(area <= float(settings["die_area_max"][0]), f"die of {area:.0f} um2 over its bound")
    check.expect(placed <= float(settings["max_utilization"][0]) / 100.0,
                 f"utilization {100 * placed:.2f} % over the limit")
    return core


def check_macros(check, design, settings, sizes, core):
    master = settings["macro_master"][0]
    macros = {name: c for name, c in design["components"].items() if c["master"] == master}
    check.expect(len(macros) == 8, f"{len(macros)} macros, 8 expected")
    width, height = sizes[master]
    bank = {}
    for name, component in macros.items():
        index = re.search(r"u_sram_([0-7])[./]", name)
        if check.expect(index is not None, f"no bank index in {name}"):
            bank[int(index.group(1))] = component
    check.expect(sorted(bank) == list(range(8)), f"bank indexes {sorted(bank)}")
    channel_min = float(settings["channel_min_height"][0])
    channels = []
    for m, component in sorted(bank.items()):
        buffer, beam, range_parity = (m >> 2) & 1, (m >> 1) & 1, m & 1
        x, y = component["placed"]
        orient = component["orient"]
        check.expect(orient in ("N", "FS"), f"bank {m} orientation {orient}, only R0 and MX allowed")
        check.expect(orient == ("FS" if buffer == 0 else "N"),
                     f"bank {m} of buffer {buffer} in {orient}, pins must face its channel")
        column_x = core[0] if beam == 0 else core[2] - width
        check.expect(abs(x - column_x) < 0.01, f"bank {m} of beam parity {beam} not against the "
                     f"{'west' if beam == 0 else 'east'} core edge")
        partner = bank.get(m ^ 4)
        if buffer == 0 and partner:
            channel = partner["placed"][1] - (y + height)
            check.expect(channel >= channel_min, f"channel of bank {m} is {channel:.2f} um")
            channels.append((x, y + height, x + width, partner["placed"][1]))
            check.expect(abs(partner["placed"][0] - x) < 0.01, f"bank {m} and {m ^ 4} not in one column")
        if range_parity == 1 and bank.get(m ^ 1):
            check.expect(y > bank[m ^ 1]["placed"][1], f"bank {m} of range parity 1 below range parity 0")
    for beam in (0, 1):
        lowest = min(bank[m]["placed"][1] for m in bank if (m >> 1) & 1 == beam)
        check.expect(abs(lowest - core[1]) < 0.01, f"column of beam parity {beam} does not start at the south edge")
    check.note(f"{len(macros)} macros in their columns")
    return [cell_box(c, sizes) for c in macros.values()], channels


def check_keepouts(check, design, settings, sizes, macro_boxes, channels, legal):
    halo_x, halo_y = float(settings["macro_halo_x"][0]), float(settings["macro_halo_y"][0])
    halos = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for b in macro_boxes]
    inside_macro = inside_halo = 0
    for name, component in design["components"].items():
        if component["placed"] is None:
            check.expect(False, f"cell {name} is not placed")
            continue
        if sizes[component["master"]][1] > 10 * float(settings["row_height"][0]):
            continue
        box = cell_box(component, sizes)
        if any(overlaps(box, macro) for macro in macro_boxes):
            inside_macro += 1
        elif any(overlaps(box, halo) for halo in halos):
            inside_halo += 1
    # Global placement still overlaps, so only a legalized stage is held to the keep-outs
    if legal:
        check.expect(inside_macro == 0, f"{inside_macro} cells on a macro")
        check.expect(inside_halo == 0, f"{inside_halo} cells in a macro halo")
    blockages = [b for b in design["blockages"] if b[1] < 100.0]
    if "neck_max_density" in settings:
        necks = [b for b in blockages if not any(all(abs(a - c) < 0.01 for a, c in zip(b[0], channel))
                                                 for channel in channels)]
        blockages = [b for b in blockages if b not in necks]
        if not legal:
            check.expect(len(necks) == 1, f"{len(necks)} blockages of the centre column, 1 expected")
        for box, density in necks:
            check.expect(density <= float(settings["neck_max_density"][0]), f"centre column density {density} %")
    if not legal:
        check.expect(len(blockages) == 4, f"{len(blockages)} channel blockages, 4 expected")
    for box, density in blockages:
        check.expect(density <= float(settings["channel_max_density"][0]), f"channel density {density} %")
        check.expect(any(all(abs(a - b) < 0.01 for a, b in zip(box, channel)) for channel in channels),
                     f"blockage {box} does not cover a channel")
    check.note(f"keep-outs checked, {inside_macro} cells on macros and {inside_halo} in halos")


def check_channels(check, design, settings, sizes, channels):
    pitch = 0.42
    master = settings["macro_master"][0]
    inside = {}
    for name, component in design["components"].items():
        if component["placed"] is None:
            continue
        box = cell_box(component, sizes)
        for index, channel in enumerate(channels):
            if component["master"] == master:
                if abs(box[3] - channel[1]) < 0.01 or abs(box[1] - channel[3]) < 0.01:
                    if box[0] < channel[2] and channel[0] < box[2]:
                        inside[name] = index
            elif channel[0] <= (box[0] + box[2]) / 2 < channel[2] and channel[1] <= (box[1] + box[3]) / 2 < channel[3]:
                inside[name] = index
    for index, channel in enumerate(channels):
        area = sum(sizes[design["components"][name]["master"]][0] * sizes[design["components"][name]["master"]][1]
                   for name, where in inside.items()
                   if where == index and design["components"][name]["master"] != master)
        fill = area / ((channel[2] - channel[0]) * (channel[3] - channel[1]))
        crossing = 0
        for connections in design["nets"].values():
            places = {inside.get(inst, -1) for inst, pin in connections if inst != "PIN"}
            if index in places and (len(places) > 1 or any(inst == "PIN" for inst, _ in connections)):
                crossing += 1
        tracks = int((channel[3] - channel[1]) / pitch) * len(settings["channel_layers"])
        check.note(f"channel at ({channel[0]:.0f}, {channel[1]:.0f}): {100 * fill:.0f} % filled, "
                   f"{crossing} nets through its mouth on {tracks} tracks")
        limit = float(settings["channel_mouth_limit"][0])
        check.expect(crossing <= limit * tracks, f"channel at ({channel[0]:.0f}, {channel[1]:.0f}) has "
                     f"{crossing} nets through its mouth, over {100 * limit:.0f} % of its tracks")


def check_pins(check, design, order):
    die = design["die"]
    pins = design["pins"]
    listed = set()
    for edge in EDGES:
        places = []
        for port in order[edge]:
            listed.add(port)
            pin = pins.get(port)
            if not check.expect(pin is not None and pin["placed"] is not None, f"port {port} not placed"):
                continue
            x, y = pin["placed"]
            side = {"north": abs(y - die[3]) < 2.0, "south": abs(y - die[1]) < 2.0,
                    "west": abs(x - die[0]) < 2.0, "east": abs(x - die[2]) < 2.0}
            check.expect(side[edge], f"port {port} at ({x:.2f}, {y:.2f}) is not on the {edge} edge")
            places.append(x if edge in ("north", "south") else y)
        if places:
            check.expect(all(a < b for a, b in zip(places, places[1:])), f"ports on the {edge} edge out of order")
    for name, pin in pins.items():
        if name in ("VDD", "VSS"):
            check.expect(pin["layers"] == {"TopMetal1"}, f"supply pin {name} on {sorted(pin['layers'])}")
            continue
        check.expect(name in listed, f"port {name} is not in the pin order")
        check.expect(pin["layers"] <= {"Metal2", "Metal3", "Metal4", "Metal5"},
                     f"port {name} on {sorted(pin['layers'])}")
    check.note(f"{len(listed)} ports on their edges, {len(order['north'])} in the north order")


def check_layers(check, design):
    check.expect("TopMetal2" not in design["special_layers"], "the grid has shapes on TopMetal2")
    above = design["routed_layers"] - {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
    check.expect(not above, f"signal wires on {sorted(above)}")
    check.note(f"grid on {sorted(design['special_layers'])}, signals on {sorted(design['routed_layers'])}")


def check_scan(check, design, settings):
    pairs = settings["scan_pairs"]
    scan_masters = set(pairs[1::2])
    components = design["components"]
    links = Links(design)
    pins_of, loads, driver, port_net = links.pins_of, links.loads, links.driver, links.port_net

    def repeater(inst):
        master = components[inst]["master"]
        return master.startswith("sg13g2_buf_") or master.startswith("sg13g2_inv_")

    def clock_root(inst):
        return links.clock_source(inst)[0]

    def forward(net):
        found = []
        for inst, pin in loads.get(net, []):
            if pin == "SCD" and components[inst]["master"] in scan_masters:
                found.append(inst)
            elif repeater(inst):
                out = pins_of[inst].get("X", pins_of[inst].get("Y"))
                if out:
                    found.extend(forward(out))
        return found

    def from_scan_mode(net):
        for _ in range(32):
            if net is None:
                return False
            if port_net.get("scan_mode") == net:
                return True
            origin = driver.get(net)
            if origin is None or not repeater(origin[0]):
                return False
            net = pins_of[origin[0]].get("A")
        return False

    def scan_output_gate(inst):
        master = components[inst]["master"]
        return master.startswith("sg13g2_and2_") and any(
            from_scan_mode(net) for pin, net in pins_of[inst].items() if pin in ("A", "B"))

    def reaches_port(net, port, depth=0):
        if port_net.get(port) == net:
            return True
        if depth > 32:
            return False
        for inst, pin in loads.get(net, []):
            if repeater(inst) or scan_output_gate(inst):
                out = pins_of[inst].get("X", pins_of[inst].get("Y"))
                if out and reaches_port(out, port, depth + 1):
                    return True
        return False

    def source(inst, pin):
        net = pins_of[inst].get(pin)
        for _ in range(32):
            origin = driver.get(net)
            if origin is None or not repeater(origin[0]):
                return origin
            net = pins_of[origin[0]].get("A")
        return None

    flops = [name for name, c in components.items() if c["master"] in scan_masters]
    # Find the spare flops, which may be plain flops outside the chains
    spares = {name for name, c in components.items() if is_spare_flop(name, c, settings)}
    plain = sorted(name for name, c in components.items() if c["master"] in pairs[0::2] and name not in spares)
    check.expect(not plain, f"{len(plain)} flops without scan ({', '.join(plain[:5])})")
    clocks = settings["scan_clock_of_chain"]
    chained = set()
    lengths = []
    for chain in range(int(settings["scan_chains"][0])):
        port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        members = []
        net = port_net.get(port_in)
        while net is not None:
            following = forward(net)
            if not following:
                break
            if not check.expect(len(following) == 1, f"chain {chain} forks after {len(members)} flops"):
                break
            inst = following[0]
            if not check.expect(inst not in chained, f"chain {chain} meets {inst} twice"):
                break
            chained.add(inst)
            members.append(inst)
            net = pins_of[inst].get("Q")
        if not check.expect(members, f"chain {chain} has no flop"):
            continue
        check.expect(reaches_port(net, port_out), f"chain {chain} does not end at {port_out}")
        roots = {clock_root(inst) for inst in members}
        check.expect(roots == {clocks[chain]}, f"chain {chain} is clocked by {sorted(map(str, roots))}, "
                     f"{clocks[chain]} expected")
        last = members[-1]
        origin = source(last, "D")
        if origin and components[origin[0]]["master"] in scan_masters:
            check.expect(clock_root(origin[0]) == clock_root(last),
                         f"chain {chain} ends on {last}, a synchronizer's first stage")
        if origin and components[origin[0]]["master"].startswith("sg13g2_tie"):
            reset = source(last, "RESET_B")
            check.expect(reset is not None, f"chain {chain} ends on {last}, a reset synchronizer's first stage")
        lengths.append((chain, len(members)))
    check.expect(len(chained) == len(flops), f"{len(flops) - len(chained)} scan flops in no chain")
    if spares:
        spare_clocks = defaultdict(int)
        for name in spares:
            spare_clocks[str(clock_root(name))] += 1
        check.note(f"{len(spares)} spare flops, " +
                   ", ".join(f"{count} on {clock}" for clock, count in sorted(spare_clocks.items())) +
                   f", {len(spares & chained)} of them in chains")
    for clock in set(clocks):
        counts = [n for chain, n in lengths if clocks[chain] == clock]
        if len(counts) > 1:
            check.expect(max(counts) - min(counts) <= 2, f"chains on {clock} of {min(counts)} to {max(counts)} flops")
    check.note("chains " + ", ".join(f"{chain}: {n}" for chain, n in lengths) + f" ({len(flops)} scan flops)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, nargs="+", help="flow settings (Tcl), the grade's last")
    parser.add_argument("--pins", required=True, help="port order by edge")
    parser.add_argument("--lef", required=True, nargs="+", help="cell and macro LEF files")
    parser.add_argument("--start", required=True, help="DEF of the scan swap, for the starting utilization")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the stage to check")
    parser.add_argument("--legal", action="store_true", help="the stage is legalized")
    parser.add_argument("--stitched", action="store_true", help="the scan chains are stitched")
    parser.add_argument("--utilization", type=float, default=0.53, help="the layout's planned starting utilization")
    args = parser.parse_args()

    check = Check()
    settings = read_settings(args.settings)
    order = read_pin_order(args.pins)
    sizes = read_cell_sizes(args.lef)
    check.note(f"reading {args.def_file}")
    design = read_def(args.def_file)
    start = read_def(args.start)

    check_settings(check, settings, args.utilization)
    core = check_outline(check, design, settings, sizes, start, args.utilization)
    macro_boxes, channels = check_macros(check, design, settings, sizes, core)
    check_keepouts(check, design, settings, sizes, macro_boxes, channels, args.legal)
    check_channels(check, design, settings, sizes, channels)
    check_pins(check, design, order)
    check_layers(check, design)
    if args.stitched:
        check_scan(check, design, settings)

    print(f"floorplan check: {check.passes} passed, {check.faults} failed")
    return 1 if check.faults else 0


if __name__ == "__main__":
    sys.exit(main())
