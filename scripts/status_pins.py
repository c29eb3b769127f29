#!/usr/bin/env python3
# ============================================================================
# status_pins.py
# Status outputs driven by one register alone
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# Exit codes: 1 for a fault in the design, 2 for a check that could not run
FAULT = 1
BROKEN = 2

SIMPLE = re.compile(r"[A-Za-z_][\w$]*")


class Broken(Exception):
    pass


def read(path):
    if not Path(path).is_file():
        raise Broken(f"no file {path}")
    return Path(path).read_text(errors="replace")


def line_of(text, position):
    return text.count("\n", 0, position) + 1


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# The SRAM views end some attributes at the line instead of a semicolon
LIBERTY_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<open>(?P<kind>\w+)\s*\((?P<args>(?:"[^"]*"|[^")])*)\)\s*\{)
  | (?P<complex>\w+\s*\((?:"[^"]*"|[^")])*\)[ \t]*(?:;|(?=\n)))
  | (?P<simple>(?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;"{}\n]*?)[ \t]*(?:;|(?=\n)))
  | (?P<close>\}\s*;?)
""", re.X)


class Group:
    __slots__ = ("kind", "args", "attributes", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = [arg.strip().strip('"').strip() for arg in args.split(",")] if args.strip() else []
        self.attributes = {}
        self.groups = []

    def value(self, key):
        value = self.attributes.get(key)
        return value.strip('"') if value is not None else None


def parse_liberty(path):
    text = read(path)
    text = re.sub(r"/\*.*?\*/", lambda found: "\n" * found.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\[ \t]*\n", " \n", text)
    root = Group("file", "")
    stack = [root]
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.group("open"):
            group = Group(match.group("kind"), match.group("args"))
            stack[-1].groups.append(group)
            stack.append(group)
        elif match.group("simple"):
            stack[-1].attributes[match.group("key")] = match.group("value").strip()
        elif match.group("close"):
            if len(stack) == 1:
                raise Broken(f"{path}:{line_of(text, match.start())}: unmatched closing brace")
            stack.pop()
    if position != len(text):
        raise Broken(f"{path}:{line_of(text, position)}: cannot parse {text[position:position + 40]!r}")
    if len(stack) != 1:
        raise Broken(f"{path}: {stack[-1].kind} ({', '.join(stack[-1].args)}) is not closed")
    return root


class Pin:
    def __init__(self, name, direction, bits=(None,)):
        self.name = name
        self.direction = direction
        self.bits = list(bits)
        self.function = None
        self.tristate = False
        self.pad = False


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.pad = False
        self.states = set()
        self.module = None
        self.opaque = False


def bus_bits(bus, types, path):
    type_name = bus.value("bus_type")
    if type_name not in types:
        raise Broken(f"{path}: bus {bus.args[0]} has unknown bus_type {type_name}")
    first, last = types[type_name]
    step = -1 if first > last else 1
    return range(first, last + step, step)


def read_liberty(path, cells):
    for library in parse_liberty(path).groups:
        if library.kind != "library":
            raise Broken(f"{path}: top group is {library.kind}, not library")
        types = {}
        for group in library.groups:
            if group.kind == "type":
                try:
                    types[group.args[0]] = (int(group.value("bit_from")), int(group.value("bit_to")))
                except (TypeError, ValueError):
                    raise Broken(f"{path}: type {group.args[0]} has no bit range")
        for group in library.groups:
            if group.kind == "cell":
                cells[group.args[0]] = liberty_cell(group, types, path)


def liberty_cell(group, types, path):
    cell = Cell(group.args[0])
    cell.pad = group.value("pad_cell") == "true"

    # State variables of the cell itself; test_cell views are left out
    for child in group.groups:
        if child.kind in ("ff", "latch", "ff_bank", "latch_bank"):
            cell.states.update(child.args[:2])

    for child in group.groups:
        if child.kind == "pin":
            names, bits = child.args, [None]
        elif child.kind == "bus":
            names, bits = child.args[:1], bus_bits(child, types, path)
        else:
            continue
        direction = child.value("direction")
        if direction is None:
            direction = next((pin.value("direction") for pin in child.groups
                              if pin.kind == "pin" and pin.value("direction")), None)
        if direction not in ("input", "output", "inout", "internal"):
            raise Broken(f"{path}: pin {names[0]} of {cell.name} has no direction")
        for name in names:
            pin = Pin(name, direction, bits)
            pin.function = child.value("function")
            pin.tristate = "three_state" in child.attributes
            pin.pad = child.value("is_pad") == "true"
            cell.pins[name] = pin
    return cell


def strip_inversion(function):
    text = function.replace(" ", "")
    inverted = False
    while True:
        if text.startswith("(") and text.endswith(")") and balanced(text[1:-1]):
            text = text[1:-1]
        elif text.startswith("!"):
            text, inverted = text[1:], not inverted
        elif text.endswith("'"):
            text, inverted = text[:-1], not inverted
        else:
            return text, inverted


def balanced(text):
    depth = 0
    for character in text:
        depth += {"(": 1, ")": -1}.get(character, 0)
        if depth < 0:
            return False
    return depth == 0


def classify(cell, pin):
    """register, buffer, inverter, tie, tristate, macro, block, opaque or logic"""
    if cell.module is not None:
        return "opaque" if cell.opaque else "block"
    if pin.function is None:
        return "macro"
    core, inverted = strip_inversion(pin.function)
    if core in cell.states:
        return "register"
    if core in ("0", "1"):
        return "tie"
    if pin.tristate:
        return "tristate"
    inputs = [other for other in cell.pins.values() if other.direction == "input"]
    if len(inputs) == 1 and inputs[0].bits == [None] and core == inputs[0].name:
        return "inverter" if inverted else "buffer"
    return "logic"


# ----------------------------------------------------------------------------
# Verilog netlists
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<punct>[()\[\]{},;.:=#])
""", re.X | re.S)

