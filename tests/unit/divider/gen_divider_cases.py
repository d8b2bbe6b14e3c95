#!/usr/bin/env python3
# ============================================================================
#  gen_divider_cases.py
#  Cache image, DIV instructions and expected results
# ============================================================================
"""Write the divider testbench inputs into one folder.

memory_init.hex and memory_expected.hex hold the 64 x 64 element space, one
32-bit word per line, element (x, y) on line 64 * y + x. instructions.hex
holds one line per instruction: the 64-bit word and a reset delay in cycles
(0 for none). With a reset delay the testbench resets the divider that many
cycles after the issue and issues the same instruction again in the first
cycle after the reset, so such an instruction never writes one of its
sources.

Quotients come from exact rational arithmetic with one round-to-nearest-even
step, subnormal inputs read as zero, results below 2^-126 after rounding
flushed to zero and a single canonical NaN.
"""

import argparse
import random
from fractions import Fraction

CANONICAL_NAN = 0x7FC00000
OP_DIV = 0x8
WINDOWS = 16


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
    return "number", sign, Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)


def round_to_binary32(sign, magnitude):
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
        return (sign << 31) | 0x7F800000
    return (sign << 31) | ((exponent + 127) << 23) | (integer - (1 << 23))


def divide(a, b):
    kind_a, sign_a, value_a = decode(a)
    kind_b, sign_b, value_b = decode(b)
    sign = sign_a ^ sign_b
    if "nan" in (kind_a, kind_b):
        return CANONICAL_NAN
    if kind_a == kind_b and kind_a in ("inf", "zero"):
        return CANONICAL_NAN
    if kind_a == "inf" or kind_b == "zero":
        return (sign << 31) | 0x7F800000
    if kind_a == "zero" or kind_b == "inf":
        return sign << 31
    return round_to_binary32(sign, value_a / value_b)


# ----------------------------------------------------------------------------
#  Operand pairs
# ----------------------------------------------------------------------------

