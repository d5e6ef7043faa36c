#!/usr/bin/env python3
"""Write divide and square-root vectors for the qpe_divsqrt testbench.

A vector is one line of 26 hex digits: the operation (0 divide, 1 square
root), operand a, operand b, the expected result, and a digit whose bit 0 is
the expected nonfinite flag. A line of F digits ends the file.
"""

import argparse
import math
import random
import sys
from collections import Counter
from fractions import Fraction

DIV = 0
SQRT = 1
CANONICAL_NAN = 0x7FC00000
ONE = 0x3F800000
MIN_NORMAL = 2**-126
OVERFLOW_LIMIT = 2**128


def fields(bits):
    return bits >> 31, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def classify(bits):
    sign, exp, frac = fields(bits)
    if exp == 0:
        return "zero", sign
    if exp == 0xFF:
        return ("inf" if frac == 0 else "nan"), sign
    return "normal", sign


def value(bits):
    sign, exp, frac = fields(bits)
    assert 0 < exp < 0xFF
    magnitude = Fraction((1 << 23) | frac) * Fraction(2) ** (exp - 150)
    return -magnitude if sign else magnitude


def encode_exact(x):
    """Bits of a normal binary32 equal to x, or None if x is not one."""
    if x == 0:
        return None
    sign = 1 if x < 0 else 0
    x = abs(x)
    exp = math.floor(math.log2(x))
    while Fraction(2) ** exp > x:
        exp -= 1
    while Fraction(2) ** (exp + 1) <= x:
        exp += 1
    significand = x / Fraction(2) ** (exp - 23)
    if significand.denominator != 1 or not -126 <= exp <= 127:
        return None
    return (sign << 31) | ((exp + 127) << 23) | (int(significand) - (1 << 23))


def round_scaled(sign, integer, inexact, scale):
    """Round (integer + f) * 2**scale, 0 <= f < 1 and f > 0 iff inexact.

    The significand is rounded to 24 bits to nearest even with an unbounded
    exponent, then flushed below 2**-126 and taken to infinity at 2**128.
    """
    assert integer >= 1 << 26
    shift = integer.bit_length() - 24
    kept = integer >> shift
    rest = integer & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and (inexact or kept & 1)):
        kept += 1
    exp = scale + shift + 23
    if kept == 1 << 24:
        kept >>= 1
        exp += 1
    if exp < -126:
        return sign << 31
    if exp > 127:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | ((exp + 127) << 23) | (kept - (1 << 23))


def round_fraction(x):
    sign = 1 if x < 0 else 0
    x = abs(x)
    scale = math.floor(math.log2(x)) - 40
    scaled = x / Fraction(2) ** scale
    integer = math.floor(scaled)
    return round_scaled(sign, integer, integer != scaled, scale)


def ref_div(a, b):
    class_a, sign_a = classify(a)
    class_b, sign_b = classify(b)
    sign = sign_a ^ sign_b
    if "nan" in (class_a, class_b):
        return CANONICAL_NAN
    if class_a == class_b and class_a in ("zero", "inf"):
        return CANONICAL_NAN
    if class_a == "inf" or class_b == "zero":
        return (sign << 31) | 0x7F800000
    if class_a == "zero" or class_b == "inf":
        return sign << 31
    return round_fraction(value(a) / value(b))


