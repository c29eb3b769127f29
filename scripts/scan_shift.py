#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan chain tracing and shift simulation check
# ============================================================================

import argparse
import json
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

import numpy

# Exit codes: 1 for a fault in the design, 2 for a check that could not run
FAULT = 1
BROKEN = 2

# Cells that pass a chain on, by name: input pin, output pin, inverting
PASS_CELLS = [
    (r"sg13g2_buf_\d+", "A", "X", False),
    (r"sg13g2_dlygate\w+", "A", "X", False),
    (r"sg13g2_inv_\d+", "A", "Y", True),
    (r"sg13g2_IOPadIn", "pad", "p2c", False),
    (r"sg13g2_IOPadOut\w+", "c2p", "pad", False),
]

# Lockup latches sit between two flops and add no shift cycle
LATCH_CELLS = [
    (r"sg13g2_dll\w*", "D", "Q"),
    (r"sg13g2_dlh\w*", "D", "Q"),
]


def fail(message, code=BROKEN):
    print(f"scan: {message}", file=sys.stderr)
    sys.exit(code)


# ----------------------------------------------------------------------------
# Verilog reading
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def strip_comments(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    return re.sub(r"/\*.*?\*/", "", text, flags=re.S)


def module_texts(text):
    """Name and body of each module."""
    return re.findall(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", strip_comments(text),
                      flags=re.S)


def port_directions(path):
    """Pin directions of every module in a file of cell or macro models."""
    models = {}
    for name, body in module_texts(Path(path).read_text(errors="replace")):
        pins = {}
        for direction, declared in re.findall(r"\b(input|output|inout)\b([^;]*);", body):
            declared = re.sub(r"\b(wire|reg|logic|signed)\b|\[[^\]]*\]", " ", declared)
            for pin in re.findall(r"[A-Za-z_][\w$]*", declared):
                pins[pin] = direction
        models[name] = pins
    return models


class Module:
    """One flat gate-level module: ports, bus widths and instances."""

    def __init__(self, name, body):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        tokens = TOKEN.findall(body)
        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        for statement in statements:
            self.read_statement(statement)

    def read_statement(self, tokens):
        if not tokens:
            return
        head = tokens[0]
        if head in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            rest = tokens[1:]
            width = None
            if rest and rest[0] == "[":
                close = rest.index("]")
                msb, lsb = int(rest[1]), int(rest[3])
                width = (msb, lsb)
                rest = rest[close + 1:]
            for name in rest:
                if name == ",":
                    continue
                name = name.lstrip("\\")
                if width:
                    self.widths[name] = width
                if head in ("input", "output", "inout"):
                    self.ports[name] = head
            return
        if head in ("assign",):
            fail(f"{self.name}: assign statements are not read ({' '.join(tokens[:6])})")
        # cell instance: CELL [#(...)] NAME ( .PIN(expr), ... )
        position = 1
        if tokens[position] == "#":
            depth = 0
            while True:
                position += 1
                if tokens[position] == "(":
                    depth += 1
                elif tokens[position] == ")":
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
        name = tokens[position].lstrip("\\")
        pins = {}
        index = position + 2
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                depth = 0
                expression = []
                index += 2
                while index < len(tokens):
                    token = tokens[index]
                    if token == "(":
                        depth += 1
                        if depth == 1:
                            index += 1
                            continue
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    expression.append(token)
                    index += 1
                pins[pin] = self.bits(expression)
            index += 1
        self.instances.append((head, name, pins))

    def bits(self, tokens):
        """Nets of a connection, most significant first; constants as '0' or '1'."""
        if not tokens:
            return []
        if tokens[0] == "{":
            found = []
            part = []
            for token in tokens[1:-1]:
                if token == ",":
                    found += self.bits(part)
                    part = []
                else:
                    part.append(token)
            return found + self.bits(part)
        first = tokens[0]
        constant = re.fullmatch(r"(\d*)'([bBhH])([0-9a-fA-FxXzZ_]+)", first)
        if constant:
            size, base, digits = constant.groups()
            digits = digits.replace("_", "")
            if base in "hH":
                value = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4
                                for d in digits)
            else:
                value = digits
            size = int(size) if size else len(value)
            return list(value[-size:].rjust(size, "0"))
        name = first.lstrip("\\")
        if len(tokens) >= 4 and tokens[1] == "[":
            if tokens[3] == ":":
                msb, lsb = int(tokens[2]), int(tokens[4])
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            return [f"{name}[{tokens[2]}]"]
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, port):
        if port in self.widths:
            msb, lsb = self.widths[port]
            step = -1 if msb >= lsb else 1
            return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [port]


