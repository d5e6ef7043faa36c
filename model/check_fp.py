#!/usr/bin/env python3
"""Compare the model's fma, div and sqrt with an exact rational reference."""

import argparse
import math
import random
import subprocess
import sys
from fractions import Fraction

NAN = 0x7FC00000
SIGN = 0x80000000
INF = 0x7F800000
MIN_NORMAL = 0x00800000
MAX_FINITE = 0x7F7FFFFF


def flush(bits):
    if (bits >> 23) & 0xFF == 0:
        return bits & SIGN
    return bits


def is_nan(bits):
    return (bits & 0x7FFFFFFF) > INF


def is_inf(bits):
    return (bits & 0x7FFFFFFF) == INF


def is_zero(bits):
    return (bits & 0x7FFFFFFF) == 0


def negative(bits):
    return bits >> 31 == 1


def value(bits):
    exponent = (bits >> 23) & 0xFF
    significand = (bits & 0x7FFFFF) | 0x800000
    magnitude = Fraction(significand) * Fraction(2) ** (exponent - 150)
    return -magnitude if negative(bits) else magnitude


def floor_log2(magnitude):
    estimate = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** estimate > magnitude:
        estimate -= 1
    while Fraction(2) ** (estimate + 1) <= magnitude:
        estimate += 1
    return estimate


def pack(sign, exponent, significand):
    # significand in [2^23, 2^24), value significand * 2^(exponent - 23)
    if exponent < -126:
        return sign
    if exponent > 127:
        return sign | INF
    return sign | ((exponent + 127) << 23) | (significand & 0x7FFFFF)


def round_exact(exact):
    sign = SIGN if exact < 0 else 0
    magnitude = abs(exact)
    exponent = floor_log2(magnitude)
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    significand = math.floor(scaled)
    rest = scaled - significand
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and significand % 2 == 1):
        significand += 1
    if significand == 1 << 24:
        significand = 1 << 23
        exponent += 1
    return pack(sign, exponent, significand)


def reference_fma(a, b, c):
    a, b, c = flush(a), flush(b), flush(c)
    if is_nan(a) or is_nan(b) or is_nan(c):
        return NAN
    product_negative = negative(a) != negative(b)
    if is_inf(a) or is_inf(b):
        if is_zero(a) or is_zero(b):
            return NAN
        if is_inf(c) and negative(c) != product_negative:
            return NAN
        return (SIGN if product_negative else 0) | INF
    if is_inf(c):
        return c
    product = 0 if is_zero(a) or is_zero(b) else value(a) * value(b)
    addend = 0 if is_zero(c) else value(c)
    exact = product + addend
    if exact == 0:
        if product == 0 and addend == 0:
            return SIGN if product_negative and negative(c) else 0
        return 0
    return round_exact(exact)


def reference_div(a, b):
    a, b = flush(a), flush(b)
    if is_nan(a) or is_nan(b):
        return NAN
    sign = SIGN if negative(a) != negative(b) else 0
    if is_inf(a) and is_inf(b):
        return NAN
    if is_zero(a) and is_zero(b):
        return NAN
    if is_inf(a) or is_zero(b):
        return sign | INF
    if is_inf(b) or is_zero(a):
        return sign
    return round_exact(value(a) / value(b))


def reference_sqrt(a):
    a = flush(a)
    if is_nan(a):
        return NAN
    if is_zero(a):
        return a
    if negative(a):
        return NAN
    if is_inf(a):
        return a
    radicand = value(a)
    exponent = floor_log2(radicand) // 2
    scaled = radicand * Fraction(2) ** (46 - 2 * exponent)
    significand = math.isqrt(math.floor(scaled))
    midpoint = Fraction(2 * significand + 1, 2)
    if scaled > midpoint * midpoint or (scaled == midpoint * midpoint and significand % 2 == 1):
        significand += 1
    if significand == 1 << 24:
        significand = 1 << 23
        exponent += 1
    return pack(0, exponent, significand)


def exact_fma(a, b, c):
    a, b, c = flush(a), flush(b), flush(c)
    product = 0 if is_zero(a) or is_zero(b) else value(a) * value(b)
    return product + (0 if is_zero(c) else value(c))


def to_bits(exact):
    """Exact binary32 encoding of a value that must be representable and normal."""
    bits = round_exact(Fraction(exact))
    assert value(bits) == exact, exact
    return bits


def random_normal(rng, low=1, high=254):
    return rng.getrandbits(1) << 31 | rng.randint(low, high) << 23 | rng.getrandbits(23)


