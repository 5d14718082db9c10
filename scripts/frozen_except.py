#!/usr/bin/env python3
"""Writes the frozen exceptions of an ECO level into its configuration.

The exceptions are the new flops, which join the clock tree, and the cells
that the ECO's logic stage removed as dead, named without the layout's
escapes, as the sign-off command prints them. Both lists come from the logic
stage of a trial ECO. The block between the markers is replaced; the rest of
the file is kept.
"""
import argparse
import sys

BEGIN = "# begin generated frozen exceptions"
END = "# end generated frozen exceptions"


def names(path, column=0, master_prefix=None):
    found = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if master_prefix and not words[1].startswith(master_prefix):
                continue
            found.append(words[column].replace("\\", ""))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True)
    parser.add_argument("--added", required=True, help="added cells of the logic stage")
    parser.add_argument("--removed", required=True, help="removed cells of the logic stage")
    parser.add_argument("--check", action="store_true", help="fail if the file differs, write nothing")
    args = parser.parse_args()

    flops = sorted(names(args.added, master_prefix="SDF"))
    removed = sorted(names(args.removed))
    if not flops or not removed:
        print("frozen_except: FAIL, an empty list", file=sys.stderr)
        return 1
    block = [BEGIN + " (scripts/frozen_except.py, from the ECO's logic stage)"]
    block.append("except = [")
    block.extend(f'  "{name}",  # new flop on the clock tree' for name in flops)
    block.extend(f'  "{name}",  # removed, dead' for name in removed)
    block.append("]")
    block.append(END)

    with open(args.config) as handle:
        lines = handle.read().split("\n")
    starts = [index for index, line in enumerate(lines) if line.startswith(BEGIN)]
    ends = [index for index, line in enumerate(lines) if line.startswith(END)]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        print(f"frozen_except: FAIL, {args.config} needs one pair of markers", file=sys.stderr)
        return 1
    updated = lines[:starts[0]] + block + lines[ends[0] + 1:]
    if args.check:
        if updated != lines:
            print(f"frozen_except: FAIL, the exceptions of {args.config} are not those of the logic stage")
            return 1
        print(f"frozen_except: PASS, {len(flops)} new flops and {len(removed)} removed cells as listed")
        return 0
    with open(args.config, "w") as handle:
        handle.write("\n".join(updated))
    print(f"frozen_except: {len(flops)} new flops and {len(removed)} removed cells written to {args.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
