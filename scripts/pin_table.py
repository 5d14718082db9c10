"""Writes the port order of each die edge, read from a placed or routed DEF,
into the generated part of a reStructuredText document."""

import argparse
import re
import sys

BEGIN = ".. begin generated pin order"
END = ".. end generated pin order"


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--doc", required=True)
    parser.add_argument("--write", action="store_true", help="rewrite the document, else compare")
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


def read_pins(path):
    text = open(path).read()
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


def main():
    args = parse_args()
    edges = {}
    pins, (notch_x, notch_y) = read_pins(args.def_file)
    for name, layer, x, y in pins:
        edge, along = edge_of(x, y, notch_x, notch_y)
        edges.setdefault(edge, []).append((name, layer, along))
    lines = [BEGIN, ""]
    for edge in ("notch west", "notch south", "west", "south"):
        ordered = sorted(edges.get(edge, []), key=lambda pin: pin[2])
        lines += table(edge, groups(ordered))
    lines.append(END)
    generated = "\n".join(lines)

    document = open(args.doc).read()
    if BEGIN not in document or END not in document:
        print(f"pin order: FAIL, {args.doc} has no generated part")
        return 1
    head, rest = document.split(BEGIN, 1)
    tail = rest.split(END, 1)[1]
    if args.write:
        open(args.doc, "w").write(head + generated + tail)
        print(f"pin order: wrote {sum(len(pins) for pins in edges.values())} ports into {args.doc}")
        return 0
    if head + generated + tail != document:
        print(f"pin order: FAIL, {args.doc} differs from {args.def_file}")
        return 1
    print(f"pin order: PASS, {args.doc} matches {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
