#!/usr/bin/env python3
# ============================================================================
# em_check.py
# DC current density of supply wires and vias
# ============================================================================

"""em_check.py --lef TECH.lef [--lef CELLS.lef ...] --def LAYOUT.def NET.current.csv ...

Each current file holds one row a segment of the drop analysis: the layer
and position in um of both nodes, then the current in amperes."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

BUCKET_UM = 50.0
COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class CannotJudge(Exception):
    pass


def tokens(text):
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|;|[^\s;"]+', text)


def statement(words, start):
    """Index of the semicolon that ends the statement at start."""
    end = start
    while words[end] != ";":
        end += 1
    return end


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Technology:
    def __init__(self):
        self.stack = []              # routing and cut layers, bottom up
        self.kind = {}               # layer -> ROUTING or CUT
        self.limit_ma = {}           # layer -> mA per um of width, or per cut
        self.via_cuts = {}           # via -> (cut layer, [cut boxes in um])
        self.via_plates = {}         # via -> [(routing layer, box in um)]
        self.sizes = {}              # macro -> (width, height) in um
        self.classes = {}            # macro -> CLASS
        self.pins = {}               # macro -> pin -> [(layer, box in um, or None for a polygon)]

    def read(self, path):
        words = tokens(Path(path).read_text(errors="replace"))
        index = 0
        while index < len(words):
            word = words[index].upper()
            if word == "LAYER" and index + 1 < len(words):
                index = self.read_layer(words, index + 1)
            elif word == "VIA" and index + 1 < len(words):
                index = self.read_via(words, index + 1)
            elif word == "MACRO":
                index = self.read_macro(words, index + 1)
            elif word in ("VIARULE", "SITE", "PROPERTYDEFINITIONS", "UNITS", "NONDEFAULTRULE", "SPACING"):
                index = self.skip_block(words, index)
            else:
                index += 1

    @staticmethod
    def skip_block(words, index):
        if words[index].upper() in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
            end = words[index]
        else:
            end = words[index + 1]
        index += 1
        while index < len(words) and not (words[index] == "END" and words[index + 1] == end):
            index += 1
        return index + 2

    def read_layer(self, words, index):
        name = words[index]
        index += 1
        while not (words[index] == "END" and words[index + 1] == name):
            if words[index] == "TYPE":
                self.kind[name] = words[index + 1]
                if words[index + 1] in ("ROUTING", "CUT"):
                    self.stack.append(name)
            elif words[index] == "DCCURRENTDENSITY":
                end = statement(words, index)
                values = words[index + 1:end]
                if len(values) != 2 or values[0] != "AVERAGE":
                    raise CannotJudge(f"{name}: DCCURRENTDENSITY {' '.join(values)} is not a single average limit")
                self.limit_ma[name] = float(values[1])
                index = end
            index += 1
        return index + 2

    def read_via(self, words, index):
        name = words[index]
        index += 1
        layer = None
        cuts = []
        plates = []
        cut_layer = None
        while not (words[index] == "END" and words[index + 1] == name):
            if words[index] == "LAYER":
                layer = words[index + 1]
            elif words[index] == "RECT":
                box = tuple(float(value) for value in words[index + 1:index + 5])
                if self.kind.get(layer) == "CUT":
                    cut_layer = layer
                    cuts.append(box)
                elif self.kind.get(layer) == "ROUTING":
                    plates.append((layer, box))
            index += 1
        if cut_layer:
            self.via_cuts[name] = (cut_layer, cuts)
            self.via_plates[name] = plates
        return index + 2

    def read_macro(self, words, index):
        name = words[index]
        index += 1
        while not (words[index] == "END" and words[index + 1] == name):
            if words[index] == "SIZE":
                self.sizes[name] = (float(words[index + 1]), float(words[index + 3]))
            elif words[index] == "CLASS":
                self.classes[name] = words[index + 1]
            elif words[index] == "PIN":
                index = self.read_pin(name, words, index + 1)
                continue
            elif words[index] == "OBS":
                while words[index] != "END":
                    index += 1
            index += 1
        return index + 2

    def read_pin(self, macro, words, index):
        name = words[index]
        index += 1
        layer = None
        shapes = []
        while not (words[index] == "END" and words[index + 1] == name):
            if words[index] == "LAYER":
                layer = words[index + 1]
            elif words[index] == "RECT":
                start = index + 3 if words[index + 1] == "MASK" else index + 1
                shapes.append((layer, tuple(float(value) for value in words[start:start + 4])))
            elif words[index] == "POLYGON":
                shapes.append((layer, None))
            index += 1
        self.pins.setdefault(macro, {})[name] = shapes
        return index + 2

    def cut_between(self, lower, upper):
        """The cut layer that joins two routing layers."""
        first, second = sorted((self.stack.index(lower), self.stack.index(upper)))
        between = [layer for layer in self.stack[first + 1:second] if self.kind[layer] == "CUT"]
        if len(between) != 1 or second - first != 2:
            raise CannotJudge(f"no single cut layer joins {lower} and {upper}")
        return between[0]


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Grid:
    """Boxes in um, each with a payload, found by the point they hold."""

    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, box, payload):
        x0, y0, x1, y1 = (int(value // BUCKET_UM) for value in box)
        for x in range(x0, x1 + 1):
            for y in range(y0, y1 + 1):
                self.buckets[x, y].append((box, payload))

    def holding(self, x, y, slack):
        for box, payload in self.buckets.get((int(x // BUCKET_UM), int(y // BUCKET_UM)), ()):
            if box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack:
                yield box, payload

    def overlapping(self, area, slack):
        x0, y0, x1, y1 = (int(value // BUCKET_UM) for value in
                          (area[0] - slack, area[1] - slack, area[2] + slack, area[3] + slack))
        seen = set()
        for x in range(x0, x1 + 1):
            for y in range(y0, y1 + 1):
                for box, payload in self.buckets.get((x, y), ()):
                    if id(payload) in seen:
                        continue
                    if box[0] - slack <= area[2] and area[0] <= box[2] + slack and \
                            box[1] - slack <= area[3] and area[1] <= box[3] + slack:
                        seen.add(id(payload))
                        yield box, payload


def turn(box, orient, width, height):
    """A box of a master turned by a DEF orientation, in the placed outline."""
    x0, y0, x1, y1 = box
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        corners.append({
            "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
        }[orient])
    (a, b), (c, d) = corners
    return min(a, c), min(b, d), max(a, c), max(b, d)


class Layout:
    def __init__(self, technology):
        self.technology = technology
        self.scale = 1000.0
        self.vias = {}                       # DEF via -> (cut layer, cut count, box about origin)
        self.plates = {}                     # DEF via -> [(routing layer, box about origin)]
        self.wires = defaultdict(Grid)       # (net, layer) -> grid of boxes
        self.placed_vias = defaultdict(Grid) # (net, cut layer) -> grid of (cut count, centre)
        self.outlines = Grid()               # instance outlines
        self.supply_nets = set()
        self.pads = []                       # (instance, master, x, y, orientation) of pad ring cells
        self.connections = {}                # (instance or *, pin) -> supply net

    def read(self, path, nets):
        section = None
        pending = []
        with open(path, errors="replace") as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.scale = float(words[3])
                    elif words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
                        section = words[0]
                    elif words[0] == "NETS":
                        section = "NETS"
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section == "NETS":
                    continue
                pending.append(line)
                if ";" in line.split("#", 1)[0] and self.complete(pending):
                    self.statement(section, tokens("".join(pending)), nets)
                    pending = []
        self.place_pad_pins(nets)

    def place_pad_pins(self, nets):
        """Supply pin shapes of the pad ring, where the grid meets the pads."""
        for name, master, x, y, orient in self.pads:
            width, height = self.technology.sizes[master]
            for pin, shapes in self.technology.pins.get(master, {}).items():
                net = self.connections.get((name, pin), self.connections.get(("*", pin)))
                if net not in nets:
                    continue
                for layer, box in shapes:
                    if box is None:
                        raise CannotJudge(f"{master} pin {pin} has a polygon, which this check does not read")
                    x0, y0, x1, y1 = turn(box, orient, width, height)
                    self.wires[net, layer].add((x + x0, y + y0, x + x1, y + y1), "pad")

    @staticmethod
    def complete(lines):
        return lines[-1].rstrip().endswith(";")

    def statement(self, section, words, nets):
        if not words or words[0] != "-":
            return
        if section == "VIAS":
            self.read_via(words)
        elif section == "COMPONENTS":
            self.read_component(words)
        elif section == "PINS":
            self.read_pin(words, nets)
        elif section == "SPECIALNETS":
            self.supply_nets.add(words[1])
            if words[1] in nets:
                self.read_special(words)

    def um(self, value):
        return float(value) / self.scale

    def read_via(self, words):
        name = words[1]
        options = {}
        index = 2
        while index < len(words):
            if words[index] == "+":
                key = words[index + 1]
                end = index + 2
                while end < len(words) and words[end] not in ("+", ";"):
                    end += 1
                options.setdefault(key, []).append(words[index + 2:end])
                index = end
            else:
                index += 1
        if "OFFSET" in options or "PATTERN" in options:
            raise CannotJudge(f"via {name} has an OFFSET or PATTERN, which this check does not read")
        if "VIARULE" in options:
            cut_layer = options["LAYERS"][0][1]
            width, height = (self.um(value) for value in options["CUTSIZE"][0])
            space_x, space_y = (self.um(value) for value in options["CUTSPACING"][0])
            rows, columns = (int(value) for value in options.get("ROWCOL", [["1", "1"]])[0])
            origin_x, origin_y = (self.um(value) for value in options.get("ORIGIN", [["0", "0"]])[0])
            span_x = columns * width + (columns - 1) * space_x
            span_y = rows * height + (rows - 1) * space_y
            box = (origin_x - span_x / 2, origin_y - span_y / 2, origin_x + span_x / 2, origin_y + span_y / 2)
            self.vias[name] = (cut_layer, rows * columns, box)

            # Metal plates of the array: the cut span and each layer's enclosure
            bottom, _, top = options["LAYERS"][0][:3]
            enclosure = [self.um(value) for value in options["ENCLOSURE"][0]]
            self.plates[name] = [
                (bottom, (box[0] - enclosure[0], box[1] - enclosure[1], box[2] + enclosure[0], box[3] + enclosure[1])),
                (top, (box[0] - enclosure[2], box[1] - enclosure[3], box[2] + enclosure[2], box[3] + enclosure[3])),
            ]
        else:
            cuts = []
            plates = []
            cut_layer = None
            for rect in options.get("RECT", []):
                numbers = [self.um(value) for value in rect if value not in ("(", ")")][1:]
                if self.technology.kind.get(rect[0]) == "CUT":
                    cut_layer = rect[0]
                    cuts.append(tuple(numbers[:4]))
                elif self.technology.kind.get(rect[0]) == "ROUTING":
                    plates.append((rect[0], tuple(numbers[:4])))
            if not cuts:
                raise CannotJudge(f"via {name} has no cut that this check can read")
            self.vias[name] = (cut_layer, len(cuts), bounding(cuts))
            self.plates[name] = plates

    def via_at(self, name, x, y):
        if name in self.vias:
            cut_layer, count, box = self.vias[name]
            plates = self.plates[name]
        elif name in self.technology.via_cuts:
            cut_layer, cuts = self.technology.via_cuts[name]
            count, box = len(cuts), bounding(cuts)
            plates = self.technology.via_plates[name]
        else:
            raise CannotJudge(f"via {name} is defined in no LEF or DEF that was read")
        plates = [(layer, (x0 + x, y0 + y, x1 + x, y1 + y)) for layer, (x0, y0, x1, y1) in plates]
        return cut_layer, count, (box[0] + x, box[1] + y, box[2] + x, box[3] + y), plates

    def read_component(self, words):
        name, master = words[1], words[2]
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                x, y = self.um(words[index + 2]), self.um(words[index + 3])
                orient = words[index + 5]
                if master not in self.technology.sizes:
                    raise CannotJudge(f"{name}: no LEF that was read holds {master}")
                width, height = self.technology.sizes[master]
                if self.technology.classes.get(master) in ("PAD", "COVER"):
                    self.pads.append((name, master, x, y, orient))
                if orient in ("W", "E", "FW", "FE"):
                    width, height = height, width
                self.outlines.add((x, y, x + width, y + height), name)
                return

    def read_pin(self, words, nets):
        if "NET" not in words or words[words.index("NET") + 1] not in nets:
            return
        net = words[words.index("NET") + 1]
        shapes = []
        for index, word in enumerate(words):
            if word == "LAYER":
                start = words.index("(", index)
                numbers = [self.um(value) for value in words[start:start + 8] if value not in ("(", ")")]
                shapes.append((words[index + 1], tuple(numbers[:4])))
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y = self.um(words[index + 2]), self.um(words[index + 3])
                orient = words[index + 5]
                for layer, box in shapes:
                    x0, y0, x1, y1 = turn(box, orient, 0.0, 0.0)
                    self.wires[net, layer].add((x + x0, y + y0, x + x1, y + y1), "pin")
                shapes = []

    def read_special(self, words):
        net = words[1]
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            self.connections[words[index + 1], words[index + 2]] = net
            index += 4
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and words[index - 1] in ("+", "NEW") or word == "NEW":
                if word == "SHIELD":
                    index += 1
                index = self.read_path(net, words, index + 1)
            elif word == "RECT" and words[index - 1] == "+":
                layer = words[index + 1]
                numbers = [self.um(value) for value in words[index + 2:index + 8] if value not in ("(", ")")]
                self.wires[net, layer].add(tuple(numbers[:4]), "rect")
                index += 8
            elif word == "POLYGON" and words[index - 1] == "+":
                raise CannotJudge(f"{net}: a polygon in the supply wiring is not read by this check")
            else:
                index += 1

    def read_path(self, net, words, index):
        layer = words[index]
        width = self.um(words[index + 1])
        index += 2
        point = None
        while index < len(words) and words[index] not in ("NEW", ";") and not (
                words[index] == "+" and words[index + 1] not in ("SHAPE", "STYLE", "MASK")):
            word = words[index]
            if word == "+":
                index += 3
                continue
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = point[0] if values[0] == "*" else self.um(values[0])
                y = point[1] if values[1] == "*" else self.um(values[1])
                if point is not None and width > 0:
                    self.wires[net, layer].add(segment_box(point, (x, y), width), "wire")
                point = (x, y)
                index = close + 1
                continue
            repeat_x = repeat_y = 1
            step_x = step_y = 0.0
            if index + 1 < len(words) and words[index + 1] == "DO":
                repeat_x, repeat_y = int(words[index + 2]), int(words[index + 4])
                step_x, step_y = self.um(words[index + 6]), self.um(words[index + 7])
            for column in range(repeat_x):
                for row in range(repeat_y):
                    x, y = point[0] + column * step_x, point[1] + row * step_y
                    cut_layer, count, box, plates = self.via_at(word, x, y)
                    self.placed_vias[net, cut_layer].add(box, (count, x, y))
                    for layer, plate in plates:
                        self.wires[net, layer].add(plate, "via")
            index += 8 if repeat_x * repeat_y > 1 or (index + 1 < len(words) and words[index + 1] == "DO") else 1
        return index


def bounding(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def segment_box(start, end, width):
    """A special wire's path segment, with its ends not extended."""
    half = width / 2
    if start[1] == end[1]:
        return min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half
    if start[0] == end[0]:
        return start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1])
    raise CannotJudge(f"a diagonal supply wire from {start} to {end}")


# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------

def judge(layout, technology, net, path, tally, slack):
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = [column.strip() for column in next(rows, [])]
        if header != COLUMNS:
            raise CannotJudge(f"{path}: columns {header}, expected {COLUMNS}")
        for row in rows:
            lower, x0, y0, upper, x1, y1, amperes = row
            x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
            current = abs(float(amperes)) * 1e3
            if lower == upper:
                across = (lambda box: box[3] - box[1]) if abs(x1 - x0) >= abs(y1 - y0) else (lambda box: box[2] - box[0])
                wires = layout.wires[net, lower]
                found = [box for box, _ in wires.holding((x0 + x1) / 2, (y0 + y1) / 2, slack)
                         if inside(box, x0, y0, slack) and inside(box, x1, y1, slack)]
                if found:
                    record(tally, technology, net, lower, current, max(across(box) for box in found), "um", (x0, y0))
                    continue

                # A segment from one shape into the next, such as a pad's pin
                # into the ring, takes the narrower of the two
                ends = [[box for box, _ in wires.holding(x, y, slack)] for x, y in ((x0, y0), (x1, y1))]
                if all(ends):
                    width = min(max(across(box) for box in end) for end in ends)
                    record(tally, technology, net, lower, current, width, "um", (x0, y0))
                    continue
            else:
                # The drop analysis splits a via array into several parallel
                # segments, whose nodes may lie off the cuts: each segment goes
                # to the nearest array that its span touches, and an array is
                # judged on the sum of its segments
                cut_layer = technology.cut_between(lower, upper)
                span = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                middle = ((x0 + x1) / 2, (y0 + y1) / 2)
                found = [payload for _, payload in layout.placed_vias[net, cut_layer].overlapping(span, slack)]
                if found:
                    via = min(found, key=lambda via: (via[1] - middle[0]) ** 2 + (via[2] - middle[1]) ** 2)
                    tally["vias"].setdefault((net, cut_layer, via), 0.0)
                    tally["vias"][net, cut_layer, via] += current
                    continue
            held = all(any(True for _ in layout.outlines.holding(x, y, slack)) for x, y in ((x0, y0), (x1, y1)))
            if not held:
                raise CannotJudge(f"{net}: segment {lower} ({x0}, {y0}) to {upper} ({x1}, {y1}) lies on no supply "
                                  "wire, via or instance")
            name = lower if lower == upper else technology.cut_between(lower, upper)
            entry = tally["pins"].setdefault(name, [0, 0.0])
            entry[0] += 1
            entry[1] = max(entry[1], current)