DIRECTIONS = ("input", "output", "inout")


class Const:
    __slots__ = ("value",)

    def __init__(self, value):
        self.value = value

    def __str__(self):
        return f"1'b{self.value}"


def net_key(token):
    if token.startswith("\\"):
        return token[1:] if SIMPLE.fullmatch(token[1:]) else token
    return token


def bit_key(name, index):
    return f"{name} [{index}]" if name.startswith("\\") else f"{name}[{index}]"


def shown(key):
    return key.lstrip("\\").replace(" [", "[")


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Instance:
    __slots__ = ("cell", "name", "pins", "line")

    def __init__(self, cell, name, line):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.line = line


class VerilogParser:
    def __init__(self, path):
        self.path = path
        self.text = read(path)
        self.tokens = []
        position = 0
        line = 1
        for match in VERILOG_TOKEN.finditer(self.text):
            if match.start() != position:
                break
            position = match.end()
            kind = match.lastgroup
            if kind in ("space", "directive"):
                line += match.group().count("\n")
            else:
                self.tokens.append((kind, match.group(), line))
        if position != len(self.text):
            raise Broken(f"{path}:{line}: cannot read {self.text[position:position + 40]!r}")
        self.tokens.append(("end", "", line))
        self.index = 0

    def peek(self):
        return self.tokens[self.index][1]

    def take(self, expected=None):
        kind, text, position = self.tokens[self.index]
        if expected is not None and text != expected:
            self.error(f"expected {expected!r}, found {text!r}")
        if kind == "end":
            self.error("unexpected end of file")
        self.index += 1
        return text

    def identifier(self):
        kind, text, _ = self.tokens[self.index]
        if kind not in ("name", "escaped"):
            self.error(f"expected a name, found {text!r}")
        self.index += 1
        return net_key(text)

    def number(self):
        kind, text, _ = self.tokens[self.index]
        if kind != "number" or not text.isdigit():
            self.error(f"expected a number, found {text!r}")
        self.index += 1
        return int(text)

    def error(self, message):
        raise Broken(f"{self.path}:{self.position()}: {message}")

    def position(self):
        return self.tokens[self.index][2]

    # Structure
    def modules(self):
        found = {}
        while self.tokens[self.index][0] != "end":
            self.take("module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.identifier(), self.path)
        if self.peek() == "#":
            self.error(f"parameters of module {module.name} are not read")
        if self.peek() == "(":
            self.take("(")
            if self.peek() in DIRECTIONS:
                self.ansi_ports(module)
            else:
                while self.peek() != ")":
                    module.ports.append(self.identifier())
                    if self.peek() == ",":
                        self.take(",")
            self.take(")")
        self.take(";")

        while self.peek() != "endmodule":
            word = self.peek()
            if word in DIRECTIONS:
                self.take()
                self.declaration(module, word)
            elif word in ("wire", "tri"):
                self.take()
                self.declaration(module, None)
            elif word == "assign":
                self.take()
                self.assignments(module)
            elif self.tokens[self.index][0] in ("name", "escaped") and word not in ("reg", "always", "initial",
                                                                                      "supply0", "supply1",
                                                                                      "parameter", "localparam"):
                self.instances(module)
            else:
                self.error(f"cannot read statement {word!r} in module {module.name}")
        self.take("endmodule")
        for port in module.ports:
            if port not in module.directions:
                raise Broken(f"{self.path}: port {shown(port)} of {module.name} has no direction")
        return module

    def ansi_ports(self, module):
        direction = None
        while self.peek() != ")":
            if self.peek() in DIRECTIONS:
                direction = self.take()
                if self.peek() in ("wire", "tri"):
                    self.take()
                span = self.range()
            name = self.identifier()
            module.ports.append(name)
            module.directions[name] = direction
            if span:
                module.ranges[name] = span
            if self.peek() == ",":
                self.take(",")

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        first = self.number()
        self.take(":")
        last = self.number()
        self.take("]")
        return first, last

    def declaration(self, module, direction):
        if self.peek() in ("wire", "tri"):
            self.take()
        span = self.range()
        while True:
            name = self.identifier()
            if direction:
                module.directions[name] = direction
            if span:
                module.ranges[name] = span
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def assignments(self, module):
        while True:
            line = self.position()
            left = self.expression()
            self.take("=")
            module.assigns.append((left, self.expression(), line))
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def instances(self, module):
        cell = self.identifier()
        if self.peek() == "#":
            self.error(f"parameters of {shown(cell)} are not read")
        while True:
            instance = Instance(cell, self.identifier(), self.position())
            if self.peek() == "[":
                self.error(f"instance array {shown(instance.name)} is not read")
            self.take("(")
            while self.peek() != ")":
                if self.peek() != ".":
                    self.error(f"connections of {shown(instance.name)} must be by name")
                self.take(".")
                pin = self.identifier()
                self.take("(")
                instance.pins[pin] = None if self.peek() == ")" else self.expression()
                self.take(")")
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            module.instances.append(instance)
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    # Expressions, kept as trees until every range is known
    def expression(self):
        kind, text, _ = self.tokens[self.index]
        if text == "{":
            self.take("{")
            parts = [self.expression()]
            if self.peek() == "{":
                self.error("replication is not read")
            while self.peek() == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        if kind == "number":
            self.take()
            return ("const", constant_bits(text, self))
        name = self.identifier()
        if self.peek() != "[":
            return ("net", name)
        self.take("[")
        first = self.number()
        if self.peek() == ":":
            self.take(":")
            last = self.number()
            self.take("]")
            return ("part", name, first, last)
        self.take("]")
        return ("bit", name, first)


def constant_bits(text, parser):
    if "'" not in text:
        parser.error(f"unsized constant {text}")
    width, value = text.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    size = {"b": 1, "o": 3, "h": 4}.get(base)
    if base == "d":
        if not digits.isdigit():
            parser.error(f"cannot read constant {text}")
        bits = format(int(digits), "b")
    else:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("x" if digit == "x" else "z") * size
            else:
                bits += format(int(digit, 16), "b").zfill(size)[-size:]
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, bits[0] if bits and bits[0] in "xz" else "0")[-width:]
    return [Const(bit) for bit in bits]


