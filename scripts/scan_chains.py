#!/usr/bin/env python3
import argparse
import itertools
import sys
from collections import Counter

import liberty
import netlist


class TraceError(Exception):
    pass


# CELL ROLES

def single_input_role(cell):
    """Returns 'buffer' or 'inverter' for a cell that only passes one input on."""
    if cell.ff or cell.latch or cell.statetable or cell.buses:
        return None
    inputs = cell.inputs()
    outputs = cell.outputs()
    if len(inputs) != 1 or len(outputs) != 1 or not outputs[0].function:
        return None
    tree = liberty.parse_function(outputs[0].function)
    if tree == ("var", inputs[0].name):
        return "buffer"
    if tree == ("not", ("var", inputs[0].name)):
        return "inverter"
    return None


def scan_flop_role(cell, scan_in, scan_enable):
    """Returns (output pin, inverts, clock pin) of a flop that shifts scan_in to an output while scan_enable is high."""
    if len(cell.ff) != 1 or scan_in not in cell.pins or scan_enable not in cell.pins:
        return None
    group = cell.ff[0]
    clocks = liberty.variables(liberty.parse_function(group.attrs.get("clocked_on", "0")))
    if len(clocks) != 1:
        return None
    state, inverse = group.args
    next_state = liberty.parse_function(group.attrs["next_state"])
    others = sorted(liberty.variables(next_state) - {scan_in, scan_enable})
    shifted = {}
    for value in (0, 1):
        results = set()
        for levels in itertools.product((0, 1), repeat=len(others)):
            values = dict(zip(others, levels), **{scan_in: value, scan_enable: 1})
            results.add(liberty.evaluate(next_state, values))
        if len(results) != 1:
            return None
        shifted[value] = results.pop()
    if shifted[0] == shifted[1]:
        return None
    for pin in cell.outputs():
        tree = liberty.parse_function(pin.function or "0")
        if liberty.variables(tree) - {state, inverse}:
            continue
        out = [liberty.evaluate(tree, {state: shifted[value], inverse: 1 - shifted[value]}) for value in (0, 1)]
        if out in ([0, 1], [1, 0]):
            return pin.name, out == [1, 0], clocks.pop()
    return None


# CONNECTIVITY

