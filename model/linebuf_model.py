#!/usr/bin/env python3
# Line buffer cycle model

import argparse
import os
import random
import sys

SLOTS = 512
SLOT_CYCLES = 16
PIXEL_BITS = 30
SEGMENT_BITS = 8 * PIXEL_BITS


class Segment:
    __slots__ = ("pixels", "odd", "col", "last_col", "cols", "first_row", "last_row")

    def __init__(self, pixels, odd, col, last_col, cols, first_row, last_row):
        self.pixels = pixels
        self.odd = odd
        self.col = col
        self.last_col = last_col
        self.cols = cols
        self.first_row = first_row
        self.last_row = last_row


class PixIn:
    """Beat counting by the captured geometry and packing into 8-pixel segments."""

    def __init__(self):
        # Reset state, with cfg_enable high during reset
        self.ready = True
        self.in_slice = False
        self.beat = 0
        self.col = 0
        self.odd = False
        self.pair = 0
        self.cols = 0
        self.last_col = 0
        self.last_pair = 0
        self.parts = [0, 0, 0]
        self.seg = None
        self.flag_error = False
        self.slice_start = False

    def step(self, accept, data, sof, eol, cfg_width, cfg_height, cfg_enable, seg_take):
        first = not self.in_slice
        in_slice, beat, col, odd, pair = self.in_slice, self.beat, self.col, self.odd, self.pair
        seg = None if seg_take else self.seg
        flag_error = False

        if accept:
            # Capture geometry on the first beat
            if first:
                self.cols = cfg_width // 8
                self.last_col = self.cols - 1
                self.last_pair = cfg_height // 2 - 1
                in_slice = True

            # Check flags against the count
            expect_eol = self.beat == 3 and self.col == self.last_col
            flag_error = (sof != first) or (eol != expect_eol)

            # Pack beats into a segment
            if self.beat < 3:
                self.parts[self.beat] = data
            else:
                assert seg is None, "segment register overrun"
                pixels = (self.parts[0] | (self.parts[1] << 60) | (self.parts[2] << 120)
                          | (data << 180))
                seg = Segment(pixels, self.odd, self.col, self.col == self.last_col, self.cols,
                              self.pair == 0, self.pair == self.last_pair)

            # Advance beat, column, line and pair
            if self.beat < 3:
                beat = self.beat + 1
            else:
                beat = 0
                if self.col != self.last_col:
                    col = self.col + 1
                else:
                    col = 0
                    if not self.odd:
                        odd = True
                    else:
                        odd = False
                        if self.pair == self.last_pair:
                            pair = 0
                            in_slice = False
                        else:
                            pair = self.pair + 1

        self.flag_error = flag_error
        self.slice_start = accept and first
        self.in_slice, self.beat, self.col, self.odd, self.pair = in_slice, beat, col, odd, pair
        self.seg = seg

        # Registered ready: never accept a fourth beat while the segment register is full
        self.ready = (beat != 3 or seg is None) and (in_slice or cfg_enable)


