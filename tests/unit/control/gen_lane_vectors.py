#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_lane_vectors.py  Cache images and programs for the lane sequencer bench
# ----------------------------------------------------------------------------
"""Writes mem_init.hex, program.hex and mem_expect.hex into a folder.

The expected image is computed element by element from the cache as it was
before each instruction: a product accumulates k in increasing order, starting
from +0.0 (MATMUL) or the C element (MATMAC), with one fused multiply-add per
step, and an elementwise result is a * 1.0 + b, a * 1.0 + (-b) or a * b + (-0).
The arithmetic is the bit-exact binary32 model of the repository.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import fp32  # noqa: E402

OP_MATMUL, OP_MATMAC, OP_ADD, OP_SUB, OP_MUL = 3, 4, 5, 6, 7


def word(opcode, width, height, depth=1, d=(0, 0), a=(0, 0), b=(0, 0)):
    """Instruction word; sizes in windows (1 to 16)."""
    return ((opcode << 60) | ((width - 1) << 52) | ((height - 1) << 48) | ((depth - 1) << 44)
            | (d[0] << 40) | (d[1] << 36) | (a[0] << 32) | (a[1] << 28) | (b[0] << 24) | (b[1] << 20))


def normal(rng, low=120, high=134):
    return (rng.getrandbits(1) << 31) | (rng.randint(low, high) << 23) | rng.getrandbits(23)


def special(rng):
    choice = rng.randrange(9)
    if choice == 0:
        return 0x00000000
    if choice == 1:
        return 0x80000000
    if choice == 2:
        return (rng.getrandbits(1) << 31) | rng.randint(1, 0x7FFFFF)
    if choice == 3:
        return 0x7F800000 | (rng.getrandbits(1) << 31)
    if choice == 4:
        return 0x7F800000 | rng.randint(1, 0x7FFFFF) | (rng.getrandbits(1) << 31)
    if choice == 5:
        return normal(rng, 200, 254)
    if choice == 6:
        return normal(rng, 1, 40)
    if choice == 7:
        return 0x3F800000
    return normal(rng, 126, 128)


def source_windows(instruction):
    """Windows read by an instruction, as (x, y) window coordinates."""
    opcode = (instruction >> 60) & 0xF
    width = ((instruction >> 52) & 0xF) + 1
    height = ((instruction >> 48) & 0xF) + 1
    depth = ((instruction >> 44) & 0xF) + 1
    dx, dy = (instruction >> 40) & 0xF, (instruction >> 36) & 0xF
    ax, ay = (instruction >> 32) & 0xF, (instruction >> 28) & 0xF
    bx, by = (instruction >> 24) & 0xF, (instruction >> 20) & 0xF
    if opcode in (OP_MATMUL, OP_MATMAC):
        windows = {(ax + i, ay + j) for i in range(depth) for j in range(height)}
        windows |= {(bx + i, by + j) for i in range(width) for j in range(depth)}
        if opcode == OP_MATMAC:
            windows |= {(dx + i, dy + j) for i in range(width) for j in range(height)}
        return windows
    return {(x + i, y + j) for x, y in ((ax, ay), (bx, by)) for i in range(width) for j in range(height)}


class Cache:
    def __init__(self, rng):
        self.mem = [normal(rng) for _ in range(4096)]

    def sprinkle(self, rng, windows, rate):
        """Special values in the given windows: zeros, subnormals, infinities, NaNs."""
        for wx, wy in windows:
            for y in range(4 * wy, 4 * wy + 4):
                for x in range(4 * wx, 4 * wx + 4):
                    if rng.random() < rate:
                        self.put(x, y, special(rng))

    def get(self, x, y):
        return self.mem[64 * y + x]

    def put(self, x, y, value):
        self.mem[64 * y + x] = value


def execute(cache, instruction):
    opcode = (instruction >> 60) & 0xF
    width = ((instruction >> 52) & 0xF) + 1
    height = ((instruction >> 48) & 0xF) + 1
    depth = ((instruction >> 44) & 0xF) + 1
    dx, dy = (instruction >> 40) & 0xF, (instruction >> 36) & 0xF
    ax, ay = (instruction >> 32) & 0xF, (instruction >> 28) & 0xF
    bx, by = (instruction >> 24) & 0xF, (instruction >> 20) & 0xF
    before = list(cache.mem)

    def old(x, y):
        return before[64 * y + x]

    for row in range(4 * height):
        for col in range(4 * width):
            if opcode in (OP_MATMUL, OP_MATMAC):
                total = old(4 * dx + col, 4 * dy + row) if opcode == OP_MATMAC else fp32.POS_ZERO
                for k in range(4 * depth):
                    total = fp32.fma(old(4 * ax + k, 4 * ay + row), old(4 * bx + col, 4 * by + k), total)
            else:
                a = old(4 * ax + col, 4 * ay + row)
                b = old(4 * bx + col, 4 * by + row)
                total = {OP_ADD: fp32.add, OP_SUB: fp32.sub, OP_MUL: fp32.mul}[opcode](a, b)
            cache.put(4 * dx + col, 4 * dy + row, total)


def product_program():
    # 32 x 32 by 32 x 32: A at window (0, 0), B at (8, 0), D at (0, 8)
    return [word(OP_MATMUL, 8, 8, 8, d=(0, 8), a=(0, 0), b=(8, 0))]


def accumulate_program():
    # the same product added to a C matrix at (0, 8)
    return [word(OP_MATMAC, 8, 8, 8, d=(0, 8), a=(0, 0), b=(8, 0))]


def mixed_program():
    return [
        word(OP_MATMUL, 2, 3, 2, d=(8, 0), a=(0, 0), b=(4, 0)),
        word(OP_MATMAC, 3, 1, 4, d=(8, 4), a=(0, 4), b=(4, 4)),
        word(OP_MATMUL, 1, 1, 1, d=(15, 15), a=(14, 15), b=(15, 14)),
        word(OP_MATMAC, 1, 2, 16, d=(0, 14), a=(0, 8), b=(1, 0)),
        word(OP_ADD, 4, 2, d=(8, 8), a=(0, 8), b=(4, 8)),
        word(OP_SUB, 2, 2, d=(12, 0), a=(12, 0), b=(12, 2)),
        word(OP_MUL, 3, 3, d=(4, 12), a=(0, 12), b=(4, 12)),
        word(OP_ADD, 2, 2, d=(10, 10), a=(10, 10), b=(10, 10)),
        word(OP_MUL, 16, 1, d=(0, 5), a=(0, 6), b=(0, 7)),
        word(OP_SUB, 1, 16, d=(15, 0), a=(14, 0), b=(13, 0)),
        word(OP_MATMUL, 3, 2, 3, d=(4, 8), a=(9, 12), b=(12, 12)),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--scenario", choices=["product", "accumulate", "mixed"], required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    cache = Cache(rng)
    if arguments.scenario == "product":
        program = product_program()
    elif arguments.scenario == "accumulate":
        program = accumulate_program()
    else:
        program = mixed_program()
        # Special values go only where no product reads, so that products
        # stay finite and every bit of them is checked.
        product_windows = set()
        elementwise_windows = set()
        for instruction in program:
            if (instruction >> 60) in (OP_MATMUL, OP_MATMAC):
                product_windows |= source_windows(instruction)
            else:
                elementwise_windows |= source_windows(instruction)
        cache.sprinkle(rng, elementwise_windows - product_windows, 0.25)
        # A row of -0.0 in A against a positive column of B: every product is
        # -0.0, and only the +0.0 start makes the sum +0.0.
        for x in range(0, 8):
            cache.put(x, 1, fp32.NEG_ZERO)
        for y in range(0, 8):
            cache.put(16, y, cache.get(16, y) & 0x7FFFFFFF)

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "mem_init.hex"), "w") as handle:
        handle.writelines(f"{value:08X}\n" for value in cache.mem)
    with open(os.path.join(arguments.out, "program.hex"), "w") as handle:
        handle.write(f"{len(program):016X}\n")
        handle.writelines(f"{instruction:016X}\n" for instruction in program)
    for instruction in program:
        execute(cache, instruction)
    with open(os.path.join(arguments.out, "mem_expect.hex"), "w") as handle:
        handle.writelines(f"{value:08X}\n" for value in cache.mem)


if __name__ == "__main__":
    main()