def read_netlist(path):
    modules = {}
    for name, body in module_texts(Path(path).read_text(errors="replace")):
        header = body.split(";", 1)
        modules[name.lstrip("\\")] = Module(name.lstrip("\\"), header[1] if len(header) > 1 else "")
    if not modules:
        fail(f"no module in {path}")
    return modules


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

def match_cell(table, cell):
    for entry in table:
        if re.fullmatch(entry[0], cell):
            return entry
    return None


class Tracer:
    """Follows each scan output back to its scan input, through buffers,
    inverters, pads, lockup latches and hard blocks."""

    def __init__(self, modules, models, scan_in, scan_out):
        self.modules = modules
        self.models = models
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.chains = {}
        self.maps = {}
        self.clock = "core_clk"
        self.test = "test_mode"

    def pins_of(self, cell):
        if cell in self.models:
            return self.models[cell]
        if cell in self.modules:
            return self.modules[cell].ports
        return None

    def is_scan_flop(self, cell):
        pins = self.pins_of(cell) or {}
        return "SCD" in pins and "SCE" in pins and cell not in self.modules

    def drivers(self, module):
        found = {}
        for port, direction in module.ports.items():
            if direction == "input":
                for bit in module.port_bits(port):
                    found[bit] = ("port", port, None)
        missing = set()
        for cell, name, connections in module.instances:
            pins = self.pins_of(cell)
            if pins is None:
                missing.add(cell)
                continue
            # An output pad drives its inout pad pin
            passing = match_cell(PASS_CELLS, cell)
            for pin, nets in connections.items():
                if pins.get(pin) == "output" or (passing and pin == passing[2]):
                    for net in nets:
                        if net not in ("0", "1"):
                            found[net] = (cell, name, pin)
        return found, missing

    def trace(self, module_name):
        """Chains of a module: {output bit: (input bit, stages, inverted, latches)}."""
        if module_name in self.chains:
            return self.chains[module_name]
        module = self.modules[module_name]
        drivers, missing = self.drivers(module)
        connections = {name: pins for _, name, pins in module.instances}
        self.maps[module_name] = (drivers, connections)
        faults = []
        chains = {}
        if self.scan_out not in module.ports or self.scan_in not in module.ports:
            fail(f"{module_name} has no ports {self.scan_in} and {self.scan_out}")
        outputs = module.port_bits(self.scan_out)
        inputs = module.port_bits(self.scan_in)
        if len(outputs) != len(inputs):
            fail(f"{module_name}: {len(inputs)} scan inputs against {len(outputs)} outputs")

        for output, expected_input in zip(outputs, inputs):
            net = output
            stages = []
            latches = []
            inverted = False
            seen = set()
            while True:
                if net in ("0", "1"):
                    faults.append(f"{output}: chain cut, tied to {net} after {len(stages)} flops")
                    break
                if net in seen:
                    faults.append(f"{output}: chain loops at net {net}")
                    break
                seen.add(net)
                driver = drivers.get(net)
                if driver is None:
                    faults.append(f"{output}: net {net} has no driver after {len(stages)} flops")
                    break
                cell, name, pin = driver
                if cell == "port":
                    if net != expected_input:
                        faults.append(f"{output}: chain starts at {net}, not {expected_input}")
                    break
                if self.is_scan_flop(cell) and pin in ("Q", "Q_N"):
                    stages.append(name)
                    inverted ^= pin == "Q_N"
                    net = connections[name]["SCD"][0] if connections[name].get("SCD") else "0"
                    continue
                passing = match_cell(PASS_CELLS, cell)
                if passing and pin == passing[2]:
                    inverted ^= passing[3]
                    net = connections[name].get(passing[1], ["0"])[0]
                    continue
                # Latches are kept with the number of flops found after them
                latch = match_cell(LATCH_CELLS, cell)
                if latch and pin == latch[2]:
                    latches.append((name, len(stages)))
                    net = connections[name].get(latch[1], ["0"])[0]
                    continue
                if cell in self.modules and pin == self.scan_out:
                    inner = self.trace(cell)
                    inner_output = self.modules[cell].port_bits(self.scan_out)[0]
                    _, inner_stages, inner_inverted, inner_latches = inner[inner_output]
                    after = len(stages)
                    stages += [f"{name}/{stage}" for stage in reversed(inner_stages)]
                    latches += [(f"{name}/{latch}", after + len(inner_stages) - link)
                                for latch, link in inner_latches]
                    inverted ^= inner_inverted
                    net = connections[name].get(self.scan_in, ["0"])[0]
                    continue
                faults.append(f"{output}: reaches {cell} {name} pin {pin} after {len(stages)} flops")
                break
            # From the input on; a latch at link k stands between flops k - 1 and k
            stages.reverse()
            latches = sorted(((latch, len(stages) - after) for latch, after in latches),
                             key=lambda entry: entry[1])
            chains[output] = (expected_input, stages, inverted, latches)

        # Every scan flop of the module on some chain, blocks counted whole
        chained = {stage for _, stages, _, _ in chains.values() for stage in stages if "/" not in stage}
        flops = [name for cell, name, _ in module.instances if self.is_scan_flop(cell)]
        stray = [name for name in flops if name not in chained]
        if stray:
            shown = ", ".join(sorted(stray)[:5])
            faults.append(f"{len(stray)} of {len(flops)} scan flops on no chain ({shown}"
                          f"{', ...' if len(stray) > 5 else ''})")
        repeated = len(chained) != sum(len([s for s in stages if "/" not in s])
                                       for _, stages, _, _ in chains.values())
        if repeated:
            faults.append("a flop stands on two chains")
        if missing:
            fail(f"{module_name}: no model gives the pins of {', '.join(sorted(missing))}")
        if faults:
            for fault in faults:
                print(f"scan: {module_name}: {fault}")
            print(f"scan: FAIL: the chains of {module_name} do not trace from input to output")
            sys.exit(FAULT)
        self.chains[module_name] = chains
        return chains

    def source(self, module_name, net, limit=64):
        """Port that drives NET through buffers and inverters, and whether it
        arrives inverted."""
        drivers, connections = self.maps[module_name]
        inverted = False
        for _ in range(limit):
            driver = drivers.get(net)
            if driver is None:
                return None, inverted
            cell, name, pin = driver
            if cell == "port":
                return name, inverted
            passing = match_cell(PASS_CELLS, cell)
            if not passing or pin != passing[2]:
                return None, inverted
            inverted ^= passing[3]
            net = connections[name].get(passing[1], ["0"])[0]
        return None, inverted

    def clock_edge(self, module_name, net, limit=64):
        """'rise' or 'fall': the shift clock edge on which a flop clocked from
        NET captures, with test mode on; None where it cannot be told."""
        drivers, connections = self.maps[module_name]
        inverted = False
        for _ in range(limit):
            driver = drivers.get(net)
            if driver is None:
                return None
            cell, name, pin = driver
            pins = connections.get(name, {})
            if cell == "port":
                if name != self.clock:
                    return None
                return "fall" if inverted else "rise"
            passing = match_cell(PASS_CELLS, cell)
            if passing and pin == passing[2]:
                inverted ^= passing[3]
                net = pins.get(passing[1], ["0"])[0]
            elif pin == "GCLK":
                net = pins.get("CLK", ["0"])[0]
            elif re.fullmatch(r"sg13g2_mux2_\d+", cell):
                select, select_inverted = self.source(module_name, pins.get("S", ["0"])[0])
                if select != self.test:
                    return None
                net = pins.get("A0" if select_inverted else "A1", ["0"])[0]
            else:
                return None
        return None

    def edge_faults(self, module_name, stages, latches):
        """Links where a falling-edge flop takes its data straight from a
        rising-edge flop; each one shortens the shift by a cycle."""
        held = {link for _, link in latches}
        _, connections = self.maps[module_name]
        cells = {name: cell for cell, name, _ in self.modules[module_name].instances}
        edges = []
        for stage in stages:
            if "/" in stage:
                instance, inner = stage.split("/", 1)
                cell = cells[instance]
                inner_edge = self.clock_edge(cell, self.maps[cell][1][inner]["CLK"][0])
                outer_edge = self.clock_edge(module_name, connections[instance][self.clock][0])
                if inner_edge is None or outer_edge is None:
                    edges.append(None)
                else:
                    edges.append("rise" if inner_edge == outer_edge else "fall")
            else:
                edges.append(self.clock_edge(module_name, connections[stage]["CLK"][0]))
        found = [stages[k] for k in range(1, len(stages))
                 if edges[k - 1] == "rise" and edges[k] == "fall" and k not in held]
        unknown = sum(1 for edge in edges if edge is None)
        return found, unknown

    def flop_count(self, module_name):
        module = self.modules[module_name]
        count = 0
        for cell, _, _ in module.instances:
            if self.is_scan_flop(cell):
                count += 1
            elif cell in self.modules:
                count += self.flop_count(cell)
        return count


