#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fp32.py  Bit-exact binary32 arithmetic of the block
# ----------------------------------------------------------------------------
"""Operations are evaluated exactly with rationals and rounded once."""

import argparse
import random
import struct
import sys
from fractions import Fraction

# ============================================================================
# Encodings
# ============================================================================

NAN = 0x7FC00000
POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
ONE = 0x3F800000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000

ZERO, FINITE, INF, NOT_A_NUMBER = range(4)


def decode(bits):
    """Return (kind, sign, value) with subnormals read as signed zero."""
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return (NOT_A_NUMBER if fraction else INF), sign, None
    if exponent == 0:
        return ZERO, sign, Fraction(0)
    significand = (1 << 23) | fraction
    shift = exponent - 150
    if shift >= 0:
        magnitude = Fraction(significand << shift)
    else:
        magnitude = Fraction(significand, 1 << -shift)
    return FINITE, sign, (-magnitude if sign else magnitude)


def round_value(value, zero_sign=0):
    """Round an exact rational to binary32 under the block's rule."""
    if value == 0:
        return zero_sign << 31
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value

    # binade of the exact value
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1

    # 24 significant bits, ties to even
    scaled = magnitude / (Fraction(2) ** (exponent - 23))
    significand = scaled.numerator // scaled.denominator
    remainder = scaled - significand
    half = Fraction(1, 2)
    if remainder > half or (remainder == half and significand & 1):
        significand += 1
    if significand == 1 << 24:
        significand = 1 << 23
        exponent += 1

    # flush and overflow after rounding
    if exponent < -126:
        return sign << 31
    if exponent >= 128:
        return NEG_INF if sign else POS_INF
    return (sign << 31) | ((exponent + 127) << 23) | (significand - (1 << 23))


# ============================================================================
# Operations
# ============================================================================

def fma(a, b, c):
    """round(a * b + c) with one rounding."""
    kind_a, sign_a, value_a = decode(a)
    kind_b, sign_b, value_b = decode(b)
    kind_c, sign_c, value_c = decode(c)
    if NOT_A_NUMBER in (kind_a, kind_b, kind_c):
        return NAN

    # product
    product_sign = sign_a ^ sign_b
    if (kind_a == INF and kind_b == ZERO) or (kind_a == ZERO and kind_b == INF):
        return NAN
    if kind_a == INF or kind_b == INF:
        if kind_c == INF and sign_c != product_sign:
            return NAN
        return NEG_INF if product_sign else POS_INF
    if kind_c == INF:
        return NEG_INF if sign_c else POS_INF

    # exact sum
    product = value_a * value_b
    total = product + value_c
    if total == 0:
        # Zero sums follow round to nearest: only -0 + -0 keeps the minus sign.
        if product == 0 and kind_c == ZERO:
            return (product_sign & sign_c) << 31
        return POS_ZERO
    return round_value(total)


def add(a, b):
    return fma(a, ONE, b)


def sub(a, b):
    return fma(a, ONE, b ^ 0x80000000)


def mul(a, b):
    return fma(a, b, NEG_ZERO)


def div(a, b):
    kind_a, sign_a, value_a = decode(a)
    kind_b, sign_b, value_b = decode(b)
    sign = sign_a ^ sign_b
    if NOT_A_NUMBER in (kind_a, kind_b):
        return NAN
    if kind_a == INF and kind_b == INF:
        return NAN
    if kind_a == ZERO and kind_b == ZERO:
        return NAN
    if kind_a == INF or kind_b == ZERO:
        return NEG_INF if sign else POS_INF
    if kind_b == INF or kind_a == ZERO:
        return sign << 31
    return round_value(value_a / value_b, sign)


# ============================================================================
# Self-test
# ============================================================================

