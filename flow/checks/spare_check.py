#!/usr/bin/env python3
"""Spare cell check of a layout."""

import argparse
import math
import statistics
import sys
import traceback
from collections import Counter, defaultdict

# Keep compiled Python out of the checkout
sys.dont_write_bytecode = True

from floorplan_check import SPARE_NAME, Check, Links, cell_kind, read_cell_sizes, read_def, read_settings

REPEATERS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")
DIODE = "sg13g2_antenna"


def read_cell_pins(paths):
    """Signal pins of every cell, by direction."""
    pins = defaultdict(dict)
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif master and pin and len(words) >= 2 and words[0] == "DIRECTION":
                pins[master][pin] = words[1]
            elif master and pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                del pins[master][pin]
            elif pin and words[:2] == ["END", pin]:
                pin = None
    return pins


class Spares:
    """Spare cells of the layout, sorted by cluster."""

    def __init__(self, design, settings, sizes, cell_pins):
        self.components = design["components"]
        self.sizes = sizes
        self.cell_pins = cell_pins
        self.tie_low = settings["tie_low"]
        self.tie_high = settings["tie_high"]
        self.flop = settings["spare_flop"][0]
        self.scan_flop = self.flop in settings["scan_pairs"][1::2]
        self.gate, self.gate_tied, self.gate_scan = settings.get("spare_clock_gate", [None, None, None])
        self.cells = {}
        self.clusters = defaultdict(list)
        for name in self.components:
            spare = SPARE_NAME.fullmatch(name)
            if spare:
                self.cells[name] = (spare.group(1), spare.group(2), int(spare.group(3)))
                self.clusters[spare.group(1)].append(name)

    def kind(self, name):
        return self.cells[name][1]

    def is_tie(self, name):
        return self.kind(name) in ("tielo", "tiehi")

    def is_flop(self, name):
        return self.components[name]["master"] == self.flop

    def is_gate(self, name):
        return self.components[name]["master"] == self.gate

    def centre(self, name):
        return cell_centre(self.components[name], self.sizes)

    def pins(self, name, direction):
        return [pin for pin, way in self.cell_pins[self.components[name]["master"]].items() if way == direction]

    def tied_pins(self, master):
        """Inputs that a free spare of this master holds on a tie net."""
        kept = {"CLK", "SCD", "SCE"} if master == self.flop else {"CLK", self.gate_scan} if master == self.gate else set()
        return [pin for pin, way in self.cell_pins[master].items() if way == "INPUT" and pin not in kept]

    def inputs(self, name):
        return self.tied_pins(self.components[name]["master"])


def cell_centre(component, sizes):
    width, height = sizes[component["master"]]
    x, y = component["placed"]
    return (x + width / 2, y + height / 2)


def cluster_points(design, settings, sizes):
    """Grid points and unit medians that keep a cluster, in the order of their numbers."""
    origin_x, origin_y = (float(v) for v in settings["spare_origin"])
    pitch_x, pitch_y = (float(v) for v in settings["spare_pitch"])
    reach = float(settings["spare_reach"][0])
    row_height = float(settings["row_height"][0])
    die = design["die"]
    points = []
    j = 0
    while origin_y + j * pitch_y < die[3]:
        i = 0
        while origin_x + i * pitch_x < die[2]:
            points.append((origin_x + i * pitch_x, origin_y + j * pitch_y, "grid point"))
            i += 1
        j += 1

    # Take each unit's middle as the median of its cells' corners
    # The cells have moved since the spares were made, so this point is only near the one that placed the cluster.
    for unit in settings.get("spare_units", []):
        corners = [c["placed"] for name, c in design["components"].items()
                   if name.startswith(unit + ".") and c["placed"] is not None]
        if corners:
            middle = len(corners) // 2
            points.append((sorted(p[0] for p in corners)[middle], sorted(p[1] for p in corners)[middle],
                           f"median of {unit}"))

    kept = []
    channels = channel_boxes(design, settings, sizes, float(settings.get("spare_channel_clearance", ["0"])[0]))
    for x, y, what in points:
        gaps = [max(row[1] - y, y - row[1] - row_height, 0.0) for row in design["rows"] if row[0] <= x <= row[2]]
        if gaps and min(gaps) <= reach + 1e-6:
            if "spare_channel_clearance" in settings and inside(channels, (x, y)):
                continue
            kept.append((x, y, what))
    return kept


