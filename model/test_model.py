"""Self-test of the reference model and of the case files it generated."""

import argparse
import os
import random
import struct
import sys
import tempfile
from fractions import Fraction

import fp32
import gen_cases
import ring

NAN = fp32.QUIET_NAN
ONE = 0x3F800000


# hand-worked sums: (a, b, expected)
HAND_SUMS = [
    # 1 + 1 = 2, and 3 + 5 = 8 across a carry out
    (0x3F800000, 0x3F800000, 0x40000000),
    (0x40400000, 0x40A00000, 0x41000000),
    # 1 + 2**-24 lies halfway between 1 and 1 + 2**-23; the even one is 1
    (0x3F800000, 0x33800000, 0x3F800000),
    # (1 + 2**-23) + 2**-24 is halfway again, now the even neighbour is 1 + 2**-22
    (0x3F800001, 0x33800000, 0x3F800002),
    # 1 + 1.5 * 2**-24 is past halfway, so it rounds up
    (0x3F800000, 0x33C00000, 0x3F800001),
    # 1 + 2**-25 is a quarter ulp, which truncates
    (0x3F800000, 0x33000000, 0x3F800000),
    # 1 - 2**-25 sits midway between 1 - 2**-24 (odd) and 1 (even)
    (0x3F800000, 0xB3000000, 0x3F800000),
    # 1 - 1.5 * 2**-25 is nearer 1 - 2**-24
    (0x3F800000, 0xB3400000, 0x3F7FFFFF),
    # 1 - (1 - 2**-24) leaves 2**-24 exactly
    (0x3F800000, 0xBF7FFFFF, 0x33800000),
    # x + (-x) is +0 under round to nearest, whatever the sign of x
    (0x3F800000, 0xBF800000, 0x00000000),
    (0xC2F60000, 0x42F60000, 0x00000000),
    # signed zeros: only -0 + -0 keeps the minus sign
    (0x80000000, 0x80000000, 0x80000000),
    (0x80000000, 0x00000000, 0x00000000),
    (0x00000000, 0x80000000, 0x00000000),
    # a subnormal operand reads as zero of its own sign
    (0x00000001, 0x80000000, 0x00000000),
    (0x80000001, 0x80000000, 0x80000000),
    (0x807FFFFF, 0x807FFFFF, 0x80000000),
    (0x3F800000, 0x007FFFFF, 0x3F800000),
    # min normal minus min normal is +0; minus (min normal + ulp) is -2**-149, flushed to -0
    (0x00800000, 0x80800000, 0x00000000),
    (0x00800000, 0x80800001, 0x80000000),
    # 1.5 min normal - min normal = 0.5 min normal, flushed to +0
    (0x00C00000, 0x80800000, 0x00000000),
    # 2 min normal - min normal reaches min normal exactly and stays
    (0x01000000, 0x80800000, 0x00800000),
    # max + max overflows; max + 2**103 is the tie between max (odd) and 2**128
    (0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),
    (0x7F7FFFFF, 0x73000000, 0x7F800000),
    (0x7F7FFFFF, 0x72800000, 0x7F7FFFFF),
    (0xFF7FFFFF, 0xF3000000, 0xFF800000),
    # infinities pass through finite operands; opposite infinities make NaN
    (0x7F800000, 0xFF7FFFFF, 0x7F800000),
    (0xFF800000, 0x3F800000, 0xFF800000),
    (0x7F800000, 0x7F800000, 0x7F800000),
    (0x7F800000, 0xFF800000, NAN),
    # every NaN result is the one quiet NaN, whatever came in
    (0x7FC00001, 0x3F800000, NAN),
    (0xFFFFFFFF, 0x7F800000, NAN),
    (0x7F800001, 0x00000000, NAN),
    (0x3F800000, 0xFFC00000, NAN),
]


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, condition, detail=""):
        if condition:
            self.passed += 1
            print("ok      %s" % name)
        else:
            self.failed += 1
            print("FAIL    %s%s" % (name, ": " + detail if detail else ""))


