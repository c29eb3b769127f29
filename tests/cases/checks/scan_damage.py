#!/usr/bin/env python3
# ============================================================================
# scan_damage.py
# Damaged copy of a stitched netlist for the scan check
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

FLOP = re.compile(r"(?<=\n)(\s*sg13g2_sdfrbp\w*\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()(.*?)(\);)", re.S)


def pin_pattern(pin):
    return re.compile(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description="Damaged copy of a stitched netlist")
    parser.add_argument("mode", choices=["cut", "swap", "enable"],
                        help="cut: one flop's scan input tied low; swap: two flops exchange "
                             "their scan inputs; enable: one flop's scan enable tied low")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    flops = sorted(FLOP.finditer(text), key=lambda match: match.group(2))
    if len(flops) < 3:
        sys.exit(f"scan_damage: {len(flops)} scan flops in {args.netlist}")

    # Victims are picked by name, so that the same netlist gets the same damage
    edits = {}
    if args.mode in ("cut", "enable"):
        victim = flops[len(flops) // 2]
        pin = "SCD" if args.mode == "cut" else "SCE"
        body, count = pin_pattern(pin).subn(f".{pin}(1'b0)", victim.group(4))
        if count != 1:
            sys.exit(f"scan_damage: {victim.group(2)} has no {pin} pin")
        edits[victim.start(4)] = (victim.end(4), body)
        print(f"scan_damage: {pin} of {victim.group(2).lstrip(chr(92))} tied low")
    else:
        first = flops[len(flops) // 3]
        second = flops[2 * len(flops) // 3]
        inputs = []
        for victim in (first, second):
            found = pin_pattern("SCD").search(victim.group(4))
            if not found:
                sys.exit(f"scan_damage: {victim.group(2)} has no SCD pin")
            inputs.append(found.group(1).strip())
        for victim, source in ((first, inputs[1]), (second, inputs[0])):
            spaced = source + " " if source.startswith("\\") else source
            body = pin_pattern("SCD").sub(lambda _: f".SCD({spaced})", victim.group(4))
            edits[victim.start(4)] = (victim.end(4), body)
        print(f"scan_damage: scan inputs of {first.group(2).lstrip(chr(92))} and "
              f"{second.group(2).lstrip(chr(92))} exchanged")

    pieces = []
    position = 0
    for start in sorted(edits):
        end, body = edits[start]
        pieces.append(text[position:start])
        pieces.append(body)
        position = end
    pieces.append(text[position:])
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("".join(pieces))


if __name__ == "__main__":
    main()
