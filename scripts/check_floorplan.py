#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Holds a placed level to its floorplan and scan rules
# ============================================================================

"""check_floorplan.py RULES.toml LAYOUT.def [--lef LEF ...]
check_floorplan.py --self-test FOLDER

The first form reads the level's rule file, the LEF files it names and those
given with --lef, the flow settings it names and a placed DEF, prints one
line per check and exits 1 if any check fails. Keep-outs and macros are
checked at every level, the other checks where the rule file has their
section. The second runs every case folder under FOLDER
(rules.toml, layout.def, fails.txt with the checks that must fail) and exits
1 unless each case fails exactly those checks."""

import fnmatch
import os
import re
import shlex
import sys
import tomllib
from collections import defaultdict
from pathlib import Path


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Library:
    def __init__(self):
        self.layers = []            # routing layers, bottom up
        self.masters = {}           # name -> {"class", "width", "height", "pins"}
        self.sites = {}             # name -> (width, height)

    def read(self, path):
        master = None
        pin = None
        layer = None
        site = None
        definitions = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "PROPERTYDEFINITIONS" or definitions:
                definitions = words != ["END", "PROPERTYDEFINITIONS"]
            elif master is None and key == "SITE" and len(words) > 1:
                site = words[1]
            elif site and key == "SIZE":
                self.sites[site] = (float(words[1]), float(words[3]))
            elif site and key == "END":
                site = None
            elif master is None and key == "LAYER" and len(words) > 1:
                layer = words[1]
            elif master is None and layer and key == "TYPE":
                if words[1] == "ROUTING" and layer not in self.layers:
                    self.layers.append(layer)
            elif master is None and layer and key == "END" and words[1:2] == [layer]:
                layer = None
            elif key == "MACRO":
                master = {"class": "", "width": 0.0, "height": 0.0, "pins": {}}
                self.masters[words[1]] = master
                layer = None
            elif master is not None and key == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif master is not None and key == "SIZE":
                master["width"], master["height"] = float(words[1]), float(words[3])
            elif master is not None and key == "PIN":
                pin = words[1]
                master["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
            elif pin is not None and key == "RECT":
                numbers = [float(w) for w in words[1:] if re.fullmatch(r"-?[\d.]+", w)]
                master["pins"][pin]["rects"].append(tuple(numbers[-4:]))
            elif pin is not None and key == "DIRECTION":
                master["pins"][pin]["direction"] = words[1].rstrip(";")
            elif pin is not None and key == "USE":
                master["pins"][pin]["use"] = words[1].rstrip(";")
            elif key == "END" and pin is not None and words[1:2] == [pin]:
                pin = None
            elif key == "END" and master is not None and pin is None and len(words) > 1 \
                    and self.masters.get(words[1]) is master:
                master = None

    def level(self, layer):
        return self.layers.index(layer) if layer in self.layers else -1

    def pin_edge(self, name):
        """Edge of the unplaced master that holds most of its signal pins."""
        master = self.masters[name]
        votes = defaultdict(int)
        for pin in master["pins"].values():
            if pin["use"] in ("POWER", "GROUND") or not pin["rects"]:
                continue
            x0, y0, x1, y1 = pin["rects"][0]
            votes[nearest_edge((x0 + x1) / 2, (y0 + y1) / 2, 0, 0, master["width"], master["height"])] += 1
        return max(votes, key=votes.get) if votes else None


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []              # (x, y, width, height) in um, height from the site
        self.components = {}        # name -> {"master", "x", "y", "orient", "status"}
        self.pins = {}              # name -> {"net", "direction", "use", "layers", "x", "y", "special"}
        self.nets = defaultdict(list)  # net -> [(component or "PIN", pin)]
        self.special_layers = set()
        self.read(path)

    def read(self, path):
        text = re.sub(r"(?m)^\s*#.*$", "", open(path).read())
        section = None
        for statement in text.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] != "DESIGN":
                words = words[2:]
                section = None
                if not words:
                    continue
            if section is None:
                if words[0] == "UNITS":
                    self.units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(w) / self.units for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    self.die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "ROW":
                    self.rows.append(words)
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] != "-":
                continue
            getattr(self, "read_" + section.lower())(words)

    def read_components(self, words):
        place = self.placement(words)
        self.components[words[1]] = dict(master=words[2], **place)

    def read_pins(self, words):
        pin = {"net": None, "direction": "", "use": "SIGNAL", "layers": [], "special": "SPECIAL" in words}
        pin.update(self.placement(words))
        for i, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[i + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[i + 1]
            elif word == "USE":
                pin["use"] = words[i + 1]
            elif word == "LAYER":
                pin["layers"].append(words[i + 1])
        self.pins[words[1]] = pin
        if pin["net"]:
            self.nets[pin["net"]].append(("PIN", words[1]))

    def read_nets(self, words):
        name = words[1]
        connections = " ".join(words[2:]).split(" + ")[0]
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            owner, pin = match.groups()
            if owner != "PIN":
                self.nets[name].append((owner, pin))

    def read_specialnets(self, words):
        # Ports that the pad ring connects stand here with their pads
        if "POWER" not in words and "GROUND" not in words:
            self.read_nets(words)
        for i, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "SHIELD") and i + 1 < len(words):
                self.special_layers.add(words[i + 1])

    def placement(self, words):
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                return {"status": word, "x": float(words[i + 2]) / self.units,
                        "y": float(words[i + 3]) / self.units, "orient": words[i + 5]}
        return {"status": "UNPLACED", "x": None, "y": None, "orient": None}


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def strip_escapes(name):
    return name.replace("\\", "")