def channel_boxes(design, settings, sizes, clearance):
    """Gaps between two macros of one column, grown by a clearance."""
    master = settings["macro_master"][0]
    height = 2 * float(settings["channel_min_height"][0])
    macros = []
    for component in design["components"].values():
        if component["master"] == master:
            x, y = component["placed"]
            width, tall = sizes[master]
            macros.append((x, y, x + width, y + tall))
    boxes = []
    for lower in macros:
        for upper in macros:
            gap = upper[1] - lower[3]
            if abs(lower[0] - upper[0]) < 1e-3 and 0 < gap < height:
                boxes.append((lower[0] - clearance, lower[3] - clearance, lower[2] + clearance, upper[1] + clearance))
    return boxes


def inside(boxes, point):
    return any(box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3] for box in boxes)


def check_clusters(check, spares, design, settings):
    # List the cells that every cluster must hold
    wanted = {}
    words = settings["spare_cluster"]
    for kind, count in zip(words[0::2], words[1::2]):
        wanted[cell_kind("sg13g2_" + kind)] = ("sg13g2_" + kind, int(count))
    if spares.gate:
        wanted[cell_kind(spares.gate)] = (spares.gate, 1)

    # Compare the clusters with the points and the list
    points = cluster_points(design, settings, spares.sizes)
    names = [f"{n:02d}" for n in range(len(points))]
    check.expect(sorted(spares.clusters) == names,
                 f"clusters {', '.join('c' + n for n in sorted(spares.clusters))} found, "
                 f"c00 to c{len(points) - 1:02d} expected")
    for cluster in sorted(spares.clusters):
        members = spares.clusters[cluster]
        counts = Counter(spares.kind(name) for name in members)
        for kind, (master, count) in wanted.items():
            if not check.expect(counts.get(kind, 0) == count,
                                f"c{cluster} holds {counts.get(kind, 0)} {kind}, {count} expected"):
                continue
            indexes = sorted(spares.cells[name][2] for name in members if spares.kind(name) == kind)
            check.expect(indexes == list(range(count)), f"c{cluster} numbers its {kind} cells {indexes}")
        check.expect(counts.get("tielo", 0) > 0, f"c{cluster} holds no tielo")
        check.expect(counts.get("tiehi", 0) == 1, f"c{cluster} holds {counts.get('tiehi', 0)} tiehi, 1 expected")
        for name in members:
            kind = spares.kind(name)
            master = spares.components[name]["master"]
            if kind == "tielo":
                check.expect(master == spares.tie_low[0], f"{name} is a {master}")
            elif kind == "tiehi":
                check.expect(master == spares.tie_high[0], f"{name} is a {master}")
            elif check.expect(kind in wanted, f"{name} is of no spare kind"):
                check.expect(master == wanted[kind][0], f"{name} is a {master}, {wanted[kind][0]} expected")
    check.note(f"{len(spares.clusters)} clusters of {sum(c for _, c in wanted.values())} spare cells, "
               f"{len(points)} points with a row within {settings['spare_reach'][0]} um")
    return points


def place_clusters(check, spares, points):
    # Find each cluster's centre, the median of its cells
    centres = {}
    for cluster in sorted(spares.clusters):
        places = [spares.centre(name) for name in spares.clusters[cluster]]
        centre = (statistics.median(p[0] for p in places), statistics.median(p[1] for p in places))
        centres[cluster] = centre
        spread = max(math.dist(centre, p) for p in places)
        line = f"c{cluster} at ({centre[0]:.0f}, {centre[1]:.0f}) um, its cells within {spread:.0f} um"
        if int(cluster) < len(points):
            x, y, what = points[int(cluster)]
            line += f", {math.dist(centre, (x, y)):.0f} um from its {what} ({x:.0f}, {y:.0f})"
        check.note(line)
    return centres


def check_keepout(check, spares, design, settings, sizes):
    # Hold every cell of a cluster, not only its point, clear of the channels by the clearance
    if "spare_channel_clearance" not in settings:
        return
    clearance = float(settings["spare_channel_clearance"][0])
    channels = channel_boxes(design, settings, sizes, clearance)
    inside_cells = []
    for name in spares.cells:
        component = spares.components[name]
        width, height = sizes[component["master"]]
        x, y = component["placed"]
        if any(x < box[2] and box[0] < x + width and y < box[3] and box[1] < y + height for box in channels):
            inside_cells.append(name)
    check.expect(not inside_cells, f"{len(inside_cells)} spare cells within {clearance:.0f} um of a channel, "
                 f"such as {', '.join(sorted(inside_cells)[:3])}")
    check.note(f"every spare cell at least {clearance:.0f} um from the macro channels")


