#!/usr/bin/env python3
import argparse
import csv
import re
import subprocess
import sys

# TOLERANCES
SLACK_PS = 5.0
LENGTH_SHARE = 0.05
LENGTH_FLOOR_UM = 0.05      # half the printed resolution
PLACE_UM = 1.0
SHARE_POINTS = 1.0          # percentage points, for a share in the document
REGION_UM = 0.001

# Least share of a bus's long runs on the planned layers. It leaves room for
# short detours where the planned layers are congested. Without the layer rule
# the 16-bank layout ran 28% of its long runs below M5, and one of its buses
# still reached 91.9%, so 90% would not tell that routing from a planned one.
PLANNED_SHARE = 0.95

COLUMNS = ["bank", "bus", "station", "x_um", "y_um", "layers", "in_um", "out_um", "in_slack_ps", "out_slack_ps",
           "group", "region", "registers", "outside", "long_um"]
BUSES = ("candidate", "verdict", "window")
STATION_BUSES = ("candidate", "verdict")
BLOCKS = {
    "groups": (".. begin generated bus groups", ".. end generated bus groups"),
    "buses": (".. begin generated bus plan", ".. end generated bus plan"),
}

TITLES = {
    "groups": "Bus groups",
    "candidate": "Candidate buses",
    "verdict": "Verdict buses",
    "window": "Window broadcast",
}
PLAN_HEADERS = ["Bank", "Station", "x (um)", "y (um)", "Group", "Inside", "Planned", "Long runs (um)",
                "Long-run layers (%)", "On plan (%)"]
HEADERS = {
    "groups": ["Group", "Banks", "West (um)", "South (um)", "East (um)", "North (um)", "Layers"],
    "candidate": PLAN_HEADERS + ["Bank to station (um)", "Station to tournament (um)",
                                 "Slack in (ps)", "Slack out (ps)"],
    "verdict": PLAN_HEADERS + ["Tournament to station (um)", "Station to bank (um)",
                               "Slack in (ps)", "Slack out (ps)"],
    "window": ["Longest run (um)", "Bank", "Worst slack (ps)", "Bank", "Layers"],
}


# LAYERS

def layer_set(text):
    levels = set()
    for part in re.split(r"[,\s]+", text.strip()):
        if not part:
            continue
        match = re.fullmatch(r"M(\d+)(?:-M(\d+))?", part)
        if not match:
            raise ValueError("layer list %r" % text)
        low = int(match.group(1))
        high = int(match.group(2) or low)
        levels.update(range(low, high + 1))
    return levels


def layer_text(levels):
    levels = sorted(levels)
    spans = []
    for level in levels:
        if spans and level == spans[-1][1] + 1:
            spans[-1][1] = level
        else:
            spans.append([level, level])
    return ", ".join("M%d" % low if low == high else "M%d-M%d" % (low, high) for low, high in spans)


def level_lengths(text):
    """{level: um} from the measurement's 'M5:12.3 M6:40.0'."""
    lengths = {}
    for part in text.split():
        match = re.fullmatch(r"M(\d+):(\d+(?:\.\d+)?)", part)
        if not match:
            raise ValueError("long-run lengths %r" % text)
        lengths[int(match.group(1))] = float(match.group(2))
    return lengths


def level_shares_text(shares):
    return ", ".join("M%d %.1f" % (level, 100 * share) for level, share in sorted(shares.items())
                     if share >= 0.0005)


def level_shares(text):
    """{level: share} from the document's 'M5 31.2, M6 40.3'."""
    shares = {}
    if text in ("", "none"):
        return shares
    for part in text.split(","):
        match = re.fullmatch(r"M(\d+) (\d+(?:\.\d+)?)", part.strip())
        if not match:
            raise ValueError("layer shares %r" % text)
        shares[int(match.group(1))] = float(match.group(2)) / 100
    return shares


# PLAN

