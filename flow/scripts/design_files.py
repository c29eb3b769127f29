#!/usr/bin/env python3
# ============================================================================
# design_files.py
# Prints one field of a design description
# ============================================================================

"""design_files.py DESIGN.json [FIELD]: prints the RTL files (default), the
top, the clock ports or the reset port, space-separated, for make."""

import json
import sys


def main():
    design = json.load(open(sys.argv[1]))
    field = sys.argv[2] if len(sys.argv) > 2 else "files"
    if field == "files":
        words = design["files"]
    elif field == "top":
        words = [design["top"]]
    elif field == "clocks":
        words = [clock["port"] for clock in design["clocks"]]
    elif field == "reset":
        words = [design["reset"]["port"]]
    else:
        sys.exit(f"design_files.py: unknown field {field}")
    print(" ".join(words))


if __name__ == "__main__":
    main()