def ref_sqrt(a):
    class_a, sign_a = classify(a)
    if class_a == "nan":
        return CANONICAL_NAN
    if class_a == "zero":
        return sign_a << 31
    if sign_a:
        return CANONICAL_NAN
    if class_a == "inf":
        return 0x7F800000
    _, exp, frac = fields(a)
    integer = (1 << 23) | frac
    power = exp - 150
    if power % 2:
        integer <<= 1
        power -= 1
    extra = 40
    radicand = integer << (2 * extra)
    root = math.isqrt(radicand)
    return round_scaled(0, root, root * root != radicand, power // 2 - extra)


def nonfinite(bits):
    return (bits >> 23) & 0xFF == 0xFF


class Vectors:
    def __init__(self):
        self.lines = []
        self.classes = Counter()
        self.outcomes = Counter()

    def add(self, group, op, a, b=0):
        expected = ref_sqrt(a) if op == SQRT else ref_div(a, b)
        self.lines.append(f"{op:01x}{a:08x}{b:08x}{expected:08x}{int(nonfinite(expected)):01x}")
        self.classes[group] += 1
        return expected


def random_normal(rng, low=1, high=254, sign=None):
    if sign is None:
        sign = rng.getrandbits(1)
    return (sign << 31) | (rng.randint(low, high) << 23) | rng.getrandbits(23)


def structured_fraction(rng):
    choice = rng.randrange(6)
    if choice == 0:
        return 0
    if choice == 1:
        return 0x7FFFFF
    if choice == 2:
        return 1 << rng.randrange(23)
    if choice == 3:
        return 0x7FFFFF ^ (1 << rng.randrange(23))
    if choice == 4:
        return rng.getrandbits(23) & ~((1 << rng.randrange(24)) - 1)
    return rng.getrandbits(23)


def nearest(x):
    """Bits of the normal binary32 nearest to x (x in the normal range)."""
    bits = round_fraction(x)
    assert (bits >> 23) & 0xFF not in (0, 0xFF)
    return bits


def specials(rng):
    return [
        0x00000000, 0x80000000,
        0x00000001, 0x807FFFFF, 0x00400000 | rng.getrandbits(22),
        0x7F800000, 0xFF800000,
        0x7FC00000, 0xFFC00000, 0x7F800001, 0x7FBFFFFF, 0xFFFFFFFF,
        ONE, 0xBF800000, 0x00800000, 0x80800000, 0x7F7FFFFF, 0xFF7FFFFF,
        0x40000000, 0x3F7FFFFF, 0x3FFFFFFF,
        random_normal(rng), random_normal(rng),
    ]


def generate(rng, count):
    vectors = Vectors()

    # random normal operands over the whole exponent range
    for _ in range(count):
        vectors.add("random", DIV, random_normal(rng), random_normal(rng))
    for _ in range(count):
        sign = 1 if rng.random() < 0.05 else 0
        vectors.add("random", SQRT, random_normal(rng, sign=sign))

    # operands with structured significands
    for _ in range(count // 10):
        a = (rng.getrandbits(1) << 31) | (rng.randint(1, 254) << 23) | structured_fraction(rng)
        b = (rng.getrandbits(1) << 31) | (rng.randint(1, 254) << 23) | structured_fraction(rng)
        vectors.add("structured", DIV, a, b)
        vectors.add("structured", SQRT, a & 0x7FFFFFFF)

    # zeros, subnormals, infinities and NaNs against each other
    values = specials(rng)
    for a in values:
        vectors.add("special", SQRT, a)
        for b in values:
            vectors.add("special", DIV, a, b)
    for _ in range(2000):
        subnormal = (rng.getrandbits(1) << 31) | rng.randint(1, 0x7FFFFF)
        other = rng.choice([random_normal(rng), 0x7F800000, 0xFF800000, 0x7FC00000, 0x80000000])
        vectors.add("subnormal", DIV, subnormal, other)
        vectors.add("subnormal", DIV, other, subnormal)
        vectors.add("subnormal", SQRT, subnormal)

    # negative square-root arguments
    for _ in range(2000):
        vectors.add("negative sqrt", SQRT, random_normal(rng, sign=1))

    # exact quotients and roots
    for _ in range(5000):
        quotient_int = rng.randint(1, 1 << 12)
        divisor_int = rng.randint(1, 1 << 12)
        a = encode_exact(Fraction(quotient_int * divisor_int) * Fraction(2) ** rng.randint(-120, 100))
        b = encode_exact(Fraction(divisor_int) * Fraction(2) ** rng.randint(-120, 100))
        if a is None or b is None:
            continue
        a |= rng.getrandbits(1) << 31
        b |= rng.getrandbits(1) << 31
        vectors.add("exact", DIV, a, b)
    for _ in range(5000):
        root_int = rng.randint(1, 1 << 12)
        a = encode_exact(Fraction(root_int * root_int) * Fraction(2) ** (2 * rng.randint(-70, 50)))
        if a is not None:
            vectors.add("exact", SQRT, a)

    # A quotient A/B close to a midpoint M / 2**s (M odd) needs
    # A * 2**s = M * B + delta with a small odd delta, so M is solved modulo 2**s.
    found = 0
    while found < 8000:
        divisor_int = rng.randrange((1 << 23) + 1, 1 << 24, 2)
        delta = rng.choice([-3, -1, 1, 3])
        shift = rng.choice([24, 25])
        modulus = 1 << shift
        middle = (-delta * pow(divisor_int, -1, modulus)) % modulus
        middle += modulus * rng.randint(0, 1)
        numerator = middle * divisor_int + delta
        if numerator % modulus:
            continue
        dividend_int = numerator // modulus
        if not (1 << 23) <= dividend_int < (1 << 24):
            continue
        exp_a = rng.randint(1, 254)
        exp_b = rng.randint(max(1, exp_a - 120), min(254, exp_a + 120))
        a = (rng.getrandbits(1) << 31) | (exp_a << 23) | (dividend_int - (1 << 23))
        b = (rng.getrandbits(1) << 31) | (exp_b << 23) | (divisor_int - (1 << 23))
        vectors.add("near midpoint", DIV, a, b)
        found += 1

    # Roots near midpoints (odd R / 2**24) and near exact roots (R / 2**23). A
    # radicand below 2 needs an odd biased exponent, one in [2, 4) an even one.
    for _ in range(4000):
        for root_int, root_shift in ((rng.randrange((1 << 24) + 1, 1 << 25, 2), 24),
                                     (rng.randrange(1 << 23, 1 << 24), 23)):
            square = root_int * root_int
            below_two = square < 1 << (2 * root_shift + 1)
            radicand = square >> (2 * root_shift - (23 if below_two else 22))
            half_exp = rng.randint(0, 126)
            exp = 127 + 2 * (half_exp - 63) if below_two else 128 + 2 * (half_exp - 64)
            exp = min(max(exp, 2 - int(below_two)), 254 - int(below_two))
            for offset in (-2, -1, 0, 1, 2):
                candidate = radicand + offset
                if (1 << 23) <= candidate < (1 << 24):
                    vectors.add("near midpoint", SQRT, (exp << 23) | (candidate - (1 << 23)))

    # Quotients around the flush boundary 2**-126. A ratio of two 24-bit
    # significands below 1 is at most 1 - 2**-24, so no divide can round up to
    # 2**-126 from below and the closest flushed quotient is one unit below it.
    for _ in range(12000):
        b = random_normal(rng, low=128, high=254)
        offset = Fraction(rng.randint(-6 * 64, 6 * 64), 64)
        target = Fraction(MIN_NORMAL) * (1 + offset * Fraction(2) ** -24)
        a = nearest(target * abs(value(b)))
        a |= rng.getrandbits(1) << 31
        result = vectors.add("flush boundary", DIV, a, b)
        exact = abs(value(a) / value(b))
        if exact < MIN_NORMAL:
            vectors.outcomes["below 2^-126, flushed" if result & 0x7FFFFFFF == 0 else "below 2^-126, rounded up"] += 1
        else:
            vectors.outcomes["at or above 2^-126"] += 1

    # quotients around the overflow limit 2**128
    for _ in range(6000):
        b = random_normal(rng, low=1, high=125)
        offset = Fraction(rng.randint(-6 * 64, 2 * 64), 64)
        target = Fraction(OVERFLOW_LIMIT) * (1 + offset * Fraction(2) ** -24)
        a = nearest(target * abs(value(b)))
        a |= rng.getrandbits(1) << 31
        result = vectors.add("overflow", DIV, a, b)
        vectors.outcomes["overflow to infinity" if nonfinite(result) else "finite below 2^128"] += 1
    for _ in range(2000):
        a = random_normal(rng, low=200, high=254)
        b = random_normal(rng, low=1, high=60)
        vectors.add("overflow", DIV, a, b)
        vectors.add("flush boundary", DIV, b, a)

    # reciprocals and reciprocal square roots
    for _ in range(10000):
        x = random_normal(rng, sign=0)
        vectors.add("reciprocal", DIV, ONE, x)
        vectors.add("reciprocal", DIV, ONE | (x & 0x80000000), x | (rng.getrandbits(1) << 31))
        root = vectors.add("reciprocal", SQRT, x)
        vectors.add("reciprocal", DIV, ONE, root)

    return vectors


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=100000,
                        help="random normal vectors of each operation")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    vectors = generate(rng, args.random)

    required = ["below 2^-126, flushed", "at or above 2^-126",
                "overflow to infinity", "finite below 2^128"]
    missing = [name for name in required if vectors.outcomes[name] == 0]
    if missing:
        sys.exit(f"gen_vectors: no vector reached {', '.join(missing)}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(vectors.lines))
        handle.write("\n" + "f" * 26 + "\n")

    for name, number in sorted(vectors.classes.items()):
        print(f"gen_vectors: {name}: {number}")
    for name, number in sorted(vectors.outcomes.items()):
        print(f"gen_vectors: outcome {name}: {number}")
    print(f"gen_vectors: {len(vectors.lines)} vectors in {args.out}")


if __name__ == "__main__":
    main()
