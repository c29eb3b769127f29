#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Holds a placed level to its floorplan and scan rules
# ============================================================================

"""check_floorplan.py RULES.toml LAYOUT.def
check_floorplan.py --self-test FOLDER

The first form reads the level's rule file, the LEF files it names, the flow
settings it names and a placed DEF, prints one line per check and exits 1 if
any check fails. The second runs every case folder under FOLDER (rules.toml,
layout.def, fails.txt with the checks that must fail) and exits 1 unless each
case fails exactly those checks."""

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
                master["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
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
        text = open(path).read()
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


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Checker:
    def __init__(self, rules_path, def_path):
        self.rules = tomllib.load(open(rules_path, "rb"))
        self.library = Library()
        for lef in self.rules["lefs"]:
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
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = shlex.split(match.group(2).replace("{", "").replace("}", ""))
        return settings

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

    def core(self):
        boxes = []
        for words in self.layout.rows:
            site = self.library_site_size(words[2])
            x, y = float(words[3]) / self.layout.units, float(words[4]) / self.layout.units
            count = int(words[words.index("DO") + 1]) if "DO" in words else 1
            step = float(words[words.index("STEP") + 1]) / self.layout.units if "STEP" in words else site[0]
            boxes.append((x, y, x + count * step, y + site[1]))
        return boxes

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
            if master["class"].startswith("CORE SPACER") or matches(self.layout.components[name]["master"],
                                                                      rule.get("exclude", [])):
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
        rows = self.core()
        x0 = min(r[0] for r in rows)
        y0 = min(r[1] for r in rows)
        x1 = max(r[2] for r in rows)
        y1 = max(r[3] for r in rows)
        boxes = []
        for rule in self.rules.get("keepout", []):
            for name, component in self.layout.components.items():
                if matches(strip_escapes(name), rule["around"]):
                    master = self.master(name)
                    width, height = master["width"], master["height"]
                    if component["orient"] in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    halo = rule["halo_um"]
                    boxes.append((name, component["x"] - halo, component["y"] - halo,
                                  component["x"] + width + halo, component["y"] + height + halo))
        failures = []
        for name, component in self.layout.components.items():
            master = self.master(name)
            if master["class"].startswith("BLOCK") or component["x"] is None:
                continue
            right = component["x"] + master["width"]
            top = component["y"] + master["height"]
            if component["x"] < x0 - 1e-6 or component["y"] < y0 - 1e-6 or right > x1 + 1e-6 or top > y1 + 1e-6:
                failures.append(f"{strip_escapes(name)} lies outside the core")
            for owner, bx0, by0, bx1, by1 in boxes:
                if component["x"] < bx1 and right > bx0 and component["y"] < by1 and top > by0:
                    failures.append(f"{strip_escapes(name)} lies in the keep-out of {strip_escapes(owner)}")
        self.report("keepouts", failures, f"core {x0:.2f},{y0:.2f} to {x1:.2f},{y1:.2f}, {len(boxes)} macro halos")

    # pins ----------------------------------------------------------------

    def check_pins(self):
        x0, y0, x1, y1 = self.layout.die
        failures = []
        signal_pins = {name: pin for name, pin in self.layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}
        for name, pin in sorted(signal_pins.items()):
            name = strip_escapes(name)
            if pin["x"] is None:
                failures.append(f"{name} is not placed")
                continue
            gaps = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
            side = min(gaps, key=gaps.get)
            wanted = [rule["side"] for rule in self.rules["pins"] if matches(name, rule["ports"])]
            if not wanted:
                failures.append(f"{name} has no side in the rules")
            elif side != wanted[0]:
                failures.append(f"{name} is on the {side} edge, not the {wanted[0]}")
        self.report("pin_sides", failures, f"{len(signal_pins)} signal pins")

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
            rule = next((r for r in rules if matches(name, r["instances"])), None)
            if rule is None:
                failures.append(f"{name} ({component['master']}) is no macro of this level")
                continue
            if component["status"] != "FIXED":
                failures.append(f"{name} is {component['status']}, not FIXED")
            if component["orient"] not in rule["orient"]:
                failures.append(f"{name} is {component['orient']}, not {' or '.join(rule['orient'])}")
            for value in (component["x"], component["y"]):
                if value is None or abs(value / grid - round(value / grid)) > 1e-3:
                    failures.append(f"{name} is off the manufacturing grid")
                    break
            width, height = master["width"], master["height"]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
            x0, y0, x1, y1 = self.layout.die
            if box[0] < x0 or box[1] < y0 or box[2] > x1 or box[3] > y1:
                failures.append(f"{name} lies outside the die")
            for other, obox in placed:
                if box[0] < obox[2] and box[2] > obox[0] and box[1] < obox[3] and box[3] > obox[1]:
                    failures.append(f"{name} overlaps {other}")
            placed.append((name, box))
        for rule in rules:
            count = sum(1 for name, _ in placed if matches(name, rule["instances"]))
            if count != rule["count"]:
                failures.append(f"{count} macros match {rule['instances']}, not {rule['count']}")
        self.report("macros", failures, f"{len(placed)} macros")

    # layers --------------------------------------------------------------

    def check_layers(self):
        rule = self.rules["layers"]
        level = self.library.level
        low, high = level(rule["signal"][0]), level(rule["signal"][1])
        supply = level(rule["supply_pins"])
        failures = []
        setting = self.settings.get(rule.get("setting", ""), [])
        for layer in setting:
            if not low <= level(layer) <= high:
                failures.append(f"the flow setting {rule['setting']} names {layer}, outside {rule['signal']}")
        for name, pin in self.layout.pins.items():
            for layer in pin["layers"]:
                if pin["use"] in ("POWER", "GROUND"):
                    if level(layer) != supply:
                        failures.append(f"supply pin {name} is on {layer}, not {rule['supply_pins']}")
                elif not low <= level(layer) <= high:
                    failures.append(f"pin {strip_escapes(name)} is on {layer}")
        supply_pins = [p for p in self.layout.pins.values() if p["use"] in ("POWER", "GROUND")]
        if not supply_pins:
            failures.append("the layout has no supply pins")
        for layer in self.layout.special_layers:
            if level(layer) > supply:
                failures.append(f"the grid uses {layer}, above {rule['supply_pins']}")
        self.report("layers", failures,
                    f"signals {rule['signal'][0]} to {rule['signal'][1]}, supply pins on {rule['supply_pins']}")

    # scan ----------------------------------------------------------------

    def pins_of(self, component, direction):
        master = self.master(component)
        return [p for p, info in master["pins"].items()
                if info["direction"] == direction and info["use"] not in ("POWER", "GROUND")]

    def check_scan(self):
        scan = self.rules["scan"]
        components = self.layout.components
        through = {pattern: pins for pattern, pins in scan.get("through", {}).items()}
        registers = {n for n, c in components.items() if matches(c["master"], scan["registers"])}
        flops = {n for n in registers if matches(components[n]["master"], scan["flops"])}
        gates = {n for n, c in components.items() if matches(c["master"], scan.get("gates", []))}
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

        chained = set()
        for chain in self.rules["chain"]:
            start = self.layout.pins.get(chain["from"], {}).get("net")
            if start is None:
                failures.append(f"chain {chain['from']}: the port has no net")
                continue
            net, length, ended = start, 0, False
            while True:
                ahead = reach(net, lambda owner, pin: (owner == "PIN" and pin == chain["to"]) or
                              (owner in flops and pin == scan["scan_input"]))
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
                length += 1
                outputs = [pin_net[(owner, p)] for p in scan["outputs"] if (owner, p) in pin_net]
                if not outputs:
                    failures.append(f"chain {chain['from']} ends at {strip_escapes(owner)}, whose outputs are open")
                    break
                net = outputs[0]
            if ended:
                print(f"     chain {chain['from']} -> {chain['to']}: {length} flops")
        for name in sorted(flops - chained):
            failures.append(f"{strip_escapes(name)} is on no chain")

        enable = self.layout.pins.get(scan["enable"], {}).get("net")
        enabled = set()
        if enable:
            enabled = {(o, p) for o, p in reach(enable, lambda owner, pin: pin == scan["scan_enable"] and
                                                 owner in flops | gates)}
        for name in sorted(flops | gates):
            if (name, scan["scan_enable"]) not in enabled:
                failures.append(f"{strip_escapes(name)}/{scan['scan_enable']} is not driven by {scan['enable']}")
        self.report("scan", failures, f"{len(flops)} scan flops, {len(gates)} clock gates, "
                                      f"{len(self.rules['chain'])} chains")

    def run(self):
        self.check_utilization()
        self.check_keepouts()
        self.check_pins()
        self.check_macros()
        self.check_layers()
        self.check_scan()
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
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    sys.exit(1 if Checker(sys.argv[1], sys.argv[2]).run() else 0)


if __name__ == "__main__":
    main()
