#!/usr/bin/env python3
"""Finds wiring of other nets closer to the clock's wiring than the clock's rule allows.

The clock set is every net of the DEF that carries a non-default rule. Each
wire, wire end, via and patch of any other net, leaf clock nets included, is
measured against the clock set's shapes on the same layer. A clock-set shape
drawn with TAPER keeps the default rule by definition, so it is held to the
layer's default spacing only, which the router checks already, and is left
out.

measure: lists the finds by net and layer, and fails if any lies outside the
listed spots.

rings: writes every shape of the clock set, wires, vias and cuts, with its
box grown by the rule's spacing less the layer's default spacing where the
rule applies, so that a router keeping the default spacing to the grown box
keeps the rule's spacing to the shape.
"""
import argparse
import math
import re
import sys
from collections import defaultdict

from def_hold import STATEMENT, DefError, entries, header_and_routing, layer_widths, split_sections

BIN = 2000


def read_units(lines):
    for line in lines[:60]:
        if line.startswith("UNITS DISTANCE MICRONS"):
            return int(line.split()[3])
    raise DefError("no UNITS DISTANCE MICRONS")


def default_spacings(lef_path):
    """Routing layer -> first SPACING value in microns."""
    spacings = {}
    layer = None
    routing = False
    with open(lef_path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) > 1:
                layer, routing = words[1], False
            elif words[0] == "TYPE" and layer:
                routing = words[1].rstrip(";") == "ROUTING"
            elif words[0] == "SPACING" and layer and routing and layer not in spacings and words[2:] == [";"]:
                spacings[layer] = float(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
    return spacings


def lef_vias(lef_path, units):
    """Fixed vias of the technology LEF: name -> [(layer, box)]."""
    vias = {}
    name = layer = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) > 1:
                name, layer = words[1], None
                vias[name] = []
            elif name and words[0] == "LAYER":
                layer = words[1].rstrip(";")
            elif name and words[0] == "RECT" and layer:
                box = tuple(int(round(float(value) * units)) for value in words[1:5])
                vias[name].append((layer, box))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return vias


def def_vias(lines):
    """Vias of the DEF's VIAS section: name -> [(layer, box)]."""
    vias = {}
    try:
        start, end = split_sections(lines, "VIAS")
    except DefError:
        return vias
    text = " ".join(line.strip() for line in lines[start + 1:end])
    for entry in text.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            shapes.append((layer, (int(x0), int(y0), int(x1), int(y1))))
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+) +\+ LAYERS (\S+) (\S+) (\S+) +\+ CUTSPACING (\d+) (\d+) +"
                         r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+) +\+ ROWCOL (\d+) (\d+)", entry)
        if rule:
            cut_x, cut_y = int(rule[1]), int(rule[2])
            bottom, top = rule[3], rule[5]
            space_x, space_y = int(rule[6]), int(rule[7])
            rows, columns = int(rule[12]), int(rule[13])
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            for layer, ex, ey in ((bottom, int(rule[8]), int(rule[9])), (top, int(rule[10]), int(rule[11]))):
                shapes.append((layer, (int(-half_x - ex), int(-half_y - ey), int(half_x + ex), int(half_y + ey))))
        elif not shapes:
            raise DefError(f"unread via {name}")
        vias[name] = shapes
    return vias


def nondefault_rules(lines, units):
    """Rule -> layer -> (width, spacing) in database units."""
    rules = {}
    try:
        start, end = split_sections(lines, "NONDEFAULTRULES")
    except DefError:
        return rules
    name = None
    for line in lines[start + 1:end]:
        words = line.split()
        if len(words) >= 2 and words[0] == "-":
            name = words[1]
            rules[name] = {}
        match = re.search(r"\+ LAYER (\S+) WIDTH (\d+)(?: DIAGWIDTH \d+)? SPACING (\d+)", line)
        if match and name:
            rules[name][match[1]] = (int(match[2]), int(match[3]))
    return rules


def net_shapes(routing, widths, rule, vias, units, layers):
    """(layer, box, taper) of every wire, via and patch of one net."""
    found = []
    for text in routing:
        match = STATEMENT.match(text.rstrip(";").strip())
        if not match:
            raise DefError(f"unread routing statement: {text}")
        layer = match["layer"]
        taper = " TAPER " in text
        x, y = int(match["x"]), int(match["y"])
        if match["segment"]:
            width = rule[layer][0] if rule and layer in rule and not taper else int(round(widths[layer] * units))
            half = width // 2
            x2 = x if match["x2"] == "*" else int(match["x2"])
            y2 = y if match["y2"] == "*" else int(match["y2"])
            if layer in layers:
                found.append((layer, (min(x, x2) - half, min(y, y2) - half, max(x, x2) + half, max(y, y2) + half), taper))
        elif match["r1"] is not None:
            if layer in layers:
                corners = [int(match[key]) for key in ("r1", "r2", "r3", "r4")]
                found.append((layer, (x + corners[0], y + corners[1], x + corners[2], y + corners[3]), taper))
        else:
            if match["via"] not in vias:
                raise DefError(f"unknown via {match['via']}")
            for via_layer, box in vias[match["via"]]:
                if via_layer in layers:
                    found.append((via_layer, (x + box[0], y + box[1], x + box[2], y + box[3]), taper))
    return found