def check_rows(check, design, settings, sizes, centres, limit, channel_limit):
    # Sample every row each 10 um and find the point farthest from a cluster
    # Where the clusters keep out of the macro channels, the channels' rows are judged on their own.
    row_height = float(settings["row_height"][0])
    channels = channel_boxes(design, settings, sizes, 0.0) if "spare_channel_clearance" in settings else []
    worst = {"rows": (0.0, None, None), "channel rows": (0.0, None, None)}
    for x0, y0, x1 in design["rows"]:
        y = y0 + row_height / 2
        for step in range(int((x1 - x0) / 10.0) + 1):
            x = min(x0 + 10.0 * step, x1)
            distance, cluster = min((math.dist((x, y), centre), cluster) for cluster, centre in centres.items())
            where = "channel rows" if inside(channels, (x, y)) else "rows"
            if distance > worst[where][0]:
                worst[where] = (distance, (x, y), cluster)
    for where, bar in (("rows", limit), ("channel rows", channel_limit)):
        distance, point, cluster = worst[where]
        if point is None:
            continue
        check.note(f"farthest point of the {where} ({point[0]:.0f}, {point[1]:.0f}) um lies {distance:.0f} um "
                   f"from c{cluster} (at most {bar:.0f} um)")
        check.expect(distance <= bar, f"point of the {where} ({point[0]:.0f}, {point[1]:.0f}) lies {distance:.0f} um "
                     f"from the nearest cluster, over {bar:.0f} um")


def walk(links, components, net):
    """Loads and ports of a net, through repeaters."""
    found = []
    nets = [net]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        port = links.port_of_net.get(net)
        if port:
            found.append(("PIN", port))
        for inst, pin in links.loads.get(net, []):
            master = components[inst]["master"]
            if master.startswith(DIODE):
                continue
            if master.startswith(REPEATERS):
                nets.extend(out for name, out in links.pins_of[inst].items() if name in ("X", "Y"))
            else:
                found.append((inst, pin))
    return found


def in_chain(links, components, scan_masters, scan_out, inst, pin):
    """A load that only a chain has: a scan data pin, a scan output or its gate."""
    if inst == "PIN":
        return pin.startswith(scan_out)
    if pin == "SCD":
        return components[inst]["master"] in scan_masters
    output = links.pins_of[inst].get("X")
    if not components[inst]["master"].startswith("sg13g2_and2_") or output is None:
        return False
    loads = walk(links, components, output)
    return bool(loads) and all(load == "PIN" and port.startswith(scan_out) for load, port in loads)


def check_connections(check, spares, links, settings, base):
    fanout = int(settings["spare_tie_fanout"][0])
    scan_masters = set(settings["scan_pairs"][1::2])
    scan_out = settings["scan_out_port"][0] + "["

    # Find the tie nets, each driven by its own tie cell
    tie_cluster = {}
    for name in spares.cells:
        if not spares.is_tie(name):
            continue
        cluster, kind, index = spares.cells[name]
        pin = (spares.tie_low if kind == "tielo" else spares.tie_high)[1]
        net = links.pins_of[name].get(pin)
        expected = f"spare_c{cluster}_{'low' if kind == 'tielo' else 'high'}_{index}"
        check.expect(net == expected, f"{name} drives {net}, {expected} expected")
        if net is None:
            continue
        tie_cluster[net] = cluster

        # Leave antenna diodes out of the loads
        loads = [(inst, pin) for inst, pin in links.loads.get(net, [])
                 if not spares.components[inst]["master"].startswith(DIODE)]
        check.expect(len(loads) <= fanout, f"{name} drives {len(loads)} pins, over {fanout}")
        strangers = [f"{inst} {pin}" for inst, pin in loads if spares.cells.get(inst, ("",))[0] != cluster]
        if base:
            check.expect(not strangers, f"{name} drives {', '.join(strangers[:4])} outside its cluster")
        elif strangers:
            check.note(f"{name} also drives {', '.join(strangers)}")

    # Sort each spare as used or free
    used = {}
    for name in sorted(spares.cells):
        if spares.is_tie(name):
            continue
        cluster = spares.cells[name][0]
        pins = links.pins_of[name]
        moved = False
        for pin in spares.inputs(name):
            net = pins.get(pin)
            if not check.expect(net is not None, f"{name} {pin} is on no net"):
                continue
            if net in tie_cluster:
                check.expect(tie_cluster[net] == cluster, f"{name} {pin} is on {net}, a tie net of c{tie_cluster[net]}")
            elif SPARE_NAME.match(net) and ("_low_" in net or "_high_" in net):
                check.expect(False, f"{name} {pin} is on {net}, which no tie cell of c{cluster} drives")
            else:
                moved = True

        # A spare scan flop drives its chain from Q, and a spare flop's gate its clock, which is no use of either
        outputs = [pins[pin] for pin in spares.pins(name, "OUTPUT") if pin in pins]
        if spares.is_gate(name) and "GCLK" in pins:
            flop = f"spare_c{cluster}_{cell_kind(spares.flop)}_0"
            if [(inst, pin) for inst, pin in links.loads.get(pins["GCLK"], [])] == [(flop, "CLK")]:
                outputs.remove(pins["GCLK"])
        if spares.is_flop(name) and spares.scan_flop and pins.get("Q") in outputs:
            if all(in_chain(links, spares.components, scan_masters, scan_out, inst, pin)
                   for inst, pin in walk(links, spares.components, pins["Q"])):
                outputs.remove(pins["Q"])
        if moved or outputs:
            used[name] = " ".join(f"{pin}={pins.get(pin, 'open')}" for pin in spares.pins(name, "INPUT") +
                                  spares.pins(name, "OUTPUT"))
    for name, nets in used.items():
        check.note(f"used {name} ({spares.components[name]['master']}): {nets}")
        if base:
            check.expect(False, f"{name} is used in the base layout")
    return used


