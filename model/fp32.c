#include "fp32.h"

__extension__ typedef unsigned __int128 wide;

static int exponent_of(uint32_t x)
{
    return (int)((x >> 23) & 0xFF);
}

static uint32_t significand_of(uint32_t x)
{
    return (x & 0x7FFFFFu) | 0x800000u;
}

static uint32_t flush(uint32_t x)
{
    if (exponent_of(x) == 0)
        return x & QPE_SIGN;
    return x;
}

static int is_zero(uint32_t x)
{
    return (x & 0x7FFFFFFFu) == 0;
}

static int is_inf(uint32_t x)
{
    return (x & 0x7FFFFFFFu) == QPE_INF;
}

int qpe_is_nan(uint32_t x)
{
    return (x & 0x7FFFFFFFu) > QPE_INF;
}

int qpe_nonfinite(uint32_t x)
{
    return (x & QPE_INF) == QPE_INF;
}

int qpe_is_positive_normal(uint32_t x)
{
    return (x & QPE_SIGN) == 0 && exponent_of(x) != 0 && exponent_of(x) != 0xFF;
}

static int bit_length(wide x)
{
    int length = 0;
    while (x) {
        x >>= 1;
        length++;
    }
    return length;
}

/* round sign * magnitude * 2^exponent, magnitude > 0, with an unbounded exponent first */
static uint32_t round_pack(uint32_t sign, wide magnitude, int exponent)
{
    int shift = bit_length(magnitude) - 24;
    wide kept;

    if (shift > 0) {
        wide rest;
        wide half;

        kept = magnitude >> shift;
        rest = magnitude - (kept << shift);
        half = (wide)1 << (shift - 1);
        if (rest > half || (rest == half && (kept & 1)))
            kept++;
        if (kept >> 24) {
            kept >>= 1;
            shift++;
        }
    } else {
        kept = magnitude << -shift;
    }

    int biased = exponent + shift + 150;
    if (biased <= 0)
        return sign;
    if (biased >= 255)
        return sign | QPE_INF;
    return sign | ((uint32_t)biased << 23) | ((uint32_t)kept & 0x7FFFFFu);
}

uint32_t qpe_fma(uint32_t a, uint32_t b, uint32_t c)
{
    a = flush(a);
    b = flush(b);
    c = flush(c);
    if (qpe_is_nan(a) || qpe_is_nan(b) || qpe_is_nan(c))
        return QPE_NAN;

    uint32_t product_sign = (a ^ b) & QPE_SIGN;
    uint32_t addend_sign = c & QPE_SIGN;

    /* specials */
    if (is_inf(a) || is_inf(b)) {
        if (is_zero(a) || is_zero(b))
            return QPE_NAN;
        if (is_inf(c) && addend_sign != product_sign)
            return QPE_NAN;
        return product_sign | QPE_INF;
    }
    if (is_inf(c))
        return c;
    if (is_zero(a) || is_zero(b)) {
        if (is_zero(c))
            return product_sign & c;
        return c;
    }

    wide product = (wide)significand_of(a) * significand_of(b);
    int product_exponent = exponent_of(a) + exponent_of(b) - 300;
    if (is_zero(c))
        return round_pack(product_sign, product, product_exponent);

    wide addend = significand_of(c);
    int addend_exponent = exponent_of(c) - 150;

    /*
     * A term more than 64 binary places below the other is replaced by one
     * unit three places below the larger term. No rounding boundary lies
     * between the two, so the rounded result is unchanged.
     */
    if (product_exponent - addend_exponent > 64) {
        product <<= 3;
        product_exponent -= 3;
        addend = 1;
        addend_exponent = product_exponent;
    } else if (addend_exponent - product_exponent > 64) {
        addend <<= 3;
        addend_exponent -= 3;
        product = 1;
        product_exponent = addend_exponent;
    } else if (product_exponent > addend_exponent) {
        product <<= product_exponent - addend_exponent;
        product_exponent = addend_exponent;
    } else {
        addend <<= addend_exponent - product_exponent;
    }

    if (product_sign == addend_sign)
        return round_pack(product_sign, product + addend, product_exponent);
    if (product == addend)
        return 0;
    if (product > addend)
        return round_pack(product_sign, product - addend, product_exponent);
    return round_pack(addend_sign, addend - product, product_exponent);
}

uint32_t qpe_div(uint32_t a, uint32_t b)
{
    a = flush(a);
    b = flush(b);
    if (qpe_is_nan(a) || qpe_is_nan(b))
        return QPE_NAN;

    uint32_t sign = (a ^ b) & QPE_SIGN;

    /* specials */
    if ((is_inf(a) && is_inf(b)) || (is_zero(a) && is_zero(b)))
        return QPE_NAN;
    if (is_inf(a) || is_zero(b))
        return sign | QPE_INF;
    if (is_inf(b) || is_zero(a))
        return sign;

    /* the quotient keeps at least 59 bits, and the remainder becomes a sticky bit */
    wide numerator = (wide)significand_of(a) << 60;
    wide quotient = numerator / significand_of(b);
    wide remainder = numerator - quotient * significand_of(b);
    wide magnitude = (quotient << 1) | (remainder != 0);
    return round_pack(sign, magnitude, exponent_of(a) - exponent_of(b) - 61);
}

static wide integer_sqrt(wide x, wide *remainder)
{
    wide root = 0;
    wide bit = (wide)1 << 126;

    while (bit > x)
        bit >>= 2;
    while (bit) {
        if (x >= root + bit) {
            x -= root + bit;
            root = (root >> 1) + bit;
        } else {
            root >>= 1;
        }
        bit >>= 2;
    }
    *remainder = x;
    return root;
}

uint32_t qpe_sqrt(uint32_t a)
{
    a = flush(a);
    if (qpe_is_nan(a))
        return QPE_NAN;
    if (is_zero(a))
        return a;
    if (a & QPE_SIGN)
        return QPE_NAN;
    if (is_inf(a))
        return a;

    wide radicand = significand_of(a);
    int exponent = exponent_of(a) - 150;
    if (exponent & 1) {
        radicand <<= 1;
        exponent -= 1;
    }
    radicand <<= 80;
    exponent -= 80;

    wide remainder;
    wide root = integer_sqrt(radicand, &remainder);
    wide magnitude = (root << 1) | (remainder != 0);
    return round_pack(0, magnitude, exponent / 2 - 1);
}

static int64_t order_key(uint32_t x)
{
    int64_t magnitude = x & 0x7FFFFFFFu;
    return (x & QPE_SIGN) ? -magnitude : magnitude;
}

int qpe_less(uint32_t a, uint32_t b)
{
    a = flush(a);
    b = flush(b);
    if (qpe_is_nan(a) || qpe_is_nan(b))
        return 0;
    return order_key(a) < order_key(b);
}

int qpe_less_equal(uint32_t a, uint32_t b)
{
    a = flush(a);
    b = flush(b);
    if (qpe_is_nan(a) || qpe_is_nan(b))
        return 0;
    return order_key(a) <= order_key(b);
}