def stub_pins(modules, cells):
    """Pins of each stub cell, as the netlists connect them."""
    found = {cell: set() for cell in cells}
    for module in modules.values():
        for cell, _, connections in module.instances:
            if cell in found:
                found[cell].update(connections)
    return found


# ----------------------------------------------------------------------------
# Bench inputs
# ----------------------------------------------------------------------------

BENCH_WIDTH = 32
FLUSH = "0011"
RANDOM_BITS = 256


def write_wrapper(path, module, names):
    """scan_dut: the netlist top with the bench's six ports, other inputs low."""
    scan_bits = len(module.port_bits(names["scan_in"]))
    lines = [
        "module scan_dut (",
        "  input  wire core_clk,",
        "  input  wire rst_n,",
        "  input  wire scan_en,",
        "  input  wire test_mode,",
        f"  input  wire [{BENCH_WIDTH - 1}:0] scan_in,",
        f"  output wire [{BENCH_WIDTH - 1}:0] scan_out",
        ");",
        "",
        f"  assign scan_out[{BENCH_WIDTH - 1}:{scan_bits}] = '0;",
        "",
        f"  {module.name} u_top (",
    ]
    bench_side = {names["clock"]: "core_clk", names["reset"]: "rst_n", names["enable"]: "scan_en",
                  names["test"]: "test_mode", names["scan_in"]: f"scan_in[{scan_bits - 1}:0]",
                  names["scan_out"]: f"scan_out[{scan_bits - 1}:0]"}
    for name in bench_side:
        if name not in module.ports:
            fail(f"{module.name} has no port {name}")
    connections = []
    for port, direction in module.ports.items():
        if port in bench_side:
            connections.append(f"    .{port} ({bench_side[port]})")
        elif direction == "input":
            connections.append(f"    .{port} ('0)")
        else:
            connections.append(f"    .{port} ()")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def write_stubs(path, pins):
    lines = []
    for cell, names in sorted(pins.items()):
        ports = sorted(names)
        lines.append(f"module {cell} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  inout {port};")
        lines.append("endmodule")
        lines.append("")
    Path(path).write_text("\n".join(lines))