DIRECTED = [
    # operation, a, b, c, expected
    ("mul", 0x20000800, 0x1FFFF000, None, 0x00000000),
    ("mul", 0xA0000800, 0x1FFFF000, None, 0x80000000),
    ("mul", 0x20000000, 0x1F800000, None, 0x00000000),
    ("mul", 0x20000000, 0x20000000, None, 0x00800000),
    ("mul", 0x1F800000, 0x20800000, None, 0x00800000),
    ("mul", 0x3F800001, 0x3F7FFFFF, None, 0x3F800000),
    ("mul", 0x7F7FFFFF, 0x40000000, None, 0x7F800000),
    ("mul", 0x80000000, 0x3F800000, None, 0x80000000),
    ("mul", 0x00000000, 0xBF800000, None, 0x80000000),
    ("mul", 0x7F800000, 0x00000000, None, 0x7FC00000),
    ("mul", 0x7F800000, 0x00400000, None, 0x7FC00000),
    ("mul", 0x00400000, 0x4B000000, None, 0x00000000),
    ("mul", 0xFF800000, 0xBF800000, None, 0x7F800000),
    ("mul", 0x7FA00000, 0x3F800000, None, 0x7FC00000),
    ("add", 0x3F800000, 0x33800000, None, 0x3F800000),
    ("add", 0x3F800001, 0x33800000, None, 0x3F800002),
    ("add", 0x3F800000, 0x33800001, None, 0x3F800001),
    ("add", 0x7F7FFFFF, 0x73000000, None, 0x7F800000),
    ("add", 0x7F7FFFFF, 0x72FFFFFF, None, 0x7F7FFFFF),
    ("add", 0x3F800000, 0xBF800000, None, 0x00000000),
    ("add", 0x80000000, 0x80000000, None, 0x80000000),
    ("add", 0x80000000, 0x00000000, None, 0x00000000),
    ("add", 0x80000001, 0x80000000, None, 0x80000000),
    ("add", 0x00800001, 0x80800000, None, 0x00000000),
    ("add", 0x7F800000, 0xFF800000, None, 0x7FC00000),
    ("add", 0x7F800000, 0x7F800000, None, 0x7F800000),
    ("add", 0xFFC00001, 0x3F800000, None, 0x7FC00000),
    ("sub", 0x80000000, 0x00000000, None, 0x80000000),
    ("sub", 0x00000000, 0x00000000, None, 0x00000000),
    ("sub", 0x3F800000, 0x3F800000, None, 0x00000000),
    ("sub", 0x01000000, 0x00800001, None, 0x00000000),
    ("sub", 0x01000001, 0x00800000, None, 0x00800002),
    ("sub", 0x7F800000, 0x7F800000, None, 0x7FC00000),
    ("div", 0x3F800000, 0x40400000, None, 0x3EAAAAAB),
    ("div", 0x3F800000, 0x00000000, None, 0x7F800000),
    ("div", 0xBF800000, 0x00000000, None, 0xFF800000),
    ("div", 0x3F800000, 0x80000000, None, 0xFF800000),
    ("div", 0x3F800000, 0x00000001, None, 0x7F800000),
    ("div", 0x00000000, 0x00000000, None, 0x7FC00000),
    ("div", 0x00000001, 0x00000002, None, 0x7FC00000),
    ("div", 0x7F800000, 0xFF800000, None, 0x7FC00000),
    ("div", 0x7F800000, 0x3F800000, None, 0x7F800000),
    ("div", 0x3F800000, 0xFF800000, None, 0x80000000),
    ("div", 0x80000000, 0x3F800000, None, 0x80000000),
    ("div", 0x00800000, 0x40000000, None, 0x00000000),
    ("div", 0x00800000, 0x3F7FFFFF, None, 0x00800001),
    ("div", 0x00800000, 0x3F800001, None, 0x00000000),
    ("div", 0x7F7FFFFF, 0x3F000000, None, 0x7F800000),
    ("fma", 0x3F800000, 0x3F800000, 0xBF800000, 0x00000000),
    ("fma", 0x80000000, 0x3F800000, 0x80000000, 0x80000000),
    ("fma", 0x80000000, 0x3F800000, 0x00000000, 0x00000000),
    ("fma", 0x3F800001, 0x3F800001, 0xBF800002, 0x28800000),
    ("fma", 0x7F800000, 0x3F800000, 0xFF800000, 0x7FC00000),
    ("fma", 0x7F7FFFFF, 0x40000000, 0xFF7FFFFF, 0x7F7FFFFF),
    ("fma", 0x20000800, 0x1FFFF000, 0x80000000, 0x00000000),
]

