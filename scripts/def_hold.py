#!/usr/bin/env python3
"""Holds the wiring of a routed DEF while some of its nets are routed again.

hold: every net outside the list becomes a special net whose wires are
special wires of the same shapes, so the router sees them as fixed metal. The
listed nets keep their connections and lose their wires. Nets named to be
stripped become special nets without wires, for a caller that draws their
metal as blockages.

splice: the listed nets' entries of the routed scratch DEF replace theirs in
the start DEF, which keeps every other line as it was.
"""
import argparse
import re
import sys

ROUTING_START = ("+ ROUTED", "+ FIXED", "+ COVER", "NEW ")
STATEMENT = re.compile(
    r"^(?:\+ (?:ROUTED|FIXED|COVER)|NEW) (?P<layer>\S+)(?: TAPER)?(?: TAPERRULE \S+)? "
    r"\( (?P<x>-?\d+) (?P<y>-?\d+) \) "
    r"(?:(?P<segment>\( (?P<x2>-?\d+|\*) (?P<y2>-?\d+|\*) \))"
    r"|RECT \( (?P<r1>-?\d+) (?P<r2>-?\d+) (?P<r3>-?\d+) (?P<r4>-?\d+) \)"
    r"|(?P<via>\S+))\s*;?\s*$")


class DefError(Exception):
    pass


def layer_widths(lef_path):
    """Routing layer -> default width in microns, from the technology LEF."""
    widths = {}
    layer = None
    routing = False
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) > 1:
                layer, routing = words[1], False
            elif words[0] == "TYPE" and layer:
                routing = words[1].rstrip(";") == "ROUTING"
            elif words[0] == "WIDTH" and layer and routing and layer not in widths:
                widths[layer] = float(words[1].rstrip(";"))
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
    if not widths:
        raise DefError(f"{lef_path}: no routing layer widths")
    return widths


