#!/usr/bin/env python3
# ============================================================================
# make_chip_cases.py
# Writes the chip floorplan check's test layouts
# ============================================================================

"""make_chip_cases.py --def PLACE.def --lane-lef LANE.lef

Takes the pad ring, ports and macros of a placed chip, adds a few scan
flops, clock gates and buffers in place of the chip's cells, and writes the
passing case good_chip and one failing case per rule group beside this file.
Run from the repository root."""

import argparse
import copy
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from check_floorplan import Checker  # noqa: E402

HERE = Path("tests/cases/floorplan")
GENERATOR = "tests/cases/floorplan/make_chip_cases.py"
SETTINGS = ["row_halo", "io_offset", "io_length", "signal_layers", "route_layers",
            "clock_route_layers", "port_layer"]
LANE_LEF = HERE / "swell_lane.lef"

SITE = 0.48
ROW = 3.78


# ----------------------------------------------------------------------------
# Layout model
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, die, core):
        self.die = die
        self.core = core
        self.components = {}        # name -> [master, status, x, y, orient]
        self.pins = {}              # name -> dict from the source DEF
        self.port_nets = {}         # port -> [(owner, pin)]
        self.nets = {}              # net -> [(owner, pin)]

    def cell(self, name, master, x, y):
        x0, y0 = self.core[0], self.core[1]
        x = x0 + round((x - x0) / SITE) * SITE
        y = y0 + round((y - y0) / ROW) * ROW
        self.components[name] = [master, "PLACED", x, y, "N"]

    def connect(self, net, *members):
        self.nets.setdefault(net, []).extend(members)

    def swap(self, first, second):
        """Swaps two pads with their bond pads and ports."""
        for a, b in ((first, second), (f"IO_BOND_{first}", f"IO_BOND_{second}")):
            self.components[a][2:], self.components[b][2:] = self.components[b][2:], self.components[a][2:]
        ports = [port for port, members in self.port_nets.items()
                 if (first, "pad") in members or (second, "pad") in members]
        a, b = (self.pins[port] for port in ports)
        a["place"], b["place"] = b["place"], a["place"]

    def write(self, path):
        units = 1000

        def dbu(value):
            return int(round(value * units))

        lines = [f"# layout.def, written by {GENERATOR}", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;',
                 'BUSBITCHARS "[]" ;', "DESIGN swell_demod ;", f"UNITS DISTANCE MICRONS {units} ;",
                 f"DIEAREA ( 0 0 ) ( {dbu(self.die)} {dbu(self.die)} ) ;"]
        x0, y0, x1, y1 = self.core
        across = round((x1 - x0) / SITE)
        upward = round((y1 - y0) / ROW)
        lines.append(f"ROW ROW_CORE CoreSite {dbu(x0)} {dbu(y0)} N DO {across} BY {upward} "
                     f"STEP {dbu(SITE)} {dbu(ROW)} ;")

        lines.append(f"COMPONENTS {len(self.components)} ;")
        for name, (master, status, x, y, orient) in self.components.items():
            lines.append(f"    - {name} {master} + {status} ( {dbu(x)} {dbu(y)} ) {orient} ;")
        lines.append("END COMPONENTS")

        lines.append(f"PINS {len(self.pins)} ;")
        for name, pin in self.pins.items():
            special = " + SPECIAL" if pin["special"] else ""
            lines.append(f"    - {name} + NET {pin['net']}{special} + DIRECTION {pin['direction']} "
                         f"+ USE {pin['use']}")
            lines.append(f"      + PORT + LAYER {pin['layer']} {pin['rect']} + {pin['place']} ;")
        lines.append("END PINS")

        supplies = [("VDD", "POWER", "TopMetal2"), ("VSS", "GROUND", "TopMetal2")]
        lines.append(f"SPECIALNETS {len(supplies) + len(self.port_nets)} ;")
        for index, (net, use, layer) in enumerate(supplies):
            y = dbu(y0 + 100 + 20 * index)
            lines.append(f"    - {net} ( * {net} ) + USE {use}")
            lines.append(f"      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( {dbu(x0)} {dbu(y0)} ) ( {dbu(x1)} {dbu(y0)} )")
            lines.append(f"      NEW {layer} 6000 + SHAPE STRIPE ( {dbu(x0)} {y} ) ( {dbu(x1)} {y} ) ;")
        for net, members in self.port_nets.items():
            joined = " ".join(f"( {owner} {pin} )" for owner, pin in members)
            lines.append(f"    - {net} {joined} + USE SIGNAL ;")
        lines.append("END SPECIALNETS")

        lines.append(f"NETS {len(self.nets)} ;")
        for net, members in self.nets.items():
            joined = " ".join(f"( {owner} {pin} )" for owner, pin in members)
            lines.append(f"    - {net} {joined} + USE SIGNAL ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        path.write_text("\n".join(lines) + "\n")


def source_pins(path):
    """First port of every pin of a DEF: layer, rectangle and placement."""
    text = Path(path).read_text()
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pins = {}
    for statement in section.split(";")[1:]:
        header = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?)\+\s+DIRECTION\s+(\S+)\s+\+\s+USE\s+(\S+)",
                           statement, re.S)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+(\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+-?\d+\s*\))", statement)
        place = re.search(r"\+\s+((?:FIXED|PLACED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\w+)", statement)
        if not header:
            continue
        pins[header.group(1)] = {"net": header.group(2), "special": "SPECIAL" in header.group(3),
                                 "direction": header.group(4), "use": header.group(5),
                                 "layer": layer.group(1), "rect": layer.group(2), "place": place.group(1)}
    return pins


