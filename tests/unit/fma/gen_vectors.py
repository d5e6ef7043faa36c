#!/usr/bin/env python3
"""Write a, b, c and the expected fma(a, b, c) as hex words, one vector a line."""

import argparse
import random
import sys
from fractions import Fraction

CANONICAL_NAN = 0x7FC00000
MAX_FINITE = 0x7F7FFFFF


def pack(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def decode(bits):
    """Return (kind, sign, value) with subnormal inputs flushed to zero."""
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return ("nan" if fraction else "inf"), sign, None
    if exponent == 0:
        return "zero", sign, Fraction(0)
    value = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return "number", sign, -value if sign else value


def round_binary32(value):
    """Round a non-zero exact value to binary32 with an unbounded exponent."""
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if magnitude < Fraction(2) ** exponent:
        exponent -= 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    significand = scaled.numerator // scaled.denominator
    remainder = scaled - significand
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and significand % 2 == 1):
        significand += 1
    if significand == 1 << 24:
        significand = 1 << 23
        exponent += 1
    if exponent > 127:
        return pack(sign, 0xFF, 0)
    if exponent < -126:
        return pack(sign, 0, 0)
    return pack(sign, exponent + 127, significand - (1 << 23))


def is_tie(value):
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if magnitude < Fraction(2) ** exponent:
        exponent -= 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    return scaled - scaled.numerator // scaled.denominator == Fraction(1, 2)


def fma(a, b, c):
    kind_a, sign_a, value_a = decode(a)
    kind_b, sign_b, value_b = decode(b)
    kind_c, sign_c, value_c = decode(c)
    sign_product = sign_a ^ sign_b
    if "nan" in (kind_a, kind_b, kind_c):
        return CANONICAL_NAN
    if {kind_a, kind_b} == {"inf", "zero"}:
        return CANONICAL_NAN
    if "inf" in (kind_a, kind_b):
        if kind_c == "inf" and sign_c != sign_product:
            return CANONICAL_NAN
        return pack(sign_product, 0xFF, 0)
    if kind_c == "inf":
        return pack(sign_c, 0xFF, 0)
    product = value_a * value_b
    exact = product + value_c
    if exact == 0:
        if product == 0 and value_c == 0:
            return pack(sign_product & sign_c, 0, 0)
        return 0
    return round_binary32(exact)


def exact_value(a, b, c):
    kinds = [decode(x) for x in (a, b, c)]
    if any(kind != "number" and kind != "zero" for kind, _, _ in kinds):
        return None
    return kinds[0][2] * kinds[1][2] + kinds[2][2]


def from_value(value):
    """Encode a value that is exactly a normal binary32 number."""
    bits = round_binary32(value)
    kind, _, decoded = decode(bits)
    assert kind == "number" and decoded == value, value
    return bits


