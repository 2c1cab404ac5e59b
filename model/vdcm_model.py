#!/usr/bin/env python3
# vdcm_enc bit-exact model

import argparse
import math
import os
import sys
from fractions import Fraction

QP_MAX = 71
NUM_MODES_DEFAULT = 4
REVISIONS = ("base", "eco1", "eco2")
MODE_NAMES = ("DC", "V", "H", "DL", "DR", "VR", "VL", "GRAD")
COMPONENTS = ("Y", "Co", "Cg")
MID = (512, 0, 0)
SAMPLE_RANGE = ((0, 1023), (-1023, 1023), (-1023, 1023))

# Datapath widths (signed bits)
LEVEL_BITS = (14, 15, 15)
C_BITS = 17
W_BITS = 20
U_BITS = 23
R_BITS = 24

# Record layout
RECORD_BITS = 728
BEAT_BITS = 104
BEATS_PER_BLOCK = 7
LEVEL_BASE = (24, 248, 488)

# Quantizer constants
QBASE = (Fraction(5, 8), Fraction(11, 16), Fraction(13, 16), Fraction(7, 8), Fraction(1), Fraction(9, 8))
LANE_CLASS = (0, 1, 2, 1, 0, 1, 2, 1)

# Tables as typed into the RTL, checked against the formulas at import
MQ_TABLE = (
    (13107, 12901, 16132),
    (11916, 11611, 14980),
    (10082, 9675, 13107),
    (9362, 8931, 11651),
    (8192, 7740, 10486),
    (7282, 6830, 9118),
)
DQ_TABLE = (
    (10, 9, 13),
    (11, 10, 14),
    (13, 12, 16),
    (14, 13, 18),
    (16, 15, 20),
    (18, 17, 23),
)


