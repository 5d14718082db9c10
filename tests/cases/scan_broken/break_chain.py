#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import netlist  # noqa: E402

SCAN_INPUT = re.compile(r"\.SI\(\s*([^()]*?)\s*\)")


def statement_span(lines, start):
    for end in range(start, len(lines)):
        if lines[end].rstrip().endswith(";"):
            return start, end
    raise SystemExit(f"break_chain: no end to the statement at line {start + 1}")


# The flop ahead of this one on its chain, found back through buffers.
def previous_flop(top, instance):
    drivers = {}
    for other in top.instances:
        for pin in ("Y", "QN"):
            for bit in other.pins.get(pin, []):
                drivers[bit] = other
    net = instance.pins["SI"][0]
    while net in drivers:
        driver = drivers[net]
        if driver.cell.startswith("SDF"):
            return driver
        if not driver.cell.startswith(("BUF", "HB")):
            break
        net = driver.pins["A"][0]
    raise SystemExit(f"break_chain: no flop ahead of {instance.name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/nerja_egs/finish/nerja_egs.v")
    parser.add_argument("--output", default="build/own-checks/scan_broken/nerja_egs.v")
    parser.add_argument("--mode", choices=("swap", "cut", "skip"), default="swap")
    parser.add_argument("--first", type=int, default=100, help="scan flop, counted in file order")
    parser.add_argument("--second", type=int, default=9000, help="scan flop whose input is swapped")
    args = parser.parse_args()

    top = netlist.top_module(netlist.read(args.netlist))
    flops = [instance for instance in top.instances if instance.cell.startswith("SDF") and "SI" in instance.pins]
    for index in (args.first, args.second):
        if not 0 <= index < len(flops):
            raise SystemExit(f"break_chain: no scan flop {index}, the netlist has {len(flops)}")
    chosen = [flops[args.first]]
    if args.mode == "swap":
        chosen.append(flops[args.second])
    elif args.mode == "skip":
        chosen.append(previous_flop(top, chosen[0]))

    with open(args.netlist) as handle:
        lines = handle.readlines()

    # FIND THE SCAN INPUTS
    spans = []
    for instance in chosen:
        start, end = statement_span(lines, instance.line - 1)
        text = "".join(lines[start:end + 1])
        match = SCAN_INPUT.search(text)
        if not match:
            raise SystemExit(f"break_chain: no SI connection on {instance.name}")
        spans.append((start, end, text, match))

    # EDIT
    if args.mode == "cut":
        replacements = [".SI()"]
    elif args.mode == "skip":
        replacements = [f".SI({spans[1][3].group(1)})", spans[1][3].group(0)]
    else:
        replacements = [f".SI({spans[1][3].group(1)})", f".SI({spans[0][3].group(1)})"]
    for (start, end, text, match), replacement in zip(spans, replacements):
        edited = text[:match.start()] + replacement + text[match.end():]
        lines[start:end + 1] = [edited]
        lines[start + 1:start + 1] = [""] * (end - start)

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.writelines(lines)
    for instance, (_, _, _, match), replacement in zip(chosen, spans, replacements):
        if replacement != match.group(0):
            print(f"break_chain: {instance.name}: .SI({match.group(1)}) becomes {replacement}")
    print(f"break_chain: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
