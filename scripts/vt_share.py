#!/usr/bin/env python3
# SLVT share of standard cells

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

LIMIT = 0.25
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
MACRO = re.compile(r"^fakeram")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def log(message):
    print(f"vt_share: {message}", flush=True)


def masters_from_netlist(path):
    with open(path) as handle:
        text = handle.read()
    return [master for master, _ in INSTANCE.findall(text) if master not in KEYWORDS]


# Ask openroad for the master of every instance in a database
def masters_from_database(path):
    script = f"read_db {{{path}}}\nforeach inst [[ord::get_db_block] getInsts] {{ puts \"MASTER [[$inst getMaster] getName]\" }}\n"
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        result = subprocess.run(["openroad", "-exit", "-no_splash", handle.name],
                                capture_output=True, text=True, timeout=300)
    finally:
        os.unlink(handle.name)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-2000:] + result.stderr[-2000:])
        raise RuntimeError(f"openroad could not read {path}")
    return [line.split()[1] for line in result.stdout.splitlines() if line.startswith("MASTER ")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v) or database (.odb)")
    parser.add_argument("--limit", type=float, default=LIMIT)
    args = parser.parse_args()

    # Read the instances
    if not os.path.isfile(args.design):
        log(f"FAIL missing {args.design}")
        return 1
    log(f"reading {args.design}")
    try:
        masters = (masters_from_database(args.design) if args.design.endswith(".odb")
                   else masters_from_netlist(args.design))
    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        log(f"FAIL {error}")
        return 1

    # Sort the cells by flavour
    counts = collections.Counter()
    skipped = collections.Counter()
    unknown = collections.Counter()
    for master in masters:
        if PHYSICAL.match(master):
            skipped["fill, tap and decap"] += 1
            continue
        if MACRO.match(master):
            skipped["macros"] += 1
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if match:
            counts[FLAVOURS[match.group(1)]] += 1
        else:
            unknown[master] += 1
    for what, count in sorted(skipped.items()):
        log(f"left out {count} {what}")

    # Report the shares
    total = sum(counts.values())
    print(f"{'flavour':<8} {'cells':>8} {'share':>7}")
    for flavour in ("SLVT", "LVT", "RVT"):
        share = counts[flavour] / total if total else 0.0
        print(f"{flavour:<8} {counts[flavour]:>8} {100 * share:>6.2f}%")
    print(f"{'total':<8} {total:>8}")

    # Judge
    failures = []
    if unknown:
        names = ", ".join(f"{name} ({count})" for name, count in unknown.most_common(5))
        failures.append(f"{sum(unknown.values())} cells of unknown flavour: {names}")
    if total == 0:
        failures.append("no standard cells found")
    share = counts["SLVT"] / total if total else 0.0
    if total and share > args.limit:
        failures.append(f"SLVT share {100 * share:.2f}% is above the limit of {100 * args.limit:.0f}%")
    for failure in failures:
        log(f"FAIL {failure}")
    if failures:
        return 1
    log(f"PASS SLVT share {100 * share:.2f}% of {total} cells (limit {100 * args.limit:.0f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