def host_add(a, b):
    """The host's binary32 sum with the stop's flush and NaN rules applied.

    A double sum of two binary32 values, rounded once more to binary32, is
    correctly rounded, because a double carries more than 2 x 24 + 2 bits.
    """
    if fp32.is_nan(a) or fp32.is_nan(b):
        return NAN
    total = fp32.to_float(fp32.flush(a)) + fp32.to_float(fp32.flush(b))
    if total != total:
        return NAN
    try:
        result = struct.unpack("<I", struct.pack("<f", total))[0]
    except OverflowError:
        result = fp32.NEGATIVE_INFINITY if total < 0 else fp32.POSITIVE_INFINITY
    return fp32.flush(result)


def fraction_add(a, b):
    """The exact sum rounded with rational arithmetic, the stop's rules applied."""
    if fp32.is_nan(a) or fp32.is_nan(b):
        return NAN
    if fp32.is_infinity(a) or fp32.is_infinity(b):
        if fp32.is_infinity(a) and fp32.is_infinity(b) and a != b:
            return NAN
        return a if fp32.is_infinity(a) else b
    a = fp32.flush(a)
    b = fp32.flush(b)
    exact = Fraction(fp32.to_float(a)) + Fraction(fp32.to_float(b))
    if exact == 0:
        return a & b if fp32.exponent_of(a) == 0 and fp32.exponent_of(b) == 0 else 0
    sign = 1 if exact < 0 else 0
    magnitude = abs(exact)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    if exponent < -126:
        return fp32.pack(sign, 0, 0)
    units = magnitude / Fraction(2) ** (exponent - 23)
    whole = int(units)
    if units - whole > Fraction(1, 2) or (units - whole == Fraction(1, 2) and whole % 2):
        whole += 1
    if whole == 1 << 24:
        whole >>= 1
        exponent += 1
    if exponent > 127:
        return fp32.pack(sign, 255, 0)
    return fp32.pack(sign, exponent + 127, whole - (1 << 23))


def hand_mismatches():
    return [(a, b, expected, fp32.add(a, b))
            for a, b, expected in HAND_SUMS if fp32.add(a, b) != expected]


def format_mismatch(case):
    return " ".join("%08x" % x for x in case)


def test_hand_sums(results):
    wrong = hand_mismatches()
    results.check("adder, %d hand-worked sums" % len(HAND_SUMS), not wrong,
                  "; ".join(format_mismatch(case) for case in wrong[:4]))
    wrong = [(a, b) for a, b, _ in HAND_SUMS if fp32.add(a, b) != fp32.add(b, a)]
    results.check("adder, hand sums commute", not wrong)


def edge_values():
    values = []
    for exponent in (0, 1, 2, 23, 24, 25, 103, 126, 127, 128, 229, 230, 253, 254, 255):
        for fraction in (0, 1, 2, 0x400000, 0x400001, 0x7FFFFE, 0x7FFFFF):
            for sign in (0, 1):
                values.append(fp32.pack(sign, exponent, fraction))
    return values


def random_pairs(rng, count):
    spreads = (0, 1, 2, 8, 22, 23, 24, 25, 26, 40, 253)
    pairs = []
    for index in range(count):
        spread = spreads[index % len(spreads)]
        a = gen_cases.random_normal(rng)
        low = max(1, fp32.exponent_of(a) - spread)
        high = min(254, fp32.exponent_of(a) + spread)
        pairs.append((a, gen_cases.random_normal(rng, low, high)))
    return pairs


