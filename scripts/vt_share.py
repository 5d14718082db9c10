#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

import netlist

FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
FLAVOUR_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
DEFAULT_MACROS = ["fakeram_256x64", "fakeram7_256x32", "fakeregfile_128x64"]


def leaf_counts(modules, module, counts, depth=0):
    if depth > 64:
        raise netlist.NetlistError(f"hierarchy deeper than 64 below {module.name}")
    for instance in module.instances:
        if instance.cell in modules:
            leaf_counts(modules, modules[instance.cell], counts, depth + 1)
        else:
            counts[instance.cell] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default="build/nerja_egs/finish/nerja_egs.v")
    parser.add_argument("--top")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    parser.add_argument("--macro", action="append", help="a macro cell, left out of the count")
    args = parser.parse_args()
    macros = set(args.macro or DEFAULT_MACROS)

    try:
        modules = netlist.read(args.netlist)
        top = netlist.top_module(modules, args.top)
    except (OSError, netlist.NetlistError) as error:
        print(f"vt_share: FAIL, cannot read the netlist: {error}")
        return 1
    counts = leaf_counts(modules, top, Counter())

    # COUNT BY FLAVOUR
    flavours = Counter()
    macro_count = 0
    physical_count = 0
    unknown = Counter()
    for cell, count in counts.items():
        if cell in macros:
            macro_count += count
        elif PHYSICAL.match(cell):
            physical_count += count
        else:
            match = FLAVOUR.search(cell)
            if match:
                flavours[match.group(1)] += count
            else:
                unknown[cell] += count

    total = sum(flavours.values())
    for flavour in ("L", "SL", "R"):
        share = 100.0 * flavours[flavour] / total if total else 0.0
        print(f"{FLAVOUR_NAMES[flavour]:5s} cells {flavours[flavour]:8d}  {share:5.1f}%")
    print(f"cells counted {total:8d}")
    print(f"macros aside  {macro_count:8d}")
    print(f"fill and taps {physical_count:8d}")

    # VERDICT
    if unknown:
        names = ", ".join(f"{cell} ({count})" for cell, count in unknown.most_common(5))
        print(f"vt_share: FAIL, cells of no known flavour: {names}")
        return 1
    if total == 0:
        print("vt_share: FAIL, no standard cell found")
        return 1
    share = 100.0 * flavours["SL"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"vt_share: {verdict}, SLVT {flavours['SL']} of {total} cells = {share:.1f}% (limit {args.limit:g}%) in {args.netlist}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
