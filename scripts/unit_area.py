"""Cells, registers, clock gates and area of each unit of a flat netlist."""
from collections import deque
import argparse
import re
import sys

import liberty
import netlist

# A unit is the first instance name of the hierarchy, after a generate scope.
UNIT = re.compile(r"^(?:gen_[a-z_]+_\d+\.)?(u_[a-z_]+?)(?:_\d+)?\.")


def unit_of(name):
    match = UNIT.match(name.lstrip("\\"))
    return match.group(1) if match else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="nerja_egs")
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    cells = liberty.read_cells(args.liberty)
    top = netlist.top_module(netlist.read(args.netlist), args.top)

    missing = {inst.cell for inst in top.instances if inst.cell not in cells}
    if missing:
        print(f"unit_area: no Liberty cell for {', '.join(sorted(missing))}", file=sys.stderr)
        return 1

    # Only registers and macros keep their unit's name after flat synthesis.
    # A logic cell goes to the unit of the registers and macros that its
    # output reaches first, or to "shared" where it reaches several units.
    loads = {}
    for inst in top.instances:
        for pin, bits in inst.pins.items():
            if cells[inst.cell].direction(pin) == "input":
                for bit in bits:
                    loads.setdefault(bit, []).append(inst)
    named = {id(inst): unit_of(inst.name) for inst in top.instances
             if cells[inst.cell].ff or cells[inst.cell].latch or inst.cell.startswith("fake")}

    def owner(start):
        seen = {id(start)}
        queue = deque([start])
        found = set()
        while queue and not found:
            for _ in range(len(queue)):
                inst = queue.popleft()
                for pin, bits in inst.pins.items():
                    if cells[inst.cell].direction(pin) != "output":
                        continue
                    for bit in bits:
                        for load in loads.get(bit, []):
                            if id(load) in named:
                                found.add(named[id(load)])
                            elif id(load) not in seen:
                                seen.add(id(load))
                                queue.append(load)
        if len(found) == 1:
            return found.pop()
        return "shared" if found else "top"

    rows = {}
    for inst in top.instances:
        cell = cells[inst.cell]
        unit = named.get(id(inst)) or owner(inst)
        row = rows.setdefault(unit, [0, 0, 0, 0, 0.0])
        area = float(cell.group.attrs.get("area", 0.0))
        if inst.cell.startswith("fake"):
            row[3] += 1
        else:
            row[0] += 1
            row[1] += bool(cell.ff)
            row[2] += bool(cell.clock_gate)
        row[4] += area

    print(f"{'unit':<20} {'cells':>8} {'registers':>10} {'gates':>6} {'macros':>7} {'area um2':>10}")
    total = [0, 0, 0, 0, 0.0]
    for unit, row in sorted(rows.items(), key=lambda item: -item[1][4]):
        print(f"{unit:<20} {row[0]:>8} {row[1]:>10} {row[2]:>6} {row[3]:>7} {row[4]:>10.1f}")
        total = [a + b for a, b in zip(total, row)]
    print(f"{'total':<20} {total[0]:>8} {total[1]:>10} {total[2]:>6} {total[3]:>7} {total[4]:>10.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
