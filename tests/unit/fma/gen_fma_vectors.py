#!/usr/bin/env python3
# ============================================================================
#  gen_fma_vectors.py
#  Stimulus and expected results for the FMA lane
# ============================================================================
"""Write one line per issue cycle: valid a b c_sel c expected (hex).

Expected values come from exact rational arithmetic with one
round-to-nearest-even step, subnormal inputs and results flushed to zero
and a single canonical NaN.
"""

import argparse
import random
from fractions import Fraction

CANONICAL_NAN = 0x7FC00000
LOOP_DEPTH = 4


# ----------------------------------------------------------------------------
#  Reference arithmetic
# ----------------------------------------------------------------------------

def decode(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return ("nan" if fraction else "inf"), sign, None
    if exponent == 0:
        return "zero", sign, Fraction(0)
    value = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return "number", sign, value


def infinity(sign):
    return (sign << 31) | 0x7F800000


def round_to_binary32(exact):
    sign = 1 if exact < 0 else 0
    magnitude = -exact if sign else exact
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    integer = scaled.numerator // scaled.denominator
    remainder = scaled - integer
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and integer & 1):
        integer += 1
    if integer == 1 << 24:
        integer = 1 << 23
        exponent += 1
    if exponent < -126:
        return sign << 31
    if exponent >= 128:
        return infinity(sign)
    return (sign << 31) | ((exponent + 127) << 23) | (integer - (1 << 23))


def fused_multiply_add(a, b, c):
    kind_a, sign_a, value_a = decode(a)
    kind_b, sign_b, value_b = decode(b)
    kind_c, sign_c, value_c = decode(c)
    product_sign = sign_a ^ sign_b
    if "nan" in (kind_a, kind_b, kind_c):
        return CANONICAL_NAN
    if (kind_a == "inf" and kind_b == "zero") or (kind_b == "inf" and kind_a == "zero"):
        return CANONICAL_NAN
    if kind_a == "inf" or kind_b == "inf":
        if kind_c == "inf" and sign_c != product_sign:
            return CANONICAL_NAN
        return infinity(product_sign)
    if kind_c == "inf":
        return infinity(sign_c)
    product = value_a * value_b * (-1 if product_sign else 1)
    addend = value_c * (-1 if sign_c else 1)
    exact = product + addend
    if exact == 0:
        if product == 0 and addend == 0:
            return (product_sign & sign_c) << 31
        return 0
    return round_to_binary32(exact)


# ----------------------------------------------------------------------------
#  Operands
# ----------------------------------------------------------------------------

