#!/usr/bin/env python3
# ECO touched-cell count

import argparse
import json
import math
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


def main():
    parser = argparse.ArgumentParser(description="Sum the cells that an ECO touched, from a sign-off report.")
    parser.add_argument("report", type=Path, help="report.json of the revision's sign-off run, or its folder")
    path = parser.parse_args().report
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

    # Sum against the limit
    # A resized cell that legalisation also moved is counted twice, so the sum can only overstate the change.
    total = sum(values.values())
    print(f"  {'total':<14} {total} (limit {LIMIT})")
    if total > LIMIT:
        fail(f"{total} cells touched, {total - LIMIT} over the limit of {LIMIT}")
    print(f"touched_cells: PASS {total} cells touched")


if __name__ == "__main__":
    main()
