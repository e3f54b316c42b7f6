#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sce_model.py  Reference model of the sumcheck engine
# ----------------------------------------------------------------------------

import argparse
import bisect
import os
import random
import sys

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

P            = 0x7F000001
NONRESIDUE   = 3
INV2         = (P + 1) // 2

ENTRIES      = 4096
ROUNDS       = 12
COLUMNS      = 256
ROW_HIGH     = 64
MESSAGES     = 2 * ROUNDS + 2

STORE_BEATS  = 1024
COLEQ_BEATS  = 256
ROWEQ_BEATS  = 128
PREFIX_BEATS = 64

LANE_MASK    = 0xFFFFFFFF
VALUE_MASK   = 0x7FFFFFFF
OFFSET_MASK  = 0x1FFF

# Base-field products per pair and pass
ROUND1_EVAL_PRODUCTS    = 40
SEGMENT_PRODUCTS        = 16
ROUND1_FOLD_PRODUCTS    = 20
LATER_PASS_PRODUCTS     = 32

# Only four multipliers is exact. Other counts assume the packed issue of
# ceil(products / multipliers) cycles per pair and pass until the RTL shows it.
MULTIPLIERS = 4

# Pipeline fill, drain and turnaround of one slice, independent of shape.
# It follows the RTL's pipeline depths, 314 + 24 x the multiply array's
# latency; the case tree must be regenerated when either changes.
ARRAY_LATENCY         = 7
FIXED_OVERHEAD_CYCLES = 314 + 24 * ARRAY_LATENCY

# ----------------------------------------------------------------------------
# Field arithmetic
# ----------------------------------------------------------------------------

EXT_ZERO = (0, 0, 0, 0)
EXT_ONE  = (1, 0, 0, 0)


def lane_value(raw):
    # bit 31 dropped, then [p, 2^31) folded once
    return (raw & VALUE_MASK) % P


def beat_lanes(beat):
    return [(beat >> (32 * k)) & LANE_MASK for k in range(4)]


def lanes_beat(lanes):
    beat = 0
    for k, value in enumerate(lanes):
        beat |= (value & LANE_MASK) << (32 * k)
    return beat


def beat_ext(beat):
    return tuple(lane_value(raw) for raw in beat_lanes(beat))


def ext_beat(a):
    return lanes_beat(a)


def ext_add(a, b):
    return tuple((x + y) % P for x, y in zip(a, b))


def ext_sub(a, b):
    return tuple((x - y) % P for x, y in zip(a, b))


def ext_scale(s, a):
    return tuple(s * x % P for x in a)


def ext_mul(a, b):
    a0, a1, a2, a3 = a
    b0, b1, b2, b3 = b
    c0 = a0 * b0 + NONRESIDUE * (a1 * b3 + a2 * b2 + a3 * b1)
    c1 = a0 * b1 + a1 * b0 + NONRESIDUE * (a2 * b3 + a3 * b2)
    c2 = a0 * b2 + a1 * b1 + a2 * b0 + NONRESIDUE * (a3 * b3)
    c3 = a0 * b3 + a1 * b2 + a2 * b1 + a3 * b0
    return (c0 % P, c1 % P, c2 % P, c3 % P)


def ext_base(x):
    return (x % P, 0, 0, 0)


# ----------------------------------------------------------------------------
# Engine memories
# ----------------------------------------------------------------------------