def random_subnormal(rng):
    return rng.getrandbits(1) << 31 | rng.randint(1, 0x7FFFFF)


def with_exponent(rng, exponent, sign=None):
    if sign is None:
        sign = rng.getrandbits(1)
    return sign << 31 | (exponent + 127) << 23 | rng.getrandbits(23)


SPECIALS = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x7F800000, 0xFF800000,
            0x7FC00000, 0xFFFFFFFF, 0x7F800001, 0x3F800000, 0xBF800000, MIN_NORMAL,
            0x80800000, MAX_FINITE, 0xFF7FFFFF, 0x00400000]


def fma_operands(rng, count):
    operations = []

    def add(kind, a, b, c):
        operations.append((kind, "fma", (a, b, c)))

    for a in SPECIALS:
        for b in SPECIALS:
            for c in SPECIALS:
                add("special", a, b, c)

    for _ in range(count // 8):
        add("random bits", rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32))
        add("random normal", random_normal(rng), random_normal(rng), random_normal(rng))
        a = random_normal(rng, 64, 190)
        b = random_normal(rng, 64, 190)
        shift = rng.randint(-30, 30)
        c = round_exact(-value(a) * value(b) * (1 + Fraction(shift, 1 << 26)))
        add("cancellation", a, b, c)
        add("near product", a, b, reference_fma(a, b, 0x80000000) ^ SIGN)

    # ties: x + odd * half ulp, and odd products that need 25 bits
    for _ in range(count // 16):
        x = random_normal(rng, 30, 220)
        exponent = ((x >> 23) & 0xFF) - 127
        half_ulp = Fraction(2) ** (exponent - 24)
        sign = rng.choice([1, -1])
        if (x >> 23) & 0xFF >= 3:
            add("tie", x, 0x3F800000, to_bits(sign * half_ulp))
            add("tie", x, 0x3F800000, to_bits(sign * 3 * half_ulp))
        odd = rng.randrange(1 << 23, (1 << 25) // 3) | 1
        a = to_bits(Fraction(odd) * Fraction(2) ** rng.randint(-60, 40))
        add("tie product", a, to_bits(Fraction(3) * Fraction(2) ** rng.randint(-60, 40)), 0x80000000)

    # flush boundary from both sides, including exact values that round up to 2^-126
    min_normal = Fraction(2) ** -126
    for _ in range(count // 16):
        a = with_exponent(rng, rng.randint(-70, -56))
        b_exact = min_normal / abs(value(a)) * (1 + Fraction(rng.randint(-64, 64), 1 << 24))
        b = round_exact(b_exact) | (rng.getrandbits(1) << 31)
        add("flush product", a, b, rng.choice([0x00000000, 0x80000000, random_subnormal(rng)]))
        c = to_bits(min_normal * (1 + Fraction(rng.randint(0, 3), 1 << 23))) | (rng.getrandbits(1) << 31)
        step = Fraction(2) ** -151 * Fraction(rng.randint(1, 12), 4)
        product = -step if not negative(c) else step
        pa = to_bits(Fraction(2) ** -75)
        pb = round_exact(product / Fraction(2) ** -75)
        add("flush sum", pa, pb, c)
        x = with_exponent(rng, rng.randint(-126, -100))
        add("flush cancellation", x, 0xBF800000, round_exact(value(x) * (1 + Fraction(rng.randint(-4000, 4000), 1 << 23))))

    # overflow from both sides
    for _ in range(count // 32):
        a = with_exponent(rng, rng.randint(60, 70))
        b_exact = Fraction(2) ** 128 / abs(value(a)) * (1 + Fraction(rng.randint(-64, 64), 1 << 24))
        if floor_log2(b_exact) <= 127:
            add("overflow product", a, round_exact(b_exact), random_normal(rng, 1, 120))
        top = MAX_FINITE | rng.getrandbits(1) << 31
        near = Fraction(2) ** 103 * Fraction(rng.randint(1, 8), 4)
        add("overflow sum", top, 0x3F800000, round_exact(near if not negative(top) else -near))

    # subnormal operands in every position
    for _ in range(count // 32):
        operands = [random_normal(rng), random_normal(rng), random_normal(rng)]
        operands[rng.randrange(3)] = random_subnormal(rng)
        add("subnormal input", *operands)
    return operations


def div_operands(rng, count):
    operations = []
    for a in SPECIALS:
        for b in SPECIALS:
            operations.append(("special", "div", (a, b)))
    for _ in range(count // 4):
        operations.append(("random bits", "div", (rng.getrandbits(32), rng.getrandbits(32))))
        operations.append(("random normal", "div", (random_normal(rng), random_normal(rng))))
        a = with_exponent(rng, rng.randint(-126, -100))
        b = with_exponent(rng, rng.randint(-2, 26))
        operations.append(("flush quotient", "div", (a, b)))
        a = with_exponent(rng, rng.randint(100, 127))
        b = with_exponent(rng, rng.randint(-26, 2))
        operations.append(("overflow quotient", "div", (a, b)))
    for _ in range(count // 16):
        b = with_exponent(rng, rng.randint(-20, 20), 0)
        a = round_exact(min_normal_times(value(b)) * (1 + Fraction(rng.randint(-8, 8), 1 << 24)))
        if not is_zero(a):
            operations.append(("flush boundary", "div", (a, b)))
    return operations


def min_normal_times(x):
    return Fraction(2) ** -126 * x


def sqrt_operands(rng, count):
    operations = [("special", "sqrt", (a,)) for a in SPECIALS]
    for _ in range(count // 2):
        operations.append(("random bits", "sqrt", (rng.getrandbits(32),)))
        operations.append(("random positive", "sqrt", (random_normal(rng) & 0x7FFFFFFF,)))
    for _ in range(count // 16):
        root = rng.randrange(1 << 11, 1 << 12)
        scale = Fraction(2) ** (2 * rng.randint(-60, 40))
        operations.append(("exact square", "sqrt", (to_bits(Fraction(root * root) * scale),)))
    return operations


def run_fpcalc(fpcalc, operations):
    text = "".join("%s %s\n" % (name, " ".join("%08X" % x for x in operands)) for _, name, operands in operations)
    completed = subprocess.run([fpcalc], input=text, capture_output=True, text=True, check=False)
    if completed.returncode != 0:
        sys.exit("check_fp: fpcalc failed: %s" % completed.stderr.strip())
    results = completed.stdout.split()
    if len(results) != len(operations):
        sys.exit("check_fp: fpcalc returned %d results for %d operations" % (len(results), len(operations)))
    return [int(word, 16) for word in results]


REFERENCE = {"fma": reference_fma, "div": reference_div, "sqrt": reference_sqrt}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fpcalc", default="build/model/fpcalc")
    parser.add_argument("--count", type=int, default=64000)
    parser.add_argument("--seed", type=int, default=20261)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    operations = fma_operands(rng, arguments.count)
    operations += div_operands(rng, arguments.count // 4)
    operations += sqrt_operands(rng, arguments.count // 8)
    results = run_fpcalc(arguments.fpcalc, operations)

    failures = 0
    tally = {}
    outcomes = {"kept 2^-126": 0, "rounded up to 2^-126": 0, "flushed to zero": 0,
                "largest finite": 0, "infinity": 0, "nan": 0, "signed zero": 0}
    for (kind, name, operands), result in zip(operations, results):
        expected = REFERENCE[name](*operands)
        key = "%s %s" % (name, kind)
        tally.setdefault(key, [0, 0])
        tally[key][0] += 1
        if (expected & 0x7FFFFFFF) == MIN_NORMAL:
            outcomes["kept 2^-126"] += 1
            if name == "fma" and abs(exact_fma(*operands)) < Fraction(2) ** -126:
                outcomes["rounded up to 2^-126"] += 1
        if (expected & 0x7FFFFFFF) == MAX_FINITE:
            outcomes["largest finite"] += 1
        if is_zero(expected) and all(not is_zero(flush(x)) for x in operands):
            outcomes["flushed to zero"] += 1
        if is_inf(expected):
            outcomes["infinity"] += 1
        if expected == NAN:
            outcomes["nan"] += 1
        if expected == SIGN:
            outcomes["signed zero"] += 1
        if result != expected:
            tally[key][1] += 1
            failures += 1
            if failures <= 20:
                print("mismatch: %s %s -> %08X, expected %08X" % (
                    name, " ".join("%08X" % x for x in operands), result, expected))

    for key in sorted(tally):
        print("%-28s %7d operations %5d mismatches" % (key, tally[key][0], tally[key][1]))
    for key, count in outcomes.items():
        print("results %-20s %d" % (key, count))
    missing = [key for key, count in outcomes.items() if count == 0]
    if missing:
        print("check_fp: no operation reached: %s" % ", ".join(missing))
        failures += 1
    print("check_fp: %d operations, %d mismatches" % (len(operations), failures))
    print("%d passed, %d failed" % (len(operations) - failures, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
