#!/usr/bin/env python3
# ECO touched-cell count

import argparse
import json
import math
import re
import sys
from pathlib import Path

LIMIT = 200
FIGURES = ("cells_added", "cells_removed", "cells_resized", "cells_moved")


def fail(text):
    print(f"touched_cells: FAIL {text}")
    sys.exit(1)


def count(value):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        return None
    if value < 0 or value != int(value):
        return None
    return int(value)


# Read the instances of a structural Verilog netlist with the net on each pin
# Escaped names end at a space, so they may hold brackets and dots.
NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({NAME})\s*({NAME})\s*\((.*)\)\s*$", re.S)
PIN = re.compile(rf"\.({NAME})\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def read_netlist(path):
    print(f"touched_cells: reading {path}")
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in KEYWORDS:
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"unparsed statement in {path}: {statement[:80]!r}")
        cell, name, body = (part.strip() for part in match.groups())
        pins = {pin.strip(): net.strip() for pin, net in PIN.findall(body)}
        instances[name] = (cell, pins)
    if not instances:
        fail(f"{path} holds no instance")
    return instances


def rewired_cells(start, final):
    changed = []
    for name, (cell, pins) in final.items():
        if name in start and start[name][1] != pins:
            changed.append(name)
    return sorted(changed)


def main():
    parser = argparse.ArgumentParser(description="Sum the cells that an ECO touched, from a sign-off report and the"
                                     " netlists before and after it.")
    parser.add_argument("report", type=Path, help="report.json of the revision's sign-off run, or its folder")
    parser.add_argument("--start", type=Path, required=True, help="netlist of the start database")
    parser.add_argument("--final", type=Path, required=True, help="netlist of the revision's final database")
    arguments = parser.parse_args()
    path = arguments.report
    if path.is_dir():
        path = path / "report.json"

    # Read the report
    print(f"touched_cells: reading {path}")
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not isinstance(report, dict):
        fail(f"{path} is not a sign-off report")

    # Find the frozen check's figures
    frozen = (report.get("checks") or {}).get("frozen")
    if not isinstance(frozen, dict):
        fail(f"{path} holds no frozen check; the revision's configuration needs a [frozen] table")
    print(f"touched_cells: frozen check of {report.get('name', 'an unnamed run')} is {frozen.get('status', 'unknown')}")
    figures = frozen.get("figures") or {}

    # Take each figure
    values = {}
    for name in FIGURES:
        entry = figures.get(name)
        if entry is None:
            print(f"  {name:<14} missing")
            continue
        value = count(entry.get("value") if isinstance(entry, dict) else entry)
        if value is None:
            print(f"  {name:<14} unreadable ({entry!r})")
            continue
        values[name] = value
        print(f"  {name:<14} {value}")
    missing = [name for name in FIGURES if name not in values]
    if missing:
        fail(f"no readable figure for {', '.join(missing)}")

    # Count the cells whose connections changed
    # A metal-only change keeps every cell, so its cells are those that it connects anew: spare cells brought into
    # use and base cells with a pin on another net.
    rewired = rewired_cells(read_netlist(arguments.start), read_netlist(arguments.final))
    spares = [name for name in rewired if re.match(r"\\?(spare_|chroma_sixth_strap_hi)", name)]
    print(f"  {'spares used':<14} {len(spares)}")
    print(f"  {'base rewired':<14} {len(rewired) - len(spares)}")
    for name in rewired:
        print(f"    rewired {name}")

    # Sum against the limit
    # A cell that is resized or moved and also rewired is counted twice, so the sum can only overstate the change.
    total = sum(values.values()) + len(rewired)
    print(f"  {'total':<14} {total} (limit {LIMIT})")
    if total > LIMIT:
        fail(f"{total} cells touched, {total - LIMIT} over the limit of {LIMIT}")
    print(f"touched_cells: PASS {total} cells touched")


if __name__ == "__main__":
    main()