def tcl_words(text, commands):
    """Words of Tcl source, as a list of commands, or of a Tcl list."""
    found = []
    words = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\" and text[index + 1:index + 2] == "\n":
            index += 2
        elif char in " \t\r" or (char in "\n;" and not commands):
            index += 1
        elif char in "\n;":
            if words:
                found.append(words)
                words = []
            index += 1
        elif char == "#" and commands and not words:
            end = text.find("\n", index)
            index = len(text) if end < 0 else end
        elif char == "{":
            depth = 1
            end = index + 1
            while end < len(text) and depth:
                if text[end] == "\\":
                    end += 1
                elif text[end] in "{}":
                    depth += 1 if text[end] == "{" else -1
                end += 1
            if depth:
                raise ValueError("unbalanced braces")
            words.append(text[index + 1:end - 1])
            index = end
        else:
            end = index
            while end < len(text) and text[end] not in " \t\r\n;":
                end += 1
            word = text[index:end]
            if re.search(r'[\[\]$"\\]', word):
                raise ValueError("a word with substitution or quotes: %s" % word)
            words.append(word)
            index = end
    if words:
        found.append(words)
    return found if commands else [word for command in found for word in command]


def read_plan(path):
    with open(path) as handle:
        text = handle.read()
    settings = {}
    try:
        commands = tcl_words(text, commands=True)
    except ValueError as error:
        raise ValueError("%s: %s" % (path, error))
    for words in commands:
        if len(words) != 3 or words[0] != "set":
            raise ValueError("%s: not a plain set statement: %s" % (path, " ".join(words)[:60]))
        settings[words[1]] = words[2]
    for name in ("bus_groups", "bus_layers"):
        if name not in settings:
            raise ValueError("%s sets no %s" % (path, name))

    items = tcl_words(settings["bus_groups"], commands=False)
    if not items or len(items) % 2:
        raise ValueError("%s: bus_groups is not a list of names and bodies" % path)
    groups = {}
    bank_group = {}
    for name, body in zip(items[0::2], items[1::2]):
        fields = tcl_words(body, commands=False)
        if len(fields) % 2:
            raise ValueError("%s: group %s is not a list of keys and values" % (path, name))
        fields = dict(zip(fields[0::2], fields[1::2]))
        try:
            banks = [int(bank) for bank in tcl_words(fields["banks"], commands=False)]
            region = [float(value) for value in tcl_words(fields["region"], commands=False)]
        except (KeyError, ValueError):
            raise ValueError("%s: group %s needs banks and a region of numbers" % (path, name))
        if not banks or len(region) != 4 or region[0] >= region[2] or region[1] >= region[3]:
            raise ValueError("%s: group %s has banks %s and region %s" % (path, name, banks, region))
        for bank in banks:
            if bank in bank_group:
                raise ValueError("%s: bank %d is in groups %s and %s" % (path, bank, bank_group[bank], name))
            bank_group[bank] = name
        groups[name] = {"banks": banks, "region": region}
    layers = layer_set(settings["bus_layers"])
    if not layers:
        raise ValueError("%s: bus_layers is empty" % path)
    return {"groups": groups, "bank_group": bank_group, "layers": layers}


def um(value):
    text = ("%.3f" % value).rstrip("0")
    return text + "0" if text.endswith(".") else text


def region_text(region):
    return " ".join(um(value) for value in region)


# MEASUREMENT

def read_measurement(path):
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            raise ValueError("%s: header %s, expected %s" % (path, header, COLUMNS))
        rows = {}
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS):
                raise ValueError("%s line %d: %d fields" % (path, number, len(fields)))
            row = dict(zip(COLUMNS, fields))
            if row["bus"] not in BUSES or not row["bank"].isdigit():
                raise ValueError("%s line %d: bank %r bus %r" % (path, number, row["bank"], row["bus"]))
            if row["bus"] != "window" and row["station"]:
                try:
                    row["long"] = level_lengths(row["long_um"])
                    if row["group"]:
                        row["region_um"] = [float(value) for value in row["region"].split()]
                        int(row["registers"]), int(row["outside"])
                except ValueError as error:
                    raise ValueError("%s line %d: %s" % (path, number, error))
            rows[(int(row["bank"]), row["bus"])] = row
    if not rows:
        raise ValueError("%s holds no rows" % path)
    return rows


def number(text):
    return float(text) if text != "" else None


def long_summary(row, layers):
    """{total, planned share, per-level shares} of a bus's long runs."""
    total = sum(row["long"].values())
    if total == 0:
        return {"total": 0.0, "planned": None, "shares": {}}
    planned = sum(length for level, length in row["long"].items() if level in layers)
    return {"total": total, "planned": planned / total,
            "shares": {level: length / total for level, length in row["long"].items()}}


