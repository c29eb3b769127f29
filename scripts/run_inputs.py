#!/usr/bin/env python3
# ============================================================================
# run_inputs.py
# Own checks' inputs from a whole sign-off run
# ============================================================================

"""run_inputs.py --check NAME --run DIR [--run DIR ...] [FILE ...]
run_inputs.py --describe DIR

The own checks read what a whole sign-off run wrote and never start one. Each
run folder must hold the report of a run in which no check was left out, and
no file in it may be newer than that report, which the run writes last. Every
other file named must exist."""

import argparse
import json
import sys
from pathlib import Path


def report(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise ValueError(f"{folder} holds no report.json: run the whole sign-off (make signoff) first")
    with open(path) as stream:
        data = json.load(stream)
    if data.get("not_run"):
        raise ValueError(f"{path} is of a partial run, which left out {', '.join(data['not_run'][:4])}"
                         f"{', ...' if len(data['not_run']) > 4 else ''}")
    return path, data


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--check", default="run_inputs")
    parser.add_argument("--run", action="append", default=[])
    parser.add_argument("--describe")
    parser.add_argument("files", nargs="*")
    arguments = parser.parse_args()

    if arguments.describe:
        try:
            _, data = report(arguments.describe)
        except (OSError, ValueError) as error:
            print(error, file=sys.stderr)
            return 1
        layouts = sorted((name, digest) for name, digest in data.get("inputs", {}).items() if name.endswith(".def"))
        shown = ", ".join(f"{name} {digest[:12]}" for name, digest in layouts) or "no layout"
        print(f"{data.get('name')}, verdict {data.get('verdict')}, {shown}")
        return 0

    problems = []
    runs = []
    for folder in arguments.run:
        try:
            runs.append((Path(folder).resolve(), report(folder)[0]))
        except (OSError, ValueError) as error:
            problems.append(str(error))
    for name in arguments.files:
        path = Path(name)
        if not path.is_file():
            problems.append(f"{name} is missing")
            continue
        for folder, report_path in runs:
            if path.resolve().is_relative_to(folder) and path.stat().st_mtime > report_path.stat().st_mtime:
                problems.append(f"{name} is newer than {report_path}, so another run has written it")
    for problem in problems:
        print(f"{arguments.check}: FAIL cannot judge: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