# OpenROAD's orientation names in DEF terms
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}

# Where each edge of a master lands under a DEF orientation
EDGE_TURNS = {
    "N":  {"south": "south", "north": "north", "west": "west", "east": "east"},
    "S":  {"south": "north", "north": "south", "west": "east", "east": "west"},
    "FN": {"south": "south", "north": "north", "west": "east", "east": "west"},
    "FS": {"south": "north", "north": "south", "west": "west", "east": "east"},
    "W":  {"south": "east", "north": "west", "west": "south", "east": "north"},
    "E":  {"south": "west", "north": "east", "west": "north", "east": "south"},
    "FW": {"south": "west", "north": "east", "west": "south", "east": "north"},
    "FE": {"south": "east", "north": "west", "west": "north", "east": "south"},
}

def orientation(name):
    return ORIENTATIONS.get(name, name)


def nearest_edge(x, y, x0, y0, x1, y1):
    gaps = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(gaps, key=gaps.get)


def gap(box, other):
    """Edge-to-edge distance of two boxes, negative where they overlap."""
    across = max(box[0] - other[2], other[0] - box[2])
    upward = max(box[1] - other[3], other[1] - box[3])
    return max(across, upward)


def overlaps(box, other):
    return box[0] < other[2] - 1e-6 and box[2] > other[0] + 1e-6 and \
        box[1] < other[3] - 1e-6 and box[3] > other[1] + 1e-6


def inside(box, outer, tolerance=1e-3):
    return box[0] >= outer[0] - tolerance and box[1] >= outer[1] - tolerance and \
        box[2] <= outer[2] + tolerance and box[3] <= outer[3] + tolerance


def strip_box(box, edge, depth):
    x0, y0, x1, y1 = box
    return {"south": (x0, y0 - depth, x1, y0), "north": (x0, y1, x1, y1 + depth),
            "west": (x0 - depth, y0, x0, y1), "east": (x1, y0, x1 + depth, y1)}[edge]


