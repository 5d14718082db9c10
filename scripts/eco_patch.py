#!/usr/bin/env python3
"""Writes the logic patch of a functional ECO as odb commands.

The listed registers are taken from the resynthesized netlist with the
combinational cells of their fan-in cones. The cones stop at registers, clock
gates, macros and ports, whose nets are found in the routed netlist by
instance and pin name. Copied cells and their inner nets get a prefix, since
synthesis numbers gates and nets afresh on every run.
"""
import argparse
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty  # noqa: E402
import netlist  # noqa: E402


class PatchError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


def tcl_word(name):
    if any(char in name for char in "{}\\"):
        raise PatchError(f"name {name!r} cannot be quoted")
    return "{" + name + "}"


class Design:
    """One flat netlist with its drivers and loads, bit by bit."""

    def __init__(self, path, top, cells, macros):
        modules = netlist.read(path)
        self.module = netlist.top_module(modules, top)
        self.cells = cells
        self.macros = set(macros)
        self.alias = {}
        for target, source in self.module.assigns:
            self.alias[target] = source
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for instance in self.module.instances:
            name = plain(instance.name)
            self.instances[name] = instance
            for bus, bits in list(instance.pins.items()):
                if len(bits) > 1:
                    del instance.pins[bus]
                    for index, bit in enumerate(bits):
                        instance.pins[f"{bus}[{len(bits) - 1 - index}]"] = [bit]
            for pin, bits in instance.pins.items():
                if not bits:
                    continue
                bit = self.net(bits[0])
                if self.is_output(instance.cell, pin):
                    if bit in self.driver:
                        raise PatchError(f"{path}: net {bit} has two drivers")
                    self.driver[bit] = (name, pin)
                else:
                    self.loads[bit].append((name, pin))
        self.inputs = set(self.module.port_bits("input"))

    def net(self, bit):
        seen = set()
        while bit in self.alias and bit not in seen:
            seen.add(bit)
            bit = self.alias[bit]
        return plain(bit)

    def cell(self, name):
        if name not in self.cells:
            raise PatchError(f"cell {name} is in no library")
        return self.cells[name]

    def is_output(self, cell_name, pin):
        return self.cell(cell_name).direction(pin.split("[")[0]) in ("output", "inout")

    def is_boundary(self, instance_name):
        cell_name = self.instances[instance_name].cell
        if cell_name in self.macros:
            return True
        cell = self.cell(cell_name)
        return bool(cell.ff or cell.latch or cell.statetable or cell.clock_gate)

    def pin_net(self, instance_name, pin):
        bits = self.instances[instance_name].pins.get(pin, [])
        return self.net(bits[0]) if bits else None


def constant(bit):
    return bit in ("1'b0", "1'b1", "0", "1")


def build_patch(new, old, registers, prefix, data_pins):
    """Returns the new cells, the boundary map and the register rewiring."""
    copied = []
    copied_set = set()
    boundary = {}
    created = []
    rewired = []

    for register in registers:
        if register not in new.instances:
            raise PatchError(f"register {register} is not in the resynthesized netlist")
        if not new.is_boundary(register):
            raise PatchError(f"{register} is no register")
        if register not in old.instances:
            created.append(register)

    # CONES
    pending = []
    for register in registers:
        for pin in data_pins:
            net = new.pin_net(register, pin)
            if net is not None:
                pending.append(net)
                rewired.append((register, pin, net))
    seen_nets = set()
    while pending:
        net = pending.pop()
        if net in seen_nets or constant(net):
            continue
        seen_nets.add(net)
        if net in new.inputs and net not in new.driver:
            boundary[net] = ("port", net)
            continue
        if net not in new.driver:
            raise PatchError(f"net {net} of the resynthesized netlist has no driver")
        instance_name, pin = new.driver[net]
        if new.is_boundary(instance_name):
            boundary[net] = ("pin", instance_name, pin)
            continue
        if instance_name not in copied_set:
            copied_set.add(instance_name)
            copied.append(instance_name)
            instance = new.instances[instance_name]
            for input_pin, bits in instance.pins.items():
                if not new.is_output(instance.cell, input_pin) and bits:
                    pending.append(new.net(bits[0]))
    return copied, boundary, created, rewired


