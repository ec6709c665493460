"""Binary32 addition as the ring stops compute it, on 32-bit patterns."""

import struct

QUIET_NAN = 0x7FC00000
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
MIN_NORMAL = 0x00800000
MAX_NORMAL = 0x7F7FFFFF

SIGN_BIT = 0x80000000
FRACTION_BITS = 23
HIDDEN_BIT = 1 << FRACTION_BITS
FRACTION_MASK = HIDDEN_BIT - 1
EXPONENT_MAX = 0xFF
EXPONENT_BIAS = 127


def sign_of(word):
    return word >> 31


def exponent_of(word):
    return (word >> FRACTION_BITS) & EXPONENT_MAX


def fraction_of(word):
    return word & FRACTION_MASK


def pack(sign, exponent, fraction):
    return (sign << 31) | (exponent << FRACTION_BITS) | fraction


def is_nan(word):
    return exponent_of(word) == EXPONENT_MAX and fraction_of(word) != 0


def is_infinity(word):
    return exponent_of(word) == EXPONENT_MAX and fraction_of(word) == 0


def flush(word):
    """Subnormals read as zero of their own sign."""
    if exponent_of(word) == 0:
        return word & SIGN_BIT
    return word


def _round_nearest_even(magnitude, shift):
    if shift <= 0:
        return magnitude << -shift
    kept = magnitude >> shift
    rest = magnitude & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and kept & 1):
        kept += 1
    return kept


def add(a, b):
    a &= 0xFFFFFFFF
    b &= 0xFFFFFFFF

    # specials
    if is_nan(a) or is_nan(b):
        return QUIET_NAN
    if is_infinity(a) and is_infinity(b):
        return a if a == b else QUIET_NAN
    if is_infinity(a):
        return a
    if is_infinity(b):
        return b

    # zeros, subnormals included
    a = flush(a)
    b = flush(b)
    if exponent_of(a) == 0 and exponent_of(b) == 0:
        return a & b
    if exponent_of(a) == 0:
        return b
    if exponent_of(b) == 0:
        return a

    # exact sum of two normals, scaled by 2**(low - 150)
    low = min(exponent_of(a), exponent_of(b))
    total = 0
    for word in (a, b):
        significand = (HIDDEN_BIT | fraction_of(word)) << (exponent_of(word) - low)
        total += -significand if sign_of(word) else significand
    if total == 0:
        return POSITIVE_ZERO
    sign = 1 if total < 0 else 0
    magnitude = abs(total)

    # round to 24 bits
    length = magnitude.bit_length()
    significand = _round_nearest_even(magnitude, length - 24)
    exponent = low + length - 24
    if significand >> 24:
        significand >>= 1
        exponent += 1

    # The exact sum of two flushed operands is a multiple of 2**-149, so a
    # result below the smallest normal was never rounded and flushes as is.
    if exponent >= EXPONENT_MAX:
        return pack(sign, EXPONENT_MAX, 0)
    if exponent <= 0:
        return pack(sign, 0, 0)
    return pack(sign, exponent, significand & FRACTION_MASK)


def add_lanes(left, right):
    return [add(x, y) for x, y in zip(left, right)]


def to_float(word):
    return struct.unpack("<f", struct.pack("<I", word & 0xFFFFFFFF))[0]
