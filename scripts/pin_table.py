"""Writes the port order of each die edge, read from a placed or routed DEF,
into the generated part of a reStructuredText document, and holds the block's
abstract LEF to the same DEF."""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

BEGIN = ".. begin generated pin order"
END = ".. end generated pin order"


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--doc", required=True)
    parser.add_argument("--write", action="store_true", help="rewrite the document, else compare")
    parser.add_argument("--lef", help="abstract to hold to the DEF: outline, obstructions, pins and supplies")
    parser.add_argument("--part", help="name of the generated part, for a document that holds several")
    return parser.parse_args()


def notch_corner(text, units):
    """The die's one vertex that lies inside its bounding box."""
    area = re.search(r"DIEAREA((?: \( -?\d+ -?\d+ \))+) ;", text)
    if area is None:
        raise ValueError("no DIEAREA")
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", area.group(1))]
    xs = [x for x, y in points]
    ys = [y for x, y in points]
    inner = [(x, y) for x, y in points if min(xs) < x < max(xs) and min(ys) < y < max(ys)]
    if len(inner) != 1:
        raise ValueError("the die is not an L with one notch")
    return inner[0]


def read_pins(path, text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if section is None:
        raise ValueError(f"{path}: no PINS section")
    pins = []
    for entry in section.group(1).split(";")[:-1]:
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"LAYER (\S+)", entry)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if name is None or re.search(r"USE (POWER|GROUND)", entry):
            continue
        if layer is None or place is None:
            raise ValueError(f"{path}: pin {name.group(1)} has no layer or place")
        pins.append((name.group(1).replace("\\", ""), layer.group(1),
                     int(place.group(1)) / units, int(place.group(2)) / units))
    return pins, notch_corner(text, units)


def edge_of(x, y, notch_x, notch_y):
    if x < 1.0:
        return "west", y
    if y < 1.0:
        return "south", x
    if abs(x - notch_x) < 1.0 and y >= notch_y - 1.0:
        return "notch west", y
    if abs(y - notch_y) < 1.0 and x >= notch_x - 1.0:
        return "notch south", x
    raise ValueError(f"a pin at ({x}, {y}) lies on no edge of the L")


def groups(pins):
    """Runs of consecutive bits of one bus become one row."""
    rows = []
    for name, layer, along in pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        last = rows[-1] if rows else None
        if (last and bit is not None and last["base"] == base and last["layer"] == layer
                and last["last_bit"] is not None and abs(bit - last["last_bit"]) == 1
                and (last["step"] is None or bit - last["last_bit"] == last["step"])):
            last["step"] = bit - last["last_bit"]
            last["last_bit"] = bit
            last["end"] = along
            continue
        rows.append({"base": base, "first_bit": bit, "last_bit": bit, "step": None,
                     "layer": layer, "start": along, "end": along})
    return rows


def table(edge, rows):
    lines = [f"{edge.capitalize()} edge", "~" * (len(edge) + 5), "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Ports", "     - Layer", "     - From (um)", "     - To (um)"]
    for row in rows:
        if row["first_bit"] is None:
            ports = f"``{row['base']}``"
        elif row["first_bit"] == row["last_bit"]:
            ports = f"``{row['base']}[{row['first_bit']}]``"
        else:
            ports = f"``{row['base']}[{row['first_bit']}]`` to ``[{row['last_bit']}]``"
        lines += [f"   * - {ports}", f"     - {row['layer']}",
                  f"     - {row['start']:.3f}", f"     - {row['end']:.3f}"]
    return lines + [""]


# ABSTRACT
# Every coordinate below is an integer in DEF units, so that rectangles
# compare exactly. The abstract's origin is the lower left corner of the die.
ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"

# A signal pin that stops this close to an edge must be reachable from it on
# its own layer, through a strip one minimum spacing wider than the pin.
ACCESS_REACH = 0.5
ACCESS_SPACING = 0.024

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def microns(value, units):
    return format((Decimal(value) / units).normalize(), "f")


