#!/usr/bin/env python3
"""Compares the clock arrivals of two or three layouts register by register.

Reads the arrivals that the clock report writes (each register's arrival at
SS with the pins of the tree above it) for release 1.0, release 1.1 and,
when given, the repaired layout. A loaded leaf is a leaf net that has a sink
in a later layout that it did not have in release 1.0. Stage delays are split
into the stages on clock-set nets, which the repair can give back, and the
rest.
"""
import argparse
import sys


def read_arrivals(path):
    sinks = {}
    tree = {}
    with open(path) as handle:
        for line in handle:
            words = [word.strip("{}") for word in line.split()]
            if not words:
                continue
            if words[0] == "sink" and words[1] == "clk":
                sinks[words[2]] = (float(words[3]), words[4:])
            elif words[0] == "tree":
                tree[words[1]] = float(words[2])
    if not sinks:
        raise ValueError(f"{path}: no clk register arrivals")
    return sinks, tree


def net_caps(path):
    """Net name -> total capacitance in fF, from a SPEF in pF."""
    names = {}
    caps = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                words = line.split()
                caps[names.get(words[1], words[1]).replace("\\", "")] = float(words[2]) * 1000
            elif not caps and line.startswith("*") and line[1:2].isdigit():
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
    if not caps:
        raise ValueError(f"{path}: no *D_NET")
    return caps


def leaf_net(path):
    return path[0].split(":")[1] if path and ":" in path[0] else ""


def stages(sink_pin, arrival, path, tree):
    """(net, driver pin, cell delay, net delay) from the leaf up."""
    found = []
    load_arrival = arrival
    for index in range(0, len(path) - 1, 2):
        driver, net = path[index].split(":", 1)
        input_pin = path[index + 1]
        out_time = tree[driver]
        in_time = tree[input_pin]
        found.append((net, driver, out_time - in_time, load_arrival - out_time))
        load_arrival = in_time
    return found


