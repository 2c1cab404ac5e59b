#!/usr/bin/env python3
# Line buffer model tests

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import linebuf_model as model


def throughput_ok(result):
    return not result["errors"] and result["cycles_per_block"] <= model.SLOT_CYCLES


def test_throughput_at_every_width():
    for scenario in model.THROUGHPUT:
        result = model.run(scenario)
        print("  %-9s %.3f cycles/block" % (scenario.name, result["cycles_per_block"]))
        assert throughput_ok(result), result["errors"][:3] or "above 16 cycles per block"


def test_blocks_under_stalls():
    for scenario in model.STALLS:
        result = model.run(scenario)
        print("  %-9s %d blocks" % (scenario.name, result["blocks"]))
        assert not result["errors"], result["errors"][:3]


def test_buffer_one_slot_short_fails():
    result = model.run(model.THROUGHPUT[0], slots=model.SLOTS - 1)
    print("  511 slots: %s" % (result["errors"][0] if result["errors"] else "no error"))
    assert not throughput_ok(result)


def test_fixed_addresses_fail():
    result = model.run(model.THROUGHPUT[0], policy="fixed")
    print("  fixed addresses: %.3f cycles/block" % result["cycles_per_block"])
    assert result["cycles_per_block"] > model.SLOT_CYCLES


class CorruptingBuffer(model.LineBuf):
    """Flips one pixel bit in the tenth block read out."""

    reads = 0

    def step(self, seg, take):
        capture = self.even_pending
        seg_take = super().step(seg, take)
        if capture:
            self.reads += 1
            if self.reads == 10:
                self.out_even ^= 1 << 77
        return seg_take


def test_wrong_pixels_detected():
    result = model.run(model.THROUGHPUT[1], buffer_class=CorruptingBuffer)
    print("  corrupted block: %s" % (result["errors"][0] if result["errors"] else "not seen"))
    assert any("pixels differ" in error for error in result["errors"])


class NoBlankingBuffer(model.LineBuf):
    """Uses the allocation candidate without waiting for the encoder to see the bitmap."""

    def step(self, seg, take):
        seg_take = super().step(seg, take)
        self.candidate_valid = self.stage1_map != 0
        return seg_take


def test_stale_candidate_detected():
    result = model.run(model.THROUGHPUT[0], buffer_class=NoBlankingBuffer)
    print("  stale candidate: %s" % (result["errors"][0] if result["errors"] else "not seen"))
    assert result["errors"]


def main():
    tests = [(name, func) for name, func in globals().items() if name.startswith("test_")]
    passed = failed = 0
    for name, func in tests:
        print("%s ..." % name)
        try:
            func()
        except AssertionError as error:
            failed += 1
            print("  FAILED: %s" % error)
        else:
            passed += 1
            print("  ok")
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