def test_host_cross_check(results, rng):
    edges = edge_values()
    pairs = [(a, b) for a in edges for b in edges]
    wrong = [(a, b, host_add(a, b), fp32.add(a, b)) for a, b in pairs
             if fp32.add(a, b) != host_add(a, b)]
    results.check("adder against host, %d edge pairs" % len(pairs), not wrong,
                  "%d differ, first %s" % (len(wrong), format_mismatch(wrong[0])) if wrong else "")

    pairs = random_pairs(rng, 100000)
    wrong = [(a, b, host_add(a, b), fp32.add(a, b)) for a, b in pairs
             if fp32.add(a, b) != host_add(a, b)]
    results.check("adder against host, %d random normal pairs" % len(pairs), not wrong,
                  "%d differ, first %s" % (len(wrong), format_mismatch(wrong[0])) if wrong else "")

    pairs = random_pairs(rng, 20000) + [(a, b) for a in edges[::3] for b in edges]
    wrong = [(a, b, fraction_add(a, b), fp32.add(a, b)) for a, b in pairs
             if fp32.add(a, b) != fraction_add(a, b)]
    results.check("adder against exact fractions, %d pairs" % len(pairs), not wrong,
                  "%d differ, first %s" % (len(wrong), format_mismatch(wrong[0])) if wrong else "")

    try:
        import numpy
    except ImportError:
        print("note    numpy not found, its cross-check was not run")
        return
    pairs = random_pairs(rng, 100000) + [(a, b) for a in edges for b in edges]
    left = numpy.array([fp32.flush(a) for a, _ in pairs], dtype=numpy.uint32)
    right = numpy.array([fp32.flush(b) for _, b in pairs], dtype=numpy.uint32)
    with numpy.errstate(all="ignore"):
        total = (left.view(numpy.float32) + right.view(numpy.float32)).view(numpy.uint32)
    total = numpy.where((total & 0x7F800000) == 0, total & 0x80000000, total)
    nan = ((total & 0x7F800000) == 0x7F800000) & ((total & 0x007FFFFF) != 0)
    total = numpy.where(nan, numpy.uint32(NAN), total)
    wrong = [(a, b, int(host), fp32.add(a, b)) for (a, b), host in zip(pairs, total.tolist())
             if fp32.add(a, b) != host]
    results.check("adder against numpy float32, %d pairs" % len(pairs), not wrong,
                  "%d differ, first %s" % (len(wrong), format_mismatch(wrong[0])) if wrong else "")


def test_stop(results):
    stop = ring.Stop()
    lanes = [ONE, 0x40000000, 0xBF800000, 0x00000001]

    # each drop cause raises one error and leaves the entry alone
    causes = [stop.inject(tag, lanes) for tag in (ring.ACC_DEPTH, 0x0F, 0x21, 0x41, 0x11)]
    results.check("stop drops slot ACC_DEPTH, slot 15, bit 5, bit 6, wrong parity",
                  causes == ["slot", "slot", "reserved bits", "reserved bits", "parity"]
                  and stop.errors == 5 and stop.entries[1] == [fp32.NEGATIVE_ZERO] * 4,
                  str(causes))

    # -0 + 1 = 1, then 1 + 1 = 2; lane 3's subnormals read as zero, so -0 + +0 + +0 = +0
    stop.inject(0x01, lanes)
    stop.inject(0x81, lanes)
    results.check("stop accumulates entry + partial and holds on last",
                  stop.entries[1] == [0x40000000, 0x40800000, 0xC0000000, 0x00000000]
                  and stop.held_bits() == 0x002)
    results.check("stop drops a partial to a held slot",
                  stop.inject(0x01, lanes) == "held" and stop.errors == 6)

    # flit + entry, lane by lane, then the entry is -0 again with parity 1
    out = stop.pass_return(1, [0x3F000000, fp32.NEGATIVE_ZERO, 0x40000000, fp32.NEGATIVE_ZERO])
    results.check("return adds flit + entry and clears the entry",
                  out == [0x40200000, 0x40800000, 0x00000000, 0x00000000]
                  and stop.entries[1] == [fp32.NEGATIVE_ZERO] * 4
                  and stop.held_bits() == 0 and stop.parity[1] == 1)
    results.check("late partial of the old round is dropped on parity",
                  stop.inject(0x81, lanes) == "parity" and stop.errors == 7)
    results.check("next round uses parity 1",
                  stop.inject(0x91, lanes) is None and stop.held_bits() == 0x002)