def pack(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def normal(rng, low=1, high=254):
    return pack(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def clamp_exponent(exponent):
    return min(254, max(1, exponent))


def negate(bits):
    return bits ^ 0x80000000


ONE = 0x3F800000
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
POSITIVE_INF = 0x7F800000
NEGATIVE_INF = 0xFF800000
QUIET_NAN = 0x7FC00000
SIGNALING_NAN = 0x7F800001
NEGATIVE_NAN = 0xFFC12345
SMALLEST_NORMAL = 0x00800000
LARGEST_NORMAL = 0x7F7FFFFF
SUBNORMAL = 0x00400001
NEGATIVE_SUBNORMAL = 0x807FFFFF


def directed_cases():
    cases = []
    zeros = [POSITIVE_ZERO, NEGATIVE_ZERO, SUBNORMAL, NEGATIVE_SUBNORMAL]

    # signed zeros
    for a in zeros:
        for b in [ONE, negate(ONE), POSITIVE_ZERO, NEGATIVE_ZERO]:
            for c in zeros:
                cases.append((a, b, c))

    # add, subtract and multiply forms
    for x in [ONE, 0x40490FDB, 0xC2C80000, SMALLEST_NORMAL, LARGEST_NORMAL]:
        cases.append((x, ONE, negate(x)))
        cases.append((negate(x), ONE, x))
        cases.append((x, ONE, x))
        cases.append((x, negate(ONE), x))
        cases.append((x, ONE, NEGATIVE_ZERO))
        cases.append((x, x, NEGATIVE_ZERO))
        cases.append((x, ONE, POSITIVE_ZERO))

    # infinities and NaNs
    specials = [POSITIVE_INF, NEGATIVE_INF, QUIET_NAN, SIGNALING_NAN, NEGATIVE_NAN,
                POSITIVE_ZERO, NEGATIVE_ZERO, SUBNORMAL, ONE, negate(ONE), LARGEST_NORMAL]
    for a in specials:
        for b in specials:
            for c in [POSITIVE_INF, NEGATIVE_INF, QUIET_NAN, POSITIVE_ZERO, ONE, SUBNORMAL]:
                cases.append((a, b, c))

    # subnormal operands next to normal ones
    for sub in [SUBNORMAL, NEGATIVE_SUBNORMAL, 0x00000001]:
        cases.append((sub, 0x7F000000, ONE))
        cases.append((0x7F000000, sub, negate(ONE)))
        cases.append((ONE, ONE, sub))
        cases.append((SMALLEST_NORMAL, ONE, sub))

    # product below the normal range after rounding
    cases.append((0x20000800, 0x1FFFF000, POSITIVE_ZERO))
    cases.append((0x20000800, 0x1FFFF000, NEGATIVE_ZERO))
    cases.append((negate(0x20000800), 0x1FFFF000, POSITIVE_ZERO))
    cases.append((0x20000000, 0x1FFFFFFF, POSITIVE_ZERO))
    cases.append((0x20000000, 0x20000000, POSITIVE_ZERO))
    cases.append((0x1F800000, 0x1F800000, POSITIVE_ZERO))
    cases.append((0x00800000, 0x3F000000, POSITIVE_ZERO))
    cases.append((0x00800000, 0x3F7FFFFF, POSITIVE_ZERO))
    cases.append((0x00800001, 0x3F7FFFFF, POSITIVE_ZERO))
    cases.append((0x00FFFFFF, 0x3F000000, POSITIVE_ZERO))
    cases.append((0x00800000, ONE, 0x80000001))
    cases.append((0x00800001, ONE, 0x80800000))
    cases.append((0x00800002, ONE, 0x80800001))
    cases.append((0x00C00000, ONE, 0x80800000))
    cases.append((0x01000000, ONE, 0x80FFFFFF))
    cases.append((0x01000000, 0x3F000000, 0x80800001))

    # overflow, including by rounding
    cases.append((LARGEST_NORMAL, 0x40000000, POSITIVE_ZERO))
    cases.append((LARGEST_NORMAL, ONE, 0x73800000))
    cases.append((LARGEST_NORMAL, ONE, 0x73000000))
    cases.append((LARGEST_NORMAL, ONE, 0x72FFFFFF))
    cases.append((LARGEST_NORMAL, ONE, LARGEST_NORMAL))
    cases.append((negate(LARGEST_NORMAL), ONE, negate(LARGEST_NORMAL)))
    cases.append((0x5F800000, 0x5F800000, POSITIVE_ZERO))
    cases.append((0x5F7FFFFF, 0x5F7FFFFF, negate(LARGEST_NORMAL)))
    cases.append((LARGEST_NORMAL, LARGEST_NORMAL, NEGATIVE_INF))

    # carries at rounding
    cases.append((0x3F7FFFFF, ONE, 0x33800000))
    cases.append((0x3F7FFFFF, ONE, 0x33000000))
    cases.append((0x3F7FFFFF, ONE, 0x33000001))
    cases.append((0x3FFFFFFF, 0x3FFFFFFF, POSITIVE_ZERO))
    cases.append((0x4B7FFFFF, ONE, 0x3F000000))
    cases.append((0x4B7FFFFF, ONE, 0x3F000001))

    # ties to even
    cases.append((ONE, ONE, 0x33800000))
    cases.append((0x3F800001, ONE, 0x33800000))
    cases.append((ONE, ONE, 0xB3000000))
    cases.append((0x3F800001, ONE, 0xB3000000))
    cases.append((0x3FC00001, 0x3FC00000, POSITIVE_ZERO))
    cases.append((0x3FC00003, 0x3FC00000, POSITIVE_ZERO))
    cases.append((0x4B000001, 0x3FC00000, POSITIVE_ZERO))
    cases.append((0x4B800000, ONE, 0x3F800000))
    cases.append((0x4B800000, ONE, 0x40400000))

    # cancellation
    cases.append((0x3F800001, 0x3F7FFFFF, 0xBF800000))
    cases.append((0x3FAAAAAB, 0x40400000, 0xC0800000))
    cases.append((0x3DCCCCCD, 0x41200000, 0xBF800000))
    cases.append((0x3F800001, 0x3F800001, 0xBF800002))
    cases.append((0x3F800001, 0x3F800001, 0xBF800003))
    cases.append((0x4B000001, 0x4B000001, 0xD6800002))
    cases.append((0x3F800000, 0x3F800000, 0xBF800001))
    cases.append((0x3F800000, 0x3F800000, 0xBF7FFFFF))

    # addend far above and far below the product
    cases.append((ONE, ONE, 0x5F800000))
    cases.append((ONE, ONE, 0xDF800000))
    cases.append((ONE, ONE, 0x4C000000))
    cases.append((ONE, ONE, 0xCC000000))
    cases.append((ONE, ONE, 0xCB800000))
    cases.append((ONE, ONE, 0xCB800001))
    cases.append((0x3F800001, ONE, 0x1F800000))
    cases.append((0x3F800001, ONE, 0x9F800000))
    cases.append((ONE, ONE, 0x9F800001))
    cases.append((ONE, ONE, 0xB3000001))
    cases.append((ONE, ONE, 0xB2800001))
    cases.append((ONE, ONE, 0xB2FFFFFF))
    cases.append((ONE, ONE, 0xB37FFFFF))
    cases.append((0x3FFFFFFF, 0x3FFFFFFF, 0xA7800001))
    cases.append((0x3FFFFFFF, 0x3FFFFFFF, 0x27800001))

    # rounding up from below the normal range into it
    for shift in range(149, 154):
        for fraction in [0, 0x400000]:
            tiny = pack(1, 127 - 100, 0)
            scale = pack(0, 127 + 100 - shift, fraction)
            cases.append((tiny, scale, SMALLEST_NORMAL))
            cases.append((negate(tiny), scale, negate(SMALLEST_NORMAL)))
            cases.append((tiny, scale, 0x00800001))

    # zero product next to a large exponent
    for zero in [POSITIVE_ZERO, NEGATIVE_ZERO, SUBNORMAL]:
        for addend in [pack(0, 80, 0x123456), pack(1, 1, 0x7FFFFF), ONE, pack(0, 20, 0)]:
            cases.append((zero, 0x7F000000, addend))
            cases.append((LARGEST_NORMAL, zero, addend))
    return cases


def crafted_product(rng, low_bits):
    """Operands whose 48-bit mantissa product ends in the given 24 bits."""
    while True:
        right = rng.getrandbits(23) | (1 << 23) | 1
        left = (low_bits * pow(right, -1, 1 << 24)) % (1 << 24)
        if left >> 23:
            return left & 0x7FFFFF, right & 0x7FFFFF


def window_cases(rng, count):
    """Product low bits around the guard position against an addend at the
    bottom of the 74-bit alignment window or just below it."""
    cases = []
    patterns = []
    for guard in (22, 23):
        patterns += [1 << guard, (1 << guard) - 1, (1 << guard) + 1, 3 << guard,
                     (2 << guard) - 1, (1 << guard) - 2, (3 << guard) - 1]
    patterns += [1, 0xFFFFFF, 0x800000, 0x7FFFFF]
    for _ in range(count):
        fraction_a, fraction_b = crafted_product(rng, rng.choice(patterns))
        exponent_a = rng.randint(100, 160)
        exponent_b = rng.randint(100, 160)
        a = pack(rng.getrandbits(1), exponent_a, fraction_a)
        b = pack(rng.getrandbits(1), exponent_b, fraction_b)
        fraction_c = rng.choice([0, 1, 0x400000, 1 << rng.randint(0, 22), rng.getrandbits(23)])
        trailing = 23 if fraction_c == 0 else (fraction_c & -fraction_c).bit_length() - 1
        distance = 51 + trailing + rng.randint(-3, 2)
        exponent_c = clamp_exponent(exponent_a + exponent_b - 100 - distance)
        cases.append((a, b, pack(rng.getrandbits(1), exponent_c, fraction_c)))
    return cases


def random_cases(rng, count):
    cases = []
    for index in range(count):
        style = index % 10
        if style == 0:
            cases.append((rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)))
            continue
        a = normal(rng, 64, 190)
        b = normal(rng, 64, 190)
        product_exponent = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127
        if style in (1, 2):
            exponent = clamp_exponent(product_exponent + rng.randint(-3, 3))
            c = normal(rng, exponent, exponent)
        elif style == 3:
            rounded = fused_multiply_add(a, b, NEGATIVE_ZERO)
            c = negate(rounded) + rng.randint(-2, 2)
        elif style == 4:
            exponent = clamp_exponent(product_exponent + rng.randint(-60, 60))
            c = normal(rng, exponent, exponent)
        elif style == 5:
            a = normal(rng, 1, 254)
            b = normal(rng, 1, 254)
            c = normal(rng, 1, 254)
        elif style == 8:
            # product exactly at or near a tie, addend around the product LSB
            a = pack(rng.getrandbits(1), rng.randint(100, 160), rng.choice([0x000000, 0x100000, 0x200000, 0x400000, 0x600000]))
            b = pack(rng.getrandbits(1), rng.randint(100, 160), rng.getrandbits(23) | 1)
            exponent = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 100 - rng.randint(40, 80)
            fraction = rng.choice([0, 1 << rng.randint(0, 22), (rng.getrandbits(23) << rng.randint(0, 22)) & 0x7FFFFF])
            c = pack(rng.getrandbits(1), clamp_exponent(exponent), fraction)
        elif style == 9:
            a = rng.choice([POSITIVE_ZERO, NEGATIVE_ZERO, rng.getrandbits(23) | (rng.getrandbits(1) << 31)])
            b = normal(rng, 1, 254)
            c = normal(rng, 1, 254)
            if rng.getrandbits(1):
                a, b = b, a
        elif style == 6:
            a = pack(rng.getrandbits(1), rng.randint(100, 150), rng.getrandbits(4) << 19)
            b = pack(rng.getrandbits(1), rng.randint(100, 150), rng.getrandbits(23))
            exponent = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127 + rng.randint(-1, 24)
            c = pack(rng.getrandbits(1), clamp_exponent(exponent), rng.getrandbits(23) & ~0xFF)
        else:
            a = normal(rng, 1, 70)
            b = normal(rng, 1, 70)
            exponent = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127
            c = normal(rng, clamp_exponent(exponent - 2), clamp_exponent(exponent + 2))
        cases.append((a, b, c & 0xFFFFFFFF))
    return cases


# ----------------------------------------------------------------------------
#  Issue sequences
# ----------------------------------------------------------------------------

def issue_independent(lines, rng, cases, bubbles):
    for a, b, c in cases:
        if bubbles and rng.random() < 0.1:
            lines.append((0, rng.getrandbits(32), rng.getrandbits(32), 1, rng.getrandbits(32), 0))
        lines.append((1, a, b, 1, c, fused_multiply_add(a, b, c)))


def issue_accumulate(lines, rng, steps, initial, operand):
    """Four interleaved accumulators, the first step of each with in_c."""
    accumulator = list(initial)
    for step in range(steps):
        for slot in range(LOOP_DEPTH):
            a, b = operand(step, slot)
            if step == 0:
                result = fused_multiply_add(a, b, accumulator[slot])
                lines.append((1, a, b, 1, accumulator[slot], result))
            else:
                result = fused_multiply_add(a, b, accumulator[slot])
                lines.append((1, a, b, 0, rng.getrandbits(32), result))
            accumulator[slot] = result
    return accumulator


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=4000)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    lines = []

    issue_independent(lines, rng, directed_cases(), bubbles=False)
    issue_independent(lines, rng, random_cases(rng, arguments.random), bubbles=True)
    issue_independent(lines, rng, window_cases(rng, arguments.random // 4), bubbles=False)

    # accumulate runs
    def moderate(step, slot):
        return normal(rng, 110, 140), normal(rng, 110, 140)

    def mixed_signs(step, slot):
        return pack(rng.getrandbits(1), rng.randint(125, 128), rng.getrandbits(23)), ONE

    def overflow_midway(step, slot):
        if step == 20 and slot == 1:
            return LARGEST_NORMAL, LARGEST_NORMAL
        if step == 24 and slot == 2:
            return POSITIVE_INF, POSITIVE_ZERO
        return normal(rng, 120, 134), normal(rng, 120, 134)

    issue_accumulate(lines, rng, 32, [POSITIVE_ZERO] * LOOP_DEPTH, moderate)
    issue_accumulate(lines, rng, 32, [normal(rng, 120, 134) for _ in range(LOOP_DEPTH)], mixed_signs)
    issue_accumulate(lines, rng, 32, [NEGATIVE_ZERO, POSITIVE_ZERO, ONE, negate(ONE)], overflow_midway)

    with open(arguments.output, "w") as handle:
        for valid, a, b, select, c, expected in lines:
            handle.write(f"{valid} {a:08x} {b:08x} {select} {c:08x} {expected:08x}\n")


if __name__ == "__main__":
    main()