def make_pattern(chains, longest, seed):
    """Flush pattern over the longest chain, then random bits, then zeros
    while the random bits come out."""
    generator = random.Random(seed)
    flush_length = longest + len(FLUSH)
    streams = []
    for _ in range(chains):
        flush = (FLUSH * (flush_length // len(FLUSH) + 1))[:flush_length]
        noise = "".join(generator.choice("01") for _ in range(RANDOM_BITS))
        streams.append(flush + noise + "0" * longest)
    return streams


def write_pattern(path, streams):
    cycles = len(streams[0])
    lines = []
    for t in range(cycles):
        word = ["0"] * BENCH_WIDTH
        for k, stream in enumerate(streams):
            word[BENCH_WIDTH - 1 - k] = stream[t]
        lines.append("".join(word))
    Path(path).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Judging
# ----------------------------------------------------------------------------

def read_outputs(log, chains):
    outputs = {}
    done = False
    for line in log.splitlines():
        match = re.match(r"SCAN OUT (\d+) ([01xzXZ]+)\s*$", line)
        if match:
            outputs[int(match.group(1))] = match.group(2).lower()
        if line.startswith("SCAN DONE"):
            done = True
    if not done or len(outputs) != chains:
        return None
    return outputs


def as_numbers(bits):
    return numpy.frombuffer(bits.encode(), dtype=numpy.uint8)


def clean_delay(stream, seen):
    """Shift delay at which every observed bit matches the input, if any."""
    wanted = as_numbers(stream)
    got = as_numbers(seen)
    for delay in range(len(seen) - RANDOM_BITS):
        if numpy.array_equal(got[delay:], wanted[:len(seen) - delay]):
            return delay
    return None


def judge(streams, outputs, expected):
    faults = []
    for k, (name, length, inverted) in enumerate(expected):
        seen = outputs[k]
        stream = streams[k]
        if inverted:
            stream = stream.translate(str.maketrans("01", "10"))
        unknown = sum(1 for bit in seen[length:] if bit not in "01")
        wrong = sum(1 for t in range(length, len(seen)) if seen[t] != stream[t - length])
        if unknown or wrong:
            delay = clean_delay(stream, seen)
            found = f"it shifts cleanly in {delay} cycles" if delay is not None else "no delay fits"
            faults.append(f"{name}: {wrong} of {len(seen) - length} bits wrong after {length} "
                          f"cycles, {unknown} unknown ({found})")
        else:
            print(f"scan: {name} shifts through in exactly {length} cycles")
    return faults


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hard block")
    parser.add_argument("--models", action="append", default=[], help="cell or macro models")
    parser.add_argument("--sim-only", action="append", default=[],
                        help="model file read only by the simulator")
    parser.add_argument("--stub", action="append", default=[],
                        help="cell with no function, such as a bond pad")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command with {top}, {files} and {plusargs}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--period-ns", type=float, default=40.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--test", default="test_mode")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    args = parser.parse_args()

    for path in [args.netlist, args.bench] + args.block + args.models + args.sim_only:
        if not Path(path).is_file():
            fail(f"no file {path}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Trace
    models = {}
    for path in args.models:
        models.update(port_directions(path))
    modules = {}
    for path in args.block + [args.netlist]:
        modules.update(read_netlist(path))
    if args.top not in modules:
        fail(f"no module {args.top} in {args.netlist}")
    stubs = stub_pins(modules, args.stub)
    for cell, pins in stubs.items():
        models[cell] = {pin: "inout" for pin in pins}
    tracer = Tracer(modules, models, args.scan_in, args.scan_out)
    tracer.clock = args.clock
    tracer.test = args.test
    chains = tracer.trace(args.top)
    flops = tracer.flop_count(args.top)
    # Chain k is bit k of the scan ports, as the bench drives them
    expected = []
    notes = []
    for output in reversed(modules[args.top].port_bits(args.scan_out)):
        source, stages, inverted, latches = chains[output]
        expected.append((f"{source} -> {output}", len(stages), inverted))
        extra = f", {len(latches)} lockup latch{'es' if len(latches) > 1 else ''}" if latches else ""
        extra += ", inverting" if inverted else ""
        print(f"scan: {source} -> {output}: {len(stages)} flops{extra}")
        falling, unknown = tracer.edge_faults(args.top, stages, latches)
        if falling:
            shown = ", ".join(falling[:3]) + (", ..." if len(falling) > 3 else "")
            notes.append(f"{source} -> {output}: falling-edge flops after a rising-edge flop "
                         f"cost {len(falling)} shift cycle{'' if len(falling) == 1 else 's'} "
                         f"({shown})")
        if unknown:
            notes.append(f"{source} -> {output}: the shift clock edge of {unknown} flops "
                         f"could not be traced")
    print(f"scan: {flops} scan flops, every one on a chain")
    (out / "chains.json").write_text(json.dumps(
        {output: {"from": source, "flops": stages, "inverted": inverted,
                  "latches": [{"name": latch, "before_flop": link} for latch, link in latches]}
         for output, (source, stages, inverted, latches) in chains.items()}, indent=1) + "\n")
    if len(expected) > BENCH_WIDTH:
        fail(f"{len(expected)} chains, the bench takes {BENCH_WIDTH}")

    # Bench inputs
    names = {"clock": args.clock, "reset": args.reset, "enable": args.enable, "test": args.test,
             "scan_in": args.scan_in, "scan_out": args.scan_out}
    write_wrapper(out / "scan_dut.sv", modules[args.top], names)
    files = list(args.models) + list(args.sim_only)
    if stubs:
        write_stubs(out / "stubs.v", stubs)
        files.append(str(out / "stubs.v"))
    files += args.block + [args.netlist, str(out / "scan_dut.sv"), args.bench]
    (out / "files.f").write_text("\n".join(str(Path(f).resolve()) for f in files) + "\n")
    streams = make_pattern(len(expected), max(length for _, length, _ in expected), args.seed)
    write_pattern(out / "pattern.mem", streams)

    # Simulation
    plusargs = (f"+pattern={(out / 'pattern.mem').resolve()} +cycles={len(streams[0])} "
                f"+chains={len(expected)} +period_ns={args.period_ns:g}")
    log = out / "sim.log"
    command = args.simulator.format(top=Path(args.bench).stem, files=out / "files.f",
                                    plusargs=plusargs)
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT).returncode
    text = log.read_text(errors="replace")
    outputs = read_outputs(text, len(expected))
    if status != 0 or outputs is None:
        print("\n".join(text.splitlines()[-20:]), file=sys.stderr)
        fail(f"the shift simulation did not finish (exit {status}); see {log}")

    faults = judge(streams, outputs, expected)
    for fault in faults + (notes if faults else []):
        print(f"scan: {fault}")
    lengths = ", ".join(str(length) for _, length, _ in expected)
    if faults:
        print(f"scan: FAIL: {len(faults)} of {len(expected)} chains do not shift by their length "
              f"({lengths} flops)")
        sys.exit(FAULT)
    chains_word = "chain" if len(expected) == 1 else "chains"
    verb = "shifts" if len(expected) == 1 else "shift"
    print(f"scan: PASS: {len(expected)} {chains_word} of {lengths} flops {verb} through, "
          f"{flops} scan flops in all")


if __name__ == "__main__":
    main()
