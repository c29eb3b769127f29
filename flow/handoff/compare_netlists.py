#!/usr/bin/env python3
# ============================================================================
# compare_netlists.py
# Hand-off netlist against the one sign-off judged
# ============================================================================

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")
DIRECTIONS = {"input", "output", "inout"}


def tokens(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def statements(path):
    statement = []
    for token in tokens(path):
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            statement = []
        else:
            statement.append(token)


def supplies(def_file):
    """Constant for each power and ground net of the DEF's special nets."""
    constants = {}
    name = None
    inside = False
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                words = line.split()
                if words[:1] == ["-"]:
                    name = words[1]
                if "USE" in words and name is not None:
                    use = words[words.index("USE") + 1]
                    if use in ("POWER", "GROUND"):
                        constants[name] = "1'b1" if use == "POWER" else "1'b0"
    return constants


def parse(path, constants):
    """Ports, instances and assignments of a flat netlist of one module."""
    module = None
    ports = {}
    instances = {}
    assigns = set()
    for statement in statements(path):
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            if module is not None:
                raise ValueError(f"{path}: more than one module, {module} and {statement[1]}")
            module = statement[1]
        elif head in DIRECTIONS:
            names = [token for token in statement[1:] if token not in "[]:,"
                     and not token.isdigit()]
            width = "".join(statement[1:statement.index("]") + 1]) if "[" in statement[:2] else ""
            for name in names:
                ports[name] = (head, width)
        elif head in {"wire", "supply0", "supply1", "tri"}:
            continue
        elif head == "assign":
            equals = statement.index("=")
            assigns.add(("".join(statement[1:equals]), "".join(statement[equals + 1:])))
        else:
            pins = connections(statement[2:], path)
            instances[statement[1]] = (head, {pin: constants.get(net, net) for pin, net in pins.items()})
    if module is None:
        raise ValueError(f"{path}: no module")
    return module, ports, instances, assigns


def connections(body, path):
    """Pin to net expression, from '( .PIN(EXPR), ... )'; open pins left out."""
    pins = {}
    index = 1
    while index < len(body) - 1:
        if body[index] == ",":
            index += 1
            continue
        if body[index] != "." or body[index + 2] != "(":
            raise ValueError(f"{path}: unparsed connection near {' '.join(body[index:index + 6])}")
        pin = body[index + 1]
        depth = 0
        end = index + 2
        while True:
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        expression = "".join(body[index + 3:end])
        if expression:
            pins[pin] = expression
        index = end + 1
    return pins


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="hand-off netlist")
    parser.add_argument("judged", help="netlist that sign-off wrote from the layout")
    parser.add_argument("--report", required=True, help="report.json of that sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--name", default="netlist")
    args = parser.parse_args()

    failures = []

    # The sign-off run must have judged this very layout
    report = json.loads(Path(args.report).read_text())
    judged_def = report.get("inputs", {}).get(args.def_file)
    if judged_def is None:
        failures.append(f"{args.report} lists no input {args.def_file}")
    elif judged_def != sha256(args.def_file):
        failures.append(f"{args.def_file} has changed since the sign-off run of {args.report}")

    # Supply nets meet a signal pin only at the supply pads' bond pads, where
    # one writer names the net and the other writes its constant
    constants = supplies(args.def_file)
    ours = parse(args.netlist, constants)
    theirs = parse(args.judged, constants)
    for label, mine, other in zip(("module", "ports", "instances", "assignments"), ours, theirs):
        if mine == other:
            continue
        if isinstance(mine, str):
            failures.append(f"module {mine} against {other}")
            continue
        keys = set(mine) | set(other)
        if isinstance(mine, dict):
            differing = sorted(key for key in keys if mine.get(key) != other.get(key))
        else:
            differing = sorted(keys - (set(mine) & set(other)))
        failures.append(f"{len(differing)} {label} differ, first {', '.join(map(str, differing[:5]))}")

    pins = sum(len(pins) for _, pins in ours[2].values())
    summary = (f"{ours[0]}: {len(ours[1])} ports, {len(ours[2])} instances, {pins} connected pins; "
               f"sign-off verdict {report.get('verdict', 'unknown')}")
    if failures:
        for failure in failures:
            print(f"{args.name}: FAIL {failure}")
        sys.exit(1)
    print(f"{args.name}: the netlist that sign-off judged, {summary}")


if __name__ == "__main__":
    main()
