#!/usr/bin/env python3
# ============================================================================
# xprop_damage.py
# Unreset output register in a copy of a netlist
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"(?<=;)(\s*)(\w+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*(?=;)", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")

# Cells that pass a value on: input pin, output pin
PASSING = [(r"sg13g2_(buf|dlygate)\w*", "A", "X"), (r"sg13g2_inv_\d+", "A", "Y"),
           (r"sg13g2_IOPadOut\w+", "c2p", "pad")]
FLOP = r"sg13g2_sdfrbp_\d+"


def main():
    parser = argparse.ArgumentParser(description="Copy of a netlist whose register behind one output "
                                                 "has no reset and holds its value")
    parser.add_argument("port")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    instances = []
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(2), match.group(3).strip(), match.group(4)
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances.append((cell, name, pins, match))
        for pattern, _, output in PASSING:
            if re.fullmatch(pattern, cell) and output in pins:
                drivers[pins[output]] = len(instances) - 1
        if re.fullmatch(FLOP, cell) and "Q" in pins:
            drivers[pins["Q"]] = len(instances) - 1

    # From the port back through pads and buffers to its register
    net = args.port
    for _ in range(64):
        if net not in drivers:
            sys.exit(f"xprop_damage: {net} has no driver that this script follows")
        cell, name, pins, match = instances[drivers[net]]
        if re.fullmatch(FLOP, cell):
            break
        net = next(pins[pin] for pattern, pin, _ in PASSING if re.fullmatch(pattern, cell))
    else:
        sys.exit(f"xprop_damage: no register drives {args.port}")

    body = match.group(4)
    own = pins["Q"] + (" " if pins["Q"].startswith("\\") else "")
    body, resets = PIN.subn(lambda found: ".RESET_B(1'b1)" if found.group(1) == "RESET_B" else found.group(0), body)
    body = PIN.sub(lambda found: f".D({own})" if found.group(1) == "D" else found.group(0), body)
    if "RESET_B" not in pins or "D" not in pins:
        sys.exit(f"xprop_damage: {name} has no RESET_B or D pin")
    damaged = text[:match.start(4)] + body + text[match.end(4):]
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(damaged)
    print(f"xprop_damage: {name.lstrip(chr(92))} behind {args.port} has no reset and holds its value")


if __name__ == "__main__":
    main()
