#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

# PORT EDGES
# Edges of the L outline, as in the specification's port table.
PORT_EDGES = {
    "clk": "notch_west", "rst_n": "notch_west",
    "map_req_valid": "notch_south", "map_req_ready": "notch_south", "map_req_data": "notch_south",
    "map_grant_valid": "notch_west", "map_grant_ready": "notch_west", "map_grant_data": "notch_west",
    "enq_valid": "west", "enq_ready": "west", "enq_data": "west",
    "pclk": "south", "presetn": "south",
    "apb_psel": "south", "apb_penable": "south", "apb_pwrite": "south", "apb_paddr": "south",
    "apb_pwdata": "south", "apb_prdata": "south", "apb_pready": "south", "apb_pslverr": "south",
    "scan_en": "south", "test_mode": "south", "scan_in": "south", "scan_out": "south",
}
CORNER_PORTS = {"clk": 10.0, "rst_n": 10.0}          # um from the notch corner
MAPPER_REACH = 40.0                                  # um from the notch corner
WEST_MIDDLE_REACH = 20.0                             # um from the middle of the west edge
MACRO_ORIENTS = {"N": "R0", "FN": "MY"}
SUPPLY_USES = {"POWER", "GROUND"}


# SETTINGS

def read_settings(path):
    """Reads the literal 'set name value' lines of a Tcl settings file."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            line = line.split(";#")[0].strip()
            match = re.match(r"set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
            if match and "[" not in match.group(2) and "$" not in match.group(2):
                settings[match.group(1)] = match.group(2).strip("{}").strip()
    return settings


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def layer_span(text):
    low, _, high = text.partition("-")
    return layer_number(low), layer_number(high or low)


# LEF

def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


# DEF

def def_sections(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        sections[name] = match.group(1) if match else ""
    die = re.search(r"^DIEAREA (.*?);", text, re.M).group(1)
    points = [(float(x) / units, float(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        rows.append((x / units, y / units, count * step / units))
    return units, points, rows, sections


def statements(section):
    for statement in section.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement


def read_components(section, units, masters):
    components = {}
    for statement in statements(section):
        words = statement.split()
        name, master = words[1], words[2]
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not placed:
            components[name] = {"master": master, "box": None, "orient": None}
            continue
        x, y = int(placed.group(2)) / units, int(placed.group(3)) / units
        orient = placed.group(4)
        width, height = masters.get(master, {"size": (0.0, 0.0)})["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        components[name] = {"master": master, "box": (x, y, x + width, y + height), "orient": orient}
    return components


def read_pins(section, units):
    pins = {}
    for statement in statements(section):
        name = statement.split()[1]
        net = re.search(r"\+ NET (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        shapes = []
        if placed:
            x, y = int(placed.group(1)), int(placed.group(2))
            for layer, x0, y0, x1, y1 in layers:
                # Pin shapes are given relative to the pin's place, here in N orientation.
                shapes.append((layer, (x + int(x0)) / units, (y + int(y0)) / units,
                               (x + int(x1)) / units, (y + int(y1)) / units))
        pins[name] = {"net": net.group(1) if net else name, "use": use.group(1) if use else "SIGNAL",
                      "shapes": shapes}
    return pins


def read_nets(section):
    nets = {}
    for statement in statements(section):
        name = statement.split()[1]
        head = statement.split("+")[0]
        terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)", statement))
        use = re.search(r"\+ USE (\S+)", statement)
        nets[name] = {"terminals": terminals, "layers": layers, "use": use.group(1) if use else "SIGNAL"}
    return nets


def read_blockages(section, units):
    boxes = []
    for statement in statements(section):
        if "PLACEMENT" in statement and "+ SOFT" not in statement and "+ PARTIAL" not in statement:
            for x0, y0, x1, y1 in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                boxes.append(tuple(int(value) / units for value in (x0, y0, x1, y1)))
    return boxes


# GEOMETRY

def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def notch_corner(points):
    """The concave vertex of an L polygon, or None for a rectangle."""
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    for x, y in points:
        if xs[0] < x < xs[-1] and ys[0] < y < ys[-1]:
            return x, y
    return None


def outline(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def quadrants(points, margin):
    x0, y0, x1, y1 = outline(points)
    nx, ny = notch_corner(points)
    return {
        "north_arm": (x0 + margin, ny - margin, nx - margin, y1 - margin),
        "corner": (x0 + margin, y0 + margin, nx - margin, ny - margin),
        "east_arm": (nx - margin, y0 + margin, x1 - margin, ny - margin),
    }


def edge_of(shape, points, tolerance=0.01, notch_gap=0.2):
    _, x0, y0, x1, y1 = shape
    left, bottom, right, top = outline(points)
    nx, ny = notch_corner(points)
    if abs(x0 - left) < tolerance:
        return "west"
    if abs(y0 - bottom) < tolerance:
        return "south"
    # Pins on the notch edges may stop short of it by an end-of-line keep-out.
    if -tolerance < nx - x1 < notch_gap and y0 >= ny - tolerance:
        return "notch_west"
    if -tolerance < ny - y1 < notch_gap and x0 >= nx - tolerance:
        return "notch_south"
    if abs(x1 - right) < tolerance:
        return "east"
    if abs(y1 - top) < tolerance:
        return "north"
    return "inside"


def port_base(name):
    return re.sub(r"\[\d+\]$", "", name)


# CHECKS

class Report:
    def __init__(self):
        self.failed = 0

    def line(self, name, passed, text):
        print("%-14s %s  %s" % (name, "PASS" if passed else "FAIL", text))
        if not passed:
            self.failed += 1


def cell_area(parts, components, masters):
    used = defaultdict(float)
    for component in components.values():
        master = masters.get(component["master"])
        if component["box"] is None or master is None:
            continue
        if re.match(r"(FILLER|DECAP)", component["master"]):
            continue
        for name, box in parts.items():
            used[name] += overlap(component["box"], box)
    return used


# The bound holds at placement. A change to a routed layout is judged by the
# placed layout of its start with the cell area that the change adds or takes
# away in each quadrant.
def check_utilization(report, settings, points, components, masters, placed=None, start=None):
    planned = float(settings["planned_utilization"])
    margin = float(settings["utilization_margin"])
    limit = planned + margin
    parts = quadrants(points, float(settings["core_margin"]))
    used = cell_area(parts, components, masters)
    if placed is not None:
        base = cell_area(parts, placed, masters)
        before = cell_area(parts, start, masters)
        used = {name: base[name] + used[name] - before[name] for name in parts}
    worst = []
    for name, box in parts.items():
        share = used[name] / overlap(box, box)
        worst.append("%s %.1f%%" % (name, 100 * share))
        if share > limit:
            report.line("utilization", False, "%s at %.1f%%, over %.0f%% planned + %.0f%%"
                        % (name, 100 * share, 100 * planned, 100 * margin))
            return
    report.line("utilization", True, ", ".join(worst) + " (limit %.0f%%)" % (100 * limit))


def macro_components(components, masters):
    return {name: component for name, component in components.items()
            if masters.get(component["master"], {}).get("class") == "BLOCK"}


def core_limits(box, points, margin):
    left, bottom, right, top = outline(points)
    nx, ny = notch_corner(points)
    east = (nx if box[3] > ny else right) - margin
    north = (ny if box[2] > nx else top) - margin
    return left + margin, bottom + margin, east, north


def gaps(macros, points, settings):
    """Gaps beside each macro that are too narrow to hold rows, as boxes."""
    margin = float(settings["core_margin"])
    narrow = float(settings["narrow_gap"])
    keepout = float(settings["edge_keepout"])
    found = []
    boxes = [component["box"] for component in macros.values()]
    for box in boxes:
        left, bottom, east, north = core_limits(box, points, margin)
        east_edge, east_limit = east, keepout
        north_edge, north_limit = north, keepout
        for other in boxes:
            if other is box:
                continue
            if other[1] < box[3] and other[3] > box[1] and box[2] <= other[0] < east_edge:
                east_edge, east_limit = other[0], narrow
            if other[0] < box[2] and other[2] > box[0] and box[3] <= other[1] < north_edge:
                north_edge, north_limit = other[1], narrow
        if 0.01 < east_edge - box[2] < east_limit:
            found.append((box[2], box[1], east_edge, box[3]))
        if 0.01 < north_edge - box[3] < north_limit:
            found.append((box[0], box[3], box[2], north_edge))
        if 0.01 < box[0] - left < keepout:
            found.append((left, box[1], box[0], box[3]))
        if 0.01 < box[1] - bottom < keepout:
            found.append((box[0], bottom, box[2], box[1]))
    return found


def check_keepouts(report, settings, points, rows, components, masters):
    halo = float(settings["macro_halo"])
    macros = macro_components(components, masters)
    cells = [component for component in components.values()
             if component["box"] is not None and masters.get(component["master"], {}).get("class") == "CORE"]
    for name, macro in macros.items():
        keepout = grow(macro["box"], halo - 0.001)
        for cell in cells:
            if overlap(cell["box"], keepout) > 0:
                report.line("keepouts", False, "a %s lies in the halo of %s" % (cell["master"], name))
                return
    narrow = gaps(macros, points, settings)
    for gap in narrow:
        inner = grow(gap, -0.001)
        for x, y, length in rows:
            if overlap((x, y, x + length, y + 0.27), inner) > 0:
                report.line("keepouts", False, "a row runs through the narrow gap %s" % fmt_box(gap))
                return
        for cell in cells:
            if overlap(cell["box"], inner) > 0:
                report.line("keepouts", False, "a %s lies in the narrow gap %s" % (cell["master"], fmt_box(gap)))
                return
    report.line("keepouts", True, "%d macros keep a %.1f um halo, %d narrow gaps hold no rows"
                % (len(macros), halo, len(narrow)))


def fmt_box(box):
    return "(%.2f %.2f %.2f %.2f)" % box


def check_pins(report, points, pins):
    nx, ny = notch_corner(points)
    _, bottom, _, top = outline(points)
    misses = []
    seen = set()
    for name, pin in pins.items():
        base = port_base(name)
        if pin["use"] in SUPPLY_USES or base not in PORT_EDGES:
            continue
        seen.add(base)
        if not pin["shapes"]:
            misses.append("%s unplaced" % name)
            continue
        shape = pin["shapes"][0]
        edge = edge_of(shape, points)
        centre = ((shape[1] + shape[3]) / 2, (shape[2] + shape[4]) / 2)
        reach = abs(centre[0] - nx) + abs(centre[1] - ny)
        if edge != PORT_EDGES[base]:
            misses.append("%s on the %s edge, not %s" % (name, edge, PORT_EDGES[base]))
        elif base in CORNER_PORTS and reach > CORNER_PORTS[base]:
            misses.append("%s %.1f um from the notch corner" % (name, reach))
        elif base.startswith("map_") and reach > MAPPER_REACH:
            misses.append("%s %.1f um from the notch corner" % (name, reach))
        elif base.startswith("enq_") and abs(centre[1] - (bottom + top) / 2) > WEST_MIDDLE_REACH:
            misses.append("%s %.1f um from the middle of the west edge" % (name, centre[1] - (bottom + top) / 2))
    for base in sorted(set(PORT_EDGES) - seen):
        misses.append("%s missing" % base)
    if misses:
        report.line("pin_sides", False, "%d ports misplaced, first %s" % (len(misses), misses[0]))
    else:
        report.line("pin_sides", True, "%d ports on their edges" % sum(
            1 for name in pins if port_base(name) in PORT_EDGES))


def check_macros(report, settings, points, components, masters):
    macros = macro_components(components, masters)
    margin = float(settings["core_margin"])
    channel = float(settings["edge_keepout"])
    boxes = [macro["box"] for macro in macros.values()]
    for name, macro in sorted(macros.items()):
        if macro["orient"] not in MACRO_ORIENTS:
            report.line("macro_orient", False, "%s is %s, not R0 or MY" % (name, macro["orient"]))
            return
        box = macro["box"]
        left, _, east, _ = core_limits(box, points, margin)
        if MACRO_ORIENTS[macro["orient"]] == "R0":
            front = (box[0] - channel, box[1], box[0], box[3])
            inside = front[0] >= left - 0.01
        else:
            front = (box[2], box[1], box[2] + channel, box[3])
            inside = front[2] <= east + 0.01
        blocked = [other for other in boxes if other is not box and overlap(grow(front, -0.01), other) > 0]
        if not inside or blocked:
            report.line("macro_orient", False, "the pins of %s (%s) face no channel"
                        % (name, MACRO_ORIENTS[macro["orient"]]))
            return
    counts = defaultdict(int)
    for macro in macros.values():
        counts[MACRO_ORIENTS[macro["orient"]]] += 1
    orients = ", ".join("%d %s" % (count, orient) for orient, count in sorted(counts.items()))
    report.line("macro_orient", True, "%d macros (%s), pins face channels of %.0f um or more"
                % (len(macros), orients or "none", channel))


# SCAN

def build_connectivity(nets, pins):
    by_terminal = {}
    for net, data in nets.items():
        for component, pin in data["terminals"]:
            if component == "PIN":
                by_terminal[("PIN", pin)] = net
            else:
                by_terminal[(component, pin)] = net
    for name, pin in pins.items():
        by_terminal.setdefault(("PIN", name), pin["net"])
    return by_terminal


def is_repeater(master):
    return re.match(r"(BUF|HB|INV|CKINV)", master) is not None


def clock_port(component, nets, by_terminal, components, masters, depth=0):
    net = by_terminal.get((component, "CLK"))
    while net is not None and depth < 64:
        depth += 1
        driver = None
        for other, pin in nets[net]["terminals"]:
            if other == "PIN":
                return pin
            master = components.get(other, {}).get("master", "")
            if masters.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                driver = (other, master)
        if driver is None:
            return None
        other, master = driver
        if master.startswith("ICG"):
            net = by_terminal.get((other, "CLK"))
        elif is_repeater(master):
            net = by_terminal.get((other, "A"))
        else:
            return None
    return None


def scan_next(net, nets, components, by_terminal, depth=16):
    """Follows a net through repeaters to the next scan input or scan_out port."""
    frontier = [net]
    seen = set()
    for _ in range(depth):
        following = []
        for current in frontier:
            if current in seen or current not in nets:
                continue
            seen.add(current)
            for other, pin in nets[current]["terminals"]:
                master = components.get(other, {}).get("master", "")
                if other == "PIN" and port_base(pin) == "scan_out":
                    return ("port", pin)
                if pin == "SI" and master.startswith("SDF"):
                    return ("flop", other)
                if pin == "A" and is_repeater(master):
                    output = by_terminal.get((other, "Y"))
                    if output is not None:
                        following.append(output)
        frontier = following
    return None


def trace_chain(start, nets, by_terminal, components):
    net = by_terminal.get(("PIN", start))
    flops = []
    visited = set()
    while net is not None and net not in visited:
        visited.add(net)
        step = scan_next(net, nets, components, by_terminal)
        if step is None:
            return flops, None
        kind, name = step
        if kind == "port":
            return flops, name
        flops.append(name)
        net = by_terminal.get((name, "QN"))
    return flops, None


def check_chains(report, settings, nets, pins, components, masters):
    expected = int(settings["scan_chains"])
    sync_patterns = [re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
                     for pattern in settings["sync_patterns"].split()]
    by_terminal = build_connectivity(nets, pins)
    complete = 0
    problems = []
    flop_total = 0
    for index in range(expected):
        start = "scan_in[%d]" % index
        flops, end = trace_chain(start, nets, by_terminal, components)
        if end != "scan_out[%d]" % index:
            problems.append("%s reaches %s after %d flops" % (start, end, len(flops)))
            continue
        clocks = {clock_port(flop, nets, by_terminal, components, masters) for flop in flops}
        if len(clocks) != 1 or None in clocks:
            problems.append("chain %d mixes clocks %s" % (index, sorted(str(clock) for clock in clocks)))
            continue
        last = flops[-1].replace("\\", "")
        if any(pattern.match(last) for pattern in sync_patterns):
            problems.append("chain %d ends on synchronizer flop %s" % (index, last))
            continue
        complete += 1
        flop_total += len(flops)
    if problems:
        report.line("scan_chains", False, "%d of %d chains stitched, first miss: %s"
                    % (complete, expected, problems[0]))
    else:
        report.line("scan_chains", True, "%d chains, %d flops, one clock each, none ends on a synchronizer"
                    % (complete, flop_total))


def check_layers(report, settings, nets, pins, special):
    low, high = layer_span(settings["signal_layers"])
    clock_low, clock_high = layer_span(settings.get("clock_layers", settings["signal_layers"]))
    supply = [layer_number(layer) for layer in settings["supply_layers"].split()]
    problems = []
    if high is None or high > 7 or clock_high is None or clock_high > 7:
        problems.append("signal layers %s and clock layers %s reach above M7"
                        % (settings["signal_layers"], settings.get("clock_layers")))
    if sorted(supply) != [8, 9]:
        problems.append("supply-only layers are %s, not M8 M9" % settings["supply_layers"])
    for name, net in nets.items():
        used = [layer for layer in net["layers"] if layer_number(layer) and layer_number(layer) > 7]
        if used and net["use"] not in SUPPLY_USES:
            problems.append("signal net %s is routed on %s" % (name, ",".join(sorted(used))))
            break
    for name, pin in pins.items():
        used = [shape[0] for shape in pin["shapes"] if layer_number(shape[0]) and layer_number(shape[0]) > 7]
        if used and pin["use"] not in SUPPLY_USES:
            problems.append("signal port %s has a pin on %s" % (name, used[0]))
            break
    for name, net in special.items():
        used = [layer for layer in net["layers"] if layer_number(layer) and layer_number(layer) > 7]
        if used and net["use"] not in SUPPLY_USES:
            problems.append("special net %s of use %s is on %s" % (name, net["use"], used[0]))
            break
    if problems:
        report.line("layers", False, problems[0])
    else:
        report.line("layers", True, "signals on %s, clocks on %s, M8 and M9 carry only supplies"
                    % (settings["signal_layers"], settings.get("clock_layers")))


# MAIN

def default_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    names = ["asap7_tech_1x_201209.lef", "fakeram_256x64.lef", "fakeram7_256x32.lef", "fakeregfile_128x64.lef"]
    names += ["asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in ("R", "L", "SL")]
    return [os.path.join(platform, name) for name in names]


def main():
    parser = argparse.ArgumentParser(
        description="Holds a placed DEF and the layout settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or later DEF")
    parser.add_argument("--settings", required=True, help="the layout settings (setup.tcl)")
    parser.add_argument("--lef", action="append", help="LEF files; default the kit's and the macros'")
    parser.add_argument("--skip", action="append", default=[], help="checks to leave out")
    parser.add_argument("--placed", help="for a changed routed layout, the placed DEF of its start")
    parser.add_argument("--start", help="for a changed routed layout, the routed DEF of its start")
    args = parser.parse_args()
    if (args.placed is None) != (args.start is None):
        parser.error("--placed and --start go together")

    settings = read_settings(args.settings)
    masters = read_lefs(args.lef or default_lefs())
    units, points, rows, sections = def_sections(args.def_file)
    components = read_components(sections["COMPONENTS"], units, masters)
    pins = read_pins(sections["PINS"], units)
    nets = read_nets(sections["NETS"])
    special = read_nets(sections["SPECIALNETS"])
    report = Report()
    placed = start = None
    if args.placed:
        placed = read_components(def_sections(args.placed)[3]["COMPONENTS"], units, masters)
        start = read_components(def_sections(args.start)[3]["COMPONENTS"], units, masters)

    if notch_corner(points) is None:
        report.line("outline", False, "the die is no L polygon: %s" % points)
        return 1
    checks = {
        "utilization": lambda: check_utilization(report, settings, points, components, masters, placed, start),
        "keepouts": lambda: check_keepouts(report, settings, points, rows, components, masters),
        "pin_sides": lambda: check_pins(report, points, pins),
        "macro_orient": lambda: check_macros(report, settings, points, components, masters),
        "scan_chains": lambda: check_chains(report, settings, nets, pins, components, masters),
        "layers": lambda: check_layers(report, settings, nets, pins, special),
    }
    for name, check in checks.items():
        if name in args.skip:
            print("%-14s SKIP" % name)
            continue
        try:
            check()
        except KeyError as error:
            report.line(name, False, "setting %s is missing" % error)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
