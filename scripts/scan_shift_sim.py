#!/usr/bin/env python3
# Scan chain trace and shift check

import argparse
import json
import re
import sys

CHAIN_COUNT = 16
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
# Follow the kit's HB delay buffers too, because hold repair can place them on a chain
FEEDTHROUGH = re.compile(r"^(BUF|INV|HB\d)\w*_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", re.M)


def log(message):
    print(f"scan_shift_sim: {message}", flush=True)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    ports = {name for _, name in PORT.findall(text)}
    instances = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body) if net}
        instances[name.strip()] = (master, pins)
    return ports, instances


# Index the loads of every net that matter to a chain
def index_loads(instances):
    loads = {}
    for name, (master, pins) in instances.items():
        if SCAN_FLOP.match(master) and "SI" in pins:
            loads.setdefault(pins["SI"], []).append(("SI", name))
        elif FEEDTHROUGH.match(master) and "A" in pins and "Y" in pins:
            loads.setdefault(pins["A"], []).append((master[:3], name))
    return loads


# Follow a clock pin back through buffers, inverters and clock gates to its port
def clock_port(net, drivers, instances, depth=64):
    for _ in range(depth):
        if net in ("clk", "pclk"):
            return net
        driver = drivers.get(net)
        if driver is None:
            return None
        pins = instances[driver][1]
        net = pins.get("CLK", pins.get("A"))
    return None


# Follow a net through buffers and inverters to scan inputs and scan_out ports
def reach(net, loads, instances, depth=32):
    flops, outputs = [], []
    frontier = [(net, 0)]
    for _ in range(depth):
        following = []
        for current, parity in frontier:
            match = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if match:
                outputs.append((int(match.group(1)), parity))
            for kind, name in loads.get(current, []):
                if kind == "SI":
                    flops.append((name, parity))
                else:
                    output = instances[name][1]["Y"]
                    following.append((output, parity ^ (kind == "INV")))
        frontier = following
        if not frontier:
            break
    return flops, outputs


def trace(args):
    log(f"reading {args.netlist}")
    ports, instances = read_netlist(args.netlist)
    loads = index_loads(instances)
    drivers = {pins[pin]: name for name, (master, pins) in instances.items()
               for pin in ("Y", "GCLK") if pin in pins and (FEEDTHROUGH.match(master) or master.startswith("ICG"))}
    scan_flops = sorted(name for name, (master, _) in instances.items() if SCAN_FLOP.match(master))
    log(f"{len(instances)} instances, {len(scan_flops)} scan flops")
    problems = []
    if not scan_flops:
        problems.append("the netlist has no scan flops")
    for port in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if port not in ports:
            problems.append(f"the netlist has no {port} port")

    # Walk every chain from its scan_in to its scan_out
    chains = []
    on_chain = {}
    for index in range(CHAIN_COUNT):
        net = f"scan_in[{index}]"
        parity = 0
        length = 0
        complete = False
        clocks = set()
        while True:
            flops, outputs = reach(net, loads, instances)
            if outputs and not flops:
                ends = [end for end, _ in outputs]
                if ends != [index]:
                    problems.append(f"chain {index} reaches scan_out{ends} after {length} flops")
                else:
                    parity ^= outputs[0][1]
                    complete = True
                break
            if len(flops) != 1 or outputs:
                where = f"scan_in[{index}]" if length == 0 else previous
                problems.append(f"chain {index} forks or is cut after {length} flops at {where} "
                                f"({len(flops)} scan inputs, {len(outputs)} scan outputs)")
                break
            name, step_parity = flops[0]
            if name in on_chain:
                problems.append(f"chain {index} runs into {name}, already on chain {on_chain[name]}")
                break
            on_chain[name] = index
            parity ^= step_parity ^ 1
            clocks.add(clock_port(instances[name][1].get("CLK", ""), drivers, instances))
            length += 1
            previous = name
            net = instances[name][1].get("QN", "")
        clock_names = sorted(str(clock) for clock in clocks)
        if len(clocks) != 1 or None in clocks:
            problems.append(f"chain {index} is clocked from {', '.join(clock_names) or 'nothing'}, not one clock port")
        chains.append({"index": index, "length": length, "inverting": parity, "complete": complete,
                       "clocks": clock_names})
        log(f"chain {index}: {length} flops on {'/'.join(clock_names)}, {'inverting' if parity else 'non-inverting'}"
            f"{'' if complete else ', broken'}")

    # Account for every scan flop
    stray = [name for name in scan_flops if name not in on_chain]
    if stray:
        problems.append(f"{len(stray)} scan flops are on no chain (first: {stray[0]})")
    total = sum(chain["length"] for chain in chains)
    log(f"{total} flops on chains, {len(scan_flops)} in the netlist")

    with open(args.output, "w") as handle:
        json.dump({"netlist": args.netlist, "scan_flops": len(scan_flops), "chains": chains,
                   "problems": problems}, handle, indent=1)
    for problem in problems:
        log(f"netlist: {problem}")
    return 0