OPERATIONS = {"add": add, "sub": sub, "mul": mul, "div": div}


def evaluate(name, a, b, c):
    if name == "fma":
        return fma(a, b, c)
    return OPERATIONS[name](a, b)


def as_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def double_reference(name, a, b):
    """Round a double result to binary32, or None outside the normal range.

    Double has more than 2 x 24 + 2 significant bits, so rounding its correctly
    rounded add, subtract, multiply or divide to binary32 is correctly rounded.
    """
    x, y = as_float(a), as_float(b)
    if name == "add":
        result = x + y
    elif name == "sub":
        result = x - y
    elif name == "mul":
        result = x * y
    else:
        result = x / y
    if result == 0 or abs(result) < 2.0 ** -125 or abs(result) > 2.0 ** 127:
        return None
    return struct.unpack("<I", struct.pack("<f", result))[0]


def random_normal(generator, exponent_low, exponent_high):
    exponent = generator.randint(exponent_low, exponent_high)
    return (generator.getrandbits(1) << 31) | (exponent << 23) | generator.getrandbits(23)


def self_test(inject_fault=False, count=20000, seed=1):
    failures = 0
    cases = list(DIRECTED)
    if inject_fault:
        # deliberately wrong expectation: the subnormal-grid answer of the flush case
        cases[0] = ("mul", 0x20000800, 0x1FFFF000, None, 0x00800000)

    # directed values
    for name, a, b, c, expected in cases:
        got = evaluate(name, a, b, c)
        if got != expected:
            failures += 1
            print(f"FAIL {name} {a:08X} {b:08X} {'' if c is None else f'{c:08X} '}"
                  f"expected {expected:08X} got {got:08X}")

    # random normal operands against double arithmetic
    generator = random.Random(seed)
    compared = 0
    for _ in range(count):
        name = generator.choice(["add", "sub", "mul", "div"])
        a = random_normal(generator, 64, 190)
        b = random_normal(generator, 64, 190)
        if generator.random() < 0.3:
            b = (b & 0x807FFFFF) | (a & 0x7F800000)
        reference = double_reference(name, a, b)
        if reference is None:
            continue
        compared += 1
        got = evaluate(name, a, b, None)
        if got != reference:
            failures += 1
            if failures < 20:
                print(f"FAIL {name} {a:08X} {b:08X} expected {reference:08X} got {got:08X}")

    # products of the fused form against a wide rational sum
    for _ in range(count // 4):
        a = random_normal(generator, 100, 150)
        b = random_normal(generator, 100, 150)
        c = random_normal(generator, 100, 160)
        _, _, value_a = decode(a)
        _, _, value_b = decode(b)
        _, _, value_c = decode(c)
        exact = value_a * value_b + value_c
        got = fma(a, b, c)
        if exact != 0 and got not in (POS_INF, NEG_INF):
            kind, _, rounded = decode(got)
            error = abs(rounded - exact)
            ulp = Fraction(2) ** ((((got >> 23) & 0xFF) - 150))
            if kind != FINITE or error * 2 > ulp:
                failures += 1
                print(f"FAIL fma {a:08X} {b:08X} {c:08X} got {got:08X} off by more than half an ulp")

    print(f"{len(cases) + compared + count // 4} checked, {failures} failed")
    return failures


def main():
    parser = argparse.ArgumentParser(description="binary32 arithmetic of the block")
    parser.add_argument("--self-test", action="store_true", help="run the directed and random checks")
    parser.add_argument("--inject-fault", action="store_true",
                        help="with --self-test, use one wrong expected value; the test must fail")
    parser.add_argument("operation", nargs="?", choices=["add", "sub", "mul", "div", "fma"])
    parser.add_argument("operands", nargs="*")
    arguments = parser.parse_args()

    if arguments.self_test:
        failures = self_test(arguments.inject_fault)
        print("SELF-TEST " + ("FAIL" if failures else "PASS"))
        sys.exit(1 if failures else 0)
    if arguments.operation:
        values = [int(text, 16) for text in arguments.operands]
        while len(values) < 3:
            values.append(None)
        print(f"{evaluate(arguments.operation, *values[:3]):08X}")
        return
    parser.print_help()


if __name__ == "__main__":
    main()