def to_units(token, units, path):
    try:
        value = Decimal(token) * units
    except InvalidOperation:
        raise ValueError(f"{path}: {token} is not a number")
    if value != value.to_integral_value():
        raise ValueError(f"{path}: {token} um is off the grid of the DEF ({units} per um)")
    return int(value)


def shift(rect, x, y):
    return (rect[0] - x, rect[1] - y, rect[2] - x, rect[3] - y)


# DIE
def die_outline(text):
    area = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    if area is None:
        raise ValueError("no DIEAREA that this check can read")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    if len(points) < 4 or any(x1 != x2 and y1 != y2 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1])):
        raise ValueError("DIEAREA is not a rectilinear polygon")
    return points


def die_slabs(points):
    """The die as vertical slabs, each one rectangle."""
    edges = list(zip(points, points[1:] + points[:1]))
    columns = sorted({x for x, _ in points})
    slabs = []
    for left, right in zip(columns, columns[1:]):
        middle = (left + right) / 2
        crossings = sorted(y1 for (x1, y1), (x2, y2) in edges if y1 == y2 and min(x1, x2) < middle < max(x1, x2))
        slabs += [(left, bottom, right, top) for bottom, top in zip(crossings[::2], crossings[1::2])]
    return slabs


def area_outside(first, second):
    """Area of the union of the first rectangles that the second ones leave uncovered."""
    columns = sorted({rect[0] for rect in first + second} | {rect[2] for rect in first + second})
    rows = sorted({rect[1] for rect in first + second} | {rect[3] for rect in first + second})
    area = 0
    for left, right in zip(columns, columns[1:]):
        for bottom, top in zip(rows, rows[1:]):
            def holds(rect):
                return rect[0] <= left and right <= rect[2] and rect[1] <= bottom and top <= rect[3]
            if any(holds(rect) for rect in first) and not any(holds(rect) for rect in second):
                area += (right - left) * (top - bottom)
    return area


def side_of(rect, points, slabs, units):
    """The die edge nearest to a pin, if it lies within 1 um of one."""
    xs = [x for x, _ in points]
    ys = [y for _, y in points]

    def inside(x, y):
        return any(slab[0] < x < slab[2] and slab[1] < y < slab[3] for slab in slabs)

    def gap(low, high, value):
        return 0 if low <= value <= high else min(abs(low - value), abs(high - value))

    nearest = None
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 == x2 and max(min(y1, y2), rect[1]) < min(max(y1, y2), rect[3]):
            distance = gap(rect[0], rect[2], x1)
            if x1 in (min(xs), max(xs)):
                name = "west edge" if x1 == min(xs) else "east edge"
            else:
                middle = (max(min(y1, y2), rect[1]) + min(max(y1, y2), rect[3])) / 2
                name = "notch west edge" if inside(x1 - 0.5, middle) else "notch east edge"
        elif y1 == y2 and max(min(x1, x2), rect[0]) < min(max(x1, x2), rect[2]):
            distance = gap(rect[1], rect[3], y1)
            if y1 in (min(ys), max(ys)):
                name = "south edge" if y1 == min(ys) else "north edge"
            else:
                middle = (max(min(x1, x2), rect[0]) + min(max(x1, x2), rect[2])) / 2
                name = "notch south edge" if inside(middle, y1 - 0.5) else "notch north edge"
        else:
            continue
        if distance <= units and (nearest is None or distance < nearest[0]):
            nearest = (distance, name)
    if nearest:
        return nearest[1]
    return "inside the die" if area_outside([rect], slabs) == 0 else "outside the die"


