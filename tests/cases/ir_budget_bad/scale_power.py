#!/usr/bin/env python3
import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a copy of sign-off's power table with every power scaled.")
    parser.add_argument("--table", default="build/signoff/nerja_egs/power/instances.tsv")
    parser.add_argument("--factor", type=float, default=2.5)
    parser.add_argument("--out", default="build/ir_budget_bad/instances.tsv")
    args = parser.parse_args()

    with open(args.table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        rows = [line.rstrip("\n").split("\t") for line in handle]
    columns = [index for index, name in enumerate(header) if name.endswith("_w")]
    if not columns or not rows:
        raise SystemExit(f"scale_power: no power columns or rows in {args.table}")
    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            for index in columns:
                row[index] = repr(float(row[index]) * args.factor)
            handle.write("\t".join(row) + "\n")
    print(f"scale_power: wrote {args.out}, {len(rows)} instances at {args.factor} times their power")
    return 0


if __name__ == "__main__":
    sys.exit(main())