def skew(values):
    return max(values) - min(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="arrivals of release 1.0")
    parser.add_argument("--eco1", required=True, help="arrivals of release 1.1")
    parser.add_argument("--eco2", help="arrivals of the repaired layout")
    parser.add_argument("--clock-set", required=True, help="names of the clock-set nets")
    parser.add_argument("--spef", nargs="+", help="the clock report's SPEF of each layout, in the same order")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--latest", type=int, default=5)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        layouts = [("1.0", read_arrivals(args.base)), ("1.1", read_arrivals(args.eco1))]
        if args.eco2:
            layouts.append(("1.2", read_arrivals(args.eco2)))
        with open(args.clock_set) as handle:
            clock_set = {line.strip() for line in handle if line.strip()}
    except (OSError, ValueError, IndexError) as error:
        print(f"clock_compare: {error}", file=sys.stderr)
        return 2

    base_sinks, base_tree = layouts[0][1]
    base_leaf = {leaf_net(path) for _, path in base_sinks.values()}
    loaded = set()
    leaf_sinks = {}
    for name, (sinks, _) in layouts[1:]:
        for pin, (_, path) in sinks.items():
            if pin not in base_sinks:
                loaded.add(leaf_net(path))
    lines = []
    lines.append(f"loaded leaves (a sink that release 1.0 lacks): {len(loaded)}: {' '.join(sorted(loaded))}")
    for name, (sinks, tree) in layouts:
        values = [arrival for arrival, _ in sinks.values()]
        root = next(iter(sinks.values()))[1][-2]
        lines.append(f"release {name}: root buffer input {root} at {tree[root]:.2f} ps")
        off = [arrival for pin, (arrival, path) in sinks.items() if leaf_net(path) not in loaded]
        lines.append(f"release {name}: {len(values)} registers, earliest {min(values):.1f} ps, latest {max(values):.1f} ps, "
                     f"skew {skew(values):.1f} ps; off the loaded leaves {len(off)}, skew {skew(off):.1f} ps")

    # CLOCK-SET CAPACITANCE
    if args.spef:
        if len(args.spef) != len(layouts):
            print("clock_compare: one SPEF for each layout", file=sys.stderr)
            return 2
        try:
            caps = [net_caps(path) for path in args.spef]
        except (OSError, ValueError) as error:
            print(f"clock_compare: {error}", file=sys.stderr)
            return 2
        lines.append("clock-set capacitance (fF): " + " ".join(f"release {name}" for name, _ in layouts))
        for net in sorted(clock_set):
            values = [cap.get(net) for cap in caps]
            if None in values:
                lines.append(f"  {net}: not in every SPEF")
                continue
            changes = " ".join(f"{100 * (value - values[0]) / values[0]:+.1f}%" if values[0] else "-" for value in values[1:])
            lines.append(f"  {net:<24} " + " ".join(f"{value:7.2f}" for value in values) + f"  {changes}")

    # AGAINST RELEASE 1.0
    for name, (sinks, _) in layouts[1:]:
        deltas = []
        for pin, (arrival, path) in sinks.items():
            if pin in base_sinks and leaf_net(path) not in loaded:
                deltas.append((arrival - base_sinks[pin][0], pin))
        deltas.sort()
        within = sum(1 for delta, _ in deltas if abs(delta) <= args.tolerance)
        lines.append(f"release {name} against 1.0, {len(deltas)} registers off the loaded leaves: "
                     f"{within} within {args.tolerance:.1f} ps, {len(deltas) - within} outside; "
                     f"change from {deltas[0][0]:+.2f} to {deltas[-1][0]:+.2f} ps, "
                     f"mean {sum(delta for delta, _ in deltas) / len(deltas):+.2f} ps")
        for delta, pin in deltas[-3:][::-1]:
            lines.append(f"  latest change {delta:+.2f} ps {pin}")

    # MEAN CHANGE BY STAGE
    # Over the registers off the loaded leaves: the root buffer's input (the
    # port net), the clock-set stages, the other trunks and the leaf.
    for name, (sinks, tree) in layouts[1:]:
        totals = {"port": 0.0, "clock set": 0.0, "other trunks": 0.0, "leaf": 0.0}
        count = 0
        for pin, (arrival, path) in sinks.items():
            if pin not in base_sinks or leaf_net(path) in loaded:
                continue
            old_stages = {net: (cell, wire) for net, _, cell, wire in stages(pin, *base_sinks[pin], base_tree)}
            totals["port"] += tree[path[-2]] - base_tree[path[-2]]
            for index, (net, _, cell, wire) in enumerate(stages(pin, arrival, path, tree)):
                if net not in old_stages:
                    continue
                change = cell + wire - sum(old_stages[net])
                key = "clock set" if net in clock_set else ("leaf" if index == 0 else "other trunks")
                totals[key] += change
            count += 1
        lines.append(f"release {name}, mean change of the {count} registers off the loaded leaves by stage: "
                     + ", ".join(f"{key} {value / count:+.2f} ps" for key, value in totals.items()))

    # LATEST REGISTERS OF RELEASE 1.1
    eco1_sinks, eco1_tree = layouts[1][1]
    latest = sorted(eco1_sinks.items(), key=lambda item: -item[1][0])[:args.latest]
    lines.append("")
    lines.append("latest registers of release 1.1, change against 1.0 by stage (cell + wire, ps)")
    for pin, (arrival, path) in latest:
        base = base_sinks.get(pin)
        if base is None:
            lines.append(f"{pin} {arrival:.1f} ps, new in release 1.1")
            continue
        new_stages = stages(pin, arrival, path, eco1_tree)
        old_stages = {net: (cell, wire) for net, _, cell, wire in stages(pin, base[0], base[1], base_tree)}
        on_set = off_set = leaf = 0.0
        detail = []
        for index, (net, _, cell, wire) in enumerate(new_stages):
            old = old_stages.get(net)
            if old is None:
                detail.append(f"{net} new")
                continue
            change = cell + wire - old[0] - old[1]
            if index == 0 and net in loaded:
                leaf += change
            elif net in clock_set:
                on_set += change
            else:
                off_set += change
            if abs(change) >= 0.05:
                detail.append(f"{net}{' (set)' if net in clock_set else ''} {change:+.2f}")
        expected = arrival - on_set
        lines.append(f"{pin}: {base[0]:.1f} -> {arrival:.1f} ps ({arrival - base[0]:+.1f}); "
                     f"loaded leaf {leaf:+.1f}, clock-set stages {on_set:+.1f}, other stages {off_set:+.1f}; "
                     f"with the clock-set stages back {expected:.1f} ps")
        lines.append("    " + ", ".join(detail))

    # EXPECTED
    # Each register of release 1.1 with the delays of its clock-set stages
    # back at release 1.0's.
    expected = {}
    for pin, (arrival, path) in eco1_sinks.items():
        back = arrival
        if pin in base_sinks:
            new_stages = stages(pin, arrival, path, eco1_tree)
            old_stages = {net: (cell, wire) for net, _, cell, wire in stages(pin, *base_sinks[pin], base_tree)}
            for index, (net, _, cell, wire) in enumerate(new_stages):
                if net in clock_set and net in old_stages and not (index == 0 and net in loaded):
                    back -= cell + wire - sum(old_stages[net])
        expected[pin] = back
    values = list(expected.values())
    lines.append("")
    lines.append(f"expected with the clock-set stages at release 1.0's delays: earliest {min(values):.1f} ps, "
                 f"latest {max(values):.1f} ps, skew {skew(values):.1f} ps")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
