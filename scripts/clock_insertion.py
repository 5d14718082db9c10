#!/usr/bin/env python3
"""Compare a layout's mean clock insertion at each corner with a reference layout's.

Both sides are the clock report's insertion.txt files, one a corner (lines of
corner, clock, register count and mean arrival in ps), measured the same way
on each layout. Without a reference the measured means are only listed.
"""
import argparse
import pathlib
import sys

CORNERS = ("SS", "TT", "FF")


def read_means(folder):
    means = {}
    for corner in CORNERS:
        path = pathlib.Path(folder) / corner / "insertion.txt"
        if not path.is_file():
            sys.exit(f"clock_insertion: FAIL, no {path}")
        for line in path.read_text().splitlines():
            fields = line.split()
            if len(fields) != 4 or fields[0] != corner:
                sys.exit(f"clock_insertion: FAIL, unparsed line in {path}: {line!r}")
            means[(corner, fields[1])] = float(fields[3])
    return means


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("measured", help="folder of the clock report with SS, TT and FF below it")
    parser.add_argument("--reference", help="the same for the reference layout")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--bound", type=float, default=10.0, help="largest difference in ps")
    args = parser.parse_args()

    measured = read_means(args.measured)
    reference = read_means(args.reference) if args.reference else None
    failures = 0
    print(f"{'corner':6} {'reference_ps':>12} {'measured_ps':>11} {'difference_ps':>13} {'bound_ps':>8}  verdict")
    for corner in CORNERS:
        if (corner, args.clock) not in measured:
            print(f"clock_insertion: FAIL, no {corner} insertion of {args.clock} measured")
            failures += 1
            continue
        value = measured[(corner, args.clock)]
        if reference is None:
            print(f"{corner:6} {'-':>12} {value:11.1f} {'-':>13} {'-':>8}  measured")
            continue
        if (corner, args.clock) not in reference:
            print(f"clock_insertion: FAIL, the reference has no {corner} insertion of {args.clock}")
            failures += 1
            continue
        difference = value - reference[(corner, args.clock)]
        verdict = "PASS" if abs(difference) <= args.bound else "FAIL"
        failures += verdict == "FAIL"
        print(f"{corner:6} {reference[(corner, args.clock)]:12.1f} {value:11.1f} {difference:+13.1f} "
              f"{args.bound:8.1f}  {verdict}")
    if failures:
        print(f"clock_insertion: FAIL, {failures} corner(s) of {args.clock} failed")
        return 1
    if reference is None:
        print(f"clock_insertion: measured, no reference given")
    else:
        print(f"clock_insertion: PASS, mean {args.clock} insertion within {args.bound} ps of the reference at SS, TT and FF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
