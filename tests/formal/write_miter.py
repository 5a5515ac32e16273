#!/usr/bin/env python3
"""Write a miter of two copies of one unit for the model checker.

The copies start from the same power-up state and take the same inputs, and every register and
output of the second must equal the first in every cycle, except where an option narrows it.
The register list comes from the unit's flattened netlist in Yosys JSON (proc, flatten), so that
each register, latch and memory word is named as the RTL names it.
"""

import argparse
import json
import re
import sys


def width_range(width):
    return f"[{width - 1}:0] " if width > 1 else ""


def free_name(name, high, low):
    return f"second_{name}" if high is None else f"second_{name}_{high}_{low}"


def free_signal(name, width, parts):
    """The second copy's input: the common one, with each part free where its condition fails."""
    if len(parts) == 1 and parts[0][0] is None:
        return f"(({parts[0][2]}) ? {name} : second_{name})"
    pieces = []
    position = width - 1
    for high, low, condition in sorted(parts, key=lambda part: -part[0]):
        if high is None or high > position or low > high:
            sys.exit(f"write_miter: overlapping or whole parts of {name}")
        if high < position:
            pieces.append(f"{name}[{position}:{high + 1}]")
        pieces.append(f"(({condition}) ? {name}[{high}:{low}] : {free_name(name, high, low)})")
        position = low - 1
    if position >= 0:
        pieces.append(f"{name}[{position}:0]")
    return "{" + ", ".join(pieces) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("json", help="flattened unit in Yosys JSON")
    parser.add_argument("--unit", required=True, help="module of the first copy")
    parser.add_argument("--second", help="module of the second copy (the unit again if not given)")
    parser.add_argument("--top", required=True, help="name of the miter module")
    parser.add_argument("--parameters", default="", metavar="LIST",
                        help="parameter list of both copies, such as '.LANE(6)'")
    parser.add_argument("--output", required=True)
    parser.add_argument("--when", action="append", default=[], metavar="NAME=CONDITION",
                        help="compare register, memory word or output NAME only where CONDITION holds")
    parser.add_argument("--include", help="lines of the miter module to add, such as counts that the conditions use")
    parser.add_argument("--function-views", action="store_true",
                        help="each instance that keeps view_inputs and view_output wires gives both copies "
                             "the same output wherever both take the same inputs")
    parser.add_argument("--assume", action="append", default=[], metavar="CONDITION",
                        help="a condition on the inputs or the first copy, assumed in every cycle")
    parser.add_argument("--free-unless", action="append", default=[], metavar="INPUT=CONDITION",
                        help="the second copy takes a free INPUT of its own where CONDITION fails; "
                             "INPUT may name a bit range, as in gather[71:36]")
    arguments = parser.parse_args()

    design = json.load(open(arguments.json))
    if arguments.unit not in design["modules"]:
        sys.exit(f"write_miter: no module {arguments.unit} in {arguments.json}")
    unit = design["modules"][arguments.unit]
    second = arguments.second or arguments.unit
    conditions = dict(item.split("=", 1) for item in arguments.when)
    free_inputs = {}
    for item in arguments.free_unless:
        name, condition = item.split("=", 1)
        match = re.fullmatch(r"(\w+)(?:\[(\d+):(\d+)\])?", name)
        if not match:
            sys.exit(f"write_miter: cannot read the input {name}")
        port, high, low = match.group(1), match.group(2), match.group(3)
        free_inputs.setdefault(port, []).append((int(high) if high else None, int(low) if low else None, condition))

    # Registers and latches by the name of the wire that they drive
    wires = {tuple(net["bits"]): name for name, net in unit["netnames"].items() if not net.get("hide_name")}
    registers = []
    for cell_name, cell in unit["cells"].items():
        if cell["type"].startswith("$") and ("dff" in cell["type"] or "dlatch" in cell["type"]):
            output = tuple(cell["connections"]["Q"])
            if output not in wires:
                sys.exit(f"write_miter: register {cell_name} drives no named wire")
            registers.append(wires[output])
    words = []
    for name, memory in unit.get("memories", {}).items():
        offset = memory.get("start_offset", 0)
        words += [f"{name}[{index}]" for index in range(offset, offset + memory["size"])]
    if not registers:
        sys.exit("write_miter: the unit has no registers")
    views = []
    if arguments.function_views:
        views = sorted(name[:-len(".view_inputs")] for name in unit["netnames"] if name.endswith(".view_inputs"))
        missing = [view for view in views if f"{view}.view_output" not in unit["netnames"]]
        if not views or missing:
            sys.exit(f"write_miter: no function views, or views without an output: {missing}")
    ports = unit["ports"]
    for name in list(conditions) + list(free_inputs):
        if name not in ports and name not in registers and name not in words:
            sys.exit(f"write_miter: {name} is neither a port nor a register")

    lines = [f"// Written by tests/formal/write_miter.py from {arguments.json}", f"module {arguments.top} ("]
    inputs = [f"  input {width_range(len(port['bits']))}{name}"
              for name, port in ports.items() if port["direction"] == "input"]
    for name, parts in free_inputs.items():
        for high, low, condition in parts:
            width = len(ports[name]["bits"]) if high is None else high - low + 1
            inputs.append(f"  input {width_range(width)}{free_name(name, high, low)}")
    lines.append(",\n".join(inputs))
    lines.append(");")
    lines.append("")
    for name, port in ports.items():
        if port["direction"] == "output":
            lines.append(f"  wire {width_range(len(port['bits']))}first_{name};")
            lines.append(f"  wire {width_range(len(port['bits']))}second_{name}_out;")
    lines.append("")

    # The two copies
    for instance, module, copy in (("u_first", arguments.unit, "first"), ("u_second", second, "second")):
        connections = []
        for name, port in ports.items():
            if port["direction"] == "output":
                signal = f"first_{name}" if copy == "first" else f"second_{name}_out"
            elif copy == "second" and name in free_inputs:
                signal = free_signal(name, len(port["bits"]), free_inputs[name])
            else:
                signal = name
            connections.append(f"    .{name}({signal})")
        parameters = f" #({arguments.parameters})" if arguments.parameters else ""
        lines.append(f"  {module}{parameters} {instance} (\n" + ",\n".join(connections) + "\n  );")
        lines.append("")

    def compare(first, second_name, name):
        check = f"({first} == {second_name})"
        if name in conditions:
            check = f"(!({conditions[name]}) || {check})"
        return check

    if arguments.include:
        lines += [line.rstrip("\n") for line in open(arguments.include)]
        lines.append("")

    # Same power-up state, then the same registers and outputs in every cycle
    lines.append("  reg power_up = 1'b1;")
    lines.append("")
    lines.append("  always @(posedge clk) begin")
    lines.append("    power_up <= 1'b0;")
    lines.append("  end")
    lines.append("")
    lines.append("  always @* begin")
    lines.append("    if (power_up) begin")
    for name in registers + words:
        lines.append(f"      assume (u_first.{name} == u_second.{name});")
    lines.append("    end")
    for condition in arguments.assume:
        lines.append(f"    assume ({condition});")
    for view in views:
        lines.append(f"    if (u_first.{view}.view_inputs == u_second.{view}.view_inputs) "
                     f"assume (u_first.{view}.view_output == u_second.{view}.view_output);")
    for name in registers + words:
        lines.append(f"    assert {compare('u_first.' + name, 'u_second.' + name, name)};")
    for name, port in ports.items():
        if port["direction"] == "output":
            lines.append(f"    assert {compare('first_' + name, 'second_' + name + '_out', name)};")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    open(arguments.output, "w").write("\n".join(lines) + "\n")
    print(f"write_miter: {len(registers)} registers, {len(words)} memory words, "
          f"{sum(1 for port in ports.values() if port['direction'] == 'output')} outputs, {len(views)} function views")


if __name__ == "__main__":
    main()
