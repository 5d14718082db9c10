import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# COLOUR GROUPS
# The ECO's cells are all named, so their colour is not passed on.
NAMED_ONLY = {"ECO 1 cells"}
GROUPS = [
    ("ECO 1 cells", re.compile(r"^(eco1_|u_csr\.idle_fill|u_grant_buf\.idle_fill)"), "#ffffff"),
    ("banks 0-3", re.compile(r"^u_bank_(0|1|2|3)\."), "#3cd23c"),
    ("banks 4-7", re.compile(r"^u_bank_(4|5|6|7)\."), "#e6dc1e"),
    ("banks 8-11", re.compile(r"^u_bank_(8|9|10|11)\."), "#1ed2e6"),
    ("banks 12-15", re.compile(r"^gen_bank_(12|13|14|15)\.u_bank_"), "#f08c28"),
    ("stations", re.compile(r"^(gen_bank_\d+\.)?u_(cand|verdict)_station_"), "#e628e6"),
    ("notch corner", re.compile(r"^u_(tournament|front|grant_buf|calendar|group_state)\."), "#f03228"),
    ("control", re.compile(r"^u_(csr|apb_bridge|enq|reset_sync)"), "#1fa04c"),
]
UNASSIGNED = ("unassigned", "#b4b4b4")
FILL = ("taps and fillers", "#333333")
MACRO = ("macros", "#2846c8", "#7890ff")
OUTLINE = "#ffffff"