def window_summary(rows):
    window = [row for (bank, bus), row in sorted(rows.items()) if bus == "window" and row["in_um"] != ""]
    if not window:
        return None
    longest = max(window, key=lambda row: float(row["in_um"]))
    worst = min(window, key=lambda row: float(row["in_slack_ps"]))
    levels = set()
    for row in window:
        levels |= layer_set(row["layers"])
    return {"longest": float(longest["in_um"]), "longest_bank": int(longest["bank"]),
            "worst": float(worst["in_slack_ps"]), "worst_bank": int(worst["bank"]), "layers": levels}


# DOCUMENT

def generated_region(text, block):
    begin_mark, end_mark = BLOCKS[block]
    begin = text.find(begin_mark)
    end = text.find(end_mark)
    if begin < 0 or end < begin:
        raise ValueError("no generated block between '%s' and '%s'" % (begin_mark, end_mark))
    return begin, end + len(end_mark)


def simple_tables(text):
    """Rows of every simple table under a '.. table::' title, keyed by that title."""
    tables = {}
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        heading = re.match(r"\.\. table:: (.+)$", lines[index])
        index += 1
        if not heading:
            continue
        block = []
        while index < len(lines) and (not lines[index].strip() or lines[index].startswith("   ")):
            block.append(lines[index][3:])
            index += 1
        borders = [number for number, line in enumerate(block) if re.fullmatch(r"=+( +=+)*", line)]
        if len(borders) != 3:
            raise ValueError("the table '%s' has %d border lines, not 3" % (heading.group(1), len(borders)))
        spans = [match.span() for match in re.finditer(r"=+", block[borders[0]])]
        starts = [start for start, _ in spans] + [None]
        rows = []
        for number in list(range(borders[0] + 1, borders[1])) + list(range(borders[1] + 1, borders[2])):
            line = block[number]
            if not line.strip():
                continue
            rows.append([line[start:end].strip().strip("`") for start, end in zip(starts, starts[1:])])
        tables[heading.group(1).strip()] = rows
    return tables


def read_document(path):
    with open(path) as handle:
        text = handle.read()
    tables = {}
    for block in BLOCKS:
        begin, end = generated_region(text, block)
        tables.update(simple_tables(text[begin:end]))
    found = {}
    for name in ("groups",) + BUSES:
        rows = tables.get(TITLES[name])
        if not rows:
            raise ValueError("%s: the table '%s' is missing" % (path, TITLES[name]))
        if rows[0] != HEADERS[name]:
            raise ValueError("%s: the table '%s' has the header %s" % (path, TITLES[name], rows[0]))
        for index, cells in enumerate(rows[1:], start=1):
            if len(cells) != len(HEADERS[name]):
                raise ValueError("%s: row %d of '%s' has %d cells" % (path, index, TITLES[name], len(cells)))
        found[name] = rows[1:]
    return found


# CHECKS

class Report:
    def __init__(self, limit=30):
        self.failed = 0
        self.passed = 0
        self.limit = limit

    def fail(self, text):
        self.failed += 1
        if self.failed <= self.limit:
            print("FAIL  %s" % text)

    def done(self, text):
        self.passed += 1
        print("PASS  %s" % text)


# The tolerance holds at its bound too: a share written as 99.0 is within one
# point of a measured 1.0, which floating point puts a hair outside.
def close(measured, written, tolerance):
    return abs(measured - written) <= tolerance + 1e-9


def length_tolerance(value):
    return max(LENGTH_SHARE * value, LENGTH_FLOOR_UM)


def station_rows(rows):
    return [(bank, bus, row) for (bank, bus), row in sorted(rows.items())
            if bus in STATION_BUSES and row["station"]]


def check_measurement(report, rows):
    banks = sorted({bank for bank, _ in rows})
    before = report.failed
    for bank in banks:
        for bus in BUSES:
            row = rows.get((bank, bus))
            if row is None:
                report.fail("bank %d has no %s row in the measurement" % (bank, bus))
                continue
            if bus != "window" and not row["station"]:
                report.fail("bank %d lacks a %s station" % (bank, bus))
                continue
            hops = ["in_slack_ps"] if bus == "window" else ["in_slack_ps", "out_slack_ps"]
            for hop in hops:
                slack = number(row[hop])
                if slack is None:
                    report.fail("bank %d %s: no slack %s" % (bank, bus, hop))
                elif slack < 0:
                    report.fail("bank %d %s: slack %s is %.1f ps" % (bank, bus, hop, slack))
    if report.failed == before:
        worst = min(float(row[hop]) for row in rows.values()
                    for hop in ("in_slack_ps", "out_slack_ps") if row[hop] != "")
        report.done("%d banks, each with a candidate and a verdict station, worst stage slack %.1f ps"
                    % (len(banks), worst))