def read_layout(def_path, lef_path, layers, every_clock=False, exclude=()):
    """Clock set and other nets with their shapes. With every_clock, each net
    of USE CLOCK joins the clock set under the clock's rule, but those named
    in exclude."""
    lines = open(def_path).read().split("\n")
    units = read_units(lines)
    widths = layer_widths(lef_path)
    vias = lef_vias(lef_path, units)
    vias.update(def_vias(lines))
    rules = nondefault_rules(lines, units)
    if every_clock and len(rules) != 1:
        raise DefError(f"{len(rules)} non-default rules, so the clock's rule is not known")
    start, end = split_sections(lines, "NETS")
    clock = {}
    others = {}
    ruled = set()
    for name, first, last in entries(lines, start, end):
        header, routing = header_and_routing(lines, first, last)
        text = " ".join(header)
        rule_match = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
        rule = rules.get(rule_match[1]) if rule_match else None
        if rule_match and rule is None:
            raise DefError(f"net {name} names an undefined rule {rule_match[1]}")
        shapes = net_shapes(routing, widths, rule, vias, units, layers)
        if rule:
            ruled.add(name)
        if every_clock and rule is None and "+ USE CLOCK" in text:
            rule = next(iter(rules.values()))
        if rule and name not in exclude:
            clock[name] = (rule, shapes)
        else:
            others[name] = shapes
    return units, clock, others, ruled