def round_half_up(square):
    """Round the positive root of an exact rational square to the nearest integer."""
    whole = math.isqrt(square.numerator // square.denominator)
    half_up = Fraction(2 * whole + 1, 2)
    if square == half_up * half_up:
        raise AssertionError("table value is an exact tie")
    return whole + 1 if square > half_up * half_up else whole


def round_rational(value):
    """Round a positive rational to the nearest integer, refusing an exact tie."""
    whole = value.numerator // value.denominator
    if value - whole == Fraction(1, 2):
        raise AssertionError("table value is an exact tie")
    return whole + 1 if value - whole > Fraction(1, 2) else whole


def lane_gain_squared(cls):
    # g = 4, 4.25 and sqrt(10); squared so that every table entry stays rational
    return (Fraction(16), Fraction(289, 16), Fraction(10))[cls]


def derive_tables():
    mq = []
    dq = []
    for qm in range(6):
        qb = QBASE[qm]
        dq.append(tuple(round_half_up(Fraction(64 ** 2) * qb * qb / lane_gain_squared(cls)) for cls in range(3)))
        mq.append(tuple(round_rational(Fraction(1 << 21) / (lane_gain_squared(cls) * dq[-1][cls])) for cls in range(3)))
    return tuple(mq), tuple(dq)


assert derive_tables() == (MQ_TABLE, DQ_TABLE), "typed MQ/DQ tables differ from the formulas"


def check_revision(revision):
    if revision not in REVISIONS:
        raise ValueError(f"revision '{revision}' is not one of {', '.join(REVISIONS)}")


def has_chroma_offset(revision):
    return revision in ("eco1", "eco2")


def has_clamp_flag(revision):
    return revision == "eco2"


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


class Peaks:
    """Largest magnitude seen per datapath quantity, with a width assertion on every value."""

    LIMITS = {"C": C_BITS, "W": W_BITS, "U": U_BITS, "r": R_BITS,
              "L_luma": LEVEL_BITS[0], "L_chroma": LEVEL_BITS[1]}

    def __init__(self):
        self.peak = {name: 0 for name in self.LIMITS}

    def track(self, name, values):
        bits = self.LIMITS[name]
        for value in values:
            assert fits(value, bits), f"{name} = {value} overflows {bits}-bit signed"
            if abs(value) > self.peak[name]:
                self.peak[name] = abs(value)


PEAKS = Peaks()


# Colour conversion

def rgb_to_ycocg(red, green, blue):
    co = red - blue
    t = blue + (co >> 1)
    cg = green - t
    y = t + (cg >> 1)
    return y, co, cg


def ycocg_to_rgb(y, co, cg):
    t = y - (cg >> 1)
    green = cg + t
    blue = t - (co >> 1)
    red = blue + co
    return red, green, blue


def unpack_pixel(word):
    return word & 0x3FF, (word >> 10) & 0x3FF, (word >> 20) & 0x3FF


def pack_pixel(red, green, blue):
    return red | (green << 10) | (blue << 20)


# Neighbours and prediction

def neighbours(component, above, above_right, above_left, left):
    """Return (A[0..9], AL, L[0..1]) from the reconstructed 2x8 neighbour blocks (None when absent)."""
    mid = MID[component]
    if above is None:
        a = [mid] * 10
        al = mid
    else:
        a = list(above[1])
        a += [above_right[1][0], above_right[1][1]] if above_right is not None else [a[7], a[7]]
        al = above_left[1][7] if above_left is not None else a[0]
    if left is not None:
        l = [left[0][7], left[1][7]]
    else:
        l = [a[0], a[0]] if above is not None else [mid, mid]
    return a, al, l


def predict(mode, component, a, al, l):
    edge = {-3: l[1], -2: l[0], -1: al}
    for i in range(8):
        edge[i] = a[i]

    def f(j):
        return (edge[j - 1] + 2 * edge[j] + edge[j + 1] + 2) >> 2

    def g(j):
        return (a[j] + 2 * a[j + 1] + a[j + 2] + 2) >> 2

    if mode == 0:
        dc = (sum(a[:8]) + 4 * (l[0] + l[1]) + 8) >> 4
        pred = [[dc] * 8, [dc] * 8]
    elif mode == 1:
        pred = [a[:8], a[:8]]
    elif mode == 2:
        pred = [[l[0]] * 8, [l[1]] * 8]
    elif mode == 3:
        pred = [[g(x + y) if x + y <= 7 else (a[8] + 3 * a[9] + 2) >> 2 for x in range(8)] for y in range(2)]
    elif mode == 4:
        pred = [[f(x - y - 1) for x in range(8)] for y in range(2)]
    elif mode == 5:
        pred = [[(edge[x - 1] + edge[x] + 1) >> 1 for x in range(8)], [f(x - 1) for x in range(8)]]
    elif mode == 6:
        pred = [[(a[x] + a[x + 1] + 1) >> 1 for x in range(8)], [g(x) for x in range(8)]]
    elif mode == 7:
        low, high = SAMPLE_RANGE[component]
        pred = [[min(max(a[x] + l[y] - al, low), high) for x in range(8)] for y in range(2)]
    else:
        raise ValueError(f"mode {mode}")

    low, high = SAMPLE_RANGE[component]
    assert all(low <= p <= high for row in pred for p in row), f"mode {mode} predicts out of range"
    return pred


def sad(samples, pred):
    return sum(abs(samples[y][x] - pred[y][x]) for y in range(2) for x in range(8))


# Forward transform

def row_forward(x):
    a0, a1, a2, a3 = x[0] + x[7], x[1] + x[6], x[2] + x[5], x[3] + x[4]
    b0, b1, b2, b3 = a0 + a3, a1 + a2, a0 - a3, a1 - a2
    a4, a5, a6, a7 = x[0] - x[7], x[1] - x[6], x[2] - x[5], x[3] - x[4]
    b4 = a5 + a6 + ((a4 >> 1) + a4)
    b5 = a4 - a7 - ((a6 >> 1) + a6)
    b6 = a4 + a7 - ((a5 >> 1) + a5)
    b7 = a5 - a6 + ((a7 >> 1) + a7)
    return [b0 + b1, b4 + (b7 >> 2), b2 + (b3 >> 1), b5 + (b6 >> 2),
            b0 - b1, b6 - (b5 >> 2), (b2 >> 1) - b3, (b4 >> 2) - b7]


def forward(res):
    lo = [res[0][x] + res[1][x] for x in range(8)]
    hi = [res[0][x] - res[1][x] for x in range(8)]
    coef = [row_forward(lo), row_forward(hi)]
    PEAKS.track("C", coef[0] + coef[1])
    return coef


# Quantizer and dequantizer

def quant_offsets(qp, component, revision="base"):
    """Return (DC offset, AC offset) for one component row."""
    s = 15 + qp // 6
    third = (1 << s) // 3
    if component == 0 or not has_chroma_offset(revision):
        return third, third
    return third, (1 << s) // 6


def quantize(coef, qp, component, revision="base"):
    check_revision(revision)
    qm, qe = qp % 6, qp // 6
    s = 15 + qe
    off_dc, off_ac = quant_offsets(qp, component, revision)
    levels = []
    for h in range(2):
        for k in range(8):
            c = coef[h][k]
            off = off_dc if h == 0 and k == 0 else off_ac
            magnitude = (abs(c) * MQ_TABLE[qm][LANE_CLASS[k]] + off) >> s
            levels.append(-magnitude if c < 0 else magnitude)
    PEAKS.track("L_luma" if component == 0 else "L_chroma", levels)
    return levels


def dequantize(levels, qp):
    qm, qe = qp % 6, qp // 6
    w = [[(levels[8 * h + k] * DQ_TABLE[qm][LANE_CLASS[k]]) << qe for k in range(8)] for h in range(2)]
    PEAKS.track("W", w[0] + w[1])
    return w


# Inverse transform

def shift_floor(value, n):
    return value >> n


def shift_exact(value, n):
    return Fraction(value) / (1 << n)


def row_inverse(y, shr=shift_floor):
    """8-point inverse; shr = shift_exact gives the same transform without its intermediate rounding."""
    a0 = y[0] + y[4]
    a4 = y[0] - y[4]
    a2 = shr(y[2], 1) - y[6]
    a6 = y[2] + shr(y[6], 1)
    b0, b2, b4, b6 = a0 + a6, a4 + a2, a4 - a2, a0 - a6
    a1 = -y[3] + y[5] - y[7] - shr(y[7], 1)
    a3 = y[1] + y[7] - y[3] - shr(y[3], 1)
    a5 = -y[1] + y[7] + y[5] + shr(y[5], 1)
    a7 = y[3] + y[5] + y[1] + shr(y[1], 1)
    b1 = a1 + shr(a7, 2)
    b7 = a7 - shr(a1, 2)
    b3 = a3 + shr(a5, 2)
    b5 = shr(a3, 2) - a5
    return [b0 + b7, b2 + b5, b4 + b3, b6 + b1, b6 - b1, b4 - b3, b2 - b5, b0 - b7]


def inverse(w):
    u = [row_inverse(w[0]), row_inverse(w[1])]
    r = [[u[0][x] + u[1][x] for x in range(8)], [u[0][x] - u[1][x] for x in range(8)]]
    PEAKS.track("U", u[0] + u[1])
    PEAKS.track("r", r[0] + r[1])
    return [[(r[y][x] + 32) >> 6 for x in range(8)] for y in range(2)]


def column7_variant(w, variant):
    """Decoded residual of column 7 when the row inverse is taken as an exact weighted sum.

    variant 'exact' keeps the sum rational up to the final rounding, 'rounded' rounds U to the
    nearest integer (half up) before the column inverse.
    """
    u7 = [row_inverse(w[h], shift_exact)[7] for h in range(2)]
    if variant == "rounded":
        u7 = [math.floor(value + Fraction(1, 2)) for value in u7]
    r7 = [u7[0] + u7[1], u7[0] - u7[1]]
    return [math.floor((value + 32) / Fraction(64)) for value in r7]


def reconstruct(pred, decoded, component):
    low, high = SAMPLE_RANGE[component]
    rec = [[0] * 8 for _ in range(2)]
    clamp = [[False] * 8 for _ in range(2)]
    for y in range(2):
        for x in range(8):
            value = pred[y][x] + decoded[y][x]
            clamp[y][x] = not low <= value <= high
            rec[y][x] = min(max(value, low), high)
    return rec, clamp


def decode_component(levels, qp, component, pred):
    """Decoder side of one component: dequantize, inverse, add the prediction and clamp."""
    return reconstruct(pred, inverse(dequantize(levels, qp)), component)


# Block coding

class BlockResult:
    def __init__(self, slice_index, row, col, qp_raw, first, last, revision="base"):
        self.revision = revision
        self.slice_index = slice_index
        self.row = row
        self.col = col
        self.qp_raw = qp_raw
        self.qp = min(qp_raw, QP_MAX)
        self.first = first
        self.last = last
        self.samples = [None] * 3
        self.modes = [0] * 3
        self.sads = [None] * 3
        self.pred = [None] * 3
        self.levels = [None] * 3
        self.rec = [None] * 3
        self.clamp = [None] * 3

    def record(self):
        word = self.qp | (self.modes[0] << 7) | (self.modes[1] << 10) | (self.modes[2] << 13)
        word |= (int(self.first) << 16) | (int(self.last) << 17)
        for component in range(3):
            bits = LEVEL_BITS[component]
            for j, level in enumerate(self.levels[component]):
                word |= (level & ((1 << bits) - 1)) << (LEVEL_BASE[component] + bits * j)
        assert word < (1 << RECORD_BITS)
        return word

    def beats(self):
        word = self.record()
        return [(word >> (BEAT_BITS * b)) & ((1 << BEAT_BITS) - 1) for b in range(BEATS_PER_BLOCK)]

    def clamp_rows(self):
        return [sum(self.clamp[component][y][x] for component in range(3) for x in range(8)) for y in range(2)]

    def clamp_components(self):
        return [sum(self.clamp[component][y][x] for y in range(2) for x in range(8)) for component in range(3)]

    def clamp_flag(self):
        """True when the block sets CLAMP_FLAG, which only eco2 has."""
        return has_clamp_flag(self.revision) and sum(self.clamp_rows()) > 0


def code_component(samples, component, qp, a, al, l, num_modes, variant=None, revision="base"):
    preds = [predict(mode, component, a, al, l) for mode in range(num_modes)]
    costs = [sad(samples, pred) for pred in preds]
    mode = costs.index(min(costs))
    pred = preds[mode]
    res = [[samples[y][x] - pred[y][x] for x in range(8)] for y in range(2)]
    levels = quantize(forward(res), qp, component, revision)
    w = dequantize(levels, qp)
    decoded = inverse(w)
    if variant is not None:
        decoded7 = column7_variant(w, variant)
        decoded[0][7], decoded[1][7] = decoded7
    rec, clamp = reconstruct(pred, decoded, component)
    return mode, costs, pred, levels, rec, clamp


def block_components(frame, row, col):
    """Split the 8x2 pixels of block (row, col) into Y, Co and Cg sample blocks."""
    planes = [[[0] * 8 for _ in range(2)] for _ in range(3)]
    for y in range(2):
        line = frame[2 * row + y]
        for x in range(8):
            for component, value in enumerate(rgb_to_ycocg(*line[8 * col + x])):
                planes[component][y][x] = value
    for component in range(3):
        low, high = SAMPLE_RANGE[component]
        assert all(low <= v <= high for line in planes[component] for v in line)
    return planes


def encode_slice(slice_index, width, height, frame, qps, num_modes=NUM_MODES_DEFAULT, variant=None, revision="base"):
    """Code one slice; frame[line][x] = (R, G, B), qps = raw QP per block in coding order."""
    assert 4 <= num_modes <= 8
    check_revision(revision)
    cols, rows = width // 8, height // 2
    assert len(qps) == cols * rows
    recon = {}
    results = []
    for row in range(rows):
        for col in range(cols):
            index = row * cols + col
            block = BlockResult(slice_index, row, col, qps[index], index == 0, index == cols * rows - 1, revision)
            samples = block_components(frame, row, col)
            for component in range(3):
                def rec_at(r, c):
                    return recon[(r, c)][component] if (r, c) in recon else None
                above = rec_at(row - 1, col)
                above_right = rec_at(row - 1, col + 1) if col < cols - 1 else None
                above_left = rec_at(row - 1, col - 1)
                left = rec_at(row, col - 1)
                a, al, l = neighbours(component, above, above_right, above_left, left)
                coded = code_component(samples[component], component, block.qp, a, al, l, num_modes, variant,
                                       revision)
                block.samples[component] = samples[component]
                (block.modes[component], block.sads[component], block.pred[component],
                 block.levels[component], block.rec[component], block.clamp[component]) = coded
            recon[(row, col)] = block.rec
            recon.pop((row - 2, col), None)
            results.append(block)
    return results


def encode_case(slices, frames, qps, num_modes=NUM_MODES_DEFAULT, variant=None, revision="base"):
    """Code back-to-back slices; qps runs over every block of every slice in order."""
    results = []
    position = 0
    for index, ((width, height), frame) in enumerate(zip(slices, frames)):
        count = (width // 8) * (height // 2)
        results += encode_slice(index, width, height, frame, qps[position:position + count], num_modes, variant,
                                revision)
        position += count
    assert position == len(qps), "QP count does not match the slices"
    return results


# Record decoding

def sign_extend(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_record(beats):
    word = 0
    for b, beat in enumerate(beats):
        word |= beat << (BEAT_BITS * b)
    fields = {
        "qp": word & 0x7F,
        "modes": [(word >> (7 + 3 * component)) & 7 for component in range(3)],
        "first": (word >> 16) & 1,
        "last": (word >> 17) & 1,
        "reserved": (word >> 18) & 0x3F,
        "levels": [],
    }
    for component in range(3):
        bits = LEVEL_BITS[component]
        fields["levels"].append([sign_extend((word >> (LEVEL_BASE[component] + bits * j)) & ((1 << bits) - 1), bits)
                                 for j in range(16)])
    return fields


# Case files

def read_hex_lines(path):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//")[0].strip()
            if text:
                values.append((number, text))
    return values


def read_case(folder):
    """Return (slices, frames, raw QPs, beats, meta) of a case folder."""
    slices = []
    with open(os.path.join(folder, "slices.txt")) as handle:
        for line in handle:
            text = line.split("#")[0].strip()
            if text:
                width, height = (int(v) for v in text.split())
                slices.append((width, height))

    beats = read_hex_lines(os.path.join(folder, "pix.hex"))
    frames = []
    flags = []
    position = 0
    for width, height in slices:
        frame = []
        for _ in range(height):
            line = []
            for _ in range(width // 2):
                number, text = beats[position]
                position += 1
                flag, data = text.split("_")
                if len(flag) != 2 or len(data) != 15 or flag.strip("01"):
                    raise ValueError(f"pix.hex line {number}: bad beat '{text}'")
                flags.append((int(flag[0]), int(flag[1])))
                word = int(data, 16)
                line += [unpack_pixel(word & ((1 << 30) - 1)), unpack_pixel(word >> 30)]
            frame.append(line)
        frames.append(frame)
    if position != len(beats):
        raise ValueError(f"pix.hex has {len(beats)} beats, the slices need {position}")

    qps = []
    for number, text in read_hex_lines(os.path.join(folder, "qp.hex")):
        if len(text) != 2:
            raise ValueError(f"qp.hex line {number}: bad value '{text}'")
        qps.append(int(text, 16))

    coef = []
    for number, text in read_hex_lines(os.path.join(folder, "coef.hex")):
        if len(text) != 26:
            raise ValueError(f"coef.hex line {number}: bad beat '{text}'")
        coef.append(int(text, 16))

    meta = {}
    with open(os.path.join(folder, "meta.txt")) as handle:
        for line in handle:
            text = line.strip()
            if text and not text.startswith("#"):
                key, value = (part.strip() for part in text.split("=", 1))
                meta[key] = value
    return slices, frames, flags, qps, coef, meta


def read_flags(folder):
    """Return the per-block CLAMP_FLAG bits of flag.hex, or None when the case has no such file."""
    path = os.path.join(folder, "flag.hex")
    if not os.path.isfile(path):
        return None
    flags = []
    for number, text in read_hex_lines(path):
        if text not in ("0", "1"):
            raise ValueError(f"flag.hex line {number}: bad value '{text}'")
        flags.append(text == "1")
    return flags


# Trace

def format_block(block):
    lines = [f"slice {block.slice_index} block ({block.row},{block.col}) qp {block.qp}"
             f"{' raw ' + str(block.qp_raw) if block.qp_raw != block.qp else ''}"
             f"{' first' if block.first else ''}{' last' if block.last else ''}"
             f"{' sets CLAMP_FLAG' if block.clamp_flag() else ''}"]
    for component in range(3):
        name = COMPONENTS[component]
        lines.append(f"  {name:2} mode {MODE_NAMES[block.modes[component]]:4} sad {block.sads[component]}")
        lines.append(f"     levels lo {block.levels[component][:8]} hi {block.levels[component][8:]}")
        for y in range(2):
            marks = "".join("*" if c else "." for c in block.clamp[component][y])
            lines.append(f"     rec{y} {block.rec[component][y]} clamp {marks}")
    return "\n".join(lines)


def print_tables():
    print("MQ[qm][cls] = round(2^21 / (g[cls]^2 * DQ[qm][cls]))")
    for qm, row in enumerate(MQ_TABLE):
        print(f"  qm {qm}: " + " ".join(f"{v:6d}" for v in row))
    print("DQ[qm][cls] = round(64 * Qbase[qm] / g[cls])")
    for qm, row in enumerate(DQ_TABLE):
        print(f"  qm {qm}: " + " ".join(f"{v:6d}" for v in row))
    print("tables match the formulas")


def main():
    parser = argparse.ArgumentParser(description="vdcm_enc bit-exact model")
    parser.add_argument("--tables", action="store_true", help="print the MQ and DQ tables")
    parser.add_argument("--trace", metavar="CASE", help="print a per-block trace of a case folder")
    parser.add_argument("--blocks", type=int, default=None, help="limit the trace to the first N blocks")
    parser.add_argument("--num-modes", type=int, default=NUM_MODES_DEFAULT)
    parser.add_argument("--revision", choices=REVISIONS, default="base",
                        help="base, eco1 (chroma AC offset) or eco2 (eco1 and the clamp flag)")
    args = parser.parse_args()

    if not args.tables and not args.trace:
        parser.error("nothing to do: give --tables or --trace")
    if args.tables:
        print_tables()
    if args.trace:
        slices, frames, _, qps, _, _ = read_case(args.trace)
        results = encode_case(slices, frames, qps, args.num_modes, revision=args.revision)
        for block in results[:args.blocks]:
            print(format_block(block))
    return 0


if __name__ == "__main__":
    sys.exit(main())
