#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

HEADER = ("# Written by scripts/abstract_outline.py from the layout tool's abstract"
          " and the routed DEF, with every obstruction clipped to the die outline.")


class OutlineError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(description="Clip the obstructions of an abstract LEF to the die outline of the DEF.")
    parser.add_argument("--lef", required=True, help="abstract written by the layout tool")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# DIE OUTLINE
# DIEAREA comes before the rows and components, so the large DEF is read only
# up to it.
def read_die(path):
    units = None
    statement = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                units = int(match.group(1))
            if statement is None and re.match(r"\s*DIEAREA\b", line):
                statement = ""
            if statement is not None:
                statement += line
                if ";" in line:
                    break
            if re.match(r"\s*(COMPONENTS|PINS|NETS)\b", line):
                break
    if units is None:
        raise OutlineError(f"{path}: no UNITS DISTANCE MICRONS before DIEAREA")
    if statement is None or ";" not in statement:
        raise OutlineError(f"{path}: no DIEAREA")
    body = re.search(r"DIEAREA(.*?);", statement, re.S).group(1)
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)]
    if not points or re.sub(r"\(\s*-?\d+\s+-?\d+\s*\)", "", body).strip():
        raise OutlineError(f"{path}: cannot read DIEAREA {body.strip()}")
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    if len(points) < 4:
        raise OutlineError(f"{path}: DIEAREA has {len(points)} points")
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 != x2 and y1 != y2:
            raise OutlineError(f"{path}: DIEAREA is not rectilinear at ({x1} {y1}) ({x2} {y2})")
    return points, units


def die_bands(points):
    """The die as horizontal bands, each one rectangle in DEF units."""
    edges = list(zip(points, points[1:] + points[:1]))
    levels = sorted({y for _, y in points})
    bands = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(x1 for (x1, y1), (x2, y2) in edges
                           if x1 == x2 and min(y1, y2) < middle < max(y1, y2))
        if len(crossings) % 2:
            raise OutlineError("DIEAREA crosses itself")
        for left, right in zip(crossings[::2], crossings[1::2]):
            below = [index for index, band in enumerate(bands) if band[::2] == (left, right) and band[3] == low]
            if below:
                bands[below[0]] = (left, bands[below[0]][1], right, high)
            else:
                bands.append((left, low, right, high))
    return bands


# NUMBERS
def to_units(token, units):
    try:
        value = Decimal(token) * units
    except InvalidOperation:
        raise OutlineError(f"{token} is not a number")
    if value != value.to_integral_value():
        raise OutlineError(f"{token} um is off the {units} per um grid of the DEF")
    return int(value)


def to_microns(value, units):
    return format((Decimal(value) / units).normalize(), "f")


# PIN ACCESS
# Signal pins on the notch edges stop short of them, so the obstruction is
# opened from each such pin out to the edge, one spacing wider than the pin on
# both sides, for the top level's router to reach it on the pin's layer.
ACCESS_SPACING = "0.024"
ACCESS_REACH = "0.5"


def access_corridors(text, points, units):
    spacing = to_units(ACCESS_SPACING, units)
    reach = to_units(ACCESS_REACH, units)
    edges = list(zip(points, points[1:] + points[:1]))
    corridors = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        if re.search(r"\bUSE\s+(POWER|GROUND)\b", pin.group(2)):
            continue
        layer = None
        for statement in re.finditer(r"\b(LAYER|RECT)\s+([^;]*);", pin.group(2)):
            words = statement.group(2).split()
            if statement.group(1) == "LAYER":
                layer = words[0]
            elif layer is not None:
                corners = words[2:] if words[:1] == ["MASK"] else words
                x1, y1, x2, y2 = (to_units(corner, units) for corner in corners)
                x1, x2 = sorted((x1, x2))
                y1, y2 = sorted((y1, y2))
                nearest = None
                for (ax, ay), (bx, by) in edges:
                    if ax == bx and min(ay, by) <= y1 and y2 <= max(ay, by):
                        if x2 < ax:
                            candidate = (ax - x2, (x2, y1 - spacing, ax, y2 + spacing))
                        elif ax < x1:
                            candidate = (x1 - ax, (ax, y1 - spacing, x1, y2 + spacing))
                        else:
                            candidate = (0, None)
                    elif ay == by and min(ax, bx) <= x1 and x2 <= max(ax, bx):
                        if y2 < ay:
                            candidate = (ay - y2, (x1 - spacing, y2, x2 + spacing, ay))
                        elif ay < y1:
                            candidate = (y1 - ay, (x1 - spacing, ay, x2 + spacing, y1))
                        else:
                            candidate = (0, None)
                    else:
                        continue
                    if nearest is None or candidate[0] < nearest[0]:
                        nearest = candidate
                if nearest and 0 < nearest[0] <= reach:
                    corridors.setdefault(layer, []).append(nearest[1])
    return corridors