def check_regions(report, plan, rows):
    before = report.failed
    banks = sorted({bank for bank, _ in rows})
    for bank in banks:
        if bank not in plan["bank_group"]:
            report.fail("bank %d is in no group of the plan" % bank)
    for bank, group in sorted(plan["bank_group"].items()):
        if bank not in banks:
            report.fail("bank %d of the %s group is not in the layout" % (bank, group))
    stations = 0
    for bank, bus, row in station_rows(rows):
        group = plan["bank_group"].get(bank)
        if group is None:
            continue
        region = plan["groups"][group]["region"]
        if row["group"] != group or not all(close(a, b, REGION_UM) for a, b in zip(row["region_um"], region)):
            report.fail("bank %d %s was measured against group %r, region %s; the plan has %s, %s; measure again"
                        % (bank, bus, row["group"], row["region"], group, region_text(region)))
            continue
        stations += 1
        if row["outside"] != "0":
            report.fail("bank %d %s: %s of the %s registers of %s lie outside the %s region (%s)"
                        % (bank, bus, row["outside"], row["registers"], row["station"], group, region_text(region)))
    if report.failed == before:
        report.done("%d stations, every register inside its group's region" % stations)


def check_layers(report, plan, rows):
    before = report.failed
    planned = layer_text(plan["layers"])
    least = None
    for bank, bus, row in station_rows(rows):
        summary = long_summary(row, plan["layers"])
        if summary["planned"] is None:
            continue
        if summary["planned"] < PLANNED_SHARE:
            report.fail("bank %d %s: %.1f%% of %.1f um of long runs on %s, at least %.0f%% planned (%s)"
                        % (bank, bus, 100 * summary["planned"], summary["total"], planned, 100 * PLANNED_SHARE,
                           level_shares_text(summary["shares"])))
        if least is None or summary["planned"] < least[0]:
            least = (summary["planned"], bank, bus)
    if least is None:
        report.fail("no bus has a long run to hold to the planned layers")
    elif report.failed == before:
        report.done("long runs on %s: at least %.0f%% planned, the least %.2f%% (bank %d %s)"
                    % (planned, 100 * PLANNED_SHARE, 100 * least[0], least[1], least[2]))


def check_groups(report, plan, written):
    problems = []
    seen = set()
    for cells in written:
        name, banks, west, south, east, north, layers = cells
        seen.add(name)
        group = plan["groups"].get(name)
        if group is None:
            problems.append("group %s is not in the plan" % name)
            continue
        try:
            region = [float(value) for value in (west, south, east, north)]
            written_banks = [int(bank) for bank in banks.split(",")]
            written_layers = layer_set(layers)
        except ValueError:
            problems.append("unreadable row %s" % cells)
            continue
        if written_banks != group["banks"]:
            problems.append("%s banks %s, planned %s" % (name, banks, group["banks"]))
        if not all(close(a, b, REGION_UM) for a, b in zip(region, group["region"])):
            problems.append("%s region %s, planned %s"
                            % (name, region_text(region), region_text(group["region"])))
        if written_layers != plan["layers"]:
            problems.append("%s layers %s, planned %s" % (name, layers, layer_text(plan["layers"])))
    for name in plan["groups"]:
        if name not in seen:
            problems.append("group %s of the plan is missing" % name)
    if problems:
        report.fail("%s: %s" % (TITLES["groups"], "; ".join(problems)))
    else:
        report.done("%s: %d groups as planned" % (TITLES["groups"], len(written)))


def inside_text(row):
    if not row["group"]:
        return "no group"
    if row["outside"] == "0":
        return "yes"
    return "no (%s of %s)" % (row["outside"], row["registers"])