def test_controller(results):
    controller = ring.Controller()
    encode = ring.encode_descriptor

    # the first failed check wins
    cases = [
        (encode(0x000, 0x000, 0, 15, True, 0), "DESC_COUNT"),
        (encode(0x001, 0x000, 0, 15, True, 4), "DESC_SLOT"),
        (encode(0x0FF, 0xF00, 0, ring.ACC_DEPTH, False, 4), "DESC_SLOT"),
        (encode(0x0FF, 0xE00, 0, 3, True, 4), "DESC_MASK"),
        (encode(0x0FF, 0xE00, 0, 3, False, 4), "DESC_CLOSED"),
        (encode(0x0FF, 0xF00, 0, 3, True, 4), None),
    ]
    got = [controller.check_descriptor(word) for word, _ in cases]
    results.check("descriptor checks in order", got == [expected for _, expected in cases], str(got))

    fields = ring.decode_descriptor(encode(0xABC, 0x123, 2, 9, True, 0xBEEF))
    results.check("descriptor fields round trip", fields == {
        "cw_mask": 0xABC, "ccw_mask": 0x123, "kind": 2, "slot": 9, "open": 1, "count": 0xBEEF})
    results.check("descriptor layout", encode(0x001, 0x800, 3, 5, True, 2) == 0x0000_0002_5780_0001)

    # stop 0 named counterclockwise is the last stop that half reaches
    results.check("mask bit-reversal",
                  [ring.reverse_mask(m) for m in (0x001, 0x003, 0x00F, 0x801, 0xFFF)]
                  == [0x800, 0xC00, 0xF00, 0x801, 0xFFF])
    results.check("receivers in ring order",
                  ring.ring_receivers(ring.CCW, ring.reverse_mask(0x003)) == [1, 0]
                  and ring.ring_receivers(ring.CW, 0x204) == [2, 9])

    # slot 3, parity 1, CCW, kind 2 gives 0b10_1_1_0011
    results.check("operand tag layout", ring.operand_tag(3, 1, ring.CCW, 2) == 0xB3
                  and ring.inject_tag(11, 1, 1) == 0x9B)

    outcome, halves = controller.head(encode(0x0FF, 0xF00, 1, 3, True, 4))
    results.check("opening descriptor sends both halves",
                  outcome == "send" and halves == [(ring.CW, 0x0FF, 0x43), (ring.CCW, 0x00F, 0x63)]
                  and controller.op_count == 8 and controller.slots[3] == ring.OPEN)
    results.check("second opening of an open slot waits",
                  controller.head(encode(0xFFF, 0x000, 0, 3, True, 1)) == ("wait", None))
    outcome, halves = controller.head(encode(0x000, 0x010, 0, 3, False, 2))
    results.check("continuing descriptor, CW half empty", outcome == "send" and len(halves) == 1)
    outcome, _ = controller.head(encode(0x000, 0x000, 0, 0, False, 1))
    results.check("dropped descriptor sets its error bit",
                  outcome == "drop" and controller.error == 1 << ring.ERROR_BITS["DESC_CLOSED"])
    results.check("status chain reserves lowest slot first",
                  controller.reserve(0xFFF) == [3] and controller.drain(3) == 0x03
                  and controller.parity[3] == 1 and controller.slots[3] == ring.FREE)

    # with 12 slots: 12/91 at one flit a round, 96/98 at eight, full rate from nine
    rates = [round(ring.sustained_rate(n, acc_depth=12), 4) for n in (1, 8, 9, 16, 64)]
    results.check("sustained-rate formula", rates == [0.1319, 0.9796, 1.0, 1.0, 1.0], str(rates))


def test_ring(results):
    # stop 0 holds 1.0 and every other stop 2**-24: each step is a tie kept at 1.0
    early = [[ONE]] + [[0x33800000]] * 11
    # eleven 2**-24 first sum exactly to 11 * 2**-24; adding 1.0 then ties between
    # 1 + 5 * 2**-23 and 1 + 6 * 2**-23, and the even one is 0x3f800006
    late = [[0x33800000]] * 11 + [[ONE]]
    got = [ring.reduce_entries([[stop[0]] * 4 for stop in case])[0] for case in (early, late)]
    results.check("reduction follows stop order", got == [0x3F800000, 0x3F800006],
                  " ".join("%08x" % x for x in got))

    model = ring.Ring()
    descriptor = ring.encode_descriptor(0x03F, 0xFC0, 0, 4, True, 16)
    partials = [[(0, [ONE] * 4), (1, [ONE] * 4)] for _ in range(ring.STOPS)]
    lanes, tag = model.run_round(descriptor, partials)
    results.check("whole round of 12 stops, 2 partials each", lanes == [0x41C00000] * 4 and tag == 0x04)
    lanes, tag = model.run_round(descriptor, partials)
    results.check("second round of a slot drains with parity 1", tag == 0x14)

    stuck = ring.encode_descriptor(0x03F, 0x000, 0, 5, True, 16)
    try:
        model.run_round(stuck, partials)
        refused = False
    except ValueError:
        refused = True
    results.check("round that leaves out a stop is refused", refused)


