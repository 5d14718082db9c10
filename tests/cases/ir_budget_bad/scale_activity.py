#!/usr/bin/env python3
import argparse
import os
import re
import sys

ENTRY = re.compile(r'^(set "::so::activity\(.*\)" \{)(\S+) (\S+)(\})$')


def main():
    parser = argparse.ArgumentParser(description="Write a copy of sign-off's workload activity with every toggle density scaled.")
    parser.add_argument("--activity", default="build/signoff/nerja_egs/activity/activity.tcl")
    parser.add_argument("--factor", type=float, default=2.5)
    parser.add_argument("--out", default="build/ir_budget_bad/activity.tcl")
    args = parser.parse_args()

    scaled = 0
    lines = []
    with open(args.activity) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith('set "::so::activity('):
                match = ENTRY.match(line.rstrip("\n"))
                if not match:
                    raise SystemExit(f"scale_activity: {args.activity} line {number} unparsed")
                head, density, duty, tail = match.groups()
                line = f"{head}{float(density) * args.factor:g} {duty}{tail}\n"
                scaled += 1
            lines.append(line)
    if not scaled:
        raise SystemExit(f"scale_activity: no activity in {args.activity}")
    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"scale_activity: wrote {args.out}, {scaled} pins and ports at {args.factor} times their toggle density")
    return 0


if __name__ == "__main__":
    sys.exit(main())