def check_bus_rows(report, plan, bus, rows, written):
    before = report.failed
    seen = set()
    planned = layer_text(plan["layers"])
    for cells in written:
        (bank_text, station, x, y, group, inside, layers, long_total, long_layers, on_plan,
         length_in, length_out, slack_in, slack_out) = cells
        if not bank_text.isdigit():
            report.fail("%s: a row names bank %r" % (TITLES[bus], bank_text))
            continue
        bank = int(bank_text)
        seen.add(bank)
        row = rows.get((bank, bus))
        if row is None or not row["station"]:
            report.fail("%s: bank %d is in the document but has no measured station" % (TITLES[bus], bank))
            continue
        label = "%s, bank %d" % (TITLES[bus], bank)
        summary = long_summary(row, plan["layers"])
        try:
            values = [float(value) for value in (x, y, length_in, length_out, slack_in, slack_out, long_total)]
            shares = level_shares(long_layers)
            share = None if on_plan == "none" else float(on_plan) / 100
        except ValueError:
            report.fail("%s: unreadable row %s" % (label, cells))
            continue
        x, y, length_in, length_out, slack_in, slack_out, long_total = values
        problems = []
        if station != row["station"]:
            problems.append("station %s, measured %s" % (station, row["station"]))
        for name, value, measured in (("x", x, row["x_um"]), ("y", y, row["y_um"])):
            if not close(float(measured), value, PLACE_UM):
                problems.append("%s %.1f um, measured %s" % (name, value, measured))
        if group != (row["group"] or "none"):
            problems.append("group %s, measured against %s" % (group, row["group"] or "none"))
        if inside != inside_text(row):
            problems.append("inside %s, measured %s" % (inside, inside_text(row)))
        if layers != planned:
            problems.append("planned layers %s, the plan has %s" % (layers, planned))
        for name, value, measured in (("length in", length_in, row["in_um"]),
                                      ("length out", length_out, row["out_um"])):
            if not close(float(measured), value, length_tolerance(float(measured))):
                problems.append("%s %.1f um, measured %s" % (name, value, measured))
        if not close(summary["total"], long_total, length_tolerance(summary["total"])):
            problems.append("long runs %.1f um, measured %.1f" % (long_total, summary["total"]))
        for level in sorted(set(shares) | set(summary["shares"])):
            if not close(summary["shares"].get(level, 0.0), shares.get(level, 0.0), SHARE_POINTS / 100):
                problems.append("long runs on M%d %.1f%%, measured %.1f%%"
                                % (level, 100 * shares.get(level, 0.0), 100 * summary["shares"].get(level, 0.0)))
        if (share is None) != (summary["planned"] is None) or (
                share is not None and not close(summary["planned"], share, SHARE_POINTS / 100)):
            problems.append("on plan %s, measured %s" % (on_plan, share_text(summary["planned"])))
        for name, value, measured in (("slack in", slack_in, row["in_slack_ps"]),
                                      ("slack out", slack_out, row["out_slack_ps"])):
            if measured == "" or not close(float(measured), value, SLACK_PS):
                problems.append("%s %.1f ps, measured %s" % (name, value, measured or "none"))
        if problems:
            report.fail("%s: %s" % (label, "; ".join(problems)))
    for bank, bus_name in sorted(rows):
        if bus_name == bus and bank not in seen:
            report.fail("%s: bank %d is measured but missing from the document" % (TITLES[bus], bank))
    if report.failed == before:
        report.done("%s: %d rows match the measurement" % (TITLES[bus], len(written)))


def check_window(report, rows, written):
    summary = window_summary(rows)
    if summary is None:
        report.fail("the measurement holds no window broadcast")
        return
    if len(written) != 1:
        report.fail("%s: %d rows, expected one" % (TITLES["window"], len(written)))
        return
    longest, longest_bank, worst, worst_bank, layers = written[0]
    problems = []
    try:
        if not close(summary["longest"], float(longest), length_tolerance(summary["longest"])):
            problems.append("longest run %s um, measured %.1f" % (longest, summary["longest"]))
        if not close(summary["worst"], float(worst), SLACK_PS):
            problems.append("worst slack %s ps, measured %.1f" % (worst, summary["worst"]))
        if int(longest_bank) != summary["longest_bank"] or int(worst_bank) != summary["worst_bank"]:
            problems.append("banks %s and %s, measured %d and %d"
                            % (longest_bank, worst_bank, summary["longest_bank"], summary["worst_bank"]))
        if layer_set(layers) != summary["layers"]:
            problems.append("layers %s, measured %s" % (layers, layer_text(summary["layers"])))
    except ValueError:
        problems.append("unreadable row %s" % written[0])
    if problems:
        report.fail("%s: %s" % (TITLES["window"], "; ".join(problems)))
    else:
        report.done("%s: longest run %.1f um, worst slack %.1f ps, as written"
                    % (TITLES["window"], summary["longest"], summary["worst"]))


# WRITING

def share_text(share):
    return "none" if share is None else "%.1f" % (100 * share)


