#!/usr/bin/env python3
# ============================================================================
# status_damage.py
# Netlist copy with a gate before the busy pad
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"(?<=;)(\s*)(\w+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*(?=;)", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")

PORT = "busy"
PAD = r"sg13g2_IOPadOut\w+"
FLOP = r"sg13g2_sdfrbp_\d+"
GATE = "status_damage_and"
OUTPUT = "status_damage_busy"


def written(net):
    return net + " " if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser(description="Copy of a netlist whose busy pad takes an AND gate "
                                                 "of its own input and a register's output")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    pad = None
    flops = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(2), match.group(3).strip(), match.group(4)
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if re.fullmatch(PAD, cell) and pins.get("pad") == PORT:
            pad = (name, pins, match)
        if re.fullmatch(FLOP, cell) and "Q" in pins:
            flops.append((name, pins["Q"]))
    if pad is None or "c2p" not in pad[1]:
        sys.exit(f"status_damage: no output pad drives {PORT}")
    name, pins, match = pad
    source = pins["c2p"]

    # The other input is the output of the first register by name
    other = next((net for _, net in sorted(flops) if net != source), None)
    if other is None:
        sys.exit("status_damage: the netlist holds no register")

    body = PIN.sub(lambda found: f".c2p({OUTPUT})" if found.group(1) == "c2p" else found.group(0), match.group(4))
    gate = (f"\n sg13g2_and2_1 {GATE} (.A({written(source)}),\n    .B({written(other)}),\n"
            f"    .X({OUTPUT}));")
    end = text.index("endmodule", match.end())
    damaged = text[:match.start(4)] + body + text[match.end(4):end].rstrip("\n") + gate + "\n" + text[end:]
    declarations = re.search(r"\n wire ", damaged)
    if declarations is None:
        sys.exit("status_damage: the netlist declares no wire")
    damaged = damaged[:declarations.start()] + f"\n wire {OUTPUT};" + damaged[declarations.start():]

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(damaged)
    print(f"status_damage: pad {name.lstrip(chr(92))} of {PORT} now takes {GATE} (sg13g2_and2_1) "
          f"of {source.lstrip(chr(92))} and {other.lstrip(chr(92))}")


if __name__ == "__main__":
    main()