def subtract(rect, hole):
    x1, y1, x2, y2 = rect
    h1, v1, h2, v2 = hole
    if h1 >= x2 or h2 <= x1 or v1 >= y2 or v2 <= y1:
        return [rect]
    pieces = []
    if v1 > y1:
        pieces.append((x1, y1, x2, v1))
    if v2 < y2:
        pieces.append((x1, v2, x2, y2))
    low, high = max(y1, v1), min(y2, v2)
    if h1 > x1:
        pieces.append((x1, low, h1, high))
    if h2 < x2:
        pieces.append((h2, low, x2, high))
    return pieces


# OBSTRUCTIONS
def clip_obstruction(body, bands, units, indent, corridors):
    """Rewrites one OBS block, keeping its LAYER and WIDTH statements as written."""
    layers = []
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "LAYER":
            layers.append({"statement": " ".join(words), "rects": [], "extra": []})
        elif not layers:
            raise OutlineError(f"OBS statement before any LAYER: {' '.join(words)}")
        elif keyword == "RECT":
            mask = words[1:3] if words[1:2] == ["MASK"] else []
            corners = words[1 + len(mask):]
            if len(corners) != 4:
                raise OutlineError(f"cannot clip OBS statement {' '.join(words)}")
            x1, y1, x2, y2 = (to_units(corner, units) for corner in corners)
            x1, x2 = sorted((x1, x2))
            y1, y2 = sorted((y1, y2))
            for left, bottom, right, top in bands:
                clipped = (max(x1, left), max(y1, bottom), min(x2, right), min(y2, top))
                if clipped[0] < clipped[2] and clipped[1] < clipped[3]:
                    pieces = [clipped]
                    for hole in corridors.get(layers[-1]["statement"].split()[1], []):
                        pieces = [piece for rect in pieces for piece in subtract(rect, hole)]
                    layers[-1]["rects"] += [(mask, piece) for piece in pieces]
        elif keyword in ("WIDTH", "DESIGNRULEWIDTH"):
            layers[-1]["extra"].append(" ".join(words))
        else:
            raise OutlineError(f"cannot clip OBS statement {' '.join(words)}")

    lines = [f"{indent}OBS"]
    kept = 0
    for layer in layers:
        if not layer["rects"]:
            continue
        kept += 1
        lines.append(f"{indent}  {layer['statement']} ;")
        lines += [f"{indent}   {extra} ;" for extra in layer["extra"]]
        for mask, rect in layer["rects"]:
            numbers = " ".join(to_microns(value, units) for value in rect)
            lines.append(f"{indent}   RECT  {' '.join(mask + [numbers])} ;")
    lines.append(f"{indent}END")
    return "\n".join(lines), kept, sum(len(layer["rects"]) for layer in layers)


def main():
    args = parse_args()
    try:
        points, units = read_die(args.def_file)
        origin_x = min(x for x, _ in points)
        origin_y = min(y for _, y in points)
        outline = [(x - origin_x, y - origin_y) for x, y in points]
        bands = die_bands(outline)

        with open(args.lef) as handle:
            text = handle.read()
        blocks = list(re.finditer(r"^([ \t]*)OBS[ \t]*\n(.*?)^[ \t]*END[ \t]*$", text, re.S | re.M))
        if not blocks:
            raise OutlineError(f"{args.lef}: no OBS")

        corridors = access_corridors(text, outline, units)
        pieces = []
        layers = rects = 0
        start = 0
        for block in blocks:
            clipped, block_layers, block_rects = clip_obstruction(block.group(2), bands, units, block.group(1), corridors)
            pieces += [text[start:block.start()], clipped]
            layers += block_layers
            rects += block_rects
            start = block.end()
        pieces.append(text[start:])
        if rects == 0:
            raise OutlineError(f"{args.lef}: no OBS rect lies inside the die")
    except (OutlineError, OSError) as error:
        print(f"abstract outline: FAIL, {error}")
        return 1

    # Drop the line of an earlier run, so the script can be run on its own output.
    body = "".join(pieces).split("\n")
    body = [line for line in body if not line.startswith("# Written by scripts/abstract_outline.py")]
    with open(args.out, "w") as handle:
        handle.write("\n".join([HEADER] + body))
    outline = " ".join(f"({to_microns(x, units)} {to_microns(y, units)})" for x, y in points)
    opened = sum(len(holes) for holes in corridors.values())
    print(f"abstract outline: wrote {args.out}, {rects} OBS rects on {layers} layers inside {outline},"
          f" opened for {opened} pins near an edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