def inside(box, x, y, slack):
    return box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack


def record(tally, technology, net, layer, current, size, unit, place):
    if layer not in technology.limit_ma:
        raise CannotJudge(f"the technology LEF gives {layer} no DCCURRENTDENSITY")
    limit = technology.limit_ma[layer] * size
    ratio = current / limit
    entry = tally["layers"].setdefault(layer, {"segments": 0, "over": 0, "worst": None})
    entry["segments"] += 1
    if ratio > 1:
        entry["over"] += 1
    if entry["worst"] is None or ratio > entry["worst"][0]:
        entry["worst"] = (ratio, current, limit, size, unit, net, place)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("currents", nargs="+")
    arguments = parser.parse_args()

    try:
        technology = Technology()
        for lef in arguments.lef:
            technology.read(lef)
        nets = {Path(path).name.removesuffix(".current.csv"): path for path in arguments.currents}
        layout = Layout(technology)
        layout.read(arguments.layout, set(nets))
        if missing := sorted(set(nets) - layout.supply_nets):
            raise CannotJudge(f"{', '.join(missing)} is no special net of {arguments.layout}")
        slack = 1.0 / layout.scale
        tally = {"layers": {}, "pins": {}, "vias": {}}
        for net, path in nets.items():
            judge(layout, technology, net, path, tally, slack)
        for (net, cut_layer, (count, x, y)), current in tally["vias"].items():
            record(tally, technology, net, cut_layer, current, count, "cuts", (x, y))
        if not tally["layers"]:
            raise CannotJudge("no segment lies on a supply wire or via")
    except (CannotJudge, OSError, ValueError, IndexError, KeyError) as error:
        print(f"em_check: FAIL cannot judge: {error}")
        return 1

    print(f"  {'layer':<10} {'segments':>9} {'over':>6} {'ratio':>7} {'mA':>9} {'limit mA':>9} {'size':>11}  at")
    layers = sorted(tally["layers"].items(), key=lambda item: technology.stack.index(item[0]))
    for layer, entry in layers:
        ratio, current, limit, size, unit, net, (x, y) = entry["worst"]
        print(f"  {layer:<10} {entry['segments']:>9} {entry['over']:>6} {ratio:>7.3f} {current:>9.4f} {limit:>9.4f} "
              f"{size:>7.3g} {unit:<4}  {net} ({x:g}, {y:g})")
    count = sum(entry[0] for entry in tally["pins"].values())
    print(f"  {count} segments lie inside cell, macro or pad outlines off the grid and are left to those views:")
    for layer, (segments, largest) in sorted(tally["pins"].items(), key=lambda item: technology.stack.index(item[0])):
        print(f"  {layer:<10} {segments:>9}  largest {largest:.4f} mA")

    over = sum(entry["over"] for _, entry in layers)
    segments = sum(entry["segments"] for _, entry in layers)
    layer, entry = max(layers, key=lambda item: item[1]["worst"][0])
    verdict = "FAIL" if over else "PASS"
    print(f"em_check: {verdict} {' '.join(nets)}, {over} of {segments} segments over their limit, "
          f"worst {entry['worst'][0]:.3f} of the limit on {layer}")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
