#!/usr/bin/env python3
# ============================================================================
# xcheck.py
# Unknown control outputs after reset, in four states
# ============================================================================

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

# Exit codes: 1 for a fault in the design, 2 for a check that could not run
FAULT = 1
BROKEN = 2

OUTPUTS = ["smp_credit", "res_clk", "res_data", "irq", "ovf", "busy", "scan_out"]


def fail(message, code=BROKEN):
    print(f"xprop: {message}", file=sys.stderr)
    sys.exit(code)


def main():
    parser = argparse.ArgumentParser(description="Unknown control outputs after reset")
    parser.add_argument("--design", nargs="+", required=True, help="netlists or RTL of the chip")
    parser.add_argument("--models", action="append", default=[], help="cell or macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command with {top}, {files} and {plusargs}")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    files = args.models + args.design + [args.bench]
    for path in files:
        if not Path(path).is_file():
            fail(f"no file {path}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "files.f").write_text("\n".join(str(Path(f).resolve()) for f in files) + "\n")

    # Simulation
    log = out / "sim.log"
    command = args.simulator.format(top=Path(args.bench).stem, files=out / "files.f", plusargs="")
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT).returncode
    text = log.read_text(errors="replace")

    # Verdict
    counts = {}
    first = {}
    done = None
    for line in text.splitlines():
        match = re.match(r"XCHECK OUTPUT (\w+) (\d+)", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
        match = re.match(r"XCHECK UNKNOWN (\w+) = (\S+) at (\S+ ns)", line)
        if match:
            first[match.group(1)] = f"{match.group(2)} at {match.group(3)}"
        match = re.match(r"XCHECK DONE (\d+)", line)
        if match:
            done = int(match.group(1))
    if status != 0 or done is None:
        print("\n".join(text.splitlines()[-20:]), file=sys.stderr)
        fail(f"the simulation did not finish (exit {status}); see {log}")
    missing = [name for name in OUTPUTS if name not in counts]
    if missing:
        fail(f"the bench did not watch {', '.join(missing)}")

    bad = [name for name in OUTPUTS if counts[name]]
    for name in bad:
        print(f"xprop: {name} unknown at {counts[name]} checks, first {first.get(name, '?')}")
    if bad:
        print(f"xprop: FAIL: {len(bad)} of {len(OUTPUTS)} control outputs unknown after reset "
              f"({', '.join(bad)})")
        sys.exit(FAULT)
    print(f"xprop: PASS: {len(OUTPUTS)} control outputs known over {done} core cycles after reset")


if __name__ == "__main__":
    main()