def distance(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return math.hypot(dx, dy)


def bins(box, grow):
    for bx in range((box[0] - grow) // BIN, (box[2] + grow) // BIN + 1):
        for by in range((box[1] - grow) // BIN, (box[3] + grow) // BIN + 1):
            yield bx, by


def read_spots(path, units):
    spots = []
    if not path:
        return spots
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) < 5:
                raise DefError(f"{path}: unread spot: {line.strip()}")
            spots.append((words[0], tuple(int(round(float(value) * units)) for value in words[1:5])))
    return spots


def read_names(path):
    if not path:
        return set()
    with open(path) as handle:
        return {line.split()[0] for line in handle if line.strip()}


def measure(args):
    layers = set(args.layers)
    units, clock, others, _ = read_layout(args.def_file, args.lef, layers, args.every_clock)
    only = read_names(args.only)
    if only:
        others = {name: shapes for name, shapes in others.items() if name in only}
    if not clock:
        raise DefError("no net carries a non-default rule")
    spacing = {}
    index = defaultdict(list)
    tapers = 0
    for name, (rule, shapes) in clock.items():
        for layer, box, taper in shapes:
            if layer not in rule:
                raise DefError(f"rule of {name} has no spacing on {layer}")
            if taper:
                tapers += 1
                continue
            rule_spacing = int(round(rule[layer][1] * args.scale))
            spacing[layer] = max(spacing.get(layer, 0), rule_spacing)
            for key in bins(box, 0):
                index[(layer,) + key].append((box, name, rule_spacing))
    spots = read_spots(args.spots, units)

    finds = defaultdict(lambda: [0, 0.0, 1e9, set()])
    details = []
    listed = 0
    for name, shapes in others.items():
        for layer, box, _ in shapes:
            if layer not in spacing:
                continue
            near = {}
            for key in bins(box, spacing[layer]):
                for clock_box, clock_name, rule_spacing in index.get((layer,) + key, ()):
                    gap = distance(box, clock_box)
                    if gap < rule_spacing:
                        near[clock_box] = (gap, clock_name, rule_spacing)
            if not near:
                continue
            horizontal = box[2] - box[0] >= box[3] - box[1]
            spans = []
            for clock_box, (gap, clock_name, rule_spacing) in near.items():
                if horizontal:
                    spans.append((max(box[0], clock_box[0] - rule_spacing), min(box[2], clock_box[2] + rule_spacing)))
                else:
                    spans.append((max(box[1], clock_box[1] - rule_spacing), min(box[3], clock_box[3] + rule_spacing)))
            length = 0
            end = None
            for low, high in sorted(spans):
                if end is None or low > end:
                    length += max(0, high - low)
                    end = high
                elif high > end:
                    length += high - end
                    end = high
            gap, clock_name, rule_spacing = min(near.values())
            inside = any(spot_layer == layer and box[0] < spot[2] and box[2] > spot[0] and box[1] < spot[3]
                         and box[3] > spot[1] for spot_layer, spot in spots)
            if inside:
                listed += 1
                continue
            entry = finds[(name, layer)]
            entry[0] += 1
            entry[1] += length / units
            entry[2] = min(entry[2], gap / units)
            entry[3].add(clock_name)
            details.append((name, layer, box, clock_name, gap, rule_spacing))

    nets = sorted({name for name, _ in finds})
    with open(args.out, "w") as handle:
        handle.write(f"# {args.def_file}\n")
        handle.write(f"# clock set: {len(clock)} nets with a non-default rule; {len(others)} other nets measured\n")
        handle.write("# spacing by layer (um): " + " ".join(f"{layer} {spacing[layer] / units:.3f}"
                                                           for layer in sorted(spacing)) + "\n")
        handle.write(f"# {tapers} clock-set shapes drawn with TAPER left out; {listed} shapes inside listed spots\n")
        handle.write(f"{'net':<48} {'layer':<5} {'shapes':>6} {'length_um':>9} {'gap_um':>7}  clock nets\n")
        for (name, layer), (count, length, gap, clocks) in sorted(finds.items()):
            handle.write(f"{name:<48} {layer:<5} {count:>6} {length:>9.3f} {gap:>7.3f}  {' '.join(sorted(clocks))}\n")
    if args.details:
        with open(args.details, "w") as handle:
            for name, layer, box, clock_name, gap, rule_spacing in details:
                handle.write(f"{name} {layer} {' '.join(f'{v / units:.3f}' for v in box)} "
                             f"{clock_name} {gap / units:.3f} {rule_spacing / units:.3f}\n")
    if args.nets:
        with open(args.nets, "w") as handle:
            handle.write("".join(name + "\n" for name in nets))
    if args.clock_set:
        with open(args.clock_set, "w") as handle:
            handle.write("".join(name + "\n" for name in sorted(clock)))
    total = sum(entry[1] for entry in finds.values())
    print(f"clock_spacing: {len(clock)} clock-set nets, {len(others)} other nets on {' '.join(sorted(layers))}")
    print(f"clock_spacing: {len(details)} shapes of {len(nets)} nets closer than the rule's spacing "
          f"({total:.2f} um), {listed} inside listed spots")
    return 1 if details else 0


def rings(args):
    layers = set(args.layers) | set(args.cut_layers)
    units, clock, _, ruled = read_layout(args.def_file, args.lef, layers, args.every_clock, read_names(args.exclude))
    grow_layers = set(args.grow_layers or layers)
    defaults = {layer: int(round(value * units)) for layer, value in default_spacings(args.lef).items()}
    count = grown = 0
    with open(args.out, "w") as handle:
        for name, (rule, shapes) in sorted(clock.items()):
            for layer, box, taper in shapes:
                grow = 0
                if layer in rule and layer in defaults and not taper and (name in ruled or layer in grow_layers):
                    grow = max(0, int(round(rule[layer][1] * args.scale)) - defaults[layer])
                handle.write(f"{layer} {box[0] - grow} {box[1] - grow} {box[2] + grow} {box[3] + grow} "
                             f"{' '.join(str(value) for value in box)} {name}\n")
                count += 1
                grown += grow > 0
    print(f"clock_spacing: {count} shapes of {len(clock)} clock-set nets, {grown} of them grown by the rule's extra spacing")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    measure_parser = commands.add_parser("measure")
    measure_parser.add_argument("--def", dest="def_file", required=True)
    measure_parser.add_argument("--lef", required=True, help="technology LEF")
    measure_parser.add_argument("--layers", nargs="+", default=[f"M{n}" for n in range(1, 8)])
    measure_parser.add_argument("--spots", help="layer x0 y0 x1 y1 per line, in microns: finds that meet one are listed apart")
    measure_parser.add_argument("--out", required=True)
    measure_parser.add_argument("--details")
    measure_parser.add_argument("--nets", help="file for the names of the nets found")
    measure_parser.add_argument("--clock-set", help="file for the names of the clock-set nets")
    measure_parser.add_argument("--every-clock", action="store_true", help="every clock net joins the clock set")
    measure_parser.add_argument("--only", help="measure only the nets of this file")
    measure_parser.add_argument("--scale", type=float, default=1.0, help="factor on the rule's spacing")
    rings_parser = commands.add_parser("rings")
    rings_parser.add_argument("--def", dest="def_file", required=True)
    rings_parser.add_argument("--lef", required=True, help="technology LEF")
    rings_parser.add_argument("--layers", nargs="+", default=[f"M{n}" for n in range(1, 8)])
    rings_parser.add_argument("--cut-layers", nargs="+", default=[f"V{n}" for n in range(1, 7)])
    rings_parser.add_argument("--every-clock", action="store_true", help="every clock net joins the clock set")
    rings_parser.add_argument("--exclude", help="nets left out of the clock set")
    rings_parser.add_argument("--scale", type=float, default=1.0, help="factor on the rule's spacing")
    rings_parser.add_argument("--grow-layers", nargs="+", help="layers on which the shapes of nets without the rule grow")
    rings_parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return {"measure": measure, "rings": rings}[args.command](args)
    except (OSError, DefError, ValueError, KeyError) as error:
        print(f"clock_spacing: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