def check_flops(check, spares, links, settings, base):
    clocks = set(settings["scan_clock_of_chain"])
    scan_masters = set(settings["scan_pairs"][1::2])
    scan_enable = settings["scan_enable_port"][0]
    per_clock = Counter()
    for name in sorted(spares.cells):
        if spares.is_tie(name) or not (spares.is_flop(name) or spares.is_gate(name)):
            continue
        pins = links.pins_of[name]
        if spares.is_gate(name):
            # A patch that uses the flop ties the gate's scan enable pin high
            if pins.get(spares.gate_scan) == f"spare_c{spares.cells[name][0]}_high_0":
                check.note(f"{name} {spares.gate_scan} tied high, so its flop takes the clock in function mode")
                check.expect(not base, f"{name} is enabled in the base layout")
            else:
                check_scan_enable(check, spares, links, name, spares.gate_scan, scan_enable)
            continue

        # Trace the clock pin to its port, through buffers alone
        port, gates = links.clock_source(name)
        per_clock[str(port)] += 1
        check.expect(port in clocks, f"{name} CLK traces to {port}, not to {' or '.join(sorted(clocks))}")
        expected = 1 if spares.gate else 0
        check.expect(gates == expected, f"{name} CLK passes {gates} clock gates, {expected} expected")
        if spares.gate:
            gate = links.driver.get(pins.get("CLK"), ("",))[0]
            check.expect(gate == f"spare_c{spares.cells[name][0]}_{cell_kind(spares.gate)}_0",
                         f"{name} CLK comes from {gate}, not from its cluster's clock gate")
        if not spares.scan_flop:
            continue

        # Hold a spare scan flop to the chains
        check_scan_enable(check, spares, links, name, "SCE", scan_enable)
        net = pins.get("SCD")
        check.expect(net is not None and (net in links.driver or net in links.port_of_net),
                     f"{name} SCD is on no chain")
    check.note(f"spare flops ({spares.flop}) " +
               ", ".join(f"{count} on {port}" for port, count in sorted(per_clock.items())))

    # Follow the other spares' outputs to the scan data pins
    for name in sorted(spares.cells):
        if spares.is_tie(name) or (spares.is_flop(name) and spares.scan_flop):
            continue
        pins = links.pins_of[name]
        for pin in spares.pins(name, "OUTPUT"):
            if pin not in pins:
                continue
            for inst, load in walk(links, spares.components, pins[pin]):
                if load == "SCD" and spares.components[inst]["master"] in scan_masters:
                    check.expect(False, f"{name} {pin} reaches the scan data pin of {inst}")


def check_scan_enable(check, spares, links, name, pin, scan_enable):
    # Trace the pin to its port, through buffers alone
    net = links.pins_of[name].get(pin)
    for _ in range(32):
        if net is None or net in links.port_of_net:
            break
        driver = links.driver.get(net)
        if driver is None or not spares.components[driver[0]]["master"].startswith(REPEATERS):
            break
        net = links.pins_of[driver[0]].get("A")
    check.expect(net is not None and links.port_of_net.get(net) == scan_enable,
                 f"{name} {pin} does not come from {scan_enable}")


