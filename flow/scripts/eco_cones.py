#!/usr/bin/env python3
# ============================================================================
# eco_cones.py
# Fan-in cones of new registers as ECO commands
# ============================================================================

"""eco_cones.py --netlist NEW.v --layout LAYOUT.v --out CONES.tcl

Writes the commands that build, in the routed layout of LAYOUT.v, every
register of NEW.v that LAYOUT.v lacks, with the fan-in cone of its D pin
copied gate for gate from NEW.v. A cone ends at register outputs, which
both netlists name alike, and at the pins of pads and macros. Each new
register is placed in the scan chain ahead of a neighbour: a register of
LAYOUT.v on the same clock and reset nets of NEW.v."""

import argparse
import re
import sys
from pathlib import Path

OUTPUTS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO", "GCLK", "p2c"}
REGISTER = re.compile(r"sg13g2_(dfrbp|dfrbpq|sdfrbp|sdfrbpq)_\d+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def layout_name(name):
    """A name as the layout's database holds it, with its brackets escaped"""
    return name.replace("[", "\\[").replace("]", "\\]")


def register_key(name):
    """A register's name without the suffix that synthesis gives its kind"""
    return plain(name).split("$", 1)[0]


def parse(path):
    text = Path(path).read_text()
    body = text[text.index(");") + 2:]
    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "assign", "inout"):
            continue
        cells[plain(name)] = (master, {pin: plain(net) for pin, net in PIN.findall(pins)})
    return cells


def drivers(cells):
    table = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS and master.startswith("sg13g2_"):
                table.setdefault(net, (name, master, pin))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    new = parse(arguments.netlist)
    old = parse(arguments.layout)
    driven = drivers(new)
    old_registers = {register_key(name): name for name, (master, _) in old.items() if REGISTER.match(master)}
    new_registers = {name for name, (master, _) in new.items() if REGISTER.match(master)}
    added = sorted(name for name in new_registers if register_key(name) not in old_registers)
    if not added:
        sys.exit("eco_cones: the netlist adds no register to the layout's")

    lines = [f"# Written by flow/scripts/eco_cones.py from {arguments.netlist} against {arguments.layout}"]
    gates = {}
    anchors = {}
    internal = {}
    anchor = None

    def eco_name(name):
        """A gate's name in the layout, apart from the layout's own gates"""
        module, _, leaf = name.rpartition(".")
        renamed = f"{module}.eco{leaf}" if module else f"eco{leaf}"
        if renamed in old:
            sys.exit(f"eco_cones: {renamed} is already a cell of {arguments.layout}")
        return renamed

    def reference(net):
        """A leaf of a cone as {pin INSTANCE PIN}, or an ECO net as {net NAME}"""
        if net in ("1'b0", "1'b1") or net.startswith("1'h"):
            sys.exit(f"eco_cones: constant {net} in a cone; the netlist ties with cells")
        source = driven.get(net)
        if source is None:
            sys.exit(f"eco_cones: {net} has no driver in {arguments.netlist}")
        name, master, pin = source
        if REGISTER.match(master):
            key = register_key(name)
            if key in old_registers:
                return f"{{pin {{{layout_name(old_registers[key])}}} {pin}}}"
            return f"{{pin {{{layout_name(name)}}} {pin}}}"
        if master.startswith("sg13g2_IOPad"):
            if name not in old:
                sys.exit(f"eco_cones: {name} ({master}) is not in {arguments.layout}")
            return f"{{pin {{{layout_name(name)}}} {pin}}}"
        if "lgcp" in master or master.startswith("sg13g2_dl"):
            sys.exit(f"eco_cones: the cone of a new register reaches {name} ({master})")
        if name not in gates:
            gates[name] = None
            anchors[name] = anchor
            _, pins = new[name]
            for input_pin, input_net in pins.items():
                if input_pin not in OUTPUTS:
                    reference(input_net)
            gates[name] = pins
        internal.setdefault(net, f"eco_net_{len(internal)}")
        return f"{{net {internal[net]}}}"

    # New registers, each with a neighbour in the scan chain
    neighbour_of = {}
    for name in added:
        master, pins = new[name]
        neighbours = sorted(
            other for other in new_registers
            if other != name and register_key(other) in old_registers
            and new[other][1].get("CLK") == pins.get("CLK") and new[other][1].get("RESET_B") == pins.get("RESET_B"))
        if not neighbours:
            sys.exit(f"eco_cones: no register of the layout shares the clock and reset of {name}")
        module = name.rsplit(".", 1)[0]
        neighbours.sort(key=lambda other: (not other.startswith(module + "."), other))
        neighbour_of[name] = old_registers[register_key(neighbours[0])]
        lines.append(f"eco_register {{{layout_name(name)}}} {{{layout_name(neighbour_of[name])}}}")
    for name in added:
        anchor = layout_name(neighbour_of[name])
        lines.append(f"eco_connect {{{layout_name(name)}}} D {reference(new[name][1]['D'])}")

    # Gates in the order of their creation, outputs named first
    for name, pins in gates.items():
        master = new[name][0]
        connections = []
        for pin, net in pins.items():
            if pin in OUTPUTS:
                internal.setdefault(net, f"eco_net_{len(internal)}")
                connections.append(f"{pin} {{net {internal[net]}}}")
            else:
                connections.append(f"{pin} {reference(net)}")
        lines.append(f"eco_gate {master} {{{layout_name(eco_name(name))}}} {{{anchors[name]}}} {{{' '.join(connections)}}}")

    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"eco_cones: {len(added)} new registers, {len(gates)} gates in their cones")


if __name__ == "__main__":
    main()
