#!/usr/bin/env python3
# ============================================================================
# drop_spef_nets.py
# SPEF copy without the parasitics of named nets
# ============================================================================

import sys


def main():
    source, target, *names = sys.argv[1:]
    drop = {name.replace("\\", "") for name in names}
    name_map = {}
    dropped = 0
    with open(source) as infile, open(target, "w") as outfile:
        skipping = False
        in_map = False
        for line in infile:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line.startswith("*") and line[1:2].isdigit():
                index, name = line.split(None, 1)
                name_map[index] = name.strip().replace("\\", "")
            if line.startswith("*D_NET"):
                net = line.split()[1]
                skipping = name_map.get(net, net).replace("\\", "") in drop
                dropped += skipping
            if not skipping:
                outfile.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    if dropped != len(drop):
        sys.exit(f"drop_spef_nets: {dropped} of {len(drop)} nets found in {source}")
    print(f"drop_spef_nets: {dropped} nets left to the timer's pin loads")


if __name__ == "__main__":
    main()