def report_kinds(check, spares, used):
    # Count the spares of each kind, used and free
    total = Counter()
    taken = Counter()
    gates = 0
    for name in spares.cells:
        if spares.is_gate(name):
            gates += 1
        elif not spares.is_tie(name):
            total[spares.kind(name)] += 1
            taken[spares.kind(name)] += name in used
    for kind in sorted(total):
        check.note(f"{kind:6s} {total[kind]:4d} spares, {taken[kind]:3d} used, {total[kind] - taken[kind]:4d} free")
    check.note(f"all    {sum(total.values()):4d} spares, {len(used):3d} used, "
               f"{sum(total.values()) - len(used):4d} free")
    if gates:
        check.note(f"{gates} clock gates of the spare flops besides")


def report_units(check, spares, design, settings, sizes, used, reach, centres):
    # Take the free spares and the design cells of each unit
    gates = []
    flops = []
    for name in spares.cells:
        if not spares.is_tie(name) and not spares.is_gate(name) and name not in used:
            (flops if spares.is_flop(name) else gates).append(spares.centre(name))
    flop_masters = set(settings["scan_pairs"])
    units = defaultdict(list)
    unit_flops = defaultdict(list)
    for name, component in design["components"].items():
        if "." not in name or name in spares.cells or component["placed"] is None:
            continue
        if component["master"].startswith("sg13g2_tie"):
            continue
        unit = name.split(".")[0]
        centre = cell_centre(component, sizes)
        units[unit].append(centre)
        if component["master"] in flop_masters:
            unit_flops[unit].append((name, centre))

    def within(cells, point):
        return sum(1 for cell in cells if math.dist(cell, point) <= reach)

    # Count the spares near each unit's median cell and near its least served flop
    check.note(f"free spares within {reach:.0f} um of each unit's median cell, and of its least served flop")
    for unit in sorted(units):
        places = units[unit]
        median = (statistics.median(p[0] for p in places), statistics.median(p[1] for p in places))
        distance, nearest = min((math.dist(median, centre), cluster) for cluster, centre in centres.items())
        line = (f"{unit}: median ({median[0]:.0f}, {median[1]:.0f}) um, c{nearest} {distance:.0f} um away, "
                f"{within(gates, median)} gates and {within(flops, median)} flops")
        if unit_flops[unit]:
            fewest, flop = min((within(gates, place), name) for name, place in unit_flops[unit])
            line += f", {fewest} gates at {flop} (fewest of its {len(unit_flops[unit])} flops)"
        check.note(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, nargs="+", help="flow settings (Tcl), the grade's last")
    parser.add_argument("--lef", required=True, nargs="+", help="cell and macro LEF files")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout")
    parser.add_argument("--base", action="store_true", help="the base layout, in which no spare may be used")
    parser.add_argument("--max-row-distance", type=float, default=180.0,
                        help="largest distance in um from a point of a row to the nearest cluster")
    parser.add_argument("--max-channel-distance", type=float, default=650.0,
                        help="the same in the macro channels, where the grade keeps clusters out of them")
    parser.add_argument("--reach", type=float, default=200.0, help="radius in um of the counts at each unit")
    args = parser.parse_args()

    check = Check("spares")
    try:
        settings = read_settings(args.settings)
        sizes = read_cell_sizes(args.lef)
        cell_pins = read_cell_pins(args.lef)
        check.note(f"reading {args.def_file}")
        design = read_def(args.def_file)
        links = Links(design)
        spares = Spares(design, settings, sizes, cell_pins)
        if not spares.cells:
            check.expect(False, "the layout holds no spare cell")
        else:
            points = check_clusters(check, spares, design, settings)
            centres = place_clusters(check, spares, points)
            check_keepout(check, spares, design, settings, sizes)
            check_rows(check, design, settings, sizes, centres, args.max_row_distance, args.max_channel_distance)
            used = check_connections(check, spares, links, settings, args.base)
            check_flops(check, spares, links, settings, args.base)
            report_kinds(check, spares, used)
            report_units(check, spares, design, settings, sizes, used, args.reach, centres)
    except Exception as error:
        traceback.print_exc()
        check.expect(False, f"cannot run: {type(error).__name__} {error}")

    if check.faults:
        check.note(f"FAIL, {check.faults} faults")
        return 1
    check.note("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
