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

COLUMNS = ["bank", "bus", "station", "x_um", "y_um", "layers", "in_um", "out_um", "in_slack_ps", "out_slack_ps"]
BUSES = ("candidate", "verdict", "window")
BEGIN = ".. begin generated bus plan"
END = ".. end generated bus plan"

TITLES = {
    "candidate": "Candidate buses",
    "verdict": "Verdict buses",
    "window": "Window broadcast",
}
HEADERS = {
    "candidate": ["Bank", "Station", "x (um)", "y (um)", "Layers", "Bank to station (um)",
                  "Station to tournament (um)", "Slack in (ps)", "Slack out (ps)"],
    "verdict": ["Bank", "Station", "x (um)", "y (um)", "Layers", "Tournament to station (um)",
                "Station to bank (um)", "Slack in (ps)", "Slack out (ps)"],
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
            rows[(int(row["bank"]), row["bus"])] = row
    if not rows:
        raise ValueError("%s holds no rows" % path)
    return rows


def number(text):
    return float(text) if text != "" else None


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

def generated_region(text):
    begin = text.find(BEGIN)
    end = text.find(END)
    if begin < 0 or end < begin:
        raise ValueError("no generated bus plan between '%s' and '%s'" % (BEGIN, END))
    return begin, end + len(END)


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
    begin, end = generated_region(text)
    tables = simple_tables(text[begin:end])
    found = {}
    for bus in BUSES:
        rows = tables.get(TITLES[bus])
        if not rows:
            raise ValueError("%s: the table '%s' is missing" % (path, TITLES[bus]))
        if rows[0] != HEADERS[bus]:
            raise ValueError("%s: the table '%s' has the header %s" % (path, TITLES[bus], rows[0]))
        for index, cells in enumerate(rows[1:], start=1):
            if len(cells) != len(HEADERS[bus]):
                raise ValueError("%s: row %d of '%s' has %d cells" % (path, index, TITLES[bus], len(cells)))
        found[bus] = rows[1:]
    return found


# CHECKS

class Report:
    def __init__(self, limit=20):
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


def close(measured, written, tolerance):
    return abs(measured - written) <= tolerance


def length_tolerance(value):
    return max(LENGTH_SHARE * value, LENGTH_FLOOR_UM)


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


def check_bus_rows(report, bus, rows, written):
    before = report.failed
    seen = set()
    for cells in written:
        bank_text, station, x, y, layers, length_in, length_out, slack_in, slack_out = cells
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
        try:
            values = [float(value) for value in (x, y, length_in, length_out, slack_in, slack_out)]
            levels = layer_set(layers)
        except ValueError:
            report.fail("%s: unreadable row %s" % (label, cells))
            continue
        x, y, length_in, length_out, slack_in, slack_out = values
        problems = []
        if station != row["station"]:
            problems.append("station %s, measured %s" % (station, row["station"]))
        for name, value, measured in (("x", x, row["x_um"]), ("y", y, row["y_um"])):
            if not close(float(measured), value, PLACE_UM):
                problems.append("%s %.1f um, measured %s" % (name, value, measured))
        for name, value, measured in (("length in", length_in, row["in_um"]),
                                      ("length out", length_out, row["out_um"])):
            if not close(float(measured), value, length_tolerance(float(measured))):
                problems.append("%s %.1f um, measured %s" % (name, value, measured))
        for name, value, measured in (("slack in", slack_in, row["in_slack_ps"]),
                                      ("slack out", slack_out, row["out_slack_ps"])):
            if measured == "" or not close(float(measured), value, SLACK_PS):
                problems.append("%s %.1f ps, measured %s" % (name, value, measured or "none"))
        if levels != layer_set(row["layers"]):
            problems.append("layers %s, measured %s" % (layers, layer_text(layer_set(row["layers"]))))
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

def table(bus, rows):
    cells = [HEADERS[bus]] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(HEADERS[bus]))]
    border = "   " + "  ".join("=" * width for width in widths)
    line = lambda row: ("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths))).rstrip()
    return [".. table:: %s" % TITLES[bus], "", border, line(cells[0]), border] + [line(row) for row in rows] + [border]


def render(rows, run):
    lines = [BEGIN, "",
             "These tables are written by ``scripts/check_bus_plan.py --write`` from the",
             "measurement that ``scripts/bus_plan.tcl`` made of the routed design at",
             "commit %s." % run, ""]
    for bus in ("candidate", "verdict"):
        body = []
        for (bank, bus_name), row in sorted(rows.items()):
            if bus_name != bus:
                continue
            if not row["station"]:
                raise ValueError("bank %d lacks a %s station; nothing to write" % (bank, bus))
            body.append([str(bank), "``%s``" % row["station"], row["x_um"], row["y_um"],
                         layer_text(layer_set(row["layers"])), row["in_um"], row["out_um"],
                         row["in_slack_ps"], row["out_slack_ps"]])
        lines += table(bus, body) + [""]
    summary = window_summary(rows)
    if summary is None:
        raise ValueError("the measurement holds no window broadcast")
    lines += table("window", [["%.1f" % summary["longest"], str(summary["longest_bank"]),
                               "%.1f" % summary["worst"], str(summary["worst_bank"]),
                               layer_text(summary["layers"])]])
    lines += ["", END]
    return "\n".join(lines)


def current_commit():
    return subprocess.run(["git", "rev-parse", "--short", "HEAD"], check=True,
                          capture_output=True, text=True).stdout.strip()


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Holds the bus plan document to the measured bus plan.")
    parser.add_argument("--csv", required=True, help="bus_plan.csv written by scripts/bus_plan.tcl")
    parser.add_argument("--doc", required=True, help="the bus plan document")
    parser.add_argument("--write", action="store_true", help="rewrite the document's tables from the measurement")
    parser.add_argument("--run", help="commit named in the written tables; default the checked-out one")
    args = parser.parse_args()

    report = Report()
    try:
        rows = read_measurement(args.csv)
        if args.write:
            with open(args.doc) as handle:
                text = handle.read()
            begin, end = generated_region(text)
            text = text[:begin] + render(rows, args.run or current_commit()) + text[end:]
            with open(args.doc, "w") as handle:
                handle.write(text)
            print("wrote the bus plan tables of %s" % args.doc)
        written = read_document(args.doc)
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        report.fail(str(error))
        print("bus plan: %d passed, %d failed" % (report.passed, report.failed))
        return 1

    check_measurement(report, rows)
    check_bus_rows(report, "candidate", rows, written["candidate"])
    check_bus_rows(report, "verdict", rows, written["verdict"])
    check_window(report, rows, written["window"])
    if report.failed > report.limit:
        print("... %d more failures" % (report.failed - report.limit))
    print("bus plan: %d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
