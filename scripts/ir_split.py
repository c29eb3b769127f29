#!/usr/bin/env python3
# ============================================================================
# ir_split.py
# Static drop of every level against its share
# ============================================================================

"""ir_split.py --total PCT --level NAME LIMITS.toml REPORT.json ...

The drops of nested levels add up, so each level is held to the share in its
limits file and the sum to the total."""

import argparse
import json
import sys
import tomllib


def share(path):
    with open(path, "rb") as stream:
        value = tomllib.load(stream).get("limits", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        raise ValueError(f"{path} sets no [limits] ir_drop_pct")
    return float(value)


def drop(path, name):
    with open(path) as stream:
        report = json.load(stream)
    if report.get("name") != name:
        raise ValueError(f"{path} is the report of {report.get('name')!r}, not of {name!r}")
    value = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        raise ValueError(f"{path} has no figure ir_drop_pct (verdict {report.get('verdict')})")
    return float(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--total", type=float, required=True, help="drop of all levels together, in % of the supply")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "LIMITS", "REPORT"))
    arguments = parser.parse_args()

    try:
        levels = [(name, share(limits), drop(report, name)) for name, limits, report in arguments.level]
    except (OSError, ValueError) as error:
        print(f"ir_split: FAIL cannot judge: {error}")
        return 1

    failed = False
    print(f"  {'level':<8} {'drop %':>8} {'share %':>8}")
    for name, limit, value in levels:
        over = value > limit
        failed |= over
        print(f"  {name:<8} {value:>8.3f} {limit:>8.3f}{'  over' if over else ''}")

    shares = sum(limit for _, limit, _ in levels)
    total = sum(value for _, _, value in levels)
    print(f"  {'sum':<8} {total:>8.3f} {shares:>8.3f}  of {arguments.total:.3f}")
    if shares > arguments.total:
        print(f"  the shares add up to more than the total of {arguments.total:.3f} %")
        failed = True
    if total > arguments.total:
        failed = True

    parts = ", ".join(f"{name} {value:.3f} of {limit:.3f}" for name, limit, value in levels)
    print(f"ir_split: {'FAIL' if failed else 'PASS'} {total:.3f} % of {arguments.total:.3f} % ({parts})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