def check(args):
    with open(args.chains) as handle:
        record = json.load(handle)
    chains = record["chains"]
    problems = list(record["problems"])

    # Read the per-cycle samples of scan_in and scan_out
    samples_in, samples_out = [], []
    with open(args.samples) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != CHAIN_COUNT or len(fields[1]) != CHAIN_COUNT:
                log(f"unparsed sample line: {line.strip()}")
                return 1
            samples_in.append(fields[0][::-1].lower())
            samples_out.append(fields[1][::-1].lower())
    cycles = len(samples_in)
    longest = max((chain["length"] for chain in chains), default=0)
    log(f"{cycles} shift cycles sampled, longest chain {longest}")
    if cycles < longest + 16:
        problems.append(f"only {cycles} cycles sampled for a chain of {longest}")

    def matches(index, delay, inverting):
        for cycle in range(delay, cycles):
            bit = samples_out[cycle][index]
            if bit not in "01" or int(bit) != int(samples_in[cycle - delay][index]) ^ inverting:
                return False
        return True

    # Compare each scan_out with its scan_in delayed by the chain length
    print(f"{'chain':>5} {'length':>7} {'polarity':>14} {'unknown':>8} {'mismatches':>11}  result")
    for chain in chains:
        index, length, inverting = chain["index"], chain["length"], chain["inverting"]
        unknown = sum(samples_out[cycle][index] not in "01" for cycle in range(length, cycles))
        mismatches = sum(samples_out[cycle][index] in "01"
                         and int(samples_out[cycle][index]) != int(samples_in[cycle - length][index]) ^ inverting
                         for cycle in range(length, cycles))
        good = chain["complete"] and unknown == 0 and mismatches == 0
        polarity = "inverting" if inverting else "non-inverting"
        print(f"{index:>5} {length:>7} {polarity:>14} {unknown:>8} {mismatches:>11}  {'ok' if good else 'FAIL'}")
        if good:
            continue
        problems.append(f"chain {index}: {unknown} unknown and {mismatches} wrong bits at scan_out[{index}] "
                        f"after {length} cycles")

        # Measure what the chain does instead
        found = [(delay, polarity) for delay in range(0, cycles - 16) for polarity in (0, 1)
                 if matches(index, delay, polarity)]
        if found:
            delay, polarity = found[0]
            problems.append(f"chain {index} shifts as {delay} stages "
                            f"({'inverting' if polarity else 'non-inverting'}), the netlist gives {length}")
        else:
            problems.append(f"chain {index}: scan_out[{index}] follows no delay of scan_in[{index}]")

    for problem in problems:
        log(f"FAIL {problem}")
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    if problems:
        log(f"FAIL ({len(problems)} problems)")
        return 1
    log(f"chain lengths {lengths}")
    log(f"PASS ({len(chains)} chains, {sum(chain['length'] for chain in chains)} flops)")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace_parser = commands.add_parser("trace")
    trace_parser.add_argument("netlist")
    trace_parser.add_argument("output")
    check_parser = commands.add_parser("check")
    check_parser.add_argument("chains")
    check_parser.add_argument("samples")
    args = parser.parse_args()
    return trace(args) if args.command == "trace" else check(args)


if __name__ == "__main__":
    sys.exit(main())