def expand_slots(words):
    """A settings pad list with NAME[A:B] runs written out bit by bit."""
    names = []
    for word in words:
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
        if not match:
            names.append(word)
            continue
        bus, first, last = match.group(1), int(match.group(2)), int(match.group(3))
        step = 1 if last >= first else -1
        names.extend(f"{bus}[{bit}]" for bit in range(first, last + step, step))
    return names


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Checker:
    def __init__(self, rules_path, def_path, lefs=()):
        self.rules = tomllib.load(open(rules_path, "rb"))
        self.library = Library()
        for lef in list(self.rules["lefs"]) + list(lefs):
            self.library.read(os.path.expandvars(lef))
        self.layout = Layout(def_path)
        self.settings = self.read_settings(self.rules.get("settings"))
        self.results = []

    @staticmethod
    def read_settings(path):
        settings = {}
        if not path:
            return settings
        for line in open(path):
            match = re.match(r"\s*set\s+([\w()]+)\s+(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = shlex.split(match.group(2).replace("{", "").replace("}", ""))
        return settings

    def setting(self, name):
        if name not in self.settings:
            raise SystemExit(f"check_floorplan.py: {self.rules.get('settings')} sets no {name}")
        return self.settings[name]

    def report(self, name, failures, detail):
        self.results.append((name, not failures))
        state = "FAIL" if failures else "PASS"
        print(f"{state} {name}: {detail}")
        for failure in failures[:12]:
            print(f"     {failure}")
        if len(failures) > 12:
            print(f"     and {len(failures) - 12} more")

    def master(self, component):
        name = self.layout.components[component]["master"]
        if name not in self.library.masters:
            raise SystemExit(f"check_floorplan.py: no LEF for cell {name}")
        return self.library.masters[name]

    def box(self, component):
        place = self.layout.components[component]
        if place["x"] is None:
            return None
        master = self.master(component)
        width, height = master["width"], master["height"]
        if orientation(place["orient"]) in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (place["x"], place["y"], place["x"] + width, place["y"] + height)

    def pin_edge(self, component):
        edge = self.library.pin_edge(self.layout.components[component]["master"])
        return EDGE_TURNS[orientation(self.layout.components[component]["orient"])][edge] if edge else None

    def macros(self):
        return {strip_escapes(name): name for name in self.layout.components
                if self.master(name)["class"].startswith("BLOCK")}

    def core(self):
        boxes = []
        for words in self.layout.rows:
            site = self.library_site_size(words[2])
            x, y = float(words[3]) / self.layout.units, float(words[4]) / self.layout.units
            across = int(words[words.index("DO") + 1]) if "DO" in words else 1
            upward = int(words[words.index("BY") + 1]) if "BY" in words else 1
            steps = words[words.index("STEP") + 1:words.index("STEP") + 3] if "STEP" in words else []
            step_x = float(steps[0]) / self.layout.units if steps else site[0]
            step_y = float(steps[1]) / self.layout.units if len(steps) > 1 and float(steps[1]) else site[1]
            boxes.append((x, y, x + across * step_x, y + (upward - 1) * step_y + site[1]))
        return boxes

    def core_box(self):
        rows = self.core()
        if not rows:
            raise SystemExit("check_floorplan.py: the layout has no rows")
        return (min(r[0] for r in rows), min(r[1] for r in rows),
                max(r[2] for r in rows), max(r[3] for r in rows))

    def library_site_size(self, site):
        if site not in self.library.sites:
            raise SystemExit(f"check_floorplan.py: no LEF gives the site {site}")
        return self.library.sites[site]

    # utilization ---------------------------------------------------------

    def check_utilization(self):
        rule = self.rules["utilization"]
        rows = self.core()
        core_area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rows)
        cells = 0.0
        for name in self.layout.components:
            master = self.master(name)
            if not master["class"].startswith("CORE") or master["class"].startswith("CORE SPACER") or \
                    matches(self.layout.components[name]["master"], rule.get("exclude", [])):
                continue
            cells += master["width"] * master["height"]
        percent = 100.0 * cells / core_area if core_area else 0.0
        failures = []
        if not rule["min_pct"] <= percent <= rule["max_pct"]:
            failures.append(f"{percent:.1f}% lies outside {rule['min_pct']} to {rule['max_pct']}%")
        setting = self.settings.get(rule.get("setting", ""), [])
        if setting and not rule["min_pct"] <= float(setting[0]) <= rule["max_pct"]:
            failures.append(f"the flow setting {rule['setting']} = {setting[0]} lies outside the range")
        self.report("utilization", failures, f"{percent:.1f}% of {core_area:.0f} um2")

    # keep-outs -----------------------------------------------------------

    def check_keepouts(self):
        x0, y0, x1, y1 = self.core_box()
        failures = []
        boxes = []
        for rule in self.rules.get("keepout", []):
            halo = rule["halo_um"]
            if "setting" in rule and float(self.setting(rule["setting"])[0]) != halo:
                failures.append(f"the flow setting {rule['setting']} is not the rule's {halo} um")
            for name, raw in self.macros().items():
                if matches(name, rule["around"]) and self.box(raw):
                    mx0, my0, mx1, my1 = self.box(raw)
                    boxes.append((name, mx0 - halo, my0 - halo, mx1 + halo, my1 + halo))
        cells = 0
        for name, component in self.layout.components.items():
            master = self.master(name)
            if not master["class"].startswith("CORE") or component["x"] is None:
                continue
            cells += 1
            cx0, cy0, cx1, cy1 = self.box(name)
            if cx0 < x0 - 1e-6 or cy0 < y0 - 1e-6 or cx1 > x1 + 1e-6 or cy1 > y1 + 1e-6:
                failures.append(f"{strip_escapes(name)} lies outside the core")
            for owner, *halo in boxes:
                if overlaps((cx0, cy0, cx1, cy1), halo):
                    failures.append(f"{strip_escapes(name)} lies in the keep-out of {strip_escapes(owner)}")
        self.report("keepouts", failures, f"core {x0:.2f},{y0:.2f} to {x1:.2f},{y1:.2f}, "
                                          f"{cells} placed cells, {len(boxes)} macro halos")

    # pins ----------------------------------------------------------------

    def port_side(self, name):
        wanted = [rule["side"] for rule in self.rules["pins"] if matches(name, rule["ports"])]
        return wanted[0] if wanted else None

    def check_pins(self):
        x0, y0, x1, y1 = self.layout.die
        failures = []
        signal_pins = {name: pin for name, pin in self.layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}
        for name, pin in sorted(signal_pins.items()):
            name = strip_escapes(name)
            if pin["x"] is None:
                failures.append(f"{name} is not placed")
                continue
            side = nearest_edge(pin["x"], pin["y"], x0, y0, x1, y1)
            wanted = self.port_side(name)
            if wanted is None:
                failures.append(f"{name} has no side in the rules")
            elif side != wanted:
                failures.append(f"{name} is on the {side} edge, not the {wanted}")
        self.report("pin_sides", failures, f"{len(signal_pins)} signal pins")

    # pads ----------------------------------------------------------------

    def pad_ring(self):
        """Pads of each side in slot order, from the side's first corner, as
        dicts of name, signal, box and the bond pads on the pad's centre line."""
        rule = self.rules["pads"]
        supplies = {master: kind for kind, master in rule["supplies"].items()}
        port_of = {}
        for members in self.layout.nets.values():
            ports = [pin for owner, pin in members if owner == "PIN"]
            for owner, pin in members:
                if owner != "PIN" and pin == rule["pad_pin"] and ports:
                    port_of[owner] = ports[0]
        x0, y0, x1, y1 = self.layout.die
        sides = defaultdict(list)
        bonds = []
        for name, component in self.layout.components.items():
            if component["master"] == rule["bond_pad"]:
                bonds.append((name, self.box(name)))
            if not matches(component["master"], [rule["masters"]]):
                continue
            box = self.box(name)
            if box is None:
                sides["unplaced"].append((0.0, name, {"name": name}))
                continue
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            side = nearest_edge(*centre, x0, y0, x1, y1)
            along = centre[1] if side in ("west", "east") else centre[0]
            signal = supplies.get(component["master"]) or port_of.get(name)
            sides[side].append((along, name, {"name": name, "master": component["master"], "signal": signal,
                                              "box": box, "along": along, "bonds": []}))

        # Bond pads against a pad's outer edge and on its centre line
        for name, box in bonds:
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            side = nearest_edge(*centre, x0, y0, x1, y1)
            along = centre[1] if side in ("west", "east") else centre[0]
            for _, _, pad in sides[side]:
                if abs(along - pad["along"]) <= rule["slot_tolerance_um"] and \
                        0 <= gap(box, pad["box"]) <= rule["bond_gap_um"]:
                    pad["bonds"].append((name, centre))
        return {side: [entry[2] for entry in sorted(sides[side])]
                for side in ("west", "north", "south", "east", "unplaced") if side != "unplaced" or sides[side]}

    def check_pads(self):
        rule = self.rules["pads"]
        ring = self.pad_ring()
        x0, y0, x1, y1 = self.layout.die
        failures = []
        total = sum(len(pads) for pads in ring.values())
        if total != rule["count"]:
            failures.append(f"{total} pads, not {rule['count']}")

        start = float(self.setting(rule["offset_setting"])[0]) + float(self.setting(rule["length_setting"])[0])
        bonded = 0
        for pad in ring.pop("unplaced", []):
            failures.append(f"{strip_escapes(pad['name'])} is not placed")
        for side, pads in ring.items():
            slots = expand_slots(self.setting(f"pads({side})"))
            if len(slots) != len(pads):
                failures.append(f"the {side} side holds {len(pads)} pads, its settings list {len(slots)}")
            for kind, pairs in (("core", rule["core_pairs"]), ("io", rule["io_pairs"])):
                for word in rule["pair_kinds"][kind]:
                    count = sum(1 for pad in pads if pad["signal"] == word)
                    if count != pairs[side]:
                        failures.append(f"the {side} side has {count} {word} pads, not {pairs[side]}")

            # Slots at an even pitch along the side, numbered from 1
            pitch = ((x1 - x0 if side in ("north", "south") else y1 - y0) - 2 * start) / max(len(pads), 1)
            for index, pad in enumerate(pads):
                label = f"{strip_escapes(pad['name'])} ({pad['signal']})"
                if pad["signal"] is None:
                    failures.append(f"{strip_escapes(pad['name'])} on the {side} side reaches no port")
                    continue
                if index < len(slots) and slots[index] != pad["signal"]:
                    failures.append(f"{label} is in {side} slot {index + 1}, which the settings give "
                                    f"{slots[index]}")
                wanted = self.port_side(pad["signal"]) if pad["signal"] not in rule["supplies"] else side
                if wanted != side:
                    failures.append(f"{label} is on the {side} side, not the {wanted}")
                expected = (x0 if side in ("north", "south") else y0) + start + (index + 0.5) * pitch
                if abs(pad["along"] - expected) > rule["slot_tolerance_um"]:
                    failures.append(f"{label} is centred at {pad['along']:.1f}, off its slot at {expected:.1f} um")
                if len(pad["bonds"]) != 1:
                    failures.append(f"{label} has {len(pad['bonds'])} bond pads on its centre line, not one")
                else:
                    bonded += 1

        corner = rule["corner"]
        cx, cy = {"southwest": (x0, y0), "southeast": (x1, y0), "northwest": (x0, y1),
                  "northeast": (x1, y1)}[corner["corner"]]

        def distance(pad):
            box = pad["box"]
            return ((box[0] + box[2]) / 2 - cx) ** 2 + ((box[1] + box[3]) / 2 - cy) ** 2

        nearest = min((pad for pads in ring.values() for pad in pads), key=distance, default=None)
        if nearest is None or nearest["signal"] != corner["signal"]:
            failures.append(f"the pad nearest the {corner['corner']} corner carries "
                            f"{nearest['signal'] if nearest else 'nothing'}, not {corner['signal']}")
        counts = ", ".join(f"{side} {len(pads)}" for side, pads in ring.items())
        self.report("pads", failures, f"{total} pads ({counts}), {bonded} with a bond pad")

    # macros --------------------------------------------------------------

    def check_macros(self):
        rules = self.rules.get("macro", [])
        failures = []
        placed = []
        grid = self.rules.get("manufacturing_grid_um", 0.005)
        for name, component in sorted(self.layout.components.items()):
            master = self.master(name)
            if not master["class"].startswith("BLOCK"):
                continue
            name = strip_escapes(name)
            raw = self.macros()[name]
            rule = next((r for r in rules if matches(name, r["instances"])), None)
            if rule is None:
                failures.append(f"{name} ({component['master']}) is no macro of this level")
                continue
            if component["status"] != "FIXED":
                failures.append(f"{name} is {component['status']}, not FIXED")
            allowed = [orientation(o) for o in rule["orient"]]
            if orientation(component["orient"]) not in allowed:
                failures.append(f"{name} is {component['orient']}, not {' or '.join(rule['orient'])}")
            if "pin_edge" in rule and component["x"] is not None:
                edge = self.pin_edge(raw)
                if edge != rule["pin_edge"]:
                    failures.append(f"{name} has its pins on the {edge} edge, not the {rule['pin_edge']}")
            for value in (component["x"], component["y"]):
                if value is None or abs(value / grid - round(value / grid)) > 1e-3:
                    failures.append(f"{name} is off the manufacturing grid")
                    break
            if component["x"] is None:
                continue
            box = self.box(raw)
            x0, y0, x1, y1 = self.layout.die
            if box[0] < x0 or box[1] < y0 or box[2] > x1 or box[3] > y1:
                failures.append(f"{name} lies outside the die")
            for other, obox in placed:
                if overlaps(box, obox):
                    failures.append(f"{name} overlaps {other}")
            placed.append((name, box))
        for rule in rules:
            count = sum(1 for name, _ in placed if matches(name, rule["instances"]))
            if count != rule["count"]:
                failures.append(f"{count} macros match {rule['instances']}, not {rule['count']}")
        self.report("macros", failures, f"{len(placed)} macros")

    # pin-edge strips -----------------------------------------------------

    def strips(self):
        """Strip box along the pin edge of every macro that a strip rule names,
        with the rule and the macro's index."""
        found = []
        for rule in self.rules.get("strip", []):
            pattern = re.compile(rule["macros"])
            for name, raw in sorted(self.macros().items()):
                match = pattern.fullmatch(name)
                if match and self.box(raw):
                    edge = self.pin_edge(raw)
                    found.append((name, strip_box(self.box(raw), edge, rule["depth_um"]), rule,
                                  match.group("index")))
        return found

    def check_strips(self):
        failures = []
        strips = self.strips()
        macros = self.macros()
        cells = {}
        for name in self.layout.components:
            if self.master(name)["class"].startswith("CORE"):
                cells[name] = self.box(name)
        counted = 0
        for owner, box, rule, index in strips:
            for name, raw in macros.items():
                mbox = self.box(raw)
                if name != owner and mbox and overlaps(mbox, box):
                    failures.append(f"{name} covers the pin-edge strip of {owner}")
            pattern = re.compile(rule["cells"].format(index=index))
            members = [name for name in cells if pattern.fullmatch(strip_escapes(name))]
            if not members:
                failures.append(f"no cell matches {pattern.pattern} for the strip of {owner}")
            for name in members:
                if cells[name] is None:
                    failures.append(f"{strip_escapes(name)} is not placed")
                elif not inside(cells[name], box):
                    failures.append(f"{strip_escapes(name)} lies outside the pin-edge strip of {owner}")
            counted += len(members)
        rules = self.rules.get("strip", [])
        wanted = sum(rule["count"] for rule in rules)
        if len(strips) != wanted:
            failures.append(f"{len(strips)} pin-edge strips, not {wanted}")
        self.report("strips", failures, f"{len(strips)} pin-edge strips "
                                        f"{rules[0]['depth_um'] if rules else 0} um deep, {counted} cells in them")

    # channels ------------------------------------------------------------

    def check_channels(self):
        failures = []
        macros = {name: self.box(raw) for name, raw in self.macros().items() if self.box(raw)}
        strips = [(f"the strip of {owner}", box) for owner, box, _, _ in self.strips()]
        widths = []
        for rule in self.rules.get("spacing", []):
            group = [name for name in macros if matches(name, rule["macros"])]
            if not group:
                failures.append(f"{rule['name']}: no macro matches {rule['macros']}")
            targets = [(name, box) for name, box in macros.items() if matches(name, rule.get("to", rule["macros"]))]
            if rule.get("strips"):
                targets += strips
            narrowest = None
            seen = set()
            for name in group:
                for other, box in targets:
                    if other == name or frozenset((name, other)) in seen:
                        continue
                    seen.add(frozenset((name, other)))
                    distance = gap(macros[name], box)
                    if narrowest is None or distance < narrowest[0]:
                        narrowest = (distance, name, other)
                    if distance < rule["min_um"] - 1e-6:
                        failures.append(f"{rule['name']}: {name} is {distance:.2f} um from {other}, "
                                        f"under {rule['min_um']}")
            if narrowest:
                widths.append(f"{rule['name']} {narrowest[0]:.2f}")
        x0, y0, x1, y1 = self.core_box()
        for rule in self.rules.get("flush", []):
            group = [box for name, box in macros.items() if matches(name, rule["macros"])]
            if not group:
                failures.append(f"no macro matches {rule['macros']} to stand flush")
                continue
            extent = {"west": min(b[0] for b in group) - x0, "south": min(b[1] for b in group) - y0,
                      "east": x1 - max(b[2] for b in group), "north": y1 - max(b[3] for b in group)}
            for side in rule["sides"]:
                if abs(extent[side]) > rule.get("tolerance_um", 0.5):
                    failures.append(f"{', '.join(rule['macros'])} end {extent[side]:.2f} um from the {side} "
                                    f"core edge, which they must meet")
        self.report("channels", failures, "narrowest: " + ", ".join(widths) + " um")

    # layers --------------------------------------------------------------

    def check_layers(self):
        rule = self.rules["layers"]
        level = self.library.level
        low, high = level(rule["signal"][0]), level(rule["signal"][1])
        supply_layers = rule["supply_pins"] if isinstance(rule["supply_pins"], list) else [rule["supply_pins"]]
        supply = max(level(layer) for layer in supply_layers)
        failures = []
        names = rule.get("settings", [rule["setting"]] if "setting" in rule else [])
        for name in names:
            for layer in self.setting(name):
                if not low <= level(layer) <= high:
                    failures.append(f"the flow setting {name} names {layer}, outside {rule['signal']}")
        for name, pin in self.layout.pins.items():
            for layer in pin["layers"]:
                if pin["use"] in ("POWER", "GROUND"):
                    if layer not in supply_layers:
                        failures.append(f"supply pin {name} is on {layer}, not {' or '.join(supply_layers)}")
                elif not low <= level(layer) <= high:
                    failures.append(f"pin {strip_escapes(name)} is on {layer}")
                elif "ports" in rule and layer != rule["ports"]:
                    failures.append(f"pin {strip_escapes(name)} is on {layer}, not {rule['ports']}")
        supply_pins = [p for p in self.layout.pins.values() if p["use"] in ("POWER", "GROUND")]
        if not supply_pins:
            failures.append("the layout has no supply pins")
        for layer in self.layout.special_layers:
            if level(layer) > supply:
                failures.append(f"the grid uses {layer}, above {supply_layers[-1]}")
        self.report("layers", failures,
                    f"signals {rule['signal'][0]} to {rule['signal'][1]}, supply pins on {' and '.join(supply_layers)}, "
                    f"settings {', '.join(names) or 'none'}")

    # scan ----------------------------------------------------------------

    def pins_of(self, component, direction):
        master = self.master(component)
        return [p for p, info in master["pins"].items()
                if info["direction"] == direction and info["use"] not in ("POWER", "GROUND")]

    def check_scan(self):
        scan = self.rules["scan"]
        components = self.layout.components
        through = {pattern: pins for pattern, pins in scan.get("through", {}).items()}
        blocks = scan.get("blocks", {})
        registers = {n for n, c in components.items() if matches(c["master"], scan["registers"])}
        flops = {n for n in registers if matches(components[n]["master"], scan["flops"])}
        gates = {n for n, c in components.items() if matches(c["master"], scan.get("gates", []))}
        hardened = {n for n, c in components.items() if c["master"] in blocks}
        failures = [f"{strip_escapes(n)} ({components[n]['master']}) is no scan flop" for n in sorted(registers - flops)]

        pin_net = {}
        for net, members in self.layout.nets.items():
            for member in members:
                pin_net[member] = net

        def passes(component):
            for pattern, pins in through.items():
                if fnmatch.fnmatchcase(components[component]["master"], pattern):
                    return pins
            return None

        def reach(net, wanted):
            """Loads reached from NET across pass-through cells: [(component, pin)]."""
            found, seen, queue = [], {net}, [net]
            while queue:
                current = queue.pop()
                for owner, pin in self.layout.nets.get(current, []):
                    if owner == "PIN":
                        if wanted(owner, pin):
                            found.append((owner, pin))
                        continue
                    if wanted(owner, pin):
                        found.append((owner, pin))
                        continue
                    route = passes(owner)
                    if route and pin == route[0]:
                        following = pin_net.get((owner, route[1]))
                        if following and following not in seen:
                            seen.add(following)
                            queue.append(following)
            return found

        def link(owner, pin, chain):
            if owner == "PIN":
                return pin == chain["to"]
            if owner in flops:
                return pin == scan["scan_input"]
            return owner in hardened and pin == blocks[components[owner]["master"]]["input"]

        chained = set()
        lengths = {}
        for chain in self.rules["chain"]:
            start = self.layout.pins.get(chain["from"], {}).get("net")
            if start is None:
                failures.append(f"chain {chain['from']}: the port has no net")
                continue
            net, length, ended, passed = start, 0, False, []
            while True:
                ahead = reach(net, lambda owner, pin: link(owner, pin, chain))
                if len(ahead) != 1:
                    names = ", ".join(f"{strip_escapes(o)}/{p}" for o, p in ahead) or "nothing"
                    failures.append(f"chain {chain['from']} after {length} flops reaches {names}")
                    break
                owner, pin = ahead[0]
                if owner == "PIN":
                    ended = True
                    break
                if owner in chained:
                    failures.append(f"chain {chain['from']} meets {strip_escapes(owner)} twice")
                    break
                chained.add(owner)
                if owner in hardened:
                    passed.append(strip_escapes(owner))
                    output = blocks[components[owner]["master"]]["output"]
                else:
                    length += 1
                    output = next((p for p in scan["outputs"] if (owner, p) in pin_net), None)
                if output is None or (owner, output) not in pin_net:
                    failures.append(f"chain {chain['from']} ends at {strip_escapes(owner)}, whose output is open")
                    break
                net = pin_net[(owner, output)]
            if not ended:
                continue
            lengths[chain["from"]] = length
            through_blocks = f" and {', '.join(passed)}" if passed else ""
            print(f"     chain {chain['from']} -> {chain['to']}: {length} flops{through_blocks}")
            if passed != chain.get("blocks", []):
                failures.append(f"chain {chain['from']} passes {passed or 'no block'}, "
                                f"not {chain.get('blocks', 'no block')}")
        for name in sorted(flops - chained):
            failures.append(f"{strip_escapes(name)} is on no chain")
        for name in sorted(hardened - chained):
            failures.append(f"block {strip_escapes(name)} is on no chain")

        inputs = [name for name in self.layout.pins if matches(name, [scan.get("inputs", "scan_in")])]
        if "count" in scan and (len(inputs) != scan["count"] or len(self.rules["chain"]) != scan["count"]):
            failures.append(f"{len(inputs)} scan inputs and {len(self.rules['chain'])} chains in the rules, "
                            f"not {scan['count']}")
        spread = max(lengths.values()) - min(lengths.values()) if lengths else 0
        if "balance" in scan and spread > scan["balance"]:
            failures.append(f"chain lengths {sorted(lengths.values())} differ by {spread}, "
                            f"more than {scan['balance']}")

        enable = self.layout.pins.get(scan["enable"], {}).get("net")
        enabled = set()
        if enable:
            enabled = reach(enable, lambda owner, pin: (owner in flops | gates and pin == scan["scan_enable"]) or
                            (owner in hardened and pin == blocks[components[owner]["master"]]["enable"]))
            enabled = set(enabled)
        for name in sorted(flops | gates):
            if (name, scan["scan_enable"]) not in enabled:
                failures.append(f"{strip_escapes(name)}/{scan['scan_enable']} is not driven by {scan['enable']}")
        for name in sorted(hardened):
            pin = blocks[components[name]["master"]]["enable"]
            if (name, pin) not in enabled:
                failures.append(f"{strip_escapes(name)}/{pin} is not driven by {scan['enable']}")
        balance = f", lengths within {spread}" if lengths else ""
        self.report("scan", failures, f"{len(flops)} scan flops, {len(gates)} clock gates, "
                                      f"{len(hardened)} blocks, {len(self.rules['chain'])} chains{balance}")

    def run(self):
        # Keep-outs and macros hold at every level, the rest where the rules ask
        checks = [("utilization", self.check_utilization), (None, self.check_keepouts),
                  ("pins", self.check_pins), ("pads", self.check_pads), (None, self.check_macros),
                  ("strip", self.check_strips), ("spacing", self.check_channels),
                  ("layers", self.check_layers), ("scan", self.check_scan)]
        for section, check in checks:
            if section is None or section in self.rules:
                check()
        failed = [name for name, ok in self.results if not ok]
        print(f"{len(self.results) - len(failed)} passed, {len(failed)} failed")
        return failed


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def self_test(folder):
    wrong = 0
    cases = sorted(p for p in Path(folder).iterdir() if p.is_dir())
    if not cases:
        raise SystemExit(f"check_floorplan.py: no cases under {folder}")
    for case in cases:
        expected = set(open(case / "fails.txt").read().split())
        print(f"case {case.name}: expecting failures in {', '.join(sorted(expected)) or 'nothing'}")
        failed = set(Checker(case / "rules.toml", case / "layout.def").run())
        if failed != expected:
            print(f"case {case.name}: failed {sorted(failed)}, expected {sorted(expected)}")
            wrong += 1
    print(f"{len(cases) - wrong} passed, {wrong} failed")
    return 1 if wrong else 0


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--self-test":
        sys.exit(self_test(sys.argv[2]))
    arguments = sys.argv[1:]
    lefs = []
    while "--lef" in arguments:
        index = arguments.index("--lef")
        if index + 1 >= len(arguments):
            sys.exit(__doc__)
        lefs.append(arguments[index + 1])
        del arguments[index:index + 2]
    if len(arguments) != 2:
        sys.exit(__doc__)
    sys.exit(1 if Checker(arguments[0], arguments[1], lefs).run() else 0)


if __name__ == "__main__":
    main()