# ----------------------------------------------------------------------------
# Passing case
# ----------------------------------------------------------------------------

def good_case(checker, source):
    layout = checker.layout
    x0, y0, x1, y1 = checker.core_box()
    case = Case(layout.die[2], (x0, y0, x1, y1))

    # Pad ring, bond pads and macros as placed
    for name, component in layout.components.items():
        master = component["master"]
        if master.startswith("sg13g2_IOPad") or master in ("bondpad_70x70", "sg13g2_Corner") or \
                checker.master(name)["class"].startswith("BLOCK"):
            case.components[name] = [master, component["status"], component["x"], component["y"],
                                     component["orient"]]
    case.pins = source_pins(source)
    for net, members in layout.nets.items():
        if any(owner == "PIN" for owner, _ in members) and \
                layout.pins[next(pin for owner, pin in members if owner == "PIN")]["use"] == "SIGNAL":
            port = next(pin for owner, pin in members if owner == "PIN")
            case.port_nets[port] = [("PIN", port)] + [(o, p) for o, p in members if o != "PIN"]

    # One port-register flop in the middle of each bank's pin-edge strip
    strips = {index: box for _, box, _, index in checker.strips()}
    flops = {}
    for index, (sx0, sy0, sx1, sy1) in sorted(strips.items()):
        name = rf"u_core.u_xbar.u_port{index}.data\[0\]$_DFF_PP0_"
        case.cell(name, "sg13g2_sdfrbp_1", (sx0 + sx1) / 2 - 9, (sy0 + sy1) / 2 - 1.9)
        flops[int(index)] = name

    # Band cells beside the crossbar
    middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
    spot = iter(range(100))

    def band(name, master):
        step = next(spot)
        case.cell(name, master, middle_x - 200 + 20 * (step % 20), middle_y - 40 + 8 * (step // 20))
        return name

    gate = band("u_core.u_egress.u_word_gate.u_cell", "sg13g2_slgcp_1")
    extra = band(r"u_core.u_timebase.count\[0\]$_DFF_PP0_", "sg13g2_sdfrbp_1")

    # Scan enable tree from the pad's core side
    enable = band("scan_en_buffer", "sg13g2_buf_8")
    case.connect("scan_en_core", ("u_pad_scan_en.u_pad", "p2c"), (enable, "A"))
    case.connect("scan_en_tree", (enable, "X"), (gate, "SCE"))

    # Chain k: two port registers, a lockup latch and lane k; chain 3 one more flop
    for chain in range(4):
        members = [flops[2 * chain], flops[2 * chain + 1]] + ([extra] if chain == 3 else [])
        buffer = band(f"scan_in_{chain}_buffer", "sg13g2_buf_2")
        latch = band(f"scan_{chain}_lockup", "sg13g2_dllrq_1")
        case.connect(f"scan_in_{chain}_core", (f"u_pad_scan_in_{chain}.u_pad", "p2c"), (buffer, "A"))
        previous = (buffer, "X")
        for step, flop in enumerate(members):
            case.connect(f"scan_{chain}_{step}", previous, (flop, "SCD"))
            case.connect("scan_en_tree", (flop, "SCE"))
            previous = (flop, "Q")
        case.connect(f"scan_{chain}_lockup_d", previous, (latch, "D"))
        case.connect(f"scan_{chain}_lane_in", (latch, "Q"), (f"u_core.u_lane{chain}", "scan_in"))
        case.connect(f"scan_{chain}_lane_out", (f"u_core.u_lane{chain}", "scan_out"),
                     (f"u_pad_scan_out_{chain}.u_pad", "c2p"))
        case.connect("scan_en_tree", (f"u_core.u_lane{chain}", "scan_en"))
    return case


# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------

def bad_macros(case, checker):
    """Lane 2 R0, its pins facing the core edge; bank 5 R0, its pins away
    from the band (its port register follows the strip)."""
    case.components["u_core.u_lane2"][4] = "N"
    bank = case.components["u_core.u_bank5.u_mem"]
    bank[4] = "N"
    flop = case.components[r"u_core.u_xbar.u_port5.data\[0\]$_DFF_PP0_"]
    flop[3] = bank[3] - 20.0 - 1.89
    return ["macros"]


def bad_strips(case, checker):
    """Bank 6's port register in the channel west of the bank, off its strip."""
    case.components[r"u_core.u_xbar.u_port6.data\[0\]$_DFF_PP0_"][2] = \
        case.components["u_core.u_bank6.u_mem"][2] - 60.0
    return ["strips"]


def bad_sram_pin_edge(case, checker):
    """The result RAM against the north row, over the pin edges of banks 1
    and 2, which also closes its channel and leaves the core edge."""
    ram = case.components["u_core.u_res_ram.u_mem"]
    bank = case.components["u_core.u_bank1.u_mem"]
    ram[3] = bank[3] - checker.library.masters[ram[0]]["height"]
    return ["strips", "channels"]


def bad_channels(case, checker):
    """Bank 1 50 um west, narrowing the channel beside bank 0 to 69.5 um."""
    case.components["u_core.u_bank1.u_mem"][2] -= 50.0
    return ["channels"]


def bad_keepouts(case, checker):
    """A buffer inside the grid halo of bank 3 and one outside the core."""
    bank = case.components["u_core.u_bank3.u_mem"]
    case.cell("halo_buffer", "sg13g2_buf_2", bank[2] - 4.0, bank[3] + 100.0)
    case.cell("outside_buffer", "sg13g2_buf_2", case.core[0] - 40.0, case.core[1] + 400.0)
    return ["keepouts"]


def bad_pads(case, checker):
    """core_clk and smp_clk in each other's slots, rst_n and pps on each
    other's sides, and busy without its bond pad."""
    case.swap("u_pad_core_clk.u_pad", "u_pad_smp_clk.u_pad")
    case.swap("u_pad_rst_n.u_pad", "u_pad_pps.u_pad")
    del case.components["IO_BOND_u_pad_busy.u_pad"]
    case.port_nets["busy"].remove(("IO_BOND_u_pad_busy.u_pad", "pad"))
    return ["pads", "pin_sides"]


def bad_layers(case, checker, settings):
    """The busy port on TopMetal1 and the router allowed onto TopMetal1."""
    case.pins["busy"]["layer"] = "TopMetal1"
    settings["route_layers"] = "{Metal1 TopMetal1}"
    return ["layers"]


def bad_scan(case, checker):
    """Chain 3 two flops longer than the others, and a clock gate whose test
    enable is not scan_en."""
    x, y = case.components["scan_in_3_buffer"][2:4]
    for step in range(2):
        case.cell(f"u_core.u_status.spare{step}_reg", "sg13g2_sdfrbp_1", x + 30 * (step + 1), y + 8 * ROW)
    flops = [f"u_core.u_status.spare{step}_reg" for step in range(2)]
    tail = case.nets.pop("scan_3_lockup_d")
    previous = tail[0]
    for step, flop in enumerate(flops):
        case.connect(f"scan_3_spare{step}", previous, (flop, "SCD"))
        case.connect("scan_en_tree", (flop, "SCE"))
        previous = (flop, "Q")
    case.connect("scan_3_lockup_d", previous, tail[1])
    case.nets["scan_en_tree"].remove(("u_core.u_egress.u_word_gate.u_cell", "SCE"))
    case.connect("gate_test_enable", ("u_core.u_egress.u_word_gate.u_cell", "SCE"))
    return ["scan"]


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

LANE_ABSTRACT = """# ============================================================================
# swell_lane.lef
# Lane abstract for the chip test layouts, from make_chip_cases.py
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO swell_lane
  CLASS BLOCK ;
  SIZE {width} BY {height} ;
{pins}END swell_lane

END LIBRARY
"""


def lane_abstract(width, height):
    pins = []

    def pin(name, direction, use, layer, rect):
        pins.append(f"  PIN {name}\n    DIRECTION {direction} ;\n    USE {use} ;\n    PORT\n"
                    f"      LAYER {layer} ;\n        RECT {rect} ;\n    END\n  END {name}\n")

    for bit in range(8):
        y = 10.0 + 20.0 * bit
        pin(f"rd_data[{bit}]", "OUTPUT", "SIGNAL", "Metal3", f"{width - 0.72:.2f} {y:.2f} {width:.2f} {y + 0.2:.2f}")
        pin(f"cmd_base[{bit}]", "INPUT", "SIGNAL", "Metal3",
            f"{width - 0.72:.2f} {y + 180:.2f} {width:.2f} {y + 180.2:.2f}")
    for step, (name, direction) in enumerate((("core_clk", "INPUT"), ("rst_n", "INPUT"), ("test_mode", "INPUT"),
                                              ("scan_en", "INPUT"), ("scan_in", "INPUT"), ("scan_out", "OUTPUT"))):
        x = 100.0 + 40.0 * step
        pin(name, direction, "SIGNAL", "Metal4", f"{x:.2f} 0.00 {x + 0.2:.2f} 0.42")
    pin("VDD", "INOUT", "POWER", "TopMetal1", f"20.00 0.00 30.00 {height:.2f}")
    pin("VSS", "INOUT", "GROUND", "TopMetal1", f"40.00 0.00 50.00 {height:.2f}")
    return LANE_ABSTRACT.format(width=f"{width:.2f}", height=f"{height:.2f}", pins="".join(pins))


def case_rules(rules_text, folder):
    lefs_end = rules_text.index("]", rules_text.index("lefs"))
    text = rules_text[:lefs_end] + f',\n            "{LANE_LEF}"' + rules_text[lefs_end:]
    text = text.replace('settings = "flow/chip/settings.tcl"', f'settings = "{folder}/settings.tcl"')
    text = re.sub(r"# The lane's abstract is the flow's own product.*\n", "", text)
    body = text[text.index("lefs"):]
    return ("# ============================================================================\n"
            "# rules.toml\n# Chip rules for a test layout, from make_chip_cases.py\n"
            "# ============================================================================\n\n" + body)


def case_settings(values):
    lines = ["# ============================================================================",
             "# settings.tcl", "# Chip settings for a test layout, from make_chip_cases.py",
             "# ============================================================================", ""]
    for name, value in values.items():
        lines.append(f"set {name:<20s} {value}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lane-lef", required=True)
    args = parser.parse_args()

    checker = Checker("flow/chip/rules.toml", args.layout, [args.lane_lef])
    lane = checker.library.masters["swell_lane"]
    LANE_LEF.write_text(lane_abstract(lane["width"], lane["height"]))

    settings = {}
    for line in open("flow/chip/settings.tcl"):
        match = re.match(r"set\s+([\w()]+)\s+(.*?)\s*$", line)
        if match and (match.group(1) in SETTINGS or match.group(1).startswith("pads(")):
            settings[match.group(1)] = match.group(2)

    good = good_case(checker, args.layout)
    rules_text = Path("flow/chip/rules.toml").read_text()
    cases = {"good_chip": None, "bad_chip_macros": bad_macros, "bad_chip_strips": bad_strips,
             "bad_chip_sram_pin_edge": bad_sram_pin_edge, "bad_chip_channels": bad_channels,
             "bad_chip_keepouts": bad_keepouts, "bad_chip_pads": bad_pads,
             "bad_chip_layers": bad_layers, "bad_chip_scan": bad_scan}
    for name, mutate in cases.items():
        folder = HERE / name
        folder.mkdir(exist_ok=True)
        case = copy.deepcopy(good)
        values = dict(settings)
        fails = []
        if mutate is bad_layers:
            fails = mutate(case, checker, values)
        elif mutate:
            fails = mutate(case, checker)
        case.write(folder / "layout.def")
        (folder / "rules.toml").write_text(case_rules(rules_text, folder))
        (folder / "settings.tcl").write_text(case_settings(values))
        (folder / "fails.txt").write_text("".join(f"{check}\n" for check in fails))
        print(f"make_chip_cases: {name} fails {', '.join(fails) or 'nothing'}")


if __name__ == "__main__":
    main()
