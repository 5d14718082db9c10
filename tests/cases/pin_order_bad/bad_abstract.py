#!/usr/bin/env python3
import argparse
import os
import re
import sys
from decimal import Decimal

CASES = {
    "notch_blocked": "every OBS layer blocks the whole bounding box, notch included",
    "access_closed": "an M4 strip along the notch west edge closes the way to its pins",
    "pin_moved": "clk moved from the notch west edge onto the west edge",
    "pin_layer": "test_mode on M7 instead of M5",
    "supply_missing": "no VSS pin",
    "supply_moved": "the VDD stripes on M8 instead of M9",
}


def pin_block(text, name):
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.S | re.M)
    if match is None:
        raise SystemExit(f"bad_abstract: no pin {name} in the abstract")
    return match


def replace_block(text, match, block):
    return text[:match.start()] + block + text[match.end():]


def edit(text, case):
    if case == "notch_blocked":
        size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
        obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
        if size is None or obstruction is None:
            raise SystemExit("bad_abstract: no SIZE or OBS in the abstract")
        body = re.sub(r"^\s*RECT .*\n", "", obstruction.group(1), flags=re.M)
        body = re.sub(r"^(\s*LAYER .*\n)", rf"\g<1>     RECT  0 0 {size.group(1)} {size.group(2)} ;\n", body, flags=re.M)
        return text[:obstruction.start(1)] + body + text[obstruction.end(1):]

    if case == "access_closed":
        obstruction = re.search(r"^  OBS\n.*?^\s*LAYER M4 ;\n", text, re.S | re.M)
        if obstruction is None:
            raise SystemExit("bad_abstract: no M4 obstruction in the abstract")
        strip = "     RECT  112.004 112.1 112.1 224.2 ;\n"
        return text[:obstruction.end()] + strip + text[obstruction.end():]

    if case == "pin_moved":
        match = pin_block(text, "clk")
        rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", match.group(0))
        depth = Decimal(rect.group(3)) - Decimal(rect.group(1))
        moved = f"RECT  0 {rect.group(2)} {depth} {rect.group(4)} ;"
        return replace_block(text, match, match.group(0).replace(rect.group(0), moved))

    if case == "pin_layer":
        match = pin_block(text, "test_mode")
        return replace_block(text, match, match.group(0).replace("LAYER M5 ;", "LAYER M7 ;"))

    if case == "supply_missing":
        return replace_block(text, pin_block(text, "VSS"), "")

    match = pin_block(text, "VDD")
    return replace_block(text, match, match.group(0).replace("LAYER M9 ;", "LAYER M8 ;"))


def main():
    parser = argparse.ArgumentParser(description="Write bad copies of the clipped abstract for the pin order check.")
    parser.add_argument("--lef", default="build/nerja_egs/views/nerja_egs.lef", help="clipped abstract")
    parser.add_argument("--out-dir", default="build/pin_order_bad")
    parser.add_argument("--case", choices=sorted(CASES), action="append", help="default every case")
    args = parser.parse_args()

    with open(args.lef) as handle:
        text = handle.read()
    os.makedirs(args.out_dir, exist_ok=True)
    for case in args.case or CASES:
        edited = edit(text, case)
        if edited == text:
            raise SystemExit(f"bad_abstract: {case} changed nothing in {args.lef}")
        path = os.path.join(args.out_dir, f"{case}.lef")
        with open(path, "w") as handle:
            handle.write(edited)
        print(f"bad_abstract: wrote {path}, {CASES[case]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
