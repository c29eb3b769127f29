#!/usr/bin/env python3
# ============================================================================
# paths_by_module.py
# Sorts the late paths of a timing report by module
# ============================================================================

"""paths_by_module.py PATHS.json [LIMIT_NS]: reads report_checks -format json
(one path per endpoint) and prints, for each pair of start and end register
groups (module path and register name, or port name), the worst slack, the
number of endpoints under LIMIT_NS (default 0.5) and the worst path with its
logic depth and the modules it crosses. Cell names carry their module's path
(u_a.u_b.cell); cells without one were added in layout and count for the
module of the cell before them."""

import json
import re
import sys
from collections import defaultdict


def module_of(name, previous):
    name = name.split("/")[0]
    if "." not in name:
        return previous
    return name.rsplit(".", 1)[0]


def group_of(point):
    """u_a.acc_q[3]$_DFF_PN0_/Q -> u_a.acc_q, rows of an array together; a
    port keeps its bus name."""
    name = point.split("/")[0] if "/" in point else point
    name = name.split("$")[0]
    return re.sub(r"(\[\d+\])+$", "", name.replace("\\", ""))


def describe(check):
    """Cells after the start register, and the modules the path crosses."""
    modules = []
    instances = []
    module = "(top)"
    for point in check["source_path"]:
        instance = point.get("instance")
        if not instance:
            continue
        if instance not in instances:
            instances.append(instance)
        module = module_of(instance, module)
        if not modules or modules[-1] != module:
            modules.append(module)
    return max(len(instances) - 1, 0), modules


def main():
    checks = json.load(open(sys.argv[1]))["checks"]
    limit = float(sys.argv[2]) if len(sys.argv) > 2 else 0.5
    groups = defaultdict(list)
    for check in checks:
        if check.get("path_group") == "asynchronous":
            continue
        start = group_of(check["startpoint"])
        end = group_of(check["endpoint"])
        groups[(start, end)].append(check)

    rows = []
    for (start, end), members in groups.items():
        worst = min(members, key=lambda c: c["slack"])
        cells, modules = describe(worst)
        near = sum(1 for c in members if c["slack"] * 1e9 < limit)
        rows.append((worst["slack"] * 1e9, start, end, near, len(members), cells, " > ".join(modules),
                     worst["startpoint"], worst["endpoint"]))
    rows.sort()

    print(f"{'slack ns':>9}  {'under':>5}  {'ends':>5}  {'depth':>5}  start group -> end group")
    for slack, start, end, near, count, cells, modules, first, last in rows:
        print(f"{slack:9.3f}  {near:5d}  {count:5d}  {cells:5d}  {start} -> {end}")
        print(f"{'':33}worst: {first} -> {last}")
        print(f"{'':33}via:   {modules}")


if __name__ == "__main__":
    main()