def port_net(old, port):
    """The routed netlist's net for an input port, behind its buffer if it has one."""
    net = old.net(port)
    loads = old.loads.get(net, [])
    if len(loads) == 1:
        instance_name, pin = loads[0]
        if old.instances[instance_name].cell.startswith("BUF"):
            for out_pin, bits in old.instances[instance_name].pins.items():
                if old.is_output(old.instances[instance_name].cell, out_pin):
                    return old.net(bits[0])
    return net


def write_tcl(path, new, old, copied, boundary, created, rewired, prefix):
    lines = []
    created_set = set(created)

    # A new net gets the prefix, and underscores for brackets, so that no
    # name reads as a bit of a bus; a net at the boundary is the routed one.
    def fresh(net):
        return prefix + net.replace("[", "_").replace("]", "_")

    def new_net_name(net):
        kind = boundary.get(net)
        if kind is None:
            return f"new {tcl_word(fresh(net))}"
        if kind[0] == "port":
            return f"old {tcl_word(port_net(old, kind[1]))}"
        instance_name, pin = kind[1], kind[2]
        if instance_name in created_set:
            return f"new {tcl_word(fresh(net))}"
        if instance_name not in old.instances:
            raise PatchError(f"{instance_name} drives a cone but is not in the routed netlist")
        found = old.pin_net(instance_name, pin)
        if found is None:
            raise PatchError(f"{instance_name}.{pin} is open in the routed netlist")
        return f"old {tcl_word(found)}"

    lines.append("# Generated by scripts/eco_patch.py from the resynthesized netlist.")
    lines.append("# NEW REGISTERS")
    for register in created:
        lines.append(f"lappend eco_created [eco_register {tcl_word(register)} {new.instances[register].cell}]")
    lines.append("")
    lines.append("# CONE CELLS")
    for name in copied:
        lines.append(f"lappend eco_created [eco_instance {tcl_word(prefix + name)} {new.instances[name].cell}]")
    lines.append("")
    lines.append("# CONNECTIONS")
    ties = []
    for name in copied + created:
        instance = new.instances[name]
        target = prefix + name if name in copied else name
        for pin, bits in instance.pins.items():
            if not bits:
                continue
            bit = new.net(bits[0])
            if constant(bit):
                ties.append((target, pin, bit))
                continue
            if name in created and pin == "CLK":
                continue
            if name in created and not new.is_output(instance.cell, pin):
                continue
            lines.append(f"eco_connect {tcl_word(target)} {pin} {new_net_name(bit)}")
    for target, pin, bit in ties:
        raise PatchError(f"{target}.{pin} is tied to {bit}: constants are not handled")

    lines.append("")
    lines.append("# REGISTER INPUTS")
    for register, pin, net in rewired:
        lines.append(f"eco_rewire {tcl_word(register)} {pin} {new_net_name(net)}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--registers", required=True, help="file with one register name a line")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        cells = liberty.read_cells(args.liberty)
        new = Design(args.new, args.top, cells, args.macro)
        old = Design(args.old, args.top, cells, args.macro)
        registers = [line.split("#")[0].strip() for line in Path(args.registers).read_text().splitlines()]
        registers = [name for name in registers if name]
        copied, boundary, created, rewired = build_patch(new, old, registers, args.prefix, ["D"])
        write_tcl(args.tcl, new, old, copied, boundary, created, rewired, args.prefix)
    except (PatchError, netlist.NetlistError, liberty.LibertyError, OSError) as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        return 1

    usage = defaultdict(int)
    for name in copied + created:
        usage[new.instances[name].cell] += 1
    area = sum(float(cells[new.instances[name].cell].group.attrs.get("area", 0)) for name in copied + created)
    with open(args.report, "w") as report:
        report.write(f"registers listed {len(registers)}, of them new {len(created)}\n")
        report.write(f"cone cells copied {len(copied)}\n")
        report.write(f"cells added {len(copied) + len(created)}, area {area:.2f} um2\n")
        report.write(f"boundary nets {len(boundary)}\n")
        for cell_name in sorted(usage):
            report.write(f"  {cell_name} {usage[cell_name]}\n")
    print(open(args.report).read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
