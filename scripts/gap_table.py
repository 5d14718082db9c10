#!/usr/bin/env python3
"""Sort the failing endpoints that scripts/gap_table.tcl lists into tables.

Each row of the input is one failing endpoint with its worst path's make-up.
The cause of a path is the first that applies of: port budget (the path
starts or ends at a port), SRAM (it starts at an SRAM's output or ends at an
SRAM's input pin), wire (interconnect is 20% or more of its data delay),
cell delay (the rest). The tables give, for setup and for hold, the failing
endpoints and the worst slack by path group, by unit and by cause.
"""
import argparse
import collections
import csv
import sys

WIRE_SHARE = 0.20


def cause(row):
    if row["group"] != "reg2reg":
        return "port budget"
    if float(row["sram_ps"]) > 0 or "u_macro/" in row["endpoint"]:
        return "SRAM"
    data = float(row["cell_ps"]) + float(row["wire_ps"]) + float(row["sram_ps"])
    if data > 0 and float(row["wire_ps"]) >= WIRE_SHARE * data:
        return "wire"
    return "cell delay"


def unit_sort(name):
    head, _, tail = name.rpartition("_")
    return (head, int(tail)) if tail.isdigit() else (name, -1)


def table(title, rows, key, order=None):
    count = collections.Counter()
    worst = {}
    total = collections.defaultdict(float)
    for row in rows:
        value = key(row)
        slack = float(row["slack_ps"])
        count[value] += 1
        worst[value] = min(worst.get(value, 0.0), slack)
        total[value] += slack
    values = sorted(count, key=order) if order else sorted(count, key=lambda v: worst[v])
    lines = [f"   * - {title}", "     - Failing endpoints", "     - Worst slack (ps)", "     - Total slack (ps)"]
    for value in values:
        lines += [f"   * - {value}", f"     - {count[value]}", f"     - {worst[value]:.1f}", f"     - {total[value]:.1f}"]
    return [".. list-table::", "   :header-rows: 1", ""] + lines + [""]


def worst_by_group(items):
    print("corner check group    slack_ps  startpoint -> endpoint")
    for item in items:
        corner, _, path = item.partition("=")
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        if not rows:
            sys.exit(f"gap_table: {path} lists no endpoint")
        for check in ("max", "min"):
            for group in ("reg2reg", "in2reg", "reg2out", "in2out"):
                chosen = [row for row in rows if row["check"] == check and row["group"] == group]
                if chosen:
                    row = min(chosen, key=lambda row: float(row["slack_ps"]))
                    name = "setup" if check == "max" else "hold"
                    print(f"{corner:6} {name:5} {group:8} {float(row['slack_ps']):8.1f}  {row['startpoint']} -> {row['endpoint']}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rows", nargs="+", help="CORNER=FILE, the rows of scripts/gap_table.tcl for each corner")
    parser.add_argument("--worst", action="store_true",
                        help="give only the worst endpoint of each path group, for rows listed under a slack above 0")
    args = parser.parse_args()
    if args.worst:
        return worst_by_group(args.rows)
    out = []
    for item in args.rows:
        corner, _, path = item.partition("=")
        if not path:
            sys.exit(f"gap_table: give CORNER=FILE, not {item}")
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        if rows and set(rows[0]) != {"check", "slack_ps", "group", "unit", "startpoint", "endpoint",
                                    "cell_ps", "wire_ps", "sram_ps", "budget_ps"}:
            sys.exit(f"gap_table: {path} has columns {list(rows[0])}")
        for check, name in (("max", "setup"), ("min", "hold")):
            chosen = [row for row in rows if row["check"] == check]
            heading = f"{corner}, {name}: {len(chosen)} failing endpoints"
            if chosen:
                heading += f", worst {min(float(row['slack_ps']) for row in chosen):.1f} ps"
            out += [heading, "~" * len(heading), ""]
            if not chosen:
                continue
            out += table("Path group", chosen, lambda row: row["group"])
            out += table("Unit", chosen, lambda row: row["unit"], order=unit_sort)
            out += table("Cause", chosen, cause)
    print("\n".join(out))


if __name__ == "__main__":
    main()