def span_bits(first, last):
    step = -1 if first > last else 1
    return range(first, last + step, step)


def expand(module, tree):
    kind = tree[0]
    if kind == "concat":
        return [bit for part in tree[1] for bit in expand(module, part)]
    if kind == "const":
        return list(tree[1])
    name = tree[1]
    span = module.ranges.get(name)
    if kind == "net":
        return [bit_key(name, index) for index in span_bits(*span)] if span else [name]
    if span is None:
        raise Broken(f"{module.path}: {shown(name)} is selected in {module.name} but is not a vector")
    indices = list(span_bits(*span))
    wanted = [tree[2]] if kind == "bit" else list(span_bits(tree[2], tree[3]))
    for index in wanted:
        if index not in indices:
            raise Broken(f"{module.path}: {shown(name)}[{index}] is outside its range in {module.name}")
    return [bit_key(name, index) for index in wanted]


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

def module_cell(module, opaque):
    cell = Cell(module.name)
    cell.module = module
    cell.opaque = opaque
    for port in module.ports:
        span = module.ranges.get(port)
        cell.pins[port] = Pin(port, module.directions[port], span_bits(*span) if span else [None])
    return cell


class Connectivity:
    """Nets of one module, joined through assigns, with their drivers"""

    def __init__(self, module, cells):
        self.module = module
        self.parent = {}
        self.port_bits = {port: expand(module, ("net", port)) for port in module.ports}

        # Assigns join nets; constants drive them
        constants = []
        for left, right, line in module.assigns:
            left_bits, right_bits = expand(module, left), expand(module, right)
            if len(left_bits) != len(right_bits):
                raise Broken(f"{module.path}:{line}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for target, source in zip(left_bits, right_bits):
                if isinstance(target, Const):
                    raise Broken(f"{module.path}:{line}: assign to a constant")
                if isinstance(source, Const):
                    constants.append((target, source, line))
                else:
                    self.join(target, source)

        self.drivers = {}
        self.connections = []
        for port, bits in self.port_bits.items():
            if module.directions[port] in ("input", "inout"):
                for position, bit in enumerate(bits):
                    self.drive(bit, ("port", port, position))
        for target, source, line in constants:
            self.drive(target, ("const", source, line))
        for number, instance in enumerate(module.instances):
            cell = cells.get(instance.cell)
            if cell is None:
                raise Broken(f"{module.path}:{instance.line}: unknown cell {shown(instance.cell)} "
                             f"({shown(instance.name)})")
            pins = {}
            for name, tree in instance.pins.items():
                pin = cell.pins.get(name)
                if pin is None:
                    raise Broken(f"{module.path}:{instance.line}: {cell.name} has no pin {shown(name)}")
                bits = expand(module, tree) if tree is not None else [None] * len(pin.bits)
                if len(bits) != len(pin.bits):
                    raise Broken(f"{module.path}:{instance.line}: {len(bits)} bits on pin {shown(name)} "
                                 f"of {shown(instance.name)}, which has {len(pin.bits)}")
                pins[name] = bits
                if pin.direction in ("output", "inout"):
                    for position, bit in enumerate(bits):
                        if isinstance(bit, str):
                            self.drive(bit, ("pin", number, name, position))
            self.connections.append(pins)

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while key != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)

    def drive(self, key, driver):
        self.drivers.setdefault(self.find(key), []).append(driver)


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