def random_normal(rng, low=1, high=254):
    return pack(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def random_fraction(rng):
    choice = rng.randrange(4)
    if choice == 0:
        return 0
    if choice == 1:
        return 0x7FFFFF
    return rng.getrandbits(23)


def special_operands():
    values = [
        0x00000000, 0x80000000,  # zeros
        0x00000001, 0x807FFFFF,  # subnormals
        0x00400000, 0x80000400,
        0x3F800000, 0xBF800000,  # one
        0x3FC00000, 0xC0100000,
        0x00800000, 0x80800000,  # smallest normal
        0x7F7FFFFF, 0xFF7FFFFF,  # largest finite
        0x7F800000, 0xFF800000,  # infinities
        0x7FC00000, 0xFFC00000,  # quiet NaNs
        0x7F800001, 0xFFBFFFFF,  # signalling NaNs
    ]
    return [(a, b, c) for a in values for b in values for c in values]


def case_random_full(rng):
    return random_normal(rng), random_normal(rng), random_normal(rng)


def case_interacting(rng):
    exp_a = rng.randint(1, 254)
    exp_b = rng.randint(max(1, 128 - exp_a - 100), min(254, 380 - exp_a))
    exp_product = exp_a + exp_b - 127
    exp_c = min(254, max(1, exp_product + rng.randint(-30, 30)))
    a = pack(rng.getrandbits(1), exp_a, random_fraction(rng))
    b = pack(rng.getrandbits(1), exp_b, random_fraction(rng))
    c = pack(rng.getrandbits(1), exp_c, random_fraction(rng))
    return a, b, c


def case_cancellation(rng):
    a = random_normal(rng, 64, 190)
    b = random_normal(rng, 64, 190)
    product = decode(a)[2] * decode(b)[2]
    rounded = round_binary32(product)
    exponent = (rounded >> 23) & 0xFF
    if exponent in (0, 0xFF):
        return a, b, rounded
    choice = rng.randrange(3)
    if choice == 0:
        c = rounded ^ 0x80000000
    elif choice == 1:
        c = (rounded ^ 0x80000000) + rng.randint(-40, 40)
    else:
        # truncate the product to a random number of significand bits
        keep = rng.randint(1, 23)
        c = (rounded & ~((1 << (23 - keep)) - 1)) ^ 0x80000000
    if ((c >> 23) & 0xFF) in (0, 0xFF):
        c = rounded ^ 0x80000000
    return a, b, c


def case_exact_cancellation(rng):
    # a short significand in b keeps the product exact in 24 bits
    a = random_normal(rng, 64, 190)
    b = pack(rng.getrandbits(1), rng.randint(64, 190), 0)
    product = decode(a)[2] * decode(b)[2]
    return a, b, from_value(-product)


def case_underflow(rng):
    choice = rng.randrange(3)
    if choice == 0:
        # product alone near the smallest normal
        exp_a = rng.randint(1, 126)
        exp_b = 127 - exp_a + rng.randint(-2, 1)
        exp_b = min(254, max(1, exp_b))
        a = pack(rng.getrandbits(1), exp_a, random_fraction(rng))
        b = pack(rng.getrandbits(1), exp_b, random_fraction(rng))
        c = pack(rng.getrandbits(1), 0, rng.getrandbits(23) if rng.randrange(2) else 0)
        return a, b, c
    if choice == 1:
        # smallest binades of c nudged by a tiny product
        c = pack(rng.getrandbits(1), rng.randint(1, 3), random_fraction(rng))
        exp_a = rng.randint(1, 100)
        exp_b = min(254, max(1, 127 - 150 - exp_a + 127 + rng.randint(-3, 3)))
        a = pack(rng.getrandbits(1), exp_a, random_fraction(rng))
        b = pack(rng.getrandbits(1), exp_b, random_fraction(rng))
        return a, b, c
    # exact value just below 2^-126: the smallest normal minus a fraction of its ulp
    c = pack(0, 1, 0)
    step = Fraction(2) ** -150
    offset = Fraction(rng.randint(1, 1 << 10), 1 << 10) * step
    products = [-step / 2, -step / 2 - step / 1024, -step / 2 + step / 1024, -step, -step / 4, -offset]
    product = products[rng.randrange(len(products))]
    if rng.getrandbits(1):
        c ^= 0x80000000
        product = -product
    scale = Fraction(2) ** rng.randint(40, 126)
    a = from_value(product * scale)
    b = from_value(1 / scale)
    return a, b, c


def case_overflow(rng):
    choice = rng.randrange(3)
    if choice == 0:
        exp_a = rng.randint(128, 254)
        exp_b = min(254, max(1, 254 - exp_a + rng.randint(-1, 2)))
        a = pack(rng.getrandbits(1), exp_a, random_fraction(rng))
        b = pack(rng.getrandbits(1), exp_b, random_fraction(rng))
        c = pack(rng.getrandbits(1), rng.randint(200, 254), random_fraction(rng))
        return a, b, c
    # largest finite plus a product around half its ulp (2^103)
    c = MAX_FINITE
    step = Fraction(2) ** 104
    products = [step / 2, step / 2 - step / 2 ** 20, step / 2 + step / 2 ** 20, step / 4, step, -step / 2]
    product = products[rng.randrange(len(products))]
    sign = rng.getrandbits(1)
    if sign:
        c ^= 0x80000000
        product = -product
    scale = Fraction(2) ** rng.randint(-20, 20)
    a = round_binary32(product / scale)
    b = from_value(scale)
    return a, b, c


def case_tie(rng):
    # c plus an odd multiple of half its ulp
    exp_c = rng.randint(30, 230)
    c = pack(rng.getrandbits(1), exp_c, random_fraction(rng))
    half_ulp = Fraction(2) ** (exp_c - 127 - 24)
    odd = 2 * rng.randint(0, 1 << 10) + 1
    a = from_value(Fraction(odd) * (1 if rng.getrandbits(1) else -1))
    b = from_value(half_ulp)
    if rng.getrandbits(1):
        a, b = b, a
    return a, b, c


def case_subnormal_input(rng):
    operands = [random_normal(rng, 100, 154) for _ in range(3)]
    for position in range(3):
        if rng.randrange(2):
            operands[position] = pack(rng.getrandbits(1), 0, rng.getrandbits(23))
    return tuple(operands)


def case_product_residue(rng):
    # choose the product's low significand bits next to a rounding boundary and
    # place the addend across or below the product's LSB
    mantissa_b = rng.getrandbits(23) | (1 << 23) | 1
    residue = rng.choice([0, 1, 2, 3, (1 << 22) - 1, 1 << 22, (1 << 22) + 1,
                          (1 << 23) - 1, 1 << 23, (1 << 23) + 1, (1 << 24) - 1,
                          rng.getrandbits(24)])
    low = residue * pow(mantissa_b, -1, 1 << 24) % (1 << 24)
    mantissa_a = low | (1 << 23)
    exp_a = rng.randint(90, 160)
    exp_b = rng.randint(90, 160)
    a = pack(rng.getrandbits(1), exp_a, mantissa_a & 0x7FFFFF)
    b = pack(rng.getrandbits(1), exp_b, mantissa_b & 0x7FFFFF)
    exp_c = exp_a + exp_b - 127 - rng.randint(20, 130)
    if exp_c < 1:
        exp_c = rng.randint(1, 3)
    c = pack(rng.getrandbits(1), exp_c, random_fraction(rng) | rng.getrandbits(1))
    return a, b, c


def case_below_product_lsb(rng):
    # an addend of half an ulp of an exact product plus bits below its LSB
    a = random_normal(rng, 80, 170)
    b = pack(rng.getrandbits(1), rng.randint(80, 170), 0)
    product = decode(a)[2] * decode(b)[2]
    exp_product = ((round_binary32(product) >> 23) & 0xFF)
    exp_c = exp_product - 24 - rng.randint(0, 2)
    fraction = (rng.getrandbits(23) | 1) if rng.randrange(2) else 1
    c = pack(rng.getrandbits(1), exp_c, fraction)
    return a, b, c


RANDOM_CASES = [
    ("random over the whole exponent range", case_random_full, 50000),
    ("random with interacting exponents", case_interacting, 70000),
    ("near cancellation", case_cancellation, 30000),
    ("exact cancellation", case_exact_cancellation, 5000),
    ("near 2^-126", case_underflow, 20000),
    ("near overflow", case_overflow, 10000),
    ("midpoint ties", case_tie, 15000),
    ("subnormal inputs", case_subnormal_input, 5000),
    ("product bits at a rounding boundary", case_product_residue, 15000),
    ("addend below the product LSB", case_below_product_lsb, 5000),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="vector file to write")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scale", type=float, default=1.0, help="multiplies the random counts")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    vectors = [("special operands", triple) for triple in special_operands()]
    for name, generate, count in RANDOM_CASES:
        for _ in range(int(count * args.scale)):
            vectors.append((name, generate(rng)))

    counts = {}
    ties = 0
    flushed = 0
    raised = 0
    overflowed = 0
    exact_zero = 0
    with open(args.out, "w") as handle:
        for name, (a, b, c) in vectors:
            expected = fma(a, b, c)
            handle.write(f"{a:08x} {b:08x} {c:08x} {expected:08x}\n")
            counts[name] = counts.get(name, 0) + 1
            exact = exact_value(a, b, c)
            if exact is None:
                continue
            if exact == 0:
                exact_zero += 1
                continue
            if is_tie(exact):
                ties += 1
            if abs(exact) < Fraction(2) ** -126:
                if expected & 0x7FFFFFFF == 0:
                    flushed += 1
                else:
                    raised += 1
            if expected & 0x7FFFFFFF == 0x7F800000:
                overflowed += 1

    for name, count in counts.items():
        print(f"{count:8d}  {name}")
    print(f"{len(vectors):8d}  vectors in {args.out}")
    print(f"{ties:8d}  exact results on a rounding midpoint")
    print(f"{flushed:8d}  results flushed to zero")
    print(f"{raised:8d}  results below 2^-126 rounded up to 2^-126")
    print(f"{overflowed:8d}  finite operands overflowing to infinity")
    print(f"{exact_zero:8d}  exact zero results from finite operands")
    return 0


if __name__ == "__main__":
    sys.exit(main())