def read_case_file(path):
    with open(path) as handle:
        header = handle.readline()
        return header, [line.split() for line in handle]


def test_adder_file(results, folder):
    header, rows = read_case_file(os.path.join(folder, "fp_add.txt"))
    words = [[int(x, 16) for x in row] for row in rows]
    model_wrong = sum(1 for a, b, total in words if fp32.add(a, b) != total)
    host_wrong = sum(1 for a, b, total in words if host_add(a, b) != total)
    lower = all(len(x) == 8 and x == x.lower() for row in rows for x in row)
    results.check("fp_add.txt, %d vectors, model and host agree" % len(rows),
                  header.startswith("#") and lower and model_wrong == 0 and host_wrong == 0
                  and 2500 <= len(rows) <= 3500,
                  "%d model, %d host mismatches" % (model_wrong, host_wrong))


def test_tile_file(results, folder):
    _, rows = read_case_file(os.path.join(folder, "tile_acc.txt"))
    stop = ring.Stop()
    wrong = []
    causes = set()
    for number, row in enumerate(rows, start=2):
        if row[0] == "I":
            tag = int(row[2], 16)
            if int(row[1]) != tag & 0xF:
                wrong.append(number)
            cause = stop.inject(tag, [int(x, 16) for x in row[3:7]])
            if cause == "reserved bits":
                cause += " %02x" % (tag & 0x60)
            causes.add(cause)
        elif row[0] == "E":
            if int(row[1]) != stop.errors:
                wrong.append(number)
        elif row[0] == "R":
            out = stop.pass_return(int(row[1]), [int(x, 16) for x in row[2:6]])
            if out != [int(x, 16) for x in row[6:10]]:
                wrong.append(number)
        else:
            wrong.append(number)
    expected = {None, "slot", "parity", "held",
                "reserved bits 20", "reserved bits 40", "reserved bits 60"}
    results.check("tile_acc.txt, %d commands replay, every drop cause present" % len(rows),
                  not wrong and causes == expected,
                  "lines %s, causes %s" % (wrong[:5], sorted(map(str, causes))))


def parse_rounds(rows):
    rounds = []
    for row in rows:
        if row[0] == "ROUND":
            rounds.append({"head": [int(row[1]), int(row[2]), int(row[3]),
                                    int(row[4], 16), int(row[5], 16)], "parts": [], "sum": None})
        elif row[0] == "PART":
            rounds[-1]["parts"].append((int(row[1]), int(row[2]), [int(x, 16) for x in row[3:7]]))
        elif row[0] == "SUM":
            rounds[-1]["sum"] = [int(x, 16) for x in row[1:5]]
        else:
            raise ValueError("unknown line %s" % row)
    return rounds


def round_problems(item):
    slot, kind, flits, cw_mask, ccw_mask = item["head"]
    problems = []
    if not (0 <= slot < ring.ACC_DEPTH and 0 <= kind < 4 and 1 <= flits <= 65535):
        problems.append("head")
    if cw_mask | ccw_mask != ring.FULL_MASK:
        problems.append("masks")
    stops = [stop for stop, _, _ in item["parts"]]
    if stops != sorted(stops) or set(stops) != set(range(ring.STOPS)):
        problems.append("stop order")
    entries = []
    for stop in range(ring.STOPS):
        parts = [(last, lanes) for number, last, lanes in item["parts"] if number == stop]
        if [last for last, _ in parts] != [0] * (len(parts) - 1) + [1]:
            problems.append("last of stop %d" % stop)
        entries.append(ring.accumulate([lanes for _, lanes in parts]))
    if ring.reduce_entries(entries) != item["sum"]:
        problems.append("sum")
    return problems