class LineBuf:
    """Slot allocation, SRAM port, chain pointers and the block assembler."""

    def __init__(self, slots=SLOTS, policy="dynamic"):
        self.slots = slots
        self.policy = policy
        self.full_map = (1 << slots) - 1

        # Free bitmap and the two-stage priority encoder
        self.free_map = self.full_map
        self.stage1_map = self.full_map
        self.candidate_slot = 0
        self.candidate_valid = False
        self.used_d1 = True
        self.used_d2 = True
        self.pending_alloc = 0
        self.pending_frees = 0

        # Write side
        self.wr_slot = 0
        self.wr_valid = False

        # Next even line, waiting for the read side
        self.next_valid = False
        self.next_head = 0
        self.next_cols = 0
        self.next_first_row = False
        self.next_last_row = False

        # Read side
        self.rd_active = False
        self.rd_even_ptr = 0
        self.rd_odd_ptr = 0
        self.rd_col = 0
        self.rd_cols = 0
        self.rd_first_row = False
        self.rd_last_row = False
        self.odd_count = 0

        # Assembler
        self.even_pending = False
        self.odd_read_next = False
        self.odd_pending = False
        self.fill_last = False
        self.fill_bypass = False
        self.out_valid = False
        self.out_even = 0
        self.out_odd = 0
        self.out_info = None

        # SRAM contents and the macro output register
        self.mem = [None] * slots
        self.rdata = None

        self.peak_used = 0

    def candidate(self, seg):
        if self.policy == "fixed":
            # Place even column c in slot c and never store an odd column
            if seg.odd:
                return False, 0
            want = 0 if not self.wr_valid else seg.col + 1
            if want >= self.slots:
                return False, 0
            return bool((self.free_map >> want) & 1), want
        return self.candidate_valid, self.candidate_slot

    def step(self, seg, take):
        filling = self.even_pending or self.odd_read_next or self.odd_pending
        last = self.rd_col == self.rd_cols - 1

        # Fill the output register from SRAM, or take the odd column from the input
        # No stored odd column and no next line pending: the odd column is the one wanted
        bypass_ok = (seg is not None and seg.odd and self.odd_count == 0
                     and not self.next_valid)
        start = (not self.out_valid and not filling and self.rd_active
                 and (self.odd_count != 0 or bypass_ok))
        bypass = start and self.odd_count == 0
        assert not bypass or seg.col == self.rd_col, "bypass of the wrong column"
        port_busy = start or self.odd_read_next

        # Reserve the head of a line, or store a column
        head = store = False
        candidate_ok, candidate_slot = False, 0
        if seg is not None and not bypass:
            candidate_ok, candidate_slot = self.candidate(seg)
            gate = seg.col != 0 or not self.next_valid
            head = not self.wr_valid and gate and candidate_ok
            store = self.wr_valid and not port_busy and (seg.last_col or candidate_ok)
        alloc = head or (store and not seg.last_col)
        release = bypass and seg.last_col and self.wr_valid
        seg_take = bypass or store

        frees = 0
        rdata = self.rdata

        # SRAM port, one access per cycle
        if start:
            slot = self.rd_even_ptr
            assert self.mem[slot] is not None and not (self.free_map >> slot) & 1, "even read of a free slot"
            rdata = self.mem[slot]
            self.mem[slot] = None
            frees |= 1 << slot
        elif self.odd_read_next:
            slot = self.rd_odd_ptr
            assert self.mem[slot] is not None and not (self.free_map >> slot) & 1, "odd read of a free slot"
            rdata = self.mem[slot]
            self.mem[slot] = None
            frees |= 1 << slot
        elif store:
            assert self.mem[self.wr_slot] is None, "write over a live slot"
            self.mem[self.wr_slot] = (seg.pixels, candidate_slot)
        if release:
            frees |= 1 << self.wr_slot

        if alloc:
            assert (self.free_map >> candidate_slot) & 1 and not (self.pending_alloc >> candidate_slot) & 1, \
                "allocation of a used slot"

        # Write side
        if head:
            self.wr_slot = candidate_slot
            self.wr_valid = True
            if seg.odd:
                assert not (self.odd_pending and not self.fill_last), "odd pointer clash"
                self.rd_odd_ptr = candidate_slot
            else:
                self.next_valid = True
                self.next_head = candidate_slot
                self.next_cols = seg.cols
                self.next_first_row = seg.first_row
                self.next_last_row = seg.last_row
        odd_count = self.odd_count
        if store:
            if seg.last_col:
                self.wr_valid = False
            else:
                self.wr_slot = candidate_slot
            if seg.odd:
                odd_count += 1
        if release:
            self.wr_valid = False

        # Assembler captures
        if self.even_pending:
            self.out_even = self.rdata[0]
            if not self.fill_last:
                self.rd_even_ptr = self.rdata[1]
            self.even_pending = False
            if self.fill_bypass:
                self.out_valid = True
        if self.odd_pending:
            self.out_odd = self.rdata[0]
            if not self.fill_last:
                self.rd_odd_ptr = self.rdata[1]
            self.odd_pending = False
            self.out_valid = True
        if self.odd_read_next:
            odd_count -= 1
            self.odd_read_next = False
            self.odd_pending = True
        if take:
            assert self.out_valid, "take without a block"
            self.out_valid = False

        # Start a fill
        if start:
            self.out_info = (self.rd_col, self.rd_cols, self.rd_col == 0, last, self.rd_first_row,
                             self.rd_first_row and self.rd_col == 0, self.rd_last_row and last)
            self.even_pending = True
            self.fill_last = last
            self.fill_bypass = bypass
            if bypass:
                self.out_odd = seg.pixels
            else:
                self.odd_read_next = True
            if last:
                self.rd_active = False
            else:
                self.rd_col += 1
        self.odd_count = odd_count

        # Adopt the next even line once the previous pair is read out
        if not self.rd_active and self.next_valid and not filling and not start:
            self.rd_active = True
            self.rd_even_ptr = self.next_head
            self.rd_col = 0
            self.rd_cols = self.next_cols
            self.rd_first_row = self.next_first_row
            self.rd_last_row = self.next_last_row
            self.next_valid = False

        # Encoder pipeline, and the bitmap updated from last cycle's registered requests
        stage1 = self.stage1_map
        self.candidate_valid = stage1 != 0 and not alloc and not self.used_d1 and not self.used_d2
        self.candidate_slot = (stage1 & -stage1).bit_length() - 1 if stage1 else 0
        self.used_d2 = self.used_d1
        self.used_d1 = alloc
        self.stage1_map = self.free_map
        self.free_map = (self.free_map & ~self.pending_alloc) | self.pending_frees
        self.pending_alloc = (1 << candidate_slot) if alloc else 0
        self.pending_frees = frees
        self.rdata = rdata

        used = self.slots - bin(self.free_map).count("1")
        self.peak_used = max(self.peak_used, used)
        return seg_take