class Design:
    def __init__(self, module, cells, scan_in_pin, scan_enable_pin):
        self.module = module
        self.cells = cells
        self.drivers = {}
        self.roles = {}
        self.flops = []
        self.scan_in_pin = scan_in_pin
        self.scan_enable_pin = scan_enable_pin
        missing = Counter()
        for name in sorted({instance.cell for instance in module.instances}):
            if name not in cells:
                continue
            cell = cells[name]
            role = single_input_role(cell)
            if role:
                self.roles[name] = (role,)
                continue
            flop = scan_flop_role(cell, scan_in_pin, scan_enable_pin)
            if flop:
                self.roles[name] = ("flop",) + flop
            elif cell.clock_gate:
                self.roles[name] = ("gate",)

        for port in module.port_bits("input"):
            self.add_driver(port, ("port", port))
        for target, source in module.assigns:
            self.add_driver(target, ("assign", source))
        for instance in module.instances:
            cell = cells.get(instance.cell)
            if cell is None:
                if instance.pins:
                    missing[instance.cell] += 1
                continue
            for pin, bits in instance.pins.items():
                direction = cell.direction(pin)
                if not direction:
                    raise TraceError(f"{instance.name}: {instance.cell} has no pin {pin}")
                if direction in ("output", "inout"):
                    for bit in bits:
                        self.add_driver(bit, ("cell", instance, pin))
            role = self.roles.get(instance.cell)
            if role and role[0] == "flop":
                self.flops.append(instance)
        if missing:
            raise TraceError(f"cells with connections but no Liberty view: {dict(missing)}")

    def add_driver(self, bit, driver):
        if bit.startswith("1'b"):
            raise TraceError(f"a constant is driven by {describe(driver)}")
        if bit in self.drivers:
            raise TraceError(f"net {bit} has two drivers: {describe(self.drivers[bit])} and {describe(driver)}")
        self.drivers[bit] = driver

    def pin_net(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits:
            raise TraceError(f"{instance.name}.{pin} is not connected")
        if len(bits) != 1:
            raise TraceError(f"{instance.name}.{pin} takes {len(bits)} bits")
        return bits[0]

    def trace_back(self, net, stop_at_gate=False):
        """Follows a net back through buffers and inverters. Returns (driver, inversions)."""
        inversions = 0
        for _ in range(10000):
            if net.startswith("1'b"):
                return ("constant", net), inversions
            driver = self.drivers.get(net)
            if driver is None:
                return ("undriven", net), inversions
            if driver[0] == "port":
                return driver, inversions
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance, pin = driver[1], driver[2]
            role = self.roles.get(instance.cell, ("other",))
            if role[0] in ("buffer", "inverter"):
                inversions += role[0] == "inverter"
                input_pin = self.cells[instance.cell].inputs()[0].name
                net = self.pin_net(instance, input_pin)
                continue
            if role[0] == "gate" and stop_at_gate:
                clock_pin = next(p.name for p in self.cells[instance.cell].inputs()
                                 if p.attrs.get("clock_gate_clock_pin") == "true")
                net = self.pin_net(instance, clock_pin)
                continue
            return driver, inversions
        raise TraceError(f"net {net} lies on a loop of buffers")


def describe(driver):
    if driver[0] in ("port", "constant", "undriven"):
        return f"{driver[0]} {driver[1]}"
    if driver[0] == "assign":
        return f"assignment from {driver[1]}"
    return f"{driver[1].cell} {driver[1].name}.{driver[2]}"


# CHAINS

def trace_chain(design, scan_in, scan_out, scan_enable):
    problems = []
    flops = []
    inversions = 0
    seen = set()
    net = scan_out
    while True:
        driver, passed = design.trace_back(net)
        inversions += passed
        if driver[0] == "port":
            if driver[1] != scan_in:
                problems.append(f"starts at port {driver[1]}")
            break
        if driver[0] != "cell":
            problems.append(f"broken after {len(flops)} flops from the output: {describe(driver)}")
            break
        instance, pin = driver[1], driver[2]
        role = design.roles.get(instance.cell, ("other",))
        if role[0] != "flop" or pin != role[1]:
            problems.append(f"broken after {len(flops)} flops from the output: driven by {describe(driver)}")
            break
        if instance.name in seen:
            problems.append(f"loops at {instance.name}")
            break
        seen.add(instance.name)
        flops.append(instance)
        inversions += role[2]
        try:
            net = design.pin_net(instance, design.scan_in_pin)
        except TraceError as error:
            problems.append(f"broken after {len(flops)} flops from the output: {error}")
            break
    flops.reverse()
    if not flops and not problems:
        problems.append("holds no flop")

    # CLOCKS AND ENABLES
    clocks = Counter()
    for instance in flops:
        clock_pin = design.roles[instance.cell][3]
        driver, _ = design.trace_back(design.pin_net(instance, clock_pin), stop_at_gate=True)
        clocks[driver[1] if driver[0] == "port" else describe(driver)] += 1
        driver, inverted = design.trace_back(design.pin_net(instance, design.scan_enable_pin))
        if driver != ("port", scan_enable) or inverted % 2:
            problems.append(f"{instance.name}.{design.scan_enable_pin} comes from {describe(driver)}")
    if len(clocks) > 1:
        problems.append(f"mixes clocks {dict(clocks)}")
    clock = next(iter(clocks)) if clocks else "-"
    return flops, inversions, clock, problems


def port_bit(module, port, index):
    return f"{port}[{index}]" if port in module.ranges else port


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default="build/nerja_egs/finish/nerja_egs.v")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--include", help="SystemVerilog include with the chain lengths and inversions")
    args = parser.parse_args()

    try:
        modules = netlist.read(args.netlist)
        top = netlist.top_module(modules, args.top)
        design = Design(top, liberty.read_cells(args.liberty), "SI", "SE")
    except (OSError, netlist.NetlistError, liberty.LibertyError, TraceError) as error:
        print(f"scan_chains: FAIL, {error}")
        return 1

    outputs = top.bits(args.scan_out)
    count = len(outputs)
    if count == 0 or top.directions.get(args.scan_out) != "output" or len(top.bits(args.scan_in)) != count:
        print(f"scan_chains: FAIL, ports {args.scan_in} and {args.scan_out} do not pair up")
        return 1

    # TRACE
    chains = []
    failures = []
    owner = {}
    print(f"{'chain':>5}  {'clock':8} {'flops':>6} {'inversions':>10}  inverts")
    for index in range(count):
        try:
            flops, inversions, clock, problems = trace_chain(design, port_bit(top, args.scan_in, index),
                                                             port_bit(top, args.scan_out, index), args.scan_enable)
        except TraceError as error:
            flops, inversions, clock, problems = [], 0, "-", [str(error)]
        for instance in flops:
            if instance.name in owner:
                problems.append(f"shares {instance.name} with chain {owner[instance.name]}")
            owner.setdefault(instance.name, index)
        chains.append((len(flops), inversions % 2))
        print(f"{index:5d}  {clock:8} {len(flops):6d} {inversions:10d}  {'yes' if inversions % 2 else 'no'}")
        failures += [f"chain {index} {problem}" for problem in problems]

    # COVERAGE
    left = [instance.name for instance in design.flops if instance.name not in owner]
    if left:
        failures.append(f"{len(left)} scan flops on no chain, first {left[0]}")
    total = sum(length for length, _ in chains)
    print(f"scan flops {len(design.flops)}, on chains {total}, longest chain {max(chains)[0]}")

    if args.include and not failures:
        lengths = ", ".join(str(length) for length, _ in chains)
        inverts = ", ".join(f"1'b{invert}" for _, invert in chains)
        with open(args.include, "w") as handle:
            handle.write(f"localparam int CHAIN_COUNT = {count};\n")
            handle.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")
            handle.write(f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{inverts}}};\n")
            handle.write(f"localparam int LONGEST_CHAIN = {max(chains)[0]};\n")

    for failure in failures[:20]:
        print(f"  {failure}")
    if failures:
        print(f"scan_chains: FAIL, {len(failures)} faults in {count} chains of {args.netlist}")
        return 1
    print(f"scan_chains: PASS, {count} chains, {total} flops, lengths {min(chains)[0]} to {max(chains)[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
