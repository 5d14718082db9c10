#!/usr/bin/env python3
import argparse
import sys

import liberty
import netlist


class ModelError(Exception):
    pass


def header(cell_name, pins):
    lines = [f"module {cell_name} ({', '.join(pin.name for pin in pins)});"]
    for pin in pins:
        kind = "output" if pin.direction == "output" else "input" if pin.direction == "input" else "inout"
        lines.append(f"  {kind} {pin.name};")
    return lines


def expression(text, cell_name):
    try:
        return liberty.to_verilog(liberty.parse_function(text))
    except liberty.LibertyError as error:
        raise ModelError(f"{cell_name}: {error}")


def port_pins(cell):
    pins = [pin for pin in cell.pins.values() if pin.direction in ("input", "output", "inout")]
    if cell.buses:
        raise ModelError(f"{cell.name}: bus pins, give the cell a model of its own")
    return pins


def output_lines(cell):
    lines = []
    for pin in cell.outputs():
        function = pin.function or pin.attrs.get("state_function")
        if function is None:
            raise ModelError(f"{cell.name}: output {pin.name} has no function")
        lines.append(f"  assign {pin.name} = {expression(function, cell.name)};")
    return lines


def event(text, cell_name, name, lines):
    tree = liberty.parse_function(text)
    if tree[0] == "var":
        return f"posedge {tree[1]}"
    if tree[0] == "not" and tree[1][0] == "var":
        return f"negedge {tree[1][1]}"
    lines.append(f"  wire {name} = {expression(text, cell_name)};")
    return f"posedge {name}"


def storage_lines(cell, group, kind):
    if len(group.args) != 2:
        raise ModelError(f"{cell.name}: {kind} group without two state names")
    state, inverse = group.args
    attrs = group.attrs
    lines = [f"  reg {state};"]
    if any(inverse in (pin.function or "") for pin in cell.outputs()):
        lines.append(f"  wire {inverse} = ~{state};")
    events = []
    if kind == "ff":
        if "clocked_on" not in attrs or "next_state" not in attrs:
            raise ModelError(f"{cell.name}: ff without clocked_on or next_state")
        events.append(event(attrs["clocked_on"], cell.name, "lib_clock", lines))
    for attr, name in (("clear", "lib_clear"), ("preset", "lib_preset")):
        if attr in attrs:
            lines.append(f"  wire {name} = {expression(attrs[attr], cell.name)};")
            if kind == "ff":
                events.append(f"posedge {name}")
    if kind == "ff":
        lines.append(f"  always @({' or '.join(events)})")
        indent = "    "
    else:
        if "enable" not in attrs or "data_in" not in attrs:
            raise ModelError(f"{cell.name}: latch without enable or data_in")
        lines.append("  always @(*)")
        indent = "    "
    branches = []
    if "clear" in attrs:
        branches.append(("lib_clear", "1'b0"))
    if "preset" in attrs:
        branches.append(("lib_preset", "1'b1"))
    if kind == "ff":
        branches.append((None, expression(attrs["next_state"], cell.name)))
    else:
        branches.append((expression(attrs["enable"], cell.name), expression(attrs["data_in"], cell.name)))
    for index, (condition, value) in enumerate(branches):
        keyword = "if" if index == 0 else "else if"
        if condition is None:
            lines.append(f"{indent}{'else ' if index else ''}{state} <= {value};")
        else:
            lines.append(f"{indent}{keyword} ({condition}) {state} <= {value};")
    return lines


# The latch of a precontrol clock gate is open while the clock is low and
# takes the OR of enable and test enable. An unknown enable is therefore
# harmless while the test enable is high, as in scan shift.
def clock_gate_lines(cell):
    roles = {}
    for pin in cell.pins.values():
        for role in ("clock", "enable", "test", "out"):
            if pin.attrs.get(f"clock_gate_{role}_pin") == "true":
                roles[role] = pin.name
    if cell.clock_gate != "latch_posedge_precontrol":
        raise ModelError(f"{cell.name}: clock gate of kind {cell.clock_gate} has no model")
    if set(roles) != {"clock", "enable", "test", "out"}:
        raise ModelError(f"{cell.name}: clock gate pins not all marked")
    check_precontrol_table(cell, roles)
    clock, enable, test, out = roles["clock"], roles["enable"], roles["test"], roles["out"]
    return [
        "  reg enable_latched;",
        f"  always @({clock} or {enable} or {test})",
        f"    if ({clock} === 1'b0)",
        f"      enable_latched = {enable} | {test};",
        f"    else if ({clock} !== 1'b1 && enable_latched !== ({enable} | {test}))",
        "      enable_latched = 1'bx;",
        f"  assign {out} = {clock} & enable_latched;",
    ]


def check_precontrol_table(cell, roles):
    if len(cell.statetable) != 1:
        raise ModelError(f"{cell.name}: clock gate without one statetable")
    table = cell.statetable[0]
    inputs = table.args[0].split()
    rows = [row.split(":") for row in table.attrs.get("table", "").split(",") if row.strip()]
    for row in rows:
        if len(row) != 3:
            raise ModelError(f"{cell.name}: statetable row '{row}' not read")
        levels = dict(zip(inputs, row[0].split()))
        result = row[2].strip()
        clock = levels.get(roles["clock"])
        if clock == "H" and result == "N":
            continue
        if clock == "L":
            expected = "H" if "H" in (levels.get(roles["enable"]), levels.get(roles["test"])) else "L"
            if result == expected:
                continue
        raise ModelError(f"{cell.name}: statetable row '{':'.join(row)}' is not a precontrol latch")


def cell_model(cell):
    pins = port_pins(cell)
    lines = header(cell.name, pins)
    if cell.clock_gate:
        lines += clock_gate_lines(cell)
    elif cell.statetable:
        raise ModelError(f"{cell.name}: statetable cells other than clock gates have no model")
    else:
        for group in cell.ff:
            lines += storage_lines(cell, group, "ff")
        for group in cell.latch:
            lines += storage_lines(cell, group, "latch")
        lines += output_lines(cell)
    lines.append("endmodule")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="cells that have models of their own")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        modules = netlist.read(args.netlist)
        cells = liberty.read_cells(args.liberty)
    except (OSError, netlist.NetlistError, liberty.LibertyError) as error:
        print(f"cell_models: {error}")
        return 1

    used = {}
    for module in modules.values():
        for instance in module.instances:
            if instance.cell not in modules:
                used.setdefault(instance.cell, []).append(instance)

    text = ["`timescale 1ns / 1ps", ""]
    errors = []
    physical = 0
    modelled = 0
    for name in sorted(used):
        if name in args.skip:
            continue
        if name in cells:
            try:
                text += cell_model(cells[name]) + [""]
                modelled += 1
            except ModelError as error:
                errors.append(str(error))
            continue

        # Physical cells (fill, taps) have no Liberty view and no connections.
        if all(not instance.pins for instance in used[name]):
            text += [f"module {name} ();", "endmodule", ""]
            physical += 1
        else:
            errors.append(f"{name}: no Liberty view")

    if errors:
        for error in errors[:20]:
            print(f"cell_models: {error}")
        return 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(text))
    print(f"cell_models: {modelled} cells from Liberty, {physical} physical, in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