def split_sections(lines, name):
    """Start and end line indices of a section such as NETS."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and line.startswith(name + " "):
            start = index
        elif start is not None and line.startswith("END " + name):
            end = index
            break
    if start is None or end is None:
        raise DefError(f"no {name} section")
    return start, end


def entries(lines, start, end):
    """(name, first line, last line) of each net in a section."""
    found = []
    index = start + 1
    while index < end:
        stripped = lines[index].strip()
        if not stripped.startswith("- "):
            index += 1
            continue
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise DefError(f"net at line {first + 1} has no end")
        found.append((stripped.split()[1], first, index))
        index += 1
    return found


def special_wiring(routing_lines, widths, units):
    """Special wiring statements for the regular ones of a net."""
    wires = []
    rects = []
    for line in routing_lines:
        text = line.strip().rstrip(";").strip()
        match = STATEMENT.match(text)
        if not match:
            raise DefError(f"unread routing statement: {text}")
        layer = match["layer"]
        if layer not in widths:
            raise DefError(f"no width for layer {layer}")
        width = int(round(widths[layer] * units))
        x, y = int(match["x"]), int(match["y"])
        if match["segment"]:
            x2 = x if match["x2"] == "*" else int(match["x2"])
            y2 = y if match["y2"] == "*" else int(match["y2"])
            wires.append(f"{layer} {width} ( {x} {y} {width // 2} ) ( {x2} {y2} {width // 2} )")
        elif match["r1"] is not None:
            corners = [int(match[key]) for key in ("r1", "r2", "r3", "r4")]
            rects.append(f"+ RECT {layer} ( {x + corners[0]} {y + corners[1]} ) ( {x + corners[2]} {y + corners[3]} )")
        else:
            wires.append(f"{layer} {width} ( {x} {y} ) {match['via']}")
    statements = []
    for index, wire in enumerate(wires):
        statements.append(("      + ROUTED " if index == 0 else "      NEW ") + wire)
    statements.extend("      " + rect for rect in rects)
    return statements


def header_and_routing(lines, first, last):
    header = []
    routing = []
    for line in lines[first:last + 1]:
        stripped = line.strip()
        if stripped.startswith(ROUTING_START):
            routing.append(stripped)
        elif routing:
            raise DefError(f"property after the wiring of a net at line {first + 1}")
        else:
            header.append(line.rstrip("\n").rstrip().rstrip(";").rstrip())
    return header, routing


def read_list(path):
    with open(path) as handle:
        return {line.split()[0] for line in handle if line.strip()}


def hold(args):
    lines = open(args.def_file).read().split("\n")
    units = 1000
    for line in lines[:50]:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
    widths = layer_widths(args.lef)
    touched = read_list(args.touched)
    stripped = read_list(args.strip) if args.strip else set()
    nets_start, nets_end = split_sections(lines, "NETS")
    special_start, special_end = split_sections(lines, "SPECIALNETS")
    if special_start > nets_start:
        raise DefError("SPECIALNETS comes after NETS")

    kept = []
    held = []
    seen = set()
    for name, first, last in entries(lines, nets_start, nets_end):
        seen.add(name)
        header, routing = header_and_routing(lines, first, last)
        if name in touched:
            kept.extend(header[:-1] + [header[-1] + " ;"])
            continue
        if not routing:
            kept.extend(header[:-1] + [header[-1] + " ;"])
            continue
        header = [re.sub(r" \+ NONDEFAULTRULE \S+", "", part) for part in header]
        if name in stripped:
            held.append(header[:-1] + [header[-1] + " ;"])
            continue
        statements = special_wiring(routing, widths, units)
        held.append(header + statements[:-1] + [statements[-1] + " ;"])
    missing = (touched | stripped) - seen
    if missing:
        raise DefError(f"{len(missing)} listed nets are not in the DEF, first {sorted(missing)[0]}")

    special_count = int(lines[special_start].split()[1])
    out = lines[:special_start]
    out.append(f"SPECIALNETS {special_count + len(held)} ;")
    out.extend(lines[special_start + 1:special_end])
    for entry in held:
        out.extend(entry)
    out.extend(lines[special_end:nets_start])
    out.append(f"NETS {len(kept_names(kept))} ;")
    out.extend(kept)
    out.extend(lines[nets_end:])
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"def_hold: {len(held)} nets held as special wiring, {len(stripped)} of them without their wires, "
          f"{len(touched)} left to route")
    return 0


def kept_names(kept):
    return [line for line in kept if line.strip().startswith("- ")]


def splice(args):
    lines = open(args.def_file).read().split("\n")
    routed = open(args.routed).read().split("\n")
    touched = read_list(args.touched)
    start, end = split_sections(lines, "NETS")
    routed_start, routed_end = split_sections(routed, "NETS")
    replacement = {}
    for name, first, last in entries(routed, routed_start, routed_end):
        if name in touched:
            replacement[name] = routed[first:last + 1]
    missing = touched - set(replacement)
    if missing:
        raise DefError(f"{len(missing)} listed nets are not in the routed DEF, first {sorted(missing)[0]}")
    out = lines[:start + 1]
    position = start + 1
    spliced = 0
    for name, first, last in entries(lines, start, end):
        out.extend(lines[position:first])
        if name in replacement:
            out.extend(replacement[name])
            spliced += 1
        else:
            out.extend(lines[first:last + 1])
        position = last + 1
    out.extend(lines[position:])
    if spliced != len(touched):
        raise DefError(f"{spliced} of {len(touched)} listed nets spliced")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"def_hold: {spliced} nets spliced")
    return 0


def cell_sizes(lef_paths, units):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (int(round(float(words[1]) * units)), int(round(float(words[3]) * units)))
    return sizes


def near(args):
    """Held nets with wires, vias or patches on the given layers over the given cells or boxes."""
    lines = open(args.def_file).read().split("\n")
    units = 1000
    for line in lines[:50]:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
    sizes = cell_sizes(args.lef, units)
    wanted = set(args.inst or [])
    windows = []
    for box in args.box or []:
        x0, y0, x1, y1 = (int(round(float(value) * units)) for value in box.split(","))
        windows.append((x0 - args.margin, y0 - args.margin, x1 + args.margin, y1 + args.margin))
    boxes = len(windows)
    start, end = split_sections(lines, "COMPONENTS")
    for line in lines[start + 1:end]:
        words = line.split()
        if len(words) > 2 and words[0] == "-" and words[1].replace("\\", "") in wanted:
            x, y = int(words[words.index("(") + 1]), int(words[words.index("(") + 2])
            orient = words[words.index(")") + 1]
            width, height = sizes[words[2]]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            windows.append((x - args.margin, y - args.margin, x + width + args.margin, y + height + args.margin))
    if len(windows) - boxes != len(wanted):
        raise DefError(f"found {len(windows) - boxes} of {len(wanted)} cells")
    layers = set(args.layers)
    start, end = split_sections(lines, "SPECIALNETS")
    found = []
    point = re.compile(r"\( (-?\d+) (-?\d+)(?: -?\d+)? \)")
    for name, first, last in entries(lines, start, end):
        if name in ("VDD", "VSS"):
            continue
        for line in lines[first + 1:last + 1]:
            words = line.split()
            layer = words[2] if words[0] in ("+", "NEW") and words[1] in ("ROUTED", "RECT") else words[1]
            if layer not in layers:
                continue
            points = [(int(a), int(b)) for a, b in point.findall(line)]
            x0 = min(p[0] for p in points)
            x1 = max(p[0] for p in points)
            y0 = min(p[1] for p in points)
            y1 = max(p[1] for p in points)
            if any(x0 <= w[2] and x1 >= w[0] and y0 <= w[3] and y1 >= w[1] for w in windows):
                found.append(name)
                break
    with open(args.out, "w") as handle:
        for name in found:
            handle.write(name + "\n")
    print(f"def_hold: {len(found)} held nets over {len(wanted)} cells and {boxes} boxes")
    return 0


def shapes(args):
    """Boxes in microns of the wires, vias and patches of nets of one use."""
    lines = open(args.def_file).read().split("\n")
    units = 1000
    for line in lines[:50]:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
    widths = layer_widths(args.lef)
    layers = set(args.layers)
    start, end = split_sections(lines, "NETS")
    boxes = []
    nets = 0
    for name, first, last in entries(lines, start, end):
        if f"+ USE {args.use}" not in lines[first]:
            continue
        nets += 1
        header, routing = header_and_routing(lines, first, last)
        for text in routing:
            match = STATEMENT.match(text.rstrip(";").strip())
            if not match:
                raise DefError(f"unread routing statement: {text}")
            layer = match["layer"]
            if layer not in layers:
                continue
            half = int(round(widths[layer] * units)) // 2
            x, y = int(match["x"]), int(match["y"])
            if match["segment"]:
                x2 = x if match["x2"] == "*" else int(match["x2"])
                y2 = y if match["y2"] == "*" else int(match["y2"])
                box = (min(x, x2) - half, min(y, y2) - half, max(x, x2) + half, max(y, y2) + half)
            elif match["r1"] is not None:
                corners = [int(match[key]) for key in ("r1", "r2", "r3", "r4")]
                box = (x + corners[0], y + corners[1], x + corners[2], y + corners[3])
            else:
                box = (x - 2 * half, y - 2 * half, x + 2 * half, y + 2 * half)
            boxes.append(box)
    with open(args.out, "w") as handle:
        for box in boxes:
            handle.write(" ".join(f"{value / units:.3f}" for value in box) + "\n")
    print(f"def_hold: {len(boxes)} shapes of {nets} {args.use.lower()} nets on {' '.join(sorted(layers))}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold")
    hold_parser.add_argument("--def", dest="def_file", required=True)
    hold_parser.add_argument("--lef", required=True, help="technology LEF")
    hold_parser.add_argument("--touched", required=True)
    hold_parser.add_argument("--strip", help="nets held as special nets without their wires")
    hold_parser.add_argument("--out", required=True)
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--def", dest="def_file", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--touched", required=True)
    splice_parser.add_argument("--out", required=True)
    near_parser = commands.add_parser("near")
    near_parser.add_argument("--def", dest="def_file", required=True)
    near_parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs")
    near_parser.add_argument("--inst", nargs="+")
    near_parser.add_argument("--box", nargs="+", help="x0,y0,x1,y1 in microns")
    near_parser.add_argument("--layers", nargs="+", default=["M1", "M2"])
    near_parser.add_argument("--margin", type=int, default=0, help="database units around each cell")
    near_parser.add_argument("--out", required=True)
    shapes_parser = commands.add_parser("shapes")
    shapes_parser.add_argument("--def", dest="def_file", required=True)
    shapes_parser.add_argument("--lef", required=True, help="technology LEF")
    shapes_parser.add_argument("--use", default="CLOCK")
    shapes_parser.add_argument("--layers", nargs="+", default=["M1", "M2"])
    shapes_parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return {"hold": hold, "splice": splice, "near": near, "shapes": shapes}[args.command](args)
    except (OSError, DefError, ValueError) as error:
        print(f"def_hold: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