def access_corridor(rect, points, units):
    """The strip from a signal pin that stops short of a die edge out to that
    edge, widened by the access spacing on both sides, or None."""
    spacing = round(ACCESS_SPACING * units)
    best = None
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 == x2 and min(y1, y2) <= rect[1] and rect[3] <= max(y1, y2):
            if rect[2] <= x1:
                strip = (x1 - rect[2], (rect[2], rect[1] - spacing, x1, rect[3] + spacing))
            elif x1 <= rect[0]:
                strip = (rect[0] - x1, (x1, rect[1] - spacing, rect[0], rect[3] + spacing))
            else:
                continue
        elif y1 == y2 and min(x1, x2) <= rect[0] and rect[2] <= max(x1, x2):
            if rect[3] <= y1:
                strip = (y1 - rect[3], (rect[0] - spacing, rect[3], rect[2] + spacing, y1))
            elif y1 <= rect[1]:
                strip = (rect[1] - y1, (rect[0] - spacing, y1, rect[2] + spacing, rect[1]))
            else:
                continue
        else:
            continue
        if best is None or strip[0] < best[0]:
            best = strip
    if best is None or best[0] == 0 or best[0] > ACCESS_REACH * units:
        return None
    return best[1]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# DEF PINS AND STRIPES
def def_pins(text):
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if section is None:
        raise ValueError("no PINS section")
    pins = {}
    for entry in section.group(1).split(";")[:-1]:
        name = re.search(r"-\s+(\S+)", entry)
        if name is None:
            raise ValueError(f"cannot read the pin entry {entry.strip()[:60]}")
        name = name.group(1).replace("\\", "")
        if re.search(r"\+\s*(?:POLYGON|VIA)\b", entry):
            raise ValueError(f"pin {name} has a polygon or via port, which this check cannot read")
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", entry)
        use = re.search(r"\+\s*USE\s+(\S+)", entry)
        shapes = []
        for port in re.split(r"\+\s*PORT\b", entry)[1:] or [entry]:
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
            layers = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+(?:SPACING|DESIGNRULEWIDTH)\s+\d+)?"
                                r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if place is None or not layers or place.group(3) not in ORIENTATIONS:
                raise ValueError(f"pin {name} has a port without a layer or a place")
            turn = ORIENTATIONS[place.group(3)]
            for layer, *corners in layers:
                (x1, y1), (x2, y2) = turn(int(corners[0]), int(corners[1])), turn(int(corners[2]), int(corners[3]))
                x, y = int(place.group(1)), int(place.group(2))
                shapes.append((layer, (min(x1, x2) + x, min(y1, y2) + y, max(x1, x2) + x, max(y1, y2) + y)))
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": sorted(shapes)}
    return pins


def supply_stripes(text, net):
    """The net's wires on the supply layer in SPECIALNETS, or None without any."""
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    entry = section and re.search(rf"^\s*-\s+{re.escape(net)}\s(.*?);", section.group(1), re.S | re.M)
    if not entry:
        return None
    stripes = []
    for wire in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s|\bNEW\s", entry.group(1))[1:]:
        words = wire.split()
        if words[0] != SUPPLY_LAYER:
            continue
        if re.search(r"\b(?:RECT|POLYGON)\b", wire) or int(words[1]) % 2:
            raise ValueError(f"cannot read the {SUPPLY_LAYER} wiring of {net}: {' '.join(words[:8])}")
        half = int(words[1]) // 2
        previous = None
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", wire):
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous and previous[1] == y:
                stripes.append((SUPPLY_LAYER, (min(x, previous[0]), y - half, max(x, previous[0]), y + half)))
            elif previous:
                stripes.append((SUPPLY_LAYER, (x - half, min(y, previous[1]), x + half, max(y, previous[1]))))
            previous = (x, y)
    return sorted(stripes)