class Fault(Exception):
    pass


class Frame:
    def __init__(self, nets, prefix, parent=None, instance=None):
        self.nets = nets
        self.prefix = prefix
        self.parent = parent
        self.instance = instance


def describe(frame, driver):
    if driver[0] == "port":
        return f"port {frame.prefix}{shown(driver[1])}"
    if driver[0] == "const":
        return f"constant {driver[1]}"
    instance = frame.nets.module.instances[driver[1]]
    return f"{frame.prefix}{shown(instance.name)} ({shown(instance.cell)})"


def next_net(bit, what):
    if bit is None:
        raise Fault(f"{what}, which is unconnected")
    if isinstance(bit, Const):
        raise Fault(f"{what}, which is tied to {bit}")
    return bit


def trace(port, net, top, blocks, cells):
    frame = Frame(top, "")
    counts = {"buffer": 0, "inverter": 0}
    seen = set()
    first = True
    for _ in range(100000):
        root = frame.nets.find(net)
        if (frame.prefix, root) in seen:
            raise Fault(f"a loop through net {frame.prefix}{shown(root)}")
        seen.add((frame.prefix, root))
        drivers = frame.nets.drivers.get(root, [])
        if not drivers:
            raise Fault(f"undriven net {frame.prefix}{shown(root)}")
        if len(drivers) > 1:
            names = ", ".join(describe(frame, driver) for driver in drivers)
            raise Fault(f"net {frame.prefix}{shown(root)} with {len(drivers)} drivers ({names})")
        driver = drivers[0]

        # Constants and ports
        if driver[0] == "const":
            raise Fault(f"constant {driver[1]} on net {frame.prefix}{shown(root)} (assign, line {driver[2]})")
        if driver[0] == "port":
            name, position = driver[1], driver[2]
            if frame.parent is None:
                raise Fault(f"top-level input {shown(name)}")
            bit = frame.parent.nets.connections[frame.instance][name][position]
            outer = frame.parent.nets.module.instances[frame.instance]
            net = next_net(bit, f"pin {shown(name)} of {frame.parent.prefix}{shown(outer.name)}")
            frame = frame.parent
            continue

        number, pin_name, position = driver[1], driver[2], driver[3]
        instance = frame.nets.module.instances[number]
        cell = cells[instance.cell]
        pin = cell.pins[pin_name]
        name = f"{frame.prefix}{shown(instance.name)}"
        if first and not (cell.pad and pin.pad):
            raise Fault(f"{name} ({cell.name}), which is not an output pad")
        kind = classify(cell, pin)

        # Into a block's own netlist
        if kind == "block":
            inner = blocks[cell.name]
            frame = Frame(inner, f"{name}/", frame, number)
            net = inner.port_bits[pin_name][position]
            first = False
            continue
        if kind == "opaque":
            raise Broken(f"{port} reaches {name} ({cell.name}), whose netlist was not given")

        if kind == "register":
            return name, cell.name, pin_name, counts
        if kind not in ("buffer", "inverter"):
            article = {"tie": "a tie cell", "tristate": "a tristate driver", "macro": "a macro output",
                       "logic": "a logic gate"}[kind]
            raise Fault(f"{name} ({cell.name}) pin {shown(pin_name)}, {article}")
        if not first:
            counts[kind] += 1
        source = next(other for other in cell.pins.values() if other.direction == "input")
        bit = frame.nets.connections[number].get(source.name, [None])[0]
        net = next_net(bit, f"pin {source.name} of {name}")
        first = False
    raise Broken(f"{port}: the trace did not end")