def pack(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def normal(rng, low=1, high=254):
    return pack(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


ONE = 0x3F800000
POSITIVE_INF = 0x7F800000
NEGATIVE_INF = 0xFF800000
LARGEST = 0x7F7FFFFF
SMALLEST = 0x00800000


def directed_pairs():
    values = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, POSITIVE_INF, NEGATIVE_INF,
              0x7FC00000, 0x7F800001, 0xFFFFFFFF, ONE, 0xBF800000, LARGEST, SMALLEST, 0x40490FDB]
    pairs = [(a, b) for a in values for b in values]

    # overflow and underflow
    pairs += [(LARGEST, 0x3F000000), (LARGEST, 0x3F7FFFFF), (LARGEST, 0x3F800001), (0xFF7FFFFF, 0x3E800000),
              (SMALLEST, 0x40000000), (SMALLEST, 0x3F800001), (SMALLEST, 0x3FFFFFFF), (SMALLEST, LARGEST),
              (0x00FFFFFF, 0x40000000), (0x00FFFFFE, 0x40000000), (0x80FFFFFF, 0x40000000),
              (0x00800001, 0x3F800001), (0x00800000, 0x3F7FFFFF), (ONE, LARGEST), (ONE, 0x7F000000),
              (0x7F000000, 0x00800000), (0x3F000000, 0x7F000000), (0x3F7FFFFF, 0x7F000000)]

    # quotient just below 2^-126 that rounds up into the normal range
    for fraction in (0x000001, 0x000002, 0x7FFFFF, 0x7FFFFE):
        pairs.append((pack(0, 1, 0x7FFFFF), pack(0, 128, fraction)))
        pairs.append((pack(1, 2, 0), pack(0, 128, fraction)))

    # carries at rounding and mantissas next to each other
    for fraction_a in (0x000000, 0x000001, 0x7FFFFF, 0x7FFFFE, 0x400000):
        for fraction_b in (0x000000, 0x000001, 0x7FFFFF, 0x7FFFFE, 0x3FFFFF):
            pairs.append((pack(0, 127, fraction_a), pack(1, 127, fraction_b)))
    pairs += [(0x3F7FFFFF, 0x3F7FFFFE), (0x3F800001, 0x3F800002), (0x40400000, 0x40400000),
              (0x41200000, 0x40400000), (ONE, 0x40400000), (0x3F7FFFFF, 0x3F800001)]
    return pairs


def random_pair(rng, style):
    if style == 0:
        return rng.getrandbits(32), rng.getrandbits(32)
    if style == 1:
        return normal(rng), normal(rng)
    if style == 2:
        exponent = rng.randint(100, 150)
        return normal(rng, exponent, exponent), normal(rng, exponent, exponent)
    if style == 3:
        # mantissas a few units apart
        a = normal(rng, 60, 190)
        offset = rng.randint(-3, 3)
        b = pack(rng.getrandbits(1), rng.randint(60, 190), ((a & 0x7FFFFF) + offset) & 0x7FFFFF)
        return a, b
    if style == 4:
        # quotient near the bottom of the normal range
        b = normal(rng, 120, 140)
        exponent = ((b >> 23) & 0xFF) - 127 + rng.randint(-1, 1)
        return normal(rng, max(1, exponent), max(1, exponent)), b
    if style == 5:
        # quotient near the top of the normal range
        b = normal(rng, 110, 130)
        exponent = ((b >> 23) & 0xFF) + 127 + rng.randint(-1, 1)
        return normal(rng, min(254, exponent), min(254, exponent)), b
    # divisor with few significant bits
    return normal(rng), pack(rng.getrandbits(1), rng.randint(1, 254), rng.getrandbits(3) << 20)


# ----------------------------------------------------------------------------
#  Instructions
# ----------------------------------------------------------------------------

def encode(rng, width, height, destination, source_a, source_b):
    word = rng.getrandbits(64)
    word &= ~((0xF << 60) | (0xF << 52) | (0xF << 48) | (0xFFFFFF << 20))
    word |= OP_DIV << 60
    word |= (width - 1) << 52
    word |= (height - 1) << 48
    word |= (destination[0] << 40) | (destination[1] << 36)
    word |= (source_a[0] << 32) | (source_a[1] << 28)
    word |= (source_b[0] << 24) | (source_b[1] << 20)
    return word


def overlap(first, second, width, height):
    return abs(first[0] - second[0]) < width and abs(first[1] - second[1]) < height


def legal(width, height, destination, source_a, source_b):
    for origin in (destination, source_a, source_b):
        if origin[0] + width > WINDOWS or origin[1] + height > WINDOWS:
            return False
    for source in (source_a, source_b):
        if source != destination and overlap(source, destination, width, height):
            return False
    return True


def execute(memory, width, height, destination, source_a, source_b):
    result = {}
    for y in range(4 * height):
        for x in range(4 * width):
            a = memory[64 * (4 * source_a[1] + y) + 4 * source_a[0] + x]
            b = memory[64 * (4 * source_b[1] + y) + 4 * source_b[0] + x]
            result[64 * (4 * destination[1] + y) + 4 * destination[0] + x] = divide(a, b)
    for index, value in result.items():
        memory[index] = value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--instructions", type=int, default=24)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    # Rows 0 to 23 of the element space hold dividends and rows 24 to 47 the
    # matching divisors, so region A at window row r pairs with B at r + 6.
    pairs = directed_pairs()
    while len(pairs) < 64 * 24:
        pairs.append(random_pair(rng, len(pairs) % 7))
    memory = [rng.getrandbits(32) for _ in range(4096)]
    for index, (a, b) in enumerate(pairs[:64 * 24]):
        memory[index] = a
        memory[index + 64 * 24] = b
    initial = list(memory)

    plan = [
        (16, 4, (0, 12), (0, 0), (0, 6), 0),
        (16, 2, (0, 4), (0, 4), (0, 10), 0),
        (1, 1, (5, 12), (3, 12), (5, 12), 0),
        (1, 1, (9, 13), (2, 2), (2, 2), 0),
        (3, 2, (13, 14), (13, 0), (13, 6), 0),
        (2, 2, (4, 14), (1, 1), (1, 7), 37),
        (2, 1, (8, 14), (8, 1), (8, 7), 450),
    ]
    while len(plan) < arguments.instructions:
        width = rng.randint(1, 3)
        height = rng.randint(1, 3)
        origins = [(rng.randint(0, WINDOWS - width), rng.randint(0, WINDOWS - height)) for _ in range(3)]
        choice = rng.random()
        if choice < 0.25:
            origins[0] = origins[1]
        elif choice < 0.4:
            origins[0] = origins[2]
        elif choice < 0.5:
            origins[2] = origins[1]
        if legal(width, height, *origins):
            plan.append((width, height, *origins, 0))

    lines = []
    for width, height, destination, source_a, source_b, reset_delay in plan:
        assert legal(width, height, destination, source_a, source_b)
        if reset_delay:
            assert destination not in (source_a, source_b)
        word = encode(rng, width, height, destination, source_a, source_b)
        lines.append(f"{word:016x} {reset_delay}")
        execute(memory, width, height, destination, source_a, source_b)

    with open(f"{arguments.folder}/memory_init.hex", "w") as handle:
        handle.write("".join(f"{word:08x}\n" for word in initial))
    with open(f"{arguments.folder}/memory_expected.hex", "w") as handle:
        handle.write("".join(f"{word:08x}\n" for word in memory))
    with open(f"{arguments.folder}/instructions.hex", "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


if __name__ == "__main__":
    main()