# LEF
def read_lef(path, units):
    try:
        source = open(path).read()
    except OSError as error:
        raise ValueError(f"{path}: {error.strerror}")
    tokens = re.findall(r"[^\s;]+|;", re.sub(r"#[^\n]*", "", source))
    abstract = {"macros": [], "size": None, "pins": {}, "obs": None}
    blocks = []
    pin = None
    layer = None
    position = 0
    while position < len(tokens):
        word = tokens[position]
        context = blocks[-1][0] if blocks else "LIBRARY"

        # blocks
        if word == "END":
            if not blocks:
                if tokens[position + 1:position + 2] != ["LIBRARY"]:
                    raise ValueError(f"{path}: END {' '.join(tokens[position + 1:position + 2])} closes no block")
                break
            kind, name = blocks.pop()
            position += 1
            if name is not None:
                if tokens[position:position + 1] != [name]:
                    raise ValueError(f"{path}: {kind} {name} has no END {name}")
                position += 1
            continue
        if context == "LIBRARY" and word in ("UNITS", "PROPERTYDEFINITIONS"):
            blocks.append((word, word))
            position += 1
            continue
        if (context == "LIBRARY" and word in ("MACRO", "SITE")) or (context == "MACRO" and word == "PIN"):
            if position + 1 == len(tokens):
                raise ValueError(f"{path}: {word} without a name")
            name = tokens[position + 1].replace("\\", "")
            if word == "MACRO":
                abstract["macros"].append(name)
            if word == "PIN":
                if name in abstract["pins"]:
                    raise ValueError(f"{path}: pin {name} is written twice")
                pin = abstract["pins"][name] = {"direction": None, "use": "SIGNAL", "shapes": []}
            blocks.append((word, tokens[position + 1]))
            position += 2
            continue
        if (context == "MACRO" and word == "OBS") or (context == "PIN" and word == "PORT"):
            if word == "OBS":
                abstract["obs"] = abstract["obs"] or {}
            blocks.append((word, None))
            layer = None
            position += 1
            continue

        # statements
        if ";" not in tokens[position:]:
            raise ValueError(f"{path}: no ; after {' '.join(tokens[position:position + 4])}")
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        if not words:
            continue
        if context == "MACRO" and words[0] == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise ValueError(f"{path}: cannot read {' '.join(words)}")
            abstract["size"] = (to_units(words[1], units, path), to_units(words[3], units, path))
        elif context == "PIN" and words[0] in ("DIRECTION", "USE") and len(words) > 1:
            pin[words[0].lower()] = words[1]
        elif context in ("PORT", "OBS") and words[0] == "LAYER":
            layer = words[1]
        elif context in ("PORT", "OBS") and words[0] == "RECT":
            corners = words[3:] if words[1:2] == ["MASK"] else words[1:]
            if len(corners) != 4 or layer is None:
                raise ValueError(f"{path}: cannot read {' '.join(words)}")
            x1, y1, x2, y2 = (to_units(corner, units, path) for corner in corners)
            rect = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            if context == "PORT":
                pin["shapes"].append((layer, rect))
            else:
                abstract["obs"].setdefault(layer, []).append(rect)
        elif context in ("PORT", "OBS") and words[0] in ("POLYGON", "VIA"):
            raise ValueError(f"{path}: {words[0]} in {context}, which this check cannot read")
    if blocks:
        raise ValueError(f"{path}: {blocks[-1][0]} {blocks[-1][1] or ''} has no END")
    for pin in abstract["pins"].values():
        pin["shapes"].sort()
    return abstract


# CHECK
def describe(shapes, units, points, slabs, limit=2):
    if not shapes:
        return "nothing"
    words = [f"{layer} {' '.join(microns(value, units) for value in rect)} ({side_of(rect, points, slabs, units)})"
             for layer, rect in shapes[:limit]]
    if len(shapes) > limit:
        words.append(f"{len(shapes) - limit} more")
    return ", ".join(words)


def compare_shapes(name, place, lef_shapes, def_shapes, units, points, slabs):
    lef_only = [shape for shape in lef_shapes if shape not in def_shapes]
    def_only = [shape for shape in def_shapes if shape not in lef_shapes]
    if not lef_only and not def_only and len(lef_shapes) == len(def_shapes):
        return []
    return [f"{name} ({place}): LEF has {describe(lef_only, units, points, slabs)},"
            f" DEF has {describe(def_only, units, points, slabs)}"]