def plural(count, word):
    return f"{count} {word}{'' if count == 1 else 's'}"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def run(args):
    cells = {}
    for path in args.lib:
        read_liberty(path, cells)
    for path in args.model:
        for module in VerilogParser(path).modules().values():
            cells[module.name] = module_cell(module, opaque=True)

    # Every module but the top is a block to trace into
    block_modules = VerilogParser(args.netlist).modules()
    if args.top not in block_modules:
        raise Broken(f"{args.netlist} holds no module {args.top}")
    top_module = block_modules.pop(args.top)
    for path in args.block:
        block_modules.update(VerilogParser(path).modules())
    for module in block_modules.values():
        cells[module.name] = module_cell(module, opaque=False)
    blocks = {name: Connectivity(module, cells) for name, module in block_modules.items()}
    top = Connectivity(top_module, cells)

    faults = []
    for port in args.port:
        key = port
        match = re.fullmatch(r"(.+)\[(\d+)\]", port)
        if match and net_key(match.group(1)) in top.module.ranges:
            key = bit_key(net_key(match.group(1)), int(match.group(2)))
        elif not SIMPLE.fullmatch(port):
            key = "\\" + port
        owner = next((name for name, bits in top.port_bits.items() if key in bits), None)
        if owner is None or top.module.directions[owner] != "output":
            raise Broken(f"{args.top} has no output port {port}")
        try:
            name, cell, pin, counts = trace(port, key, top, blocks, cells)
        except Fault as fault:
            print(f"status_pins: {port} FAIL at {fault}")
            faults.append(port)
            continue
        parts = [plural(counts[kind], kind) for kind in ("buffer", "inverter") if counts[kind]]
        through = f"through {' and '.join(parts)}" if parts else "directly"
        print(f"status_pins: {port} driven by {name} ({cell}) pin {shown(pin)} {through}")

    if faults:
        print(f"status_pins: FAIL {len(faults)} of {len(args.port)} ports not driven by one register "
              f"alone ({', '.join(faults)})")
        return FAULT
    print(f"status_pins: PASS {len(args.port)} ports")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Status outputs driven by one register alone")
    parser.add_argument("--netlist", required=True, help="gate-level netlist of the chip")
    parser.add_argument("--block", action="append", default=[], help="netlist of a block to trace into")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[], help="Liberty of cells, pads and macros")
    parser.add_argument("--model", action="append", default=[], help="Verilog of cells without Liberty")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()
    if not args.lib:
        print("status_pins: no Liberty given", file=sys.stderr)
        return BROKEN
    try:
        return run(args)
    except Broken as error:
        print(f"status_pins: cannot judge: {error}", file=sys.stderr)
    except Exception as error:
        print(f"status_pins: cannot judge: {type(error).__name__}: {error}", file=sys.stderr)
    return BROKEN


if __name__ == "__main__":
    sys.exit(main())