PLACED = re.compile(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
PIN = re.compile(r"\( (\S+) (\S+) \)")


def parse_args():
    parser = argparse.ArgumentParser(description="Placement picture of a routed DEF, coloured by group.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixels", type=int, default=480, help="image width")
    parser.add_argument("--fanout", type=int, default=16, help="largest net, in cell pins, that passes a colour on")
    return parser.parse_args()


def read_lefs(paths):
    sizes = {}
    kinds = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    kinds[name] = "logic"
                elif name and words[:1] == ["CLASS"]:
                    if words[1] == "BLOCK":
                        kinds[name] = "macro"
                    elif words[1] == "CORE" and len(words) > 2 and words[2] in ("WELLTAP", "SPACER"):
                        kinds[name] = "fill"
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes, kinds


def component_lines(handle):
    statement = []
    for line in handle:
        text = line.strip()
        if text.startswith("END COMPONENTS"):
            break
        statement.append(text)
        if text.endswith(";"):
            yield " ".join(statement)
            statement = []


def read_def(path):
    units = 1000
    die = []
    components = []
    nets = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", line)]
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
                die = points
            elif line.startswith("COMPONENTS "):
                break

        for statement in component_lines(handle):
            match = PLACED.match(statement)
            if match:
                name, master, x, y, orient = match.groups()
                components.append((name, master, int(x), int(y), orient))

        # Only the pin list ahead of the first "+" is kept, the wiring is skipped.
        for line in handle:
            if line.startswith("NETS "):
                break
        net = None
        in_pins = False
        for line in handle:
            text = line.strip()
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                net = {"pins": [], "use": "SIGNAL"}
                nets.append(net)
                in_pins = True
                words = text.split(None, 2)
                text = words[2] if len(words) > 2 else ""
            if net is None:
                continue
            if in_pins:
                head, plus, tail = text.partition("+")
                net["pins"].extend(instance for instance, pin in PIN.findall(head) if instance != "PIN")
                if plus or head.endswith(";"):
                    in_pins = False
                    text = plus + tail
            if "+ USE " in text:
                net["use"] = text.split("+ USE ", 1)[1].split()[0]
    return units, die, components, nets


def group_of(name):
    for index, (label, pattern, colour) in enumerate(GROUPS):
        if pattern.search(name):
            return index
    return None


def spread_groups(group, nets, fanout):
    # An uncoloured cell takes the group held by most of its coloured
    # neighbours on signal nets of at most `fanout` cell pins, the earlier
    # group in GROUPS on a tie. Each round votes on the colours of the round
    # before and keeps every colour given, and rounds repeat until none is
    # added. Clock nets and larger nets (resets, scan enable, selects) are left
    # out because they join unrelated logic.
    links = []
    for net in nets:
        members = list(dict.fromkeys(name for name in net["pins"] if name in group))
        if net["use"] == "SIGNAL" and 1 < len(members) <= fanout:
            links.append(members)
    rounds = 0
    while True:
        votes = defaultdict(Counter)
        for members in links:
            coloured = [group[name] for name in members
                        if group[name] is not None and GROUPS[group[name]][0] not in NAMED_ONLY]
            if not coloured or all(group[name] is not None for name in members):
                continue
            for name in members:
                if group[name] is None:
                    votes[name].update(coloured)
        if not votes:
            return rounds
        for name, count in votes.items():
            group[name] = min(count, key=lambda index: (-count[index], index))
        rounds += 1


def clock_only(nets, names):
    clock = Counter()
    other = set()
    for net in nets:
        for name in net["pins"]:
            if net["use"] == "CLOCK":
                clock[name] += 1
            else:
                other.add(name)
    return [name for name in names if clock[name] and name not in other]


def main():
    args = parse_args()
    sizes, kinds = read_lefs(args.lef)
    units, die, components, nets = read_def(args.def_file)

    # CLASSES
    # Macros carry their bank's name and so seed the spreading too.
    group = {}
    named = set()
    macros = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit("no LEF size for %s (%s)" % (master, name))
        if kinds[master] == "fill":
            continue
        group[name] = group_of(name)
        if group[name] is not None:
            named.add(name)
        if kinds[master] == "macro":
            macros.add(name)
    rounds = spread_groups(group, nets, args.fanout)

    # LAYOUT
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("placement")
    labels = [FILL[0]] + [label for label, pattern, colour in GROUPS] + [UNASSIGNED[0], MACRO[0], "outline"]
    layers = {label: layout.layer(index + 1, 0) for index, label in enumerate(labels)}

    cells = Counter()
    area = Counter()
    by_nets = Counter()
    area_of = {}
    for name, master, x, y, orient in components:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        if name in macros:
            label = MACRO[0]
        elif name in group:
            label = UNASSIGNED[0] if group[name] is None else GROUPS[group[name]][0]
            if group[name] is not None and name not in named:
                by_nets[label] += 1
        else:
            label = FILL[0]
        top.shapes(layers[label]).insert(box)
        cells[label] += 1
        area[label] += width * height
        area_of[name] = width * height
    top.shapes(layers["outline"]).insert(db.Polygon([db.Point(x, y) for x, y in die]))

    # TABLE
    logic_labels = [label for label, pattern, colour in GROUPS] + [UNASSIGNED[0]]
    logic_cells = sum(cells[label] for label in logic_labels)
    logic_area = sum(area[label] for label in logic_labels)
    print("%-18s %8s %7s %8s %11s %7s" % ("class", "cells", "share", "by nets", "area um2", "share"))
    for label in logic_labels:
        print("%-18s %8d %6.1f%% %8d %11.1f %6.1f%%" % (
            label, cells[label], 100.0 * cells[label] / logic_cells, by_nets[label],
            area[label], 100.0 * area[label] / logic_area))
    clock_tree = clock_only(nets, [name for name in group if group[name] is None])
    clock_area = sum(area_of[name] for name in clock_tree)
    print("%-18s %8d %6.1f%% %8s %11.1f %6.1f%%" % (
        "  on clock nets", len(clock_tree), 100.0 * len(clock_tree) / logic_cells, "",
        clock_area, 100.0 * clock_area / logic_area))
    print("%-18s %8d %7s %8d %11.1f" % ("logic", logic_cells, "", sum(by_nets.values()), logic_area))
    for label in (MACRO[0], FILL[0]):
        print("%-18s %8d %7s %8s %11.1f" % (label, cells[label], "", "", area[label]))
    print("spread in %d rounds over nets of at most %d cell pins" % (rounds, args.fanout))

    # PICTURE
    # A pixel holds several cells at this scale and shows the one whose layer
    # comes last in the list. The fillers come first, so that a pixel with any
    # logic in it is coloured, and the grey cells follow the groups, so that the
    # clock tree spread through the banks stays visible.
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = [(FILL[0], FILL[1], FILL[1], True)]
    styles += [(label, colour, colour, True) for label, pattern, colour in GROUPS]
    styles += [(UNASSIGNED[0], UNASSIGNED[1], UNASSIGNED[1], True)]
    styles += [(MACRO[0], MACRO[1], MACRO[2], True), ("outline", OUTLINE, OUTLINE, False)]
    for label, fill_colour, frame_colour, solid in styles:
        node = lay.LayerPropertiesNode()
        node.source_layer_index = layers[label]
        node.source_cellview = 0
        node.name = label
        node.fill_color = int(fill_colour[1:], 16)
        node.frame_color = int(frame_colour[1:], 16)
        node.dither_pattern = 0 if solid else 1
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    bounds = layout.top_cell().bbox()
    margin = bounds.width() // 50
    bounds = bounds.enlarged(margin, margin)
    height = round(args.pixels * bounds.height() / bounds.width())
    view.save_image_with_options(args.out, args.pixels, height, 0, 1, 0, bounds.to_dtype(layout.dbu), False)
    print("image: %s (%d x %d)" % (args.out, args.pixels, height))


main()