def test_ring_files(results, folder):
    rules = {
        "ring_sustained.txt": lambda r, h: len(r) >= 200 and all(
            x[2] >= 16 and x[3] & x[4] == 0 and x[3] and x[4] for x in h)
        and set(x[0] for x in h) == set(range(ring.ACC_DEPTH)) and len(set((x[3], x[4]) for x in h)) == 1,
        "ring_drain.txt": lambda r, h: sorted(x[0] for x in h) == list(range(ring.ACC_DEPTH)) and all(
            x[2] == 1 for x in h),
        "ring_mixed.txt": lambda r, h: len(r) >= 200 and all(1 <= x[2] <= 40 for x in h)
        and sum(1 for x in h if x[3] & x[4]) > len(h) // 2,
        "ring_special.txt": lambda r, h: len(r) >= 12,
    }
    for name, rule in rules.items():
        try:
            _, rows = read_case_file(os.path.join(folder, name))
            rounds = parse_rounds(rows)
        except (OSError, ValueError, IndexError) as error:
            results.check(name, False, "unreadable: %r" % error)
            continue
        heads = [item["head"] for item in rounds]
        problems = [(index, round_problems(item)) for index, item in enumerate(rounds)]
        problems = [entry for entry in problems if entry[1]]
        results.check("%s, %d rounds sum and keep the format" % (name, len(rounds)),
                      not problems and rule(rounds, heads), str(problems[:3]))

    _, rows = read_case_file(os.path.join(folder, "ring_special.txt"))
    sums = set(x for item in parse_rounds(rows) for x in item["sum"])
    wanted = {NAN, fp32.POSITIVE_INFINITY, fp32.NEGATIVE_INFINITY, 0x00000000, 0x80000000,
              fp32.MIN_NORMAL, fp32.MAX_NORMAL}
    results.check("ring_special.txt covers NaN, both infinities, both zeros, min and max normal",
                  wanted <= sums, str(sorted("%08x" % x for x in wanted - sums)))


def test_regeneration(results, folder):
    with tempfile.TemporaryDirectory() as scratch:
        try:
            gen_cases.generate(scratch)
        except Exception as error:
            results.check("case files regenerate", False, repr(error))
            return
        differ = []
        for name in sorted(os.listdir(scratch)):
            with open(os.path.join(scratch, name), "rb") as fresh:
                fresh_bytes = fresh.read()
            path = os.path.join(folder, name)
            if not os.path.exists(path):
                differ.append(name + " missing")
                continue
            with open(path, "rb") as kept:
                if kept.read() != fresh_bytes:
                    differ.append(name)
    results.check("case files match a fresh generation byte for byte", not differ, str(differ))


# deliberately wrong rounding, to see the checks fail
def round_truncate(magnitude, shift):
    return magnitude >> shift if shift > 0 else magnitude << -shift


def round_half_away(magnitude, shift):
    if shift <= 0:
        return magnitude << -shift
    return (magnitude + (1 << (shift - 1))) >> shift


FAULTS = {"truncate": round_truncate, "half-away": round_half_away}


def test_faults_caught(results):
    correct = fp32._round_nearest_even
    caught = []
    for name, fault in FAULTS.items():
        fp32._round_nearest_even = fault
        try:
            caught.append(bool(hand_mismatches()))
        finally:
            fp32._round_nearest_even = correct
    results.check("hand sums catch truncation and ties away from zero", all(caught), str(caught))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default=gen_cases.CASES, help="folder of the case files")
    parser.add_argument("--fault", choices=sorted(FAULTS),
                        help="run every check on an adder with this rounding fault")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random cross-check")
    arguments = parser.parse_args()

    results = Results()
    if arguments.fault:
        fp32._round_nearest_even = FAULTS[arguments.fault]
        print("note    adder rounding replaced by '%s'; failures are expected" % arguments.fault)
    else:
        test_faults_caught(results)

    rng = random.Random(arguments.seed)
    tests = [
        (test_hand_sums, ()),
        (test_host_cross_check, (rng,)),
        (test_stop, ()),
        (test_controller, ()),
        (test_ring, ()),
        (test_adder_file, (arguments.cases,)),
        (test_tile_file, (arguments.cases,)),
        (test_ring_files, (arguments.cases,)),
        (test_regeneration, (arguments.cases,)),
    ]
    for test, extra in tests:
        try:
            test(results, *extra)
        except Exception as error:
            results.check(test.__name__, False, "stopped by %r" % error)

    print("%d passed, %d failed" % (results.passed, results.failed))
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
