#!/usr/bin/env python3
"""Lists the nets whose wiring differs between two DEF files of one block."""
import argparse
import hashlib
import sys


def net_wires(path, section):
    """Net name -> digest of its routing statements, for one NETS section."""
    wires = {}
    inside = False
    name = None
    routing = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                if stripped.startswith(section + " "):
                    inside = True
                continue
            if stripped.startswith("END " + section):
                break
            if stripped.startswith("- "):
                name = stripped.split()[1]
                routing = []
                in_routing = False
                continue
            if name is None:
                continue
            if stripped.startswith(("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")):
                in_routing = True
            elif stripped.startswith("+ "):
                in_routing = False
            if in_routing or stripped.startswith("NEW "):
                routing.append(stripped.rstrip(";").strip())
            if stripped.endswith(";"):
                wires[name] = hashlib.sha256("\n".join(routing).encode()).hexdigest() if routing else ""
                name = None
    if not inside:
        raise ValueError(f"{path}: no {section} section")
    return wires


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the start")
    parser.add_argument("final", help="DEF after the change")
    parser.add_argument("--expected", help="nets that were meant to change, one a line")
    parser.add_argument("--out", help="file for the list of changed nets")
    args = parser.parse_args()

    try:
        start = net_wires(args.start, "NETS")
        final = net_wires(args.final, "NETS")
        start_special = net_wires(args.start, "SPECIALNETS")
        final_special = net_wires(args.final, "SPECIALNETS")
    except (OSError, ValueError) as error:
        print(f"def_wires: {error}", file=sys.stderr)
        return 1

    changed = sorted(name for name in final if name in start and final[name] != start[name])
    added = sorted(name for name in final if name not in start)
    removed = sorted(name for name in start if name not in final)
    special = sorted(name for name in set(start_special) | set(final_special)
                     if start_special.get(name) != final_special.get(name))
    print(f"def_wires: {len(start)} nets at the start, {len(final)} after")
    print(f"def_wires: {len(changed)} rewired, {len(added)} added, {len(removed)} removed, "
          f"{len(special)} supply nets changed")
    unexpected = []
    if args.expected:
        with open(args.expected) as handle:
            expected = {line.strip() for line in handle if line.strip()}
        unexpected = [name for name in changed if name not in expected]
        print(f"def_wires: {len(unexpected)} rewired nets outside the {len(expected)} listed")
        for name in unexpected[:20]:
            print(f"  {name}")
    if args.out:
        with open(args.out, "w") as handle:
            for name in changed:
                handle.write(f"changed {name}\n")
            for name in added:
                handle.write(f"added {name}\n")
            for name in removed:
                handle.write(f"removed {name}\n")
            for name in unexpected:
                handle.write(f"unexpected {name}\n")
            for name in special:
                handle.write(f"supply {name}\n")
    return 1 if unexpected or special else 0


if __name__ == "__main__":
    sys.exit(main())