def table(name, rows):
    cells = [HEADERS[name]] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(HEADERS[name]))]
    border = "   " + "  ".join("=" * width for width in widths)
    line = lambda row: ("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths))).rstrip()
    return [".. table:: %s" % TITLES[name], "", border, line(cells[0]), border] + [line(row) for row in rows] + [border]


def render_groups(plan):
    body = [[name, ", ".join(str(bank) for bank in group["banks"])] + [um(value) for value in group["region"]]
            + [layer_text(plan["layers"])] for name, group in plan["groups"].items()]
    lines = [BLOCKS["groups"][0], "",
             "This table is written by ``scripts/check_bus_plan.py --write`` from the plan",
             "that the floorplan and the routing hook apply.", ""]
    return "\n".join(lines + table("groups", body) + ["", BLOCKS["groups"][1]])


def render_buses(plan, rows, run):
    lines = [BLOCKS["buses"][0], "",
             "These tables are written by ``scripts/check_bus_plan.py --write`` from the",
             "measurement that ``scripts/bus_plan.tcl`` made of the routed design at",
             "commit %s." % run, ""]
    for bus in STATION_BUSES:
        body = []
        for (bank, bus_name), row in sorted(rows.items()):
            if bus_name != bus:
                continue
            if not row["station"]:
                raise ValueError("bank %d lacks a %s station; nothing to write" % (bank, bus))
            summary = long_summary(row, plan["layers"])
            body.append([str(bank), "``%s``" % row["station"], row["x_um"], row["y_um"], row["group"] or "none",
                         inside_text(row), layer_text(plan["layers"]), "%.1f" % summary["total"],
                         level_shares_text(summary["shares"]) or "none", share_text(summary["planned"]),
                         row["in_um"], row["out_um"], row["in_slack_ps"], row["out_slack_ps"]])
        lines += table(bus, body) + [""]
    summary = window_summary(rows)
    if summary is None:
        raise ValueError("the measurement holds no window broadcast")
    lines += table("window", [["%.1f" % summary["longest"], str(summary["longest_bank"]),
                               "%.1f" % summary["worst"], str(summary["worst_bank"]),
                               layer_text(summary["layers"])]])
    lines += ["", BLOCKS["buses"][1]]
    return "\n".join(lines)


def current_commit():
    return subprocess.run(["git", "rev-parse", "--short", "HEAD"], check=True,
                          capture_output=True, text=True).stdout.strip()


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Holds the routed bus plan to the plan and to its document.")
    parser.add_argument("--plan", required=True, help="the bus plan that the flow applies (Tcl set statements)")
    parser.add_argument("--csv", required=True, help="bus_plan.csv written by scripts/bus_plan.tcl")
    parser.add_argument("--doc", required=True, help="the bus plan document")
    parser.add_argument("--write", action="store_true", help="rewrite the document's tables from the measurement")
    parser.add_argument("--run", help="commit named in the written tables; default the checked-out one")
    parser.add_argument("--grade", help="the grade whose tables these are, when the document holds more than one "
                        "set (its blocks' marks end in the grade's name in parentheses)")
    args = parser.parse_args()
    if args.grade:
        for block, marks in list(BLOCKS.items()):
            BLOCKS[block] = tuple("%s (%s)" % (mark, args.grade) for mark in marks)

    report = Report()
    try:
        plan = read_plan(args.plan)
        rows = read_measurement(args.csv)
        if args.write:
            with open(args.doc) as handle:
                text = handle.read()
            begin, end = generated_region(text, "groups")
            text = text[:begin] + render_groups(plan) + text[end:]
            begin, end = generated_region(text, "buses")
            text = text[:begin] + render_buses(plan, rows, args.run or current_commit()) + text[end:]
            with open(args.doc, "w") as handle:
                handle.write(text)
            print("wrote the bus plan tables of %s" % args.doc)
        written = read_document(args.doc)
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        report.fail(str(error))
        print("bus plan: %d passed, %d failed" % (report.passed, report.failed))
        return 1

    check_measurement(report, rows)
    check_regions(report, plan, rows)
    check_layers(report, plan, rows)
    check_groups(report, plan, written["groups"])
    check_bus_rows(report, plan, "candidate", rows, written["candidate"])
    check_bus_rows(report, plan, "verdict", rows, written["verdict"])
    check_window(report, rows, written["window"])
    if report.failed > report.limit:
        print("... %d more failures" % (report.failed - report.limit))
    print("bus plan: %d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