def check_abstract(lef_path, def_path, text):
    failures = []
    try:
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if units is None:
            raise ValueError("no UNITS DISTANCE MICRONS")
        units = int(units.group(1))
        points = die_outline(text)
        origin_x, origin_y = min(x for x, _ in points), min(y for _, y in points)
        points = [(x - origin_x, y - origin_y) for x, y in points]
        slabs = die_slabs(points)
        pins = def_pins(text)
        for pin in pins.values():
            pin["shapes"] = sorted((layer, shift(rect, origin_x, origin_y)) for layer, rect in pin["shapes"])
        stripes = {net: supply_stripes(text, net) for net in SUPPLIES}
        for net in SUPPLIES:
            if stripes[net] is not None:
                stripes[net] = sorted((layer, shift(rect, origin_x, origin_y)) for layer, rect in stripes[net])
    except ValueError as error:
        print(f"FAIL  {def_path}: {error}")
        print(f"abstract: FAIL, {def_path} could not be read")
        return 1
    try:
        abstract = read_lef(lef_path, units)
    except ValueError as error:
        print(f"FAIL  {error}")
        print(f"abstract: FAIL, {lef_path} could not be read")
        return 1

    def square_microns(area):
        return microns(area, units * units)

    # outline
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if len(abstract["macros"]) != 1:
        failures.append(f"the LEF holds {len(abstract['macros'])} macros, not one")
    elif design and abstract["macros"][0] != design.group(1):
        failures.append(f"MACRO {abstract['macros'][0]}, the DEF's design is {design.group(1)}")
    width = max(x for x, _ in points)
    height = max(y for _, y in points)
    if abstract["size"] is None:
        failures.append("no SIZE in the LEF")
    elif abstract["size"] != (width, height):
        failures.append(f"SIZE {microns(abstract['size'][0], units)} BY {microns(abstract['size'][1], units)},"
                        f" the bounding box of DIEAREA is {microns(width, units)} BY {microns(height, units)}")

    # obstructions
    obstructions = abstract["obs"]
    if obstructions is None:
        failures.append("no OBS section in the LEF")
        obstructions = {}
    for layer, rects in obstructions.items():
        for rect in rects:
            outside = area_outside([rect], slabs)
            if outside:
                within_box = rect[0] >= 0 and rect[1] >= 0 and rect[2] <= width and rect[3] <= height
                failures.append(f"OBS on {layer}: {' '.join(microns(value, units) for value in rect)} reaches"
                                f" {square_microns(outside)} um2 {'into the notch' if within_box else 'outside the die'}")
    corridors = {}
    for name, pin in sorted(abstract["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, rect in pin["shapes"]:
            corridor = access_corridor(rect, points, units)
            if corridor is None:
                continue
            corridors.setdefault(layer, []).append(corridor)
            blocking = [block for block in obstructions.get(layer, []) if overlaps(block, corridor)]
            if blocking:
                failures.append(f"{name} ({side_of(rect, points, slabs, units)}): OBS on {layer} "
                                f"{' '.join(microns(value, units) for value in blocking[0])} blocks the access"
                                f" between the pin and the edge")
    for layer in ROUTING_LAYERS:
        if layer not in obstructions:
            failures.append(f"no OBS on {layer}")
            continue
        uncovered = area_outside(slabs, obstructions[layer] + corridors.get(layer, []))
        if uncovered:
            failures.append(f"OBS on {layer} leaves {square_microns(uncovered)} um2 of the die uncovered"
                            f" outside the pin access strips")

    # signal pins
    lef_pins = abstract["pins"]
    if not lef_pins:
        failures.append("no PIN in the LEF")
    signals = sorted((set(pins) | set(lef_pins)) - set(SUPPLIES))
    for name in signals:
        if name not in lef_pins:
            place = side_of(pins[name]["shapes"][0][1], points, slabs, units)
            failures.append(f"{name} ({place}): in the DEF, not in the LEF")
            continue
        if name not in pins:
            shapes = lef_pins[name]["shapes"]
            place = side_of(shapes[0][1], points, slabs, units) if shapes else "no port"
            failures.append(f"{name}: in the LEF ({place}), not in the DEF")
            continue
        ours, theirs = lef_pins[name], pins[name]
        place = side_of(theirs["shapes"][0][1], points, slabs, units)
        for key in ("direction", "use"):
            if ours[key] != theirs[key]:
                failures.append(f"{name} ({place}): {key} {ours[key]} in the LEF, {theirs[key]} in the DEF")
        failures += compare_shapes(name, place, ours["shapes"], theirs["shapes"], units, points, slabs)

    # supplies
    for net, use in SUPPLIES.items():
        reference = pins[net]["shapes"] if net in pins else stripes[net]
        if reference is None:
            failures.append(f"{net}: neither a pin nor a special net in the DEF")
        elif net in pins and stripes[net] is not None and stripes[net] != reference:
            failures.append(f"{net}: the DEF's pin shapes differ from its {SUPPLY_LAYER} stripes"
                            f" ({len(reference)} shapes, {len(stripes[net])} stripes)")
        if net in pins and pins[net]["use"] != use:
            failures.append(f"{net}: USE {pins[net]['use']} in the DEF, must be {use}")
        if reference and {layer for layer, _ in reference} != {SUPPLY_LAYER}:
            failures.append(f"{net}: on {' '.join(sorted({layer for layer, _ in reference}))} in the DEF,"
                            f" must be {SUPPLY_LAYER}")
        if net not in lef_pins:
            failures.append(f"{net}: not in the LEF")
            continue
        ours = lef_pins[net]
        if ours["use"] != use:
            failures.append(f"{net}: USE {ours['use']} in the LEF, must be {use}")
        if net in pins and ours["direction"] != pins[net]["direction"]:
            failures.append(f"{net}: direction {ours['direction']} in the LEF, {pins[net]['direction']} in the DEF")
        layers = {layer for layer, _ in ours["shapes"]}
        if layers != {SUPPLY_LAYER}:
            failures.append(f"{net}: on {' '.join(sorted(layers)) or 'no layer'} in the LEF, must be {SUPPLY_LAYER}")
        if reference is not None:
            failures += compare_shapes(net, f"{len(ours['shapes'])} rects in the LEF, {len(reference)} in the DEF",
                                       ours["shapes"], reference, units, points, slabs)

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        count = f"{len(failures)} failure" + ("s" if len(failures) > 1 else "")
        print(f"abstract: FAIL, {count} in {lef_path} against {def_path}")
        return 1
    print(f"abstract: PASS, {lef_path} matches {def_path} in outline, obstructions,"
          f" {len(signals)} signal pins, VDD and VSS")
    return 0


def compare_doc(args, text):
    edges = {}
    pins, (notch_x, notch_y) = read_pins(args.def_file, text)
    for name, layer, x, y in pins:
        edge, along = edge_of(x, y, notch_x, notch_y)
        edges.setdefault(edge, []).append((name, layer, along))
    suffix = f" ({args.part})" if args.part else ""
    begin, end = BEGIN + suffix, END + suffix
    lines = [begin, ""]
    for edge in ("notch west", "notch south", "west", "south"):
        ordered = sorted(edges.get(edge, []), key=lambda pin: pin[2])
        lines += table(edge, groups(ordered))
    lines.append(end)
    generated = "\n".join(lines)

    # Each marker is a whole line, so that one part's name never matches another's.
    document = open(args.doc).read()
    part = re.search(rf"^{re.escape(begin)}$.*?^{re.escape(end)}$", document, re.MULTILINE | re.DOTALL)
    if part is None:
        print(f"pin order: FAIL, {args.doc} has no generated part{suffix}")
        return 1
    head, tail = document[:part.start()], document[part.end():]
    if args.write:
        open(args.doc, "w").write(head + generated + tail)
        print(f"pin order: wrote {sum(len(pins) for pins in edges.values())} ports into {args.doc}")
        return 0
    if head + generated + tail != document:
        print(f"pin order: FAIL, {args.doc} differs from {args.def_file}")
        return 1
    print(f"pin order: PASS, {args.doc} matches {args.def_file}")
    return 0


def main():
    args = parse_args()
    text = open(args.def_file).read()
    try:
        status = compare_doc(args, text)
    except ValueError as error:
        print(f"pin order: FAIL, {error}")
        status = 1
    if args.lef:
        status |= check_abstract(args.lef, args.def_file, text)
    return status


if __name__ == "__main__":
    sys.exit(main())
