#!/usr/bin/env python3
# ============================================================================
# drop_ports.py
# Copies a netlist with some top-level outputs made internal
# ============================================================================

"""drop_ports.py NETLIST.v PORT...: prints the netlist with each PORT taken off
the top module's port list and declared as a wire, so that an equivalence
check can leave out outputs that the RTL does not compare (scan outputs)."""

import re
import sys


def drop(text, port):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("drop_ports.py: no module header")
    ports = [p.strip() for p in header.group(1).split(",")]
    kept = [p for p in ports if re.sub(r"^.*\s", "", p.strip()) != port and p != port]
    if len(kept) == len(ports):
        sys.exit(f"drop_ports.py: no port {port}")
    start, end = header.span(1)
    text = text[:start] + ", ".join(kept) + text[end:]
    declaration = re.compile(r"\boutput\s+((?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
    text, count = declaration.subn(lambda m: "wire " + m.group(1).replace("wire ", "") + port + ";", text, 1)
    if not count:
        sys.exit(f"drop_ports.py: no declaration of {port}")
    return text


def main():
    text = open(sys.argv[1]).read()
    for port in sys.argv[2:]:
        text = drop(text, port)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