class EngineMemory:
    """Tables as the host loaded them, raw lanes kept."""

    def __init__(self):
        self.store = [0] * STORE_BEATS
        self.coleq = [0] * COLEQ_BEATS
        self.roweq = [0] * ROWEQ_BEATS
        self.prefix = [0] * PREFIX_BEATS
        self.entries = []
        self.prefix_error = False

    def load_store(self, beats):
        self.store[:len(beats)] = beats

    def load_coleq(self, beats):
        self.coleq[:len(beats)] = beats

    def load_roweq(self, beats):
        # A word is written on its high beat, so an odd count leaves the last
        # low half unwritten.
        for index in range(1, len(beats), 2):
            self.roweq[index - 1] = beats[index - 1]
            self.roweq[index] = beats[index]

    def load_prefix(self, beats):
        # The entry list is rebuilt from the whole table, so a partial prefix
        # load has no defined result here and is refused.
        if len(beats) not in (0, PREFIX_BEATS):
            raise ValueError("prefix load of %d beats is not modelled" % len(beats))
        if not beats:
            return
        self.prefix = list(beats)

        # drop empty columns, flag bad offsets
        self.entries = []
        self.prefix_error = False
        previous = 0
        for column, end in enumerate(self.column_ends()):
            if end < previous or end > ENTRIES:
                self.prefix_error = True
            if end != previous:
                self.entries.append((column, end))
            previous = end

    def column_ends(self):
        ends = []
        for beat in self.prefix:
            ends.extend(raw & OFFSET_MASK for raw in beat_lanes(beat))
        return ends

    def entry(self, index):
        word = self.store[index // 4]
        return lane_value(word >> (32 * (index % 4)))

    def eq_col(self, column):
        return beat_ext(self.coleq[column])

    def eq_lo(self, address):
        return beat_ext(self.roweq[2 * address])

    def eq_hi(self, address):
        return beat_ext(self.roweq[2 * address + 1])


# ----------------------------------------------------------------------------
# Slice layout
# ----------------------------------------------------------------------------

class Segment:
    def __init__(self, column, high, first, last):
        self.column = column
        self.high = high
        self.first = first
        self.last = last


def slice_segments(entries, column_count):
    segments = []
    start = 0
    for column, end in entries:
        if column >= column_count:
            break
        for first in range(start, end, ROW_HIGH):
            high = (first - start) // ROW_HIGH
            last = min(first + ROW_HIGH, end)
            segments.append(Segment(column, high, first, last))
        start = end
    return segments, start


# ----------------------------------------------------------------------------
# Cycle count
# ----------------------------------------------------------------------------

def ceil_div(a, b):
    return -(-a // b)


def slice_cycles(segment_starts, multipliers=MULTIPLIERS):
    cycles = FIXED_OVERHEAD_CYCLES

    # round 1 evaluate and fold
    for k in range(ENTRIES // 2):
        opened = segment_starts[2 * k] + segment_starts[2 * k + 1]
        products = ROUND1_EVAL_PRODUCTS + SEGMENT_PRODUCTS * opened
        cycles += ceil_div(products, multipliers)
        cycles += ceil_div(ROUND1_FOLD_PRODUCTS, multipliers)

    # rounds 2 to 12, evaluate and fold
    for round_number in range(2, ROUNDS + 1):
        pairs = ENTRIES >> round_number
        cycles += 2 * pairs * ceil_div(LATER_PASS_PRODUCTS, multipliers)

    return cycles


# ----------------------------------------------------------------------------
# Slice run
# ----------------------------------------------------------------------------

class SliceResult:
    pass


def run_slice(memory, column_count, challenges, multipliers=MULTIPLIERS,
              fault_round=None):
    if memory.prefix_error or not 1 <= column_count <= COLUMNS:
        raise ValueError("start refused")
    if len(challenges) != ROUNDS:
        raise ValueError("need %d challenges" % ROUNDS)

    segments, end = slice_segments(memory.entries, column_count)

    # round 1 operands
    values = [EXT_ZERO] * ENTRIES
    weights = [EXT_ZERO] * ENTRIES
    segment_starts = [0] * ENTRIES
    for segment in segments:
        product = ext_mul(memory.eq_col(segment.column), memory.eq_hi(segment.high))
        segment_starts[segment.first] = 1
        for index in range(segment.first, segment.last):
            row_low = (index - segment.first) % ROW_HIGH
            values[index] = ext_base(memory.entry(index))
            weights[index] = ext_mul(product, memory.eq_lo(row_low))

    result = SliceResult()
    result.column_count = column_count
    result.end = end
    result.stored = len(memory.entries)
    result.segments = len(segments)
    result.segment_starts = segment_starts
    result.cycles = slice_cycles(segment_starts, multipliers)
    result.values = values
    result.weights = weights
    result.rounds = []
    result.messages = []

    # rounds, low bit first
    for round_number in range(1, ROUNDS + 1):
        result.rounds.append((values, weights))
        g0 = EXT_ZERO
        g2 = EXT_ZERO
        for k in range(len(values) // 2):
            v0, v1 = values[2 * k], values[2 * k + 1]
            w0, w1 = weights[2 * k], weights[2 * k + 1]
            g0 = ext_add(g0, ext_mul(v0, w0))
            v2 = ext_sub(ext_add(v1, v1), v0)
            w2 = ext_sub(ext_add(w1, w1), w0)
            g2 = ext_add(g2, ext_mul(v2, w2))
        result.messages += [g0, g2]

        challenge = beat_ext(challenges[round_number - 1])
        folded_values = []
        folded_weights = []
        for k in range(len(values) // 2):
            v0, v1 = values[2 * k], values[2 * k + 1]
            w0, w1 = weights[2 * k], weights[2 * k + 1]
            folded_values.append(ext_add(v0, ext_mul(challenge, ext_sub(v1, v0))))
            folded_weights.append(ext_add(w0, ext_mul(challenge, ext_sub(w1, w0))))
        if round_number == fault_round:
            folded_values[0] = ext_add(folded_values[0], EXT_ONE)
        values, weights = folded_values, folded_weights

    # final claim
    result.messages += [values[0], weights[0]]
    return result


# ----------------------------------------------------------------------------
# Independent checks
# ----------------------------------------------------------------------------

def direct_layout(memory, column_count):
    """Column and row of every dense index, from the raw end offsets."""
    ends = memory.column_ends()
    end = 0
    for column in range(column_count):
        if ends[column] != (ends[column - 1] if column else 0):
            end = ends[column]
    places = []
    for index in range(end):
        column = bisect.bisect_right(ends, index)
        start = ends[column - 1] if column else 0
        places.append((column, index - start))
    return end, places


def interpolate(g0, g1, g2, r):
    # degree-2 polynomial through (0, g0), (1, g1), (2, g2), at r
    r1 = ext_sub(r, EXT_ONE)
    r2 = ext_sub(r, ext_base(2))
    term0 = ext_scale(INV2, ext_mul(g0, ext_mul(r1, r2)))
    term1 = ext_mul(g1, ext_mul(r, r2))
    term2 = ext_scale(INV2, ext_mul(g2, ext_mul(r, r1)))
    return ext_add(ext_sub(term0, term1), term2)


def check_slice(memory, column_count, challenges, result):
    failures = []
    end, places = direct_layout(memory, column_count)
    points = [beat_ext(beat) for beat in challenges]

    # q and w by definition
    q = [0] * ENTRIES
    w = [EXT_ZERO] * ENTRIES
    for index, (column, row) in enumerate(places):
        q[index] = lane_value(memory.store[index // 4] >> (32 * (index % 4)))
        rows = ext_mul(memory.eq_hi(row >> 6), memory.eq_lo(row & 63))
        w[index] = ext_mul(memory.eq_col(column), rows)
    if end != result.end:
        failures.append("end offset %d, expected %d" % (result.end, end))
    if q != [v[0] for v in result.values] or w != result.weights:
        failures.append("round 1 values or weights differ")

    # segments and cycles
    starts = [0] * ENTRIES
    for index in range(end):
        column, row = places[index]
        previous = places[index - 1] if index else None
        if index == 0 or (previous[0], previous[1] >> 6) != (column, row >> 6):
            starts[index] = 1
    segments = sum(starts)
    if segments != result.segments:
        failures.append("segments %d, expected %d" % (result.segments, segments))
    pairs = ENTRIES // 2
    closed_form = 15 * pairs + 16 * (pairs - 1) + 4 * segments + FIXED_OVERHEAD_CYCLES
    if slice_cycles(starts, 4) != closed_form:
        failures.append("cycles at four multipliers differ from %d" % closed_form)

    # sumcheck identity per round
    claim = EXT_ZERO
    for index in range(ENTRIES):
        claim = ext_add(claim, ext_scale(q[index], w[index]))
    for round_number in range(1, ROUNDS + 1):
        values, weights = result.rounds[round_number - 1]
        g0, g2 = result.messages[2 * round_number - 2:2 * round_number]
        g1 = EXT_ZERO
        for k in range(len(values) // 2):
            g1 = ext_add(g1, ext_mul(values[2 * k + 1], weights[2 * k + 1]))
        if ext_add(g0, g1) != claim:
            failures.append("round %d: g(0) + g(1) is not the claim" % round_number)
            break
        claim = interpolate(g0, g1, g2, points[round_number - 1])

    # final claim against multilinear evaluations
    final_value, final_weight = result.messages[-2:]
    if ext_mul(final_value, final_weight) != claim:
        failures.append("final value times weight is not the last claim")
    basis = [EXT_ONE]
    for r in points:
        low = ext_sub(EXT_ONE, r)
        basis = [ext_mul(b, low) for b in basis] + [ext_mul(b, r) for b in basis]
    value_eval = EXT_ZERO
    weight_eval = EXT_ZERO
    for index in range(ENTRIES):
        value_eval = ext_add(value_eval, ext_scale(q[index], basis[index]))
        weight_eval = ext_add(weight_eval, ext_mul(w[index], basis[index]))
    if final_value != value_eval:
        failures.append("final value is not q at the challenges")
    if final_weight != weight_eval:
        failures.append("final weight is not w at the challenges")

    # canonical output
    for message in result.messages:
        if any(not 0 <= x < P for x in message):
            failures.append("non-canonical output lane")
            break
    return failures


# ----------------------------------------------------------------------------
# Self test
# ----------------------------------------------------------------------------

def random_ext_beat(rng):
    return lanes_beat([rng.randrange(P) for _ in range(4)])


def prefix_from_ends(ends):
    ends = ends + [ends[-1] if ends else 0] * (COLUMNS - len(ends))
    return [lanes_beat(ends[4 * b:4 * b + 4]) for b in range(PREFIX_BEATS)]


def ends_from_heights(heights):
    ends = []
    total = 0
    for height in heights:
        total += height
        ends.append(total)
    return ends


def loaded_memory(rng, heights):
    memory = EngineMemory()
    memory.load_store([lanes_beat([rng.randrange(P) for _ in range(4)])
                       for _ in range(STORE_BEATS)])
    memory.load_coleq([random_ext_beat(rng) for _ in range(COLEQ_BEATS)])
    memory.load_roweq([random_ext_beat(rng) for _ in range(ROWEQ_BEATS)])
    memory.load_prefix(prefix_from_ends(ends_from_heights(heights)))
    return memory


def self_test(fault_round=None):
    rng = random.Random(2031)
    failures = []

    # field
    x = (0, 1, 0, 0)
    if ext_mul(ext_mul(x, x), ext_mul(x, x)) != (NONRESIDUE, 0, 0, 0):
        failures.append("X^4 is not 3")
    lanes = {P: 0, P - 1: P - 1, 0x80000000 | 5: 5, VALUE_MASK: VALUE_MASK - P,
             0x80000000 | P: 0, LANE_MASK: VALUE_MASK - P}
    for raw, value in lanes.items():
        if lane_value(raw) != value:
            failures.append("lane %08x reduced wrongly" % raw)
    for _ in range(200):
        a, b, c = (tuple(rng.randrange(P) for _ in range(4)) for _ in range(3))
        if ext_mul(a, b) != ext_mul(b, a):
            failures.append("product not commutative")
        if ext_mul(ext_mul(a, b), c) != ext_mul(a, ext_mul(b, c)):
            failures.append("product not associative")
        if ext_mul(a, ext_add(b, c)) != ext_add(ext_mul(a, b), ext_mul(a, c)):
            failures.append("product not distributive")

    # shapes with known segment counts, (heights, C, E, segments)
    shapes = [
        ("one column", [4096], 1, 4096, 64),
        ("256 x 16", [16] * 256, 256, 4096, 256),
        ("255 x 1 + 3841", [1] * 255 + [3841], 256, 4096, 316),
        ("100 + 200 empty", [100] + [0] * 200, 201, 100, 2),
        ("empty slice", [0, 5], 1, 0, 0),
        ("63 x 65 + 1", [65] * 63 + [1], 64, 4096, 127),
    ]

    # random shapes
    for trial in range(4):
        heights = [0] * COLUMNS
        for _ in range(rng.randrange(1, 4096)):
            heights[rng.randrange(COLUMNS)] += 1
        shapes.append(("random %d" % trial, heights, rng.randrange(1, 257), None, None))

    for name, heights, column_count, end, segments in shapes:
        memory = loaded_memory(rng, heights)
        challenges = [random_ext_beat(rng) for _ in range(ROUNDS)]
        result = run_slice(memory, column_count, challenges, fault_round=fault_round)
        problems = check_slice(memory, column_count, challenges, result)
        if end is not None and result.end != end:
            problems.append("end offset %d, expected %d" % (result.end, end))
        if segments is not None and result.segments != segments:
            problems.append("segments %d, expected %d" % (result.segments, segments))
        failures += ["%s: %s" % (name, problem) for problem in problems]

    # refused starts
    memory = loaded_memory(rng, [10, 20])
    memory.load_prefix(prefix_from_ends([10, 5]))
    if not memory.prefix_error:
        failures.append("decreasing end offset not flagged")
    memory.load_prefix(prefix_from_ends([10, 4097]))
    if not memory.prefix_error:
        failures.append("end offset past 4096 not flagged")

    # memory retention on partial loads
    memory = EngineMemory()
    memory.load_roweq([1, 2, 3, 4, 5])
    if memory.roweq[:5] != [1, 2, 3, 4, 0]:
        failures.append("row-eq partial load wrong")
    return failures


# ----------------------------------------------------------------------------
# Case tree replay
# ----------------------------------------------------------------------------

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def check_cases(root):
    failures = []
    cases = sorted(name for name in os.listdir(root)
                   if os.path.isfile(os.path.join(root, name, "slices.hex")))
    if not cases:
        return ["no cases under %s" % root]
    for case in cases:
        directory = os.path.join(root, case)
        memory = EngineMemory()
        slices = read_hex(os.path.join(directory, "slices.hex"))[0]
        for s in range(slices):
            def table(name):
                return read_hex(os.path.join(directory, "s%d_%s.hex" % (s, name)))
            meta = table("meta")
            memory.load_store(table("store")[:meta[4]])
            memory.load_coleq(table("coleq")[:meta[5]])
            memory.load_roweq(table("roweq")[:meta[6]])
            memory.load_prefix(table("prefix")[:meta[7]])
            challenges = table("chal")
            result = run_slice(memory, meta[0], challenges)
            expect = [ext_beat(m) for m in result.messages]
            figures = [result.cycles, result.end, result.stored]
            where = "%s slice %d" % (case, s)
            if table("expect") != expect:
                failures.append(where + ": messages differ")
            if meta[1:4] != figures or meta[8] != result.segments:
                failures.append(where + ": figures differ")
            failures += [where + ": " + f
                         for f in check_slice(memory, meta[0], challenges, result)]
    return failures


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Sumcheck engine reference model")
    parser.add_argument("--self-test", action="store_true",
                        help="run the model's own consistency checks")
    parser.add_argument("--inject-error", action="store_true",
                        help="corrupt one fold in round 5, so the checks must fail")
    parser.add_argument("--check", metavar="DIR",
                        help="replay a case tree against the model")
    args = parser.parse_args()
    if not args.self_test and not args.check:
        parser.error("give --self-test or --check DIR")

    failures = []
    if args.self_test:
        failures += self_test(5 if args.inject_error else None)
    if args.check:
        failures += check_cases(args.check)

    for failure in failures:
        print("FAIL " + failure)
    print("%s: %d failure(s)" % ("FAIL" if failures else "PASS", len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