def make_image(slices, seed):
    rng = random.Random(seed)
    return [[[rng.getrandbits(PIXEL_BITS) for _ in range(w)] for _ in range(h)] for w, h in slices]


def beats_of(slices, image):
    beats = []
    for (w, h), lines in zip(slices, image):
        for y in range(h):
            for b in range(w // 2):
                data = lines[y][2 * b] | (lines[y][2 * b + 1] << PIXEL_BITS)
                sof = y == 0 and b == 0
                eol = b == w // 2 - 1
                beats.append((data, sof, eol))
    return beats


def blocks_of(slices, image):
    blocks = []
    for (w, h), lines in zip(slices, image):
        cols = w // 8
        rows = h // 2
        for r in range(rows):
            for c in range(cols):
                even = odd = 0
                for x in range(8):
                    even |= lines[2 * r][8 * c + x] << (PIXEL_BITS * x)
                    odd |= lines[2 * r + 1][8 * c + x] << (PIXEL_BITS * x)
                info = (c, cols, c == 0, c == cols - 1, r == 0, r == 0 and c == 0,
                        r == rows - 1 and c == cols - 1)
                blocks.append((even | (odd << SEGMENT_BITS), info))
    return blocks


def info_word(info):
    col, cols, first_col, last_col, first_row, sos, eos = info
    return ((col << 15) | (cols << 5) | (int(first_col) << 4) | (int(last_col) << 3)
            | (int(first_row) << 2) | (int(sos) << 1) | int(eos))


class Scenario:
    def __init__(self, name, slices, valid_prob=1.0, take_prob=1.0, take_mode="grid",
                 flag_prob=0.0, seed=1):
        self.name = name
        self.slices = slices
        self.valid_prob = valid_prob
        self.take_prob = take_prob
        self.take_mode = take_mode
        self.flag_prob = flag_prob
        self.seed = seed


def patterns(scenario, cycles):
    rng = random.Random(scenario.seed * 7919 + 17)
    valid_allow = [1 if rng.random() < scenario.valid_prob else 0 for _ in range(cycles)]
    take_allow = [1 if rng.random() < scenario.take_prob else 0 for _ in range(cycles)]
    return valid_allow, take_allow


def corrupt_flags(beats, prob, seed):
    rng = random.Random(seed * 104729 + 3)
    out = []
    for data, sof, eol in beats:
        if rng.random() < prob:
            if rng.random() < 0.5:
                sof = not sof
            else:
                eol = not eol
        out.append((data, sof, eol))
    return out


def cycle_limit(slices):
    blocks = sum(w * h // 16 for w, h in slices)
    return 4 * (blocks * SLOT_CYCLES * 4 + 4 * slices[0][0] + 2000)


def run(scenario, slots=SLOTS, policy="dynamic", buffer_class=LineBuf):
    """Simulate one scenario; returns a dict of results."""
    image = make_image(scenario.slices, scenario.seed)
    clean = beats_of(scenario.slices, image)
    beats = corrupt_flags(clean, scenario.flag_prob, scenario.seed) if scenario.flag_prob else clean
    golden = blocks_of(scenario.slices, image)
    limit = cycle_limit(scenario.slices)
    valid_allow, take_allow = patterns(scenario, limit)

    pix_in = PixIn()
    line_buf = buffer_class(slots, policy)
    beat_index = 0
    slice_index = 0
    flag_errors = 0
    expected_flag_errors = sum(1 for b, c in zip(beats, clean) if b[1:] != c[1:])
    takes = []
    errors = []
    events = []
    cycle = 0
    idle = 0
    ready_since = None
    slack = []

    # Offer the first beat in cycle 0 when allowed
    src_valid = valid_allow[0] == 1 and beat_index < len(beats)

    while cycle < limit and len(takes) < len(golden):
        cfg_width, cfg_height = scenario.slices[min(slice_index, len(scenario.slices) - 1)]
        accept = src_valid and pix_in.ready
        data, sof, eol = beats[beat_index] if src_valid else (0, False, False)

        # Block taker on the 16-cycle grid, or at any cycle
        if scenario.take_mode == "grid":
            take = line_buf.out_valid and cycle % SLOT_CYCLES == 0 and take_allow[cycle] == 1
        else:
            take = line_buf.out_valid and take_allow[cycle] == 1
        if line_buf.out_valid and ready_since is None:
            ready_since = cycle
        if take:
            if takes:
                slack.append(cycle - ready_since)
            ready_since = None
            pixels = (line_buf.out_odd << SEGMENT_BITS) | line_buf.out_even
            info = line_buf.out_info
            index = len(takes)
            takes.append(cycle)
            events.append((cycle, info_word(info), pixels))
            if pixels != golden[index][0]:
                errors.append("block %d: pixels differ" % index)
            if info != golden[index][1]:
                errors.append("block %d: info %r, expected %r" % (index, info, golden[index][1]))

        try:
            seg_take = line_buf.step(pix_in.seg, take)
        except AssertionError as error:
            errors.append("cycle %d: %s" % (cycle, error))
            break
        if pix_in.flag_error:
            flag_errors += 1
        pix_in.step(accept, data, sof, eol, cfg_width, cfg_height, True, seg_take)

        # Source: hold valid until the transfer, then offer the next beat when allowed
        if accept:
            if clean[beat_index][1]:
                slice_index += 1
            beat_index += 1
        cycle += 1
        if accept or not src_valid:
            src_valid = beat_index < len(beats) and cycle < limit and valid_allow[cycle] == 1

        idle = 0 if (accept or take) else idle + 1
        if idle > 4 * SLOT_CYCLES * 64 and scenario.take_prob == 1.0 and scenario.valid_prob == 1.0:
            errors.append("no progress for %d cycles at cycle %d" % (idle, cycle))
            break

    # Count the last pulse, registered after the final beat
    if pix_in.flag_error:
        flag_errors += 1

    if len(takes) < len(golden):
        errors.append("only %d of %d blocks taken in %d cycles" % (len(takes), len(golden), cycle))
    if flag_errors != expected_flag_errors:
        errors.append("flag_error pulses %d, expected %d" % (flag_errors, expected_flag_errors))
    cycles_per_block = (takes[-1] - takes[0]) / (len(takes) - 1) if len(takes) > 1 else float("inf")
    return {
        "name": scenario.name,
        "blocks": len(takes),
        "expected_blocks": len(golden),
        "cycles_per_block": cycles_per_block,
        "first_take": takes[0] if takes else None,
        "last_take": takes[-1] if takes else None,
        "errors": errors,
        "peak_used": line_buf.peak_used,
        "min_slack": min(slack) if slack else 0,
        "flag_errors": flag_errors,
        "events": events,
        "beats": beats,
        "valid_allow": valid_allow,
        "take_allow": take_allow,
        "cycles": cycle,
    }


# Throughput runs: input always valid, a block taken at every slot boundary
THROUGHPUT = [
    Scenario("workload", [(4096, 2), (4096, 4), (4096, 2)]),
    Scenario("narrow", [(8, 8), (16, 8), (8, 4), (16, 6)]),
    Scenario("width24", [(24, 6), (24, 4)]),
    Scenario("geometry", [(64, 4), (32, 2)]),
    Scenario("wide", [(4088, 4), (4096, 6), (4080, 2)]),
    Scenario("medium", [(1024, 6), (520, 4), (256, 8)]),
]

# Pixel checks under stalls: random input gaps, random take delays, wrong flags
STALLS = [
    Scenario("gaps", [(256, 6), (24, 4), (4096, 2)], valid_prob=0.6, take_prob=0.3, seed=5),
    Scenario("anytake", [(8, 6), (16, 4), (4096, 2)], valid_prob=0.8, take_prob=0.2,
             take_mode="any", seed=9),
    Scenario("flags", [(32, 4), (16, 2)], valid_prob=0.9, flag_prob=0.05, seed=11),
    Scenario("mixed", [(32, 2), (4096, 2), (8, 2), (2048, 4)], seed=13),
]


def report(result, limit_cpb=None):
    ok = not result["errors"]
    line = "%-10s blocks %5d/%-5d cycles/block %7.3f  peak slots %3d  ready ahead %2d" % (
        result["name"], result["blocks"], result["expected_blocks"], result["cycles_per_block"],
        result["peak_used"], result["min_slack"])
    if limit_cpb is not None and result["cycles_per_block"] > limit_cpb:
        ok = False
        line += "  above %.1f" % limit_cpb
    print(line + ("  ok" if ok else "  FAIL"))
    for error in result["errors"][:5]:
        print("    " + error)
    return ok


def check(slots=SLOTS, policy="dynamic"):
    passed = True
    print("throughput runs (%d slots, %s allocation)" % (slots, policy))
    for scenario in THROUGHPUT:
        passed &= report(run(scenario, slots, policy), SLOT_CYCLES)
    print("stall runs")
    for scenario in STALLS:
        passed &= report(run(scenario, slots, policy))
    return passed


def selftest():
    # Both broken buffers must fail the 4096-wide run
    workload = THROUGHPUT[0]
    good = True
    for slots, policy in ((SLOTS - 1, "dynamic"), (SLOTS, "fixed")):
        print("broken buffer: %d slots, %s allocation" % (slots, policy))
        failed = not report(run(workload, slots, policy), SLOT_CYCLES)
        print("    %s" % ("rejected as expected" if failed else "ACCEPTED, the check is blind"))
        good &= failed
    return good


def dump(scenario, directory):
    """Write stimulus and expected takes for the RTL unit bench."""
    result = run(scenario)
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "slices.txt"), "w") as f:
        for w, h in scenario.slices:
            f.write("%d %d\n" % (w, h))
    with open(os.path.join(directory, "beats.hex"), "w") as f:
        for data, sof, eol in result["beats"]:
            f.write("%016x\n" % ((int(sof) << 61) | (int(eol) << 60) | data))
    # Keep enough pattern for a bench that starts late or resets once
    pattern_cycles = min(len(result["valid_allow"]), 2 * result["cycles"] + 20000)
    with open(os.path.join(directory, "valid_allow.txt"), "w") as f:
        f.write("\n".join(str(b) for b in result["valid_allow"][:pattern_cycles]) + "\n")
    with open(os.path.join(directory, "take_allow.txt"), "w") as f:
        f.write("\n".join(str(b) for b in result["take_allow"][:pattern_cycles]) + "\n")
    with open(os.path.join(directory, "expected.txt"), "w") as f:
        for cycle, info, pixels in result["events"]:
            f.write("%d %06x %0120x\n" % (cycle, info, pixels))
    with open(os.path.join(directory, "meta.txt"), "w") as f:
        f.write("beats = %d\n" % len(result["beats"]))
        f.write("blocks = %d\n" % result["blocks"])
        f.write("slices = %d\n" % len(scenario.slices))
        f.write("take_grid = %d\n" % (1 if scenario.take_mode == "grid" else 0))
        f.write("flag_errors = %d\n" % result["flag_errors"])
        f.write("cycles = %d\n" % result["cycles"])
        f.write("pattern_cycles = %d\n" % pattern_cycles)
        f.write("cycles_per_block = %.4f\n" % result["cycles_per_block"])
    return result


def main():
    parser = argparse.ArgumentParser(description="Line buffer cycle model")
    parser.add_argument("--selftest", action="store_true",
                        help="run the 4096-wide workload on broken buffers, which must fail")
    parser.add_argument("--slots", type=int, default=SLOTS)
    parser.add_argument("--policy", choices=["dynamic", "fixed"], default="dynamic")
    parser.add_argument("--dump", metavar="DIR", help="write bench vectors for every scenario under DIR")
    args = parser.parse_args()

    if args.selftest:
        ok = selftest()
        print("selftest %s" % ("passed" if ok else "FAILED"))
        return 0 if ok else 1

    if args.dump:
        for scenario in THROUGHPUT + STALLS:
            result = dump(scenario, os.path.join(args.dump, scenario.name))
            print("wrote %s (%d beats, %d blocks)" % (scenario.name, len(result["beats"]),
                                                      result["blocks"]))
            if result["errors"]:
                print("    " + result["errors"][0])
                return 1
        return 0

    ok = check(args.slots, args.policy)
    print("line buffer model %s" % ("passed" if ok else "FAILED"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
