#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py  Testbench vector files from the reference model
# ----------------------------------------------------------------------------

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from mxu_model import (                                        # noqa: E402
    NOP, LOAD, STORE, MATMUL, MATMAC, ADD, SUB, MUL, DIV, COPY, TRANSPOSE, FILL, IDENTITY,
    REG_ID, REG_CAPABILITY, REG_STATUS, REG_IRQ_ACK, REG_ERROR_CLEAR, REG_SCRATCH, ID_VALUE,
    RESP_EXOKAY, RESP_SLVERR, RESP_DECERR, BEAT, MASK32,
    NAMES, MxuModel, Decoded, background, compute_word, fill_word, dma_word)

COMMAND = "python3 model/gen_cases.py"

# ============================================================================
# File layout
# ============================================================================

# Each run is one $readmemh file of 192-bit entries in fixed sections.
SECTION_STEPS = 0x0001
SECTION_DRAM = 0x1000
SECTION_EXPECT = 0x5000
SECTION_AR = 0x9000
SECTION_AW = 0xA000
SECTION_W = 0xB000
SECTION_END = 0xF000
MAGIC = 0x4D58

# script steps
STEP_END = 0x00
STEP_INSTR = 0x01
STEP_SYNC = 0x02
STEP_DRAIN = 0x03
STEP_ACK = 0x04
STEP_RING_READ = 0x05
STEP_RING_WRITE = 0x06
STEP_RING_PAIR = 0x07
STEP_IRQ_CHECK = 0x08
STEP_MEASURE = 0x09
STEP_DELAY = 0x0A
STEP_MEM_MODE = 0x0B
STEP_MEM_CHECK = 0x0D
STEP_CORE_RESET = 0x0E
STEP_RING_RESET = 0x0F
STEP_CAPABILITY = 0x10
STEP_RING_NOISE = 0x11
STEP_WAIT_STATUS = 0x12
STEP_SAVE_STATUS = 0x13
STEP_GAPS = 0x16
STEP_WAIT_IRQ = 0x17
STEP_RING_FLIT = 0x18
STEP_READ_SPAN = 0x19

FIGURE_MATMUL, FIGURE_COPY_LONG, FIGURE_COPY_SHORT = 1, 2, 3

# STATUS fields
STATUS_BUSY_LANES = 1 << 15


# ============================================================================
# Values
# ============================================================================

SPECIALS = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000, 0x00800000, 0x80800000, 0x00800001,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF,
    0x3F800000, 0xBF800000, 0x40000000, 0x3F000000, 0x3F800001, 0x3F7FFFFF, 0x33800000, 0xB3800000,
    0x20000800, 0x1FFFF000, 0x1F800000, 0x5F800000, 0x60000000, 0x40490FDB, 0xC2F6E979, 0x00FFFFFF,
]

# directed operand pairs: the flush case, ties, overflow and cancellation
DIRECTED_PAIRS = [
    (0x20000800, 0x1FFFF000), (0xA0000800, 0x1FFFF000), (0x20000000, 0x20000000),
    (0x20000000, 0x1F800000), (0x1F800001, 0x1FFFFFFE), (0x3F800000, 0x33800000),
    (0x3F800001, 0x33800000), (0x3F800000, 0x33800001), (0x7F7FFFFF, 0x73000000),
    (0x7F7FFFFF, 0x72FFFFFF), (0x7F7FFFFF, 0x7F7FFFFF), (0xFF7FFFFF, 0xFF7FFFFF),
    (0x3F800000, 0xBF800000), (0x80000000, 0x80000000), (0x80000000, 0x00000000),
    (0x00800001, 0x80800000), (0x01000000, 0x00800001), (0x01000001, 0x00800000),
    (0x00800000, 0x3F7FFFFF), (0x00800000, 0x3F800001), (0x00800000, 0x40000000),
    (0x3F800000, 0x40400000), (0x4B7FFFFF, 0x3F000000), (0x4B800000, 0xBF800000),
    (0x3FC00000, 0x3FC00000), (0x00C00000, 0x3F000000), (0x7F000000, 0x40000000),
    (0x80000001, 0x00000002), (0x3F800000, 0x00000001), (0xC0000000, 0x80000000),
]


def random_normal(generator, low=100, high=150):
    exponent = generator.randint(low, high)
    return (generator.getrandbits(1) << 31) | (exponent << 23) | generator.getrandbits(23)


def random_value(generator):
    """Mixed operands: close exponents, wide exponents, raw patterns, specials."""
    choice = generator.random()
    if choice < 0.45:
        return random_normal(generator, 122, 132)
    if choice < 0.70:
        return random_normal(generator, 1, 254)
    if choice < 0.85:
        return generator.getrandbits(32)
    return generator.choice(SPECIALS)


def matrix_value(generator):
    return random_normal(generator, 120, 130)


def product_tie(generator, a, exponent_sum):
    """b and c for which a x b + c is a tie that rounds up, with c of the other sign.

    c has the weight of the product's LSB and a set bit in its lowest four
    places, so no addend bit falls below the product, yet a sticky bit raised
    for the addend there would turn the tie downwards.
    """
    while True:
        b = ((generator.getrandbits(1) << 31) | ((exponent_sum - ((a >> 23) & 0xFF)) << 23)
             | generator.getrandbits(23))
        product = ((1 << 23) | (a & 0x7FFFFF)) * ((1 << 23) | (b & 0x7FFFFF))
        half = 1 << (product.bit_length() - 25)
        addend = (product - 3 * half) % (4 * half)
        if ((1 << 23) <= addend < (1 << 24) and addend & 0xF
                and (product - addend).bit_length() == product.bit_length()):
            sign = 1 ^ ((a ^ b) >> 31)
            return b, (sign << 31) | ((exponent_sum - 150) << 23) | (addend & 0x7FFFFF)


# ============================================================================
# Run builder
# ============================================================================

class Run:
    """One bench run: script, DRAM image, expected bursts and final image."""

    def __init__(self, name, seed, segment):
        self.name = name
        self.seed = seed
        self.segment = segment
        self.base = segment << 20
        self.random = random.Random(seed * 7919 + 17)
        self.model = MxuModel(seed)
        self.steps = []
        self.preloaded = {}
        self.initial = {}
        self.ar = []
        self.aw = []
        self.w = []
        self.index = 0
        self.since_drain = []
        self.restart_read = False
        self.restart_write = False
        self.estimate = 5000
        self.lanes_limit = 0
        self.ring_acknowledged = 0
        self.listing = []

    # ------------------------------------------------------------------------
    # Addresses and DRAM content
    # ------------------------------------------------------------------------
    def address(self, offset):
        assert 0 <= offset < (1 << 20)
        return self.base + offset

    def preload_words(self, address, values):
        assert address % 4 == 0
        for k, value in enumerate(values):
            word = address + 4 * k
            assert (word - self.base) >> 20 == 0, "outside the run's segment"
            assert word not in self.model.dram.touched, "preload after an instruction used the word"
            self.model.dram.write(word, value & MASK32, 0xFFFF)
            self.model.dram.touched.discard(word)
            self.initial[word] = value & MASK32
            self.preloaded[word & ~0xF] = True

    def preload_range(self, low, high, generator=None):
        generator = generator or (lambda: matrix_value(self.random))
        self.preload_words(low, [generator() for _ in range((high - low) // 4)])

    def preload_matrix(self, address, pitch, column, rows):
        """Write a matrix (rows[y][x]) so that a LOAD of that geometry reads it."""
        height, width = len(rows), len(rows[0])
        for y in range(height):
            for x in range(width):
                if column:
                    word = address + x * pitch + 4 * y
                else:
                    word = address + y * pitch + 4 * x
                self.preload_words(word, [rows[y][x]])

    # ------------------------------------------------------------------------
    # Steps
    # ------------------------------------------------------------------------
    def step(self, op, a=0, b=0, arg=0):
        assert 0 <= a < (1 << 24) and 0 <= b < (1 << 32) and 0 <= arg < (1 << 64)
        self.steps.append((op << 120) | (a << 96) | (b << 64) | arg)

    def instr(self, word, failure=None, measure=0):
        """Issue one instruction to the block and to the model."""
        self.index += 1
        outcome = self.model.execute(word, failure)
        self.since_drain.append(outcome.decoded)
        self._record_bursts(outcome, failure is not None)
        self._estimate(outcome.decoded)
        self._list(outcome)
        self.step(STEP_INSTR, a=(measure << 8) | (1 if measure else 0), b=self.index, arg=word)
        return outcome

    def _list(self, outcome, note=""):
        status = ["OK", "ILLEGAL", "LOAD_ERROR", "STORE_ERROR"][outcome.status]
        self.listing.append(f"{self.index:5d}  {outcome.decoded.word:016X}  {status:<11}  "
                            f"{outcome.decoded.describe()}{note}")

    def _record_bursts(self, outcome, may_fail):
        reads = outcome.read_bursts
        for number, (address, beats, error_beat, response) in enumerate(reads):
            entry = (address | ((beats - 1) << 36) | (self.index << 40) | ((number == 0) << 56)
                     | ((number == len(reads) - 1) << 57) | (self.restart_read << 58)
                     | ((error_beat is not None) << 59) | (response << 60)
                     | ((error_beat or 0) << 64) | (may_fail << 68))
            self.restart_read = False
            self.ar.append(entry)
        writes = outcome.write_bursts
        for number, (address, data, response, producers) in enumerate(writes):
            entry = (address | ((len(data) - 1) << 36) | (self.index << 40) | ((number == 0) << 56)
                     | ((number == len(writes) - 1) << 57) | (self.restart_write << 58)
                     | ((response != 0) << 59) | (response << 60) | (may_fail << 68)
                     | (len(self.w) << 72))
            self.restart_write = False
            self.aw.append(entry)
            for words, sources in zip(data, producers):
                value, mask, origin = 0, 0, 0
                for k, word in enumerate(words):
                    if word is not None:
                        value |= word << (32 * k)
                        mask |= 1 << k
                    origin |= min(sources[k], 0x7FF) << (148 + 11 * k)
                self.w.append(value | (mask << 128) | (self.index << 132) | origin)

    def _estimate(self, decoded):
        """Generous cycle count for the watchdog (two lanes, slow memory)."""
        if not decoded.legal():
            cost = 20
        elif decoded.opcode in (LOAD, STORE):
            lines, beats = decoded.lines()
            cost = 8 * lines * beats + 60 * lines + 200
        elif decoded.opcode in (MATMUL, MATMAC):
            d = decoded.destination
            cost = 40 * d.width * d.height * decoded.depth + 200
        elif decoded.opcode == DIV:
            cost = 16 * decoded.destination.width * decoded.destination.height * 50 + 200
        elif decoded.destination is not None:
            cost = 8 * decoded.destination.width * decoded.destination.height + 100
        else:
            cost = 20
        self.estimate += cost

    def sync(self):
        self.step(STEP_SYNC)

    def drain(self):
        """Wait until every instruction has completed and check STATUS."""
        self.instr((NOP << 60) | (1 << 59) | self.random.getrandbits(59))
        expected = self.model.status_word()
        self.step(STEP_DRAIN, a=(len(self.aw) << 12) | len(self.ar), b=self.model.completions,
                  arg=(0xFFFFFFFF << 32) | expected)
        self.since_drain = []
        self.estimate += 3000

    def ack(self):
        """Acknowledge every completion counted so far; irq must fall."""
        self.step(STEP_ACK, a=0b10, b=self.model.completions)
        self.model.acknowledged = self.model.completions
        self.ring_acknowledged = self.model.completions
        self.estimate += 400

    def ack_value(self, value, irq_after):
        self.step(STEP_ACK, a=int(irq_after), b=value)
        self.model.acknowledged = value
        self.ring_acknowledged = value
        self.estimate += 400

    def ring_read(self, index, expected, mask=0xFFFFFFFF):
        self.step(STEP_RING_READ, a=index, arg=(mask << 32) | expected)
        self.estimate += 100

    def ring_write(self, index, value):
        self._ring_effect(index, value)
        self.step(STEP_RING_WRITE, a=index, b=value)
        self.estimate += 100

    def ring_pair(self, first_index, first_value, second_index, second_value):
        self._ring_effect(first_index, first_value)
        self._ring_effect(second_index, second_value)
        self.step(STEP_RING_PAIR, a=first_index | (second_index << 8), b=first_value, arg=second_value)
        self.estimate += 100

    def _ring_effect(self, index, value):
        if index == REG_IRQ_ACK:
            self.model.acknowledged = value & 0xFF
            self.ring_acknowledged = value & 0xFF
        elif index == REG_ERROR_CLEAR:
            self.model.error_clear(value)

    def ring_flit(self, flit):
        """A flit that the node must forward unchanged."""
        self.step(STEP_RING_FLIT, arg=flit)
        self.estimate += 100

    def irq_check(self, level):
        self.step(STEP_IRQ_CHECK, b=int(level))

    def delay(self, cycles):
        self.step(STEP_DELAY, b=cycles)
        self.estimate += cycles

    def status_settle(self):
        """Time for a ring write to reach the core and for STATUS to show it."""
        self.delay(400)

    def mem_mode(self, ar=10, aw=10, w=10, r_gap=10, r_delay=(1, 8), b_delay=(1, 8)):
        arg = (ar | (aw << 8) | (w << 16) | (r_gap << 24) | (r_delay[1] << 32) | (b_delay[1] << 40)
               | (r_delay[0] << 48) | (b_delay[0] << 56))
        self.step(STEP_MEM_MODE, arg=arg)

    def gaps(self, percent):
        self.step(STEP_GAPS, b=percent)

    def noise(self, percent):
        self.step(STEP_RING_NOISE, b=percent)

    def wait_status(self, value, mask):
        self.step(STEP_WAIT_STATUS, arg=(mask << 32) | value)
        self.estimate += 2000

    def save_status(self, value, mask):
        self.step(STEP_SAVE_STATUS, arg=(mask << 32) | value)

    def wait_irq(self, level, cycles):
        self.step(STEP_WAIT_IRQ, a=0, b=cycles | (int(level) << 31))

    def measure(self, word, figure):
        """Issue a flagged instruction alone and count cycles to the rise of irq."""
        self.drain()
        self.ack()
        self.instr(word | (1 << 59), measure=figure)
        limit = self.lanes_limit if figure == FIGURE_MATMUL else 0
        self.step(STEP_MEASURE, a=figure << 8, arg=limit)

    def read_span(self, word, minimum):
        """Issue a flagged LOAD alone; irq must rise no sooner than minimum cycles after its first R beat."""
        self.drain()
        self.ack()
        self.instr(word | (1 << 59), measure=1)
        self.step(STEP_READ_SPAN, b=minimum)
        self.estimate += 2000

    def early_writer(self, word, load):
        """Issue a flagged instruction and a LOAD into one of its sources; the LOAD's first R beat precedes irq."""
        self.drain()
        self.ack()
        self.instr(word | (1 << 59), measure=1)
        self.instr(load)
        self.step(STEP_READ_SPAN, b=1)
        self.estimate += 2000

    def capability(self):
        self.step(STEP_CAPABILITY)

    def core_reset(self, first_word, cycles):
        """Core reset in mid-traffic, then first_word offered from the reset on."""
        for decoded in self.since_drain:
            self.model.forget(decoded)
        self.since_drain = []
        self.model.core_reset()
        self.restart_read = True
        self.restart_write = True
        self.index += 1
        outcome = self.model.execute(first_word)
        self.since_drain.append(outcome.decoded)
        self._record_bursts(outcome, False)
        self._estimate(outcome.decoded)
        self._list(outcome, "  (offered from the core reset on)")
        self.step(STEP_CORE_RESET, a=1, b=cycles | (self.index << 16), arg=first_word)
        self.estimate += cycles + 2000

    def ring_reset(self, cycles):
        """Ring reset in mid-traffic; the ring copies of IRQ_ACK and SCRATCH clear."""
        self.step(STEP_RING_RESET, a=1, b=cycles)
        self.ring_acknowledged = 0
        self.estimate += 16 * cycles + 500

    def store_cache(self, offset):
        """Store the whole cache row-major, so that every element is compared."""
        self.instr(dma_word(STORE, self.address(offset), pitch=16, width=16, height=16))

    def finish(self):
        self.drain()
        self.step(STEP_MEM_CHECK)
        self.step(STEP_END)

    # ------------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------------
    def expected_image(self):
        beats = {}
        for word, value in self.model.dram.words.items():
            beats.setdefault(word & ~0xF, None)
        entries = []
        for beat in sorted(beats):
            data, mask, writer = 0, 0, 0xFFFF
            for k in range(4):
                word = beat + 4 * k
                value = self.model.dram.read(word)
                if value is not None:
                    data |= value << (32 * k)
                    mask |= 1 << k
                if self.model.dram.writer.get(word, 0xFFFF) not in (None, 0xFFFF):
                    writer = self.model.dram.writer[word]
            index = (beat - self.base) >> 4
            entries.append(data | (index << 128) | (mask << 144) | (writer << 148))
        return entries

    def initial_image(self):
        entries = []
        for beat in sorted(self.preloaded):
            data = 0
            for k in range(4):
                word = beat + 4 * k
                value = self.initial.get(word, background(self.seed, word))
                data |= value << (32 * k)
            entries.append(data | (((beat - self.base) >> 4) << 128))
        return entries

    def write(self, folder, description):
        expect = self.expected_image()
        initial = self.initial_image()
        watchdog = 2 * self.estimate + 20000
        sections = [(SECTION_STEPS, self.steps, SECTION_DRAM), (SECTION_DRAM, initial, SECTION_EXPECT),
                    (SECTION_EXPECT, expect, SECTION_AR), (SECTION_AR, self.ar, SECTION_AW),
                    (SECTION_AW, self.aw, SECTION_W), (SECTION_W, self.w, SECTION_END)]
        for start, entries, end in sections:
            assert start + len(entries) <= end, f"{self.name}: section at {start:X} overflows"
        header = (len(self.steps) | (len(initial) << 16) | (len(expect) << 32) | (len(self.ar) << 48)
                  | (len(self.aw) << 64) | (len(self.w) << 80) | (self.segment << 96)
                  | (self.seed << 112) | (watchdog << 144) | (MAGIC << 176))
        with open(os.path.join(folder, f"{self.name}.lst"), "w") as stream:
            stream.write(f"# Generated by {COMMAND}; do not edit. Instructions of the run {self.name}.\n")
            stream.write("\n".join(self.listing) + "\n")
        path = os.path.join(folder, f"{self.name}.hex")
        with open(path, "w") as stream:
            stream.write(f"// Generated by {COMMAND}; do not edit. {description}\n")
            stream.write(f"@0\n{header:048X}\n")
            for start, entries, _ in sections:
                stream.write(f"@{start:X}\n")
                for entry in entries:
                    stream.write(f"{entry:048X}\n")
        return path, watchdog


# ============================================================================
# Program pieces
# ============================================================================

def load_matrix(run, offset, x, y, width, height, column=0, pitch=None, values=None, irq=0):
    """Preload a matrix in DRAM and LOAD it into a cache region (sizes in windows)."""
    rows, columns = 4 * height, 4 * width
    if pitch is None:
        pitch = (4 * rows if column else 4 * columns) // BEAT
    values = values or (lambda i, j: matrix_value(run.random))
    matrix = [[values(i, j) for i in range(columns)] for j in range(rows)]
    address = run.address(offset)
    run.preload_matrix(address, pitch * BEAT, column, matrix)
    return run.instr(dma_word(LOAD, address, irq=irq, column=column, pitch=pitch,
                              x=x, y=y, width=width, height=height))


def store_region(run, offset, x, y, width, height, column=0, pitch=None, irq=0, failure=None):
    if pitch is None:
        pitch = height if column else width
    return run.instr(dma_word(STORE, run.address(offset), irq=irq, column=column, pitch=pitch,
                              x=x, y=y, width=width, height=height), failure)


def fill_cache(run, value=0x3F800000):
    run.instr(fill_word(value, width=16, height=16))


# ============================================================================
# Runs
# ============================================================================

def run_workload(run):
    run.lanes_limit = 9100
    run.mem_mode(ar=10, aw=10, w=10, r_gap=10, r_delay=(2, 10), b_delay=(2, 10))
    run.gaps(20)

    # operands, A row-major and B column-major
    load_matrix(run, 0x00000, 0, 0, 8, 8)
    load_matrix(run, 0x10000, 8, 0, 8, 8, column=1)
    run.ring_write(REG_SCRATCH, 0x600DF00D)
    run.ring_read(REG_ID, ID_VALUE)

    # measured product and copies
    run.measure(compute_word(MATMUL, width=8, height=8, depth=8, d=(0, 8), a=(0, 0), b=(8, 0)),
                FIGURE_MATMUL)
    run.measure(compute_word(COPY, width=8, height=8, d=(8, 8), a=(0, 8)), FIGURE_COPY_LONG)
    run.measure(compute_word(COPY, width=4, height=4, d=(0, 0), a=(0, 8)), FIGURE_COPY_SHORT)
    run.drain()
    run.ack()
    run.capability()

    # results
    store_region(run, 0x20000, 0, 8, 8, 8)
    store_region(run, 0x30000, 8, 8, 8, 8, column=1)
    store_region(run, 0x40000, 0, 0, 8, 8)
    run.ring_read(REG_SCRATCH, 0x600DF00D)
    run.finish()


def run_arith(run):
    generator = run.random
    run.mem_mode(ar=20, aw=20, w=20, r_gap=20, r_delay=(1, 12), b_delay=(1, 12))
    run.gaps(30)

    # operand pairs: directed, cross product of specials, random
    pairs = list(DIRECTED_PAIRS) + [(b, a) for a, b in DIRECTED_PAIRS]
    pairs += [(a, b) for a in SPECIALS for b in SPECIALS]
    while len(pairs) < 1024:
        pairs.append((random_value(generator), random_value(generator)))
    pairs = pairs[:1024]
    left = lambda i, j: pairs[j * 32 + i][0]      # noqa: E731
    right = lambda i, j: pairs[j * 32 + i][1]     # noqa: E731
    load_matrix(run, 0x00000, 0, 0, 8, 8, values=left)
    load_matrix(run, 0x10000, 8, 0, 8, 8, values=right, column=1)

    # add, subtract, multiply
    run.instr(compute_word(ADD, width=8, height=8, d=(0, 8), a=(0, 0), b=(8, 0)))
    run.instr(compute_word(SUB, width=8, height=8, d=(8, 8), a=(0, 0), b=(8, 0)))
    store_region(run, 0x20000, 0, 8, 8, 8)
    store_region(run, 0x30000, 8, 8, 8, 8)
    run.instr(compute_word(MUL, irq=1, width=8, height=8, d=(0, 8), a=(0, 0), b=(8, 0)))
    run.instr(compute_word(SUB, width=8, height=8, d=(8, 8), a=(8, 0), b=(0, 0)))
    store_region(run, 0x40000, 0, 8, 8, 8)
    store_region(run, 0x50000, 8, 8, 8, 8)

    # divide: directed pairs first, then specials and random
    divide = [(a, b) for a, b in DIRECTED_PAIRS]
    divide += [(a, b) for a in SPECIALS[:20] for b in SPECIALS[:20]]
    while len(divide) < 512:
        divide.append((random_value(generator), random_value(generator)))
    divide = divide[:512]
    load_matrix(run, 0x60000, 0, 0, 8, 4, values=lambda i, j: divide[j * 32 + i][0])
    load_matrix(run, 0x68000, 0, 4, 8, 4, values=lambda i, j: divide[j * 32 + i][1])
    run.instr(compute_word(DIV, irq=1, width=8, height=4, d=(8, 0), a=(0, 0), b=(0, 4)))
    store_region(run, 0x70000, 8, 0, 8, 4)

    # product and accumulate with specials in the operands and in C
    def product_operand(i, j):
        if generator.random() < 0.04:
            return generator.choice(SPECIALS)
        return random_normal(generator, 118, 134)
    load_matrix(run, 0x80000, 0, 8, 4, 4, values=product_operand)
    load_matrix(run, 0x88000, 4, 8, 4, 4, values=product_operand)
    load_matrix(run, 0x90000, 8, 8, 4, 4, values=lambda i, j: generator.choice(SPECIALS)
                if generator.random() < 0.3 else random_normal(generator, 118, 134))
    run.instr(compute_word(MATMAC, width=4, height=4, depth=4, d=(8, 8), a=(0, 8), b=(4, 8)))
    run.instr(compute_word(MATMUL, width=4, height=4, depth=4, d=(12, 8), a=(0, 8), b=(4, 8)))
    run.instr(compute_word(MATMAC, width=4, height=4, depth=4, d=(12, 8), a=(4, 8), b=(0, 8)))

    # cancellation: C = -(A x B) then C + A x B
    load_matrix(run, 0x98000, 0, 12, 2, 2, values=lambda i, j: random_normal(generator, 125, 129))
    load_matrix(run, 0x9C000, 2, 12, 2, 2, values=lambda i, j: random_normal(generator, 125, 129))
    run.instr(compute_word(MATMUL, width=2, height=2, depth=2, d=(4, 12), a=(0, 12), b=(2, 12)))
    run.instr(fill_word(0x80000000, width=2, height=2, d=(6, 12)))
    run.instr(compute_word(SUB, width=2, height=2, d=(6, 12), a=(6, 12), b=(4, 12)))
    run.instr(compute_word(MATMAC, width=2, height=2, depth=2, d=(6, 12), a=(0, 12), b=(2, 12)))
    store_region(run, 0xA0000, 8, 8, 8, 4)
    store_region(run, 0xB0000, 0, 12, 8, 2)

    # depth of one window, which needs a new C tile every four k steps, and odd shapes
    load_matrix(run, 0xC0000, 0, 0, 8, 8, values=lambda i, j: random_normal(generator, 120, 132))
    load_matrix(run, 0xD0000, 8, 0, 8, 8, values=lambda i, j: random_normal(generator, 120, 132))
    run.instr(compute_word(MATMAC, width=8, height=8, depth=1, d=(0, 8), a=(0, 0), b=(8, 0)))
    run.instr(compute_word(MATMUL, width=8, height=2, depth=1, d=(8, 8), a=(1, 0), b=(8, 1)))
    run.instr(compute_word(MATMUL, width=3, height=5, depth=3, d=(8, 10), a=(2, 0), b=(8, 2)))
    run.instr(compute_word(MATMAC, width=5, height=1, depth=7, d=(11, 10), a=(0, 3), b=(9, 0)))
    run.instr(compute_word(MATMAC, width=1, height=6, depth=5, d=(15, 10), a=(3, 1), b=(13, 2)))
    run.instr(compute_word(MATMUL, irq=1, width=4, height=1, depth=8, d=(11, 11), a=(0, 7), b=(12, 0)))
    store_region(run, 0xE0000, 0, 8, 16, 8)

    # exact ties in accumulate
    # A is diagonal, so element (i, j) is A(i, i) x B(i, j) + C(i, j). The
    # exponent sums of the products take eight consecutive values.
    diagonal = [random_normal(generator, 122, 132) for _ in range(8)]
    ties = [[product_tie(generator, diagonal[i], 250 + (i + j) % 8) for j in range(8)] for i in range(8)]
    load_matrix(run, 0xF0000, 0, 0, 2, 2, values=lambda k, i: diagonal[i] if k == i else 0)
    load_matrix(run, 0xF2000, 2, 0, 2, 2, values=lambda j, i: ties[i][j][0])
    load_matrix(run, 0xF4000, 4, 0, 2, 2, values=lambda j, i: ties[i][j][1])
    run.instr(compute_word(MATMAC, width=2, height=2, depth=2, d=(4, 0), a=(0, 0), b=(2, 0)))
    store_region(run, 0xF8000, 4, 0, 2, 2)
    run.finish()


def random_pitch_load(run, generator, offset_low, offset_high, column, width, height):
    """LOAD with a random pitch and a start placed to cross 4 KB pages."""
    lines = 4 * width if column else 4 * height
    beats = height if column else width
    pitch = generator.choice([beats, beats + generator.randint(1, 40), generator.randint(1, 300),
                              256 - beats // 2, 0 if generator.random() < 0.2 else 255])
    pitch = max(0, min(pitch, 1023))
    if lines > 1:
        pitch = min(pitch, ((offset_high - offset_low) // 2 - BEAT * beats) // ((lines - 1) * BEAT))
    span = (lines - 1) * pitch * BEAT + BEAT * beats
    while True:
        offset = generator.randrange(offset_low, offset_high - span) & ~0xF
        page_offset = generator.randint(1, beats) * BEAT
        candidate = ((offset + 4095) & ~4095) - page_offset
        if offset_low <= candidate and candidate + span <= offset_high:
            offset = candidate
            break
    return offset, pitch, span


def run_orders(run):
    generator = run.random
    run.mem_mode(ar=25, aw=25, w=25, r_gap=15, r_delay=(1, 10), b_delay=(1, 10))
    run.gaps(25)
    fill_cache(run, 0x3F800000)

    # loads at random pitches, both orders, crossing 4 KB pages
    placements = [(0, 0, 4, 3), (4, 0, 3, 4), (7, 0, 5, 2), (12, 0, 4, 4), (0, 4, 2, 5),
                  (2, 4, 6, 2), (8, 4, 1, 6), (9, 4, 7, 3), (2, 6, 1, 1), (3, 6, 4, 3)]
    for number, (x, y, width, height) in enumerate(placements):
        column = number % 2
        offset, pitch, span = random_pitch_load(run, generator, 0x00000, 0x80000, column, width, height)
        run.instr(dma_word(LOAD, run.address(offset), column=column, pitch=pitch,
                           x=x, y=y, width=width, height=height, irq=number % 3 == 0))

    # copy engine orders
    run.instr(compute_word(TRANSPOSE, width=4, height=3, d=(0, 9), a=(0, 0)))
    run.instr(compute_word(TRANSPOSE, width=1, height=5, d=(4, 9), a=(7, 0)))
    run.instr(fill_word(0xC0490FDB, width=3, height=2, d=(5, 9)))
    run.instr(compute_word(IDENTITY, width=3, height=5, d=(8, 9)) | generator.getrandbits(36))
    run.instr(compute_word(IDENTITY, width=5, height=2, d=(11, 9)) | generator.getrandbits(36))
    run.instr(compute_word(COPY, width=5, height=3, d=(11, 11), a=(9, 4)))

    # in place: elementwise and copy with the source equal to the destination
    run.instr(compute_word(ADD, width=4, height=3, d=(0, 0), a=(0, 0), b=(4, 0)))
    run.instr(compute_word(SUB, width=3, height=4, d=(4, 0), a=(12, 0), b=(4, 0)))
    run.instr(compute_word(MUL, width=2, height=2, d=(0, 4), a=(0, 4), b=(0, 4)))
    run.instr(compute_word(COPY, width=6, height=2, d=(2, 4), a=(2, 4)))
    run.instr(compute_word(DIV, width=1, height=2, d=(8, 4), a=(8, 4), b=(12, 0)))

    # back-to-back column writes into one window, no read gaps
    run.mem_mode(ar=0, aw=25, w=25, r_gap=0, r_delay=(0, 0), b_delay=(1, 10))
    for number in range(3):
        offset = 0x60000 + 0x100 * number
        run.instr(dma_word(LOAD, run.address(offset), column=1, pitch=1 + number,
                           x=13 + number % 2, y=13, width=1, height=1))
    run.instr(dma_word(LOAD, run.address(0x61000), column=1, pitch=4, x=15, y=12, width=1, height=4))
    run.instr(dma_word(LOAD, run.address(0x62000), column=1, pitch=1, x=12, y=12, width=2, height=1))
    run.instr(dma_word(LOAD, run.address(0x63000), column=1, pitch=2, x=12, y=14, width=2, height=2))
    run.mem_mode(ar=25, aw=25, w=25, r_gap=15, r_delay=(1, 10), b_delay=(1, 10))

    # stores at random pitches, pitch below the row and zero pitch
    stores = [(0, 0, 4, 3, 0, None), (4, 0, 3, 4, 1, None), (0, 9, 4, 3, 0, 2), (8, 9, 3, 5, 1, 1),
              (11, 9, 5, 2, 0, 0), (12, 12, 4, 4, 1, 3), (2, 4, 6, 2, 0, None), (5, 9, 3, 2, 1, 0)]
    for number, (x, y, width, height, column, pitch) in enumerate(stores):
        offset_low = 0x80000 + number * 0x10000
        beats = height if column else width
        if pitch is None:
            offset, pitch, span = random_pitch_load(run, generator, offset_low, offset_low + 0x10000,
                                                    column, width, height)
        else:
            offset = offset_low + 0x1000 - BEAT * generator.randint(1, beats)
        run.instr(dma_word(STORE, run.address(offset), column=column, pitch=pitch,
                           x=x, y=y, width=width, height=height, irq=number % 2))
    # copy engine and DMA load contend for the write port
    run.drain()
    run.mem_mode(ar=0, aw=0, w=0, r_gap=0, r_delay=(0, 2), b_delay=(0, 2))
    run.instr(dma_word(LOAD, run.address(0x70000), pitch=8, x=8, y=0, width=8, height=8))
    run.instr(compute_word(COPY, width=8, height=8, d=(0, 8), a=(0, 0)))
    run.instr(dma_word(LOAD, run.address(0x74000), column=1, pitch=8, x=8, y=8, width=8, height=8))
    run.instr(compute_word(TRANSPOSE, width=8, height=8, d=(0, 0), a=(0, 8)))

    # column writes hold their banks for two cycles while both read ports are busy
    run.drain()
    run.instr(dma_word(LOAD, run.address(0x78000), column=1, pitch=4, x=0, y=12, width=16, height=4))
    run.instr(compute_word(MATMUL, width=4, height=4, depth=4, d=(8, 8), a=(0, 0), b=(4, 0)))
    run.instr(compute_word(COPY, width=4, height=4, d=(12, 8), a=(8, 0)))
    run.instr(dma_word(STORE, run.address(0xE0000), column=1, pitch=8, x=0, y=0, width=16, height=8))
    run.instr(dma_word(LOAD, run.address(0x7C000), column=1, pitch=2, x=0, y=8, width=8, height=2))
    run.instr(compute_word(ADD, width=4, height=4, d=(4, 4), a=(0, 0), b=(12, 0)))
    run.instr(dma_word(LOAD, run.address(0x7E000), column=1, pitch=2, x=0, y=10, width=8, height=2))
    run.instr(compute_word(TRANSPOSE, width=4, height=4, d=(8, 4), a=(12, 0)))

    # divider window writes against a write port kept busy by every other writer
    run.drain()
    run.instr(compute_word(DIV, width=4, height=3, d=(12, 12), a=(0, 0), b=(4, 0)))
    for number in range(6):
        run.instr(dma_word(LOAD, run.address(0x7A000 + 0x400 * number), column=number % 2, pitch=4,
                           x=4 * (number % 2), y=12 + number % 4, width=4, height=1))
        run.instr(fill_word(0x3F800000 + number, width=4, height=1, d=(8, 12 + number % 4)))
        run.instr(compute_word(MUL, width=2, height=2, d=(0, 4 + 2 * (number % 2)), a=(8, 8), b=(10, 8)))
    run.instr(dma_word(STORE, run.address(0xE8000), column=1, pitch=16, x=0, y=0, width=12, height=4))

    # one-beat column bursts: lines 0 and 1 share the even banks and lines 2
    # and 3 the odd ones, so of the 63 steps between the 64 column writes the
    # 32 within a bank half wait a cycle for the write before
    run.mem_mode(ar=0, aw=0, w=0, r_gap=0, r_delay=(0, 0), b_delay=(0, 2))
    run.read_span(dma_word(LOAD, run.address(0x7F000), column=1, pitch=1, x=0, y=15, width=16, height=1),
                  32 * 2 + 31)

    # divider windows finishing while column loads hold the write port on shared banks
    run.instr(compute_word(DIV, width=4, height=1, d=(8, 4), a=(0, 0), b=(4, 0)))
    for _ in range(3):
        run.instr(dma_word(LOAD, run.address(0x50000), column=1, pitch=16, x=0, y=8, width=16, height=4))
    run.mem_mode(ar=25, aw=25, w=25, r_gap=15, r_delay=(1, 10), b_delay=(1, 10))
    run.store_cache(0xF0000)
    run.finish()


def run_core_reset(run):
    run.mem_mode(ar=10, aw=10, w=10, r_gap=10, r_delay=(2, 10), b_delay=(2, 10))
    run.gaps(10)

    # state before the reset: loaded, drained, acknowledged
    fill_cache(run, 0x40400000)
    load_matrix(run, 0x00000, 0, 0, 8, 8)
    load_matrix(run, 0x10000, 8, 0, 8, 8)
    run.instr(dma_word(LOAD, run.address(0x20000), pitch=16, x=0, y=12, width=16, height=4))
    run.drain()
    run.ack()
    run.ring_write(REG_SCRATCH, 0x1234ABCD)

    # irq is high when the reset comes, so it must fall with rst_n
    run.instr(fill_word(0x3F800000, irq=1, width=1, height=1, d=(15, 15)))
    run.drain()
    run.irq_check(True)

    # traffic in flight: slow reads and writes, a product, a divide, queued work
    run.mem_mode(ar=30, aw=30, w=40, r_gap=40, r_delay=(30, 60), b_delay=(20, 60))
    run.gaps(0)
    run.instr(compute_word(MATMUL, irq=1, width=8, height=4, depth=8, d=(0, 8), a=(0, 0), b=(8, 0)))
    run.instr(compute_word(DIV, irq=1, width=2, height=2, d=(4, 12), a=(0, 0), b=(8, 0)))
    run.instr(dma_word(LOAD, run.address(0x30000), pitch=16, x=8, y=8, width=8, height=4))
    run.instr(dma_word(STORE, run.address(0x80000), pitch=16, x=8, y=12, width=8, height=4, irq=1))
    run.instr(compute_word(COPY, width=8, height=2, d=(0, 14), a=(0, 0)))
    run.instr(compute_word(ADD, irq=1, width=4, height=4, d=(0, 8), a=(0, 0), b=(8, 0)))
    run.instr(dma_word(STORE, run.address(0x90000), pitch=16, x=0, y=8, width=8, height=4))
    for number in range(10):
        run.instr(fill_word(0x3F800000 + number, irq=number % 2, width=2, height=2,
                            d=(8 + 2 * (number % 4), 8)))
    run.sync()
    run.delay(100)
    run.core_reset(dma_word(LOAD, run.address(0x38000), pitch=8, x=8, y=8, width=8, height=2, irq=1), 150)

    # after the reset: the ring registers are unchanged, the counts start at zero
    run.mem_mode(ar=20, aw=20, w=20, r_gap=20, r_delay=(1, 10), b_delay=(1, 10))
    run.gaps(20)
    run.ring_read(REG_SCRATCH, 0x1234ABCD ^ MASK32)
    run.ring_read(REG_IRQ_ACK, run.ring_acknowledged)
    run.instr(compute_word(MATMUL, width=2, height=2, depth=8, d=(8, 10), a=(0, 0), b=(8, 0)))
    run.instr(compute_word(TRANSPOSE, irq=1, width=2, height=4, d=(12, 10), a=(0, 0)))
    run.instr(compute_word(DIV, width=2, height=2, d=(14, 10), a=(0, 0), b=(8, 0)))
    run.drain()
    run.irq_check(run.model.irq())
    run.ack()
    run.store_cache(0xC0000)
    run.finish()


def run_ring_reset(run):
    run.mem_mode(ar=10, aw=10, w=10, r_gap=10, r_delay=(2, 10), b_delay=(2, 10))
    run.gaps(20)
    load_matrix(run, 0x00000, 0, 0, 8, 8)
    load_matrix(run, 0x10000, 8, 0, 8, 8)
    run.drain()
    run.ack()
    run.ring_write(REG_SCRATCH, 0xCAFE0005)

    # product running while the ring resets
    run.noise(30)
    run.instr(compute_word(MATMUL, irq=1, width=8, height=8, depth=8, d=(0, 8), a=(0, 0), b=(8, 0)))
    run.instr(compute_word(COPY, width=4, height=4, d=(8, 8), a=(0, 0)))
    run.wait_status(STATUS_BUSY_LANES, STATUS_BUSY_LANES)
    run.ring_read(REG_ID, ID_VALUE)
    run.ring_reset(6)
    run.ring_read(REG_SCRATCH, 0)
    run.ring_read(REG_IRQ_ACK, 0)
    run.irq_check(False)

    # the core's acknowledge count survived, so irq rises only with the product
    run.drain()
    run.irq_check(True)
    run.ack()
    run.ring_write(REG_SCRATCH, 0x00000042)
    run.ring_reset(3)
    run.ring_read(REG_SCRATCH, 0)
    run.instr(compute_word(ADD, irq=1, width=4, height=4, d=(12, 8), a=(0, 8), b=(8, 8)))
    run.drain()
    run.irq_check(True)
    run.ack()
    run.noise(0)
    store_region(run, 0x20000, 0, 8, 8, 8)
    store_region(run, 0x30000, 8, 8, 8, 8)
    run.finish()


def run_dma_order(run):
    generator = run.random
    run.gaps(10)
    run.preload_range(run.address(0x00000), run.address(0x01000))
    run.preload_range(run.address(0x08000), run.address(0x09000))
    fill_cache(run, 0x00000000)

    # store then load one range, writes slow against reads
    run.mem_mode(ar=0, aw=20, w=70, r_gap=0, r_delay=(0, 2), b_delay=(40, 90))
    load_matrix(run, 0x40000, 0, 0, 4, 4)
    run.instr(compute_word(ADD, width=4, height=4, d=(4, 0), a=(0, 0), b=(0, 0)))
    store_region(run, 0x50000, 4, 0, 4, 4)
    run.instr(dma_word(LOAD, run.address(0x50000), pitch=4, x=8, y=0, width=4, height=4))
    run.instr(compute_word(MUL, width=4, height=4, d=(0, 4), a=(0, 0), b=(0, 0)))
    store_region(run, 0x58000, 0, 4, 4, 4, column=1)
    run.instr(dma_word(LOAD, run.address(0x58000 + 0x30), column=1, pitch=4, x=4, y=4, width=2, height=1))
    run.instr(dma_word(STORE, run.address(0x5A000), pitch=4, x=0, y=0, width=4, height=4))
    run.instr(dma_word(LOAD, run.address(0x5A000 + 16 * 4 * 15), pitch=4, x=12, y=0, width=4, height=1))

    # load then store one range, reads slow against writes
    run.mem_mode(ar=30, aw=0, w=0, r_gap=60, r_delay=(40, 90), b_delay=(0, 2))
    run.instr(dma_word(LOAD, run.address(0x00000), pitch=8, x=0, y=8, width=8, height=4))
    run.instr(fill_word(0x44444444, width=8, height=4, d=(8, 8)))
    run.instr(dma_word(STORE, run.address(0x00000), pitch=8, x=8, y=8, width=8, height=4))
    run.instr(dma_word(LOAD, run.address(0x08000), column=1, pitch=8, x=0, y=12, width=4, height=2))
    run.instr(dma_word(STORE, run.address(0x08000 + 0x80), column=1, pitch=8, x=8, y=8, width=2, height=2))

    # two stores to one range keep program order
    run.mem_mode(ar=10, aw=40, w=40, r_gap=10, r_delay=(1, 8), b_delay=(1, 60))
    run.instr(dma_word(STORE, run.address(0x60000), pitch=8, x=0, y=8, width=8, height=4))
    run.instr(dma_word(STORE, run.address(0x60000 + 0x40), pitch=8, x=4, y=0, width=4, height=4))
    run.instr(dma_word(LOAD, run.address(0x60000), pitch=8, x=8, y=12, width=8, height=4))

    # random mix on a small DRAM area
    for _ in range(24):
        column = generator.getrandbits(1)
        width, height = generator.randint(1, 4), generator.randint(1, 4)
        x, y = generator.randint(0, 16 - width), generator.randint(0, 16 - height)
        pitch = generator.choice([4, 8, 16])
        offset = 0x70000 + generator.randrange(0, 0x2000) & ~0xF
        opcode = generator.choice([LOAD, STORE])
        run.instr(dma_word(opcode, run.address(offset), column=column, pitch=pitch,
                           x=x, y=y, width=width, height=height, irq=generator.getrandbits(1)))
    # cache ordering across units: later writers wait for earlier readers
    run.drain()
    run.mem_mode(ar=10, aw=10, w=10, r_gap=10, r_delay=(1, 8), b_delay=(1, 8))
    load_matrix(run, 0x80000, 0, 0, 8, 8)
    load_matrix(run, 0x90000, 8, 0, 8, 8)
    run.drain()
    run.instr(compute_word(MATMUL, irq=1, width=8, height=8, depth=8, d=(0, 8), a=(0, 0), b=(8, 0)))
    run.instr(fill_word(0x41200000, width=2, height=2, d=(0, 0)))
    run.instr(dma_word(LOAD, run.address(0x98000), pitch=4, x=12, y=4, width=4, height=4))
    run.instr(compute_word(COPY, width=4, height=4, d=(8, 8), a=(0, 8)))
    run.instr(compute_word(DIV, width=2, height=2, d=(12, 8), a=(0, 12), b=(2, 2)))
    run.instr(dma_word(STORE, run.address(0xA0000), pitch=8, x=0, y=8, width=8, height=8))
    run.instr(fill_word(0xC1200000, width=1, height=1, d=(7, 15)))
    run.instr(compute_word(DIV, width=2, height=2, d=(12, 12), a=(4, 4), b=(6, 6)))
    run.instr(compute_word(COPY, width=2, height=2, d=(4, 4), a=(8, 8)))
    run.instr(compute_word(COPY, width=8, height=4, d=(8, 0), a=(0, 0)))
    run.instr(dma_word(LOAD, run.address(0x9C000), pitch=4, x=0, y=0, width=4, height=2))
    run.instr(compute_word(TRANSPOSE, width=2, height=2, d=(14, 14), a=(0, 0)))
    run.instr(compute_word(MATMAC, width=2, height=2, depth=2, d=(14, 14), a=(6, 0), b=(0, 2)))

    # later writers into the sources of a running instruction, on the windows it reads last
    run.drain()
    run.mem_mode(ar=0, aw=0, w=0, r_gap=0, r_delay=(0, 2), b_delay=(0, 2))
    load_matrix(run, 0xB0000, 0, 0, 8, 8)
    load_matrix(run, 0xB8000, 8, 0, 8, 8)
    run.drain()
    sources = [
        compute_word(MATMUL, width=4, height=4, depth=4, d=(0, 8), a=(0, 0), b=(8, 0)),
        dma_word(LOAD, run.address(0xBC000), pitch=4, x=3, y=3, width=1, height=1),
        compute_word(COPY, width=4, height=1, d=(8, 3), a=(12, 12)),
        compute_word(MATMAC, width=2, height=2, depth=4, d=(4, 8), a=(4, 0), b=(12, 0)),
        fill_word(0xC0A00000, width=2, height=4, d=(12, 0)),
        compute_word(TRANSPOSE, width=4, height=2, d=(4, 0), a=(14, 4)),
        compute_word(SUB, width=4, height=4, d=(8, 8), a=(0, 4), b=(4, 4)),
        dma_word(LOAD, run.address(0xBD000), column=1, pitch=16, x=3, y=7, width=1, height=1),
        compute_word(TRANSPOSE, width=4, height=4, d=(4, 4), a=(12, 4)),
        compute_word(DIV, width=2, height=2, d=(12, 12), a=(0, 12), b=(2, 12)),
        dma_word(LOAD, run.address(0xBE000), pitch=4, x=1, y=13, width=1, height=1),
        fill_word(0x40400000, width=2, height=2, d=(2, 12)),
        compute_word(COPY, width=4, height=4, d=(8, 12), a=(4, 12)),
        compute_word(ADD, width=2, height=2, d=(6, 14), a=(0, 0), b=(8, 0)),
        dma_word(LOAD, run.address(0xBE400), pitch=8, x=4, y=12, width=2, height=2),
        dma_word(STORE, run.address(0xBF000), pitch=16, x=0, y=8, width=4, height=4),
        fill_word(0x3F000000, width=1, height=1, d=(3, 11)),
        compute_word(MUL, width=2, height=2, d=(0, 8), a=(0, 0), b=(8, 0)),
    ]
    for word in sources:
        assert Decoded(word).legal()
        run.instr(word)

    # A writer of a product source issues at the source release, which comes
    # with the last source read. Its data must therefore arrive while the
    # product still computes and writes its last window.
    run.early_writer(compute_word(MATMUL, width=2, height=2, depth=2, d=(8, 8), a=(0, 0), b=(4, 0)),
                     dma_word(LOAD, run.address(0xC0000), pitch=4, x=1, y=1, width=1, height=1))
    run.store_cache(0xE0000)
    run.finish()


def run_overlap(run):
    run.gaps(20)
    run.mem_mode()
    run.preload_range(run.address(0x00000), run.address(0x04000), lambda: random_value(run.random))
    fill_cache(run, 0x3FC00000)
    run.instr(dma_word(LOAD, run.address(0x00000), pitch=16, x=0, y=0, width=16, height=16))

    # in place and legal
    run.instr(compute_word(ADD, width=3, height=2, d=(1, 1), a=(1, 1), b=(1, 1)))
    run.instr(compute_word(SUB, width=2, height=3, d=(5, 1), a=(9, 1), b=(5, 1)))
    run.instr(compute_word(MUL, width=2, height=2, d=(0, 5), a=(0, 5), b=(4, 5)))
    run.instr(compute_word(DIV, width=1, height=1, d=(7, 5), a=(7, 5), b=(7, 5)))
    run.instr(compute_word(COPY, width=4, height=4, d=(10, 10), a=(10, 10)))
    run.drain()
    run.ack()

    # illegal: each completes with ILLEGAL and changes nothing
    illegal = [
        compute_word(TRANSPOSE, irq=1, width=4, height=4, d=(0, 0), a=(0, 0)),
        compute_word(TRANSPOSE, width=2, height=3, d=(4, 4), a=(5, 5)),
        compute_word(COPY, irq=1, width=4, height=4, d=(0, 1), a=(0, 0)),
        compute_word(COPY, width=3, height=3, d=(9, 9), a=(10, 10)),
        compute_word(MATMUL, width=2, height=2, depth=2, d=(0, 0), a=(1, 0), b=(8, 8)),
        compute_word(MATMAC, irq=1, width=2, height=2, depth=2, d=(8, 8), a=(0, 0), b=(8, 8)),
        compute_word(MATMUL, width=2, height=2, depth=3, d=(4, 12), a=(0, 12), b=(5, 11)),
        compute_word(ADD, width=2, height=2, d=(2, 2), a=(2, 2), b=(3, 2)),
        compute_word(DIV, width=2, height=2, d=(2, 2), a=(3, 3), b=(6, 6)),
        compute_word(COPY, width=4, height=1, d=(13, 0), a=(0, 0)),
        fill_word(0x12345678, irq=1, width=2, height=2, d=(15, 3)),
        compute_word(IDENTITY, width=1, height=3, d=(5, 14)),
        compute_word(TRANSPOSE, width=4, height=4, d=(0, 0), a=(14, 8)),
        compute_word(MATMUL, width=1, height=1, depth=4, d=(0, 0), a=(13, 4), b=(8, 8)),
        compute_word(SUB, width=1, height=2, d=(0, 15), a=(1, 1), b=(2, 2)),
        dma_word(LOAD, run.address(0x20000), pitch=4, x=14, y=0, width=4, height=1, irq=1),
        dma_word(STORE, run.address(0x20000), pitch=4, x=0, y=13, width=1, height=4),
        (0xD << 60) | (1 << 59) | 0x0123456789ABCDE,
        (0xE << 60) | 0x0FEDCBA98765432,
        (0xF << 60) | (1 << 59),
    ]
    for word in illegal:
        run.instr(word)
        assert not Decoded(word).legal()
    run.drain()
    run.ack()
    run.status_settle()
    run.ring_write(REG_ERROR_CLEAR, 0x00100001)
    run.status_settle()
    run.drain()
    run.store_cache(0x40000)
    run.finish()


def run_axi_error(run):
    run.gaps(20)
    run.preload_range(run.address(0x00000), run.address(0x01000))
    run.preload_range(run.address(0x10000), run.address(0x11000))
    fill_cache(run, 0x3F800000)

    # read errors with bursts outstanding
    run.mem_mode(ar=0, aw=0, w=0, r_gap=30, r_delay=(30, 50), b_delay=(30, 50))
    run.instr(dma_word(LOAD, run.address(0x00000), pitch=16, x=0, y=0, width=16, height=4),
              failure=(2, 3, RESP_SLVERR))
    load_matrix(run, 0x08000, 0, 4, 8, 4)
    run.drain()
    run.instr(dma_word(LOAD, run.address(0x00000), pitch=16, x=0, y=0, width=16, height=4),
              failure=(0, 0, RESP_DECERR))
    run.instr(dma_word(LOAD, run.address(0x10000), pitch=16, x=0, y=0, width=16, height=4),
              failure=(5, 15, RESP_EXOKAY))
    run.instr(dma_word(LOAD, run.address(0x00000), pitch=16, x=0, y=0, width=16, height=4))
    run.drain()

    # write errors with bursts outstanding
    run.instr(dma_word(STORE, run.address(0x40000), pitch=16, x=0, y=0, width=16, height=4),
              failure=(1, RESP_SLVERR))
    run.instr(dma_word(STORE, run.address(0x50000), pitch=16, x=0, y=4, width=8, height=4),
              failure=(0, RESP_DECERR))
    run.instr(dma_word(STORE, run.address(0x60000), pitch=16, x=0, y=0, width=16, height=4),
              failure=(14, RESP_EXOKAY))
    run.drain()
    run.ack()

    # clean transfers afterwards, then clear the flags one kind at a time
    run.mem_mode(ar=20, aw=20, w=20, r_gap=20, r_delay=(1, 10), b_delay=(1, 10))
    run.instr(dma_word(STORE, run.address(0x40000), pitch=16, x=0, y=0, width=16, height=4))
    run.instr(dma_word(STORE, run.address(0x50000), pitch=16, x=0, y=4, width=8, height=4))
    run.instr(dma_word(LOAD, run.address(0x10000), pitch=16, x=0, y=8, width=16, height=4))
    run.instr(dma_word(STORE, run.address(0x60000), pitch=16, x=0, y=8, width=16, height=4))
    run.drain()
    run.ring_write(REG_ERROR_CLEAR, 0x00200002)
    run.status_settle()
    run.drain()
    run.ring_write(REG_ERROR_CLEAR, 0x00400004)
    run.status_settle()
    run.drain()

    # an error after the flags were cleared sets its flag again
    run.mem_mode(ar=0, aw=0, w=0, r_gap=30, r_delay=(30, 50), b_delay=(30, 50))
    run.instr(dma_word(STORE, run.address(0x70000), column=1, pitch=16, x=0, y=0, width=4, height=4),
              failure=(3, RESP_SLVERR))
    run.drain()
    run.ring_write(REG_ERROR_CLEAR, 0x00700007)
    run.status_settle()
    run.drain()
    run.ack()
    run.store_cache(0xC0000)
    run.finish()


def run_irq_ring(run):
    run.gaps(20)
    run.mem_mode()
    load_matrix(run, 0x00000, 0, 0, 8, 8)
    load_matrix(run, 0x10000, 8, 0, 8, 8)
    run.noise(40)
    run.drain()
    run.ack()
    base = run.model.completions

    # I1 completes, software reads STATUS, I2 completes, software acknowledges I1 only
    run.instr(fill_word(0x3F000000, irq=1, width=2, height=2, d=(14, 14)))
    run.instr(compute_word(MATMUL, irq=1, width=8, height=8, depth=8, d=(0, 8), a=(0, 0), b=(8, 0)))
    run.wait_irq(True, 4000)
    run.wait_status((base + 1) & 0xFF, 0xFF)
    run.save_status((base + 1) & 0xFF | STATUS_BUSY_LANES, 0xFF | STATUS_BUSY_LANES)
    run.wait_status((base + 2) & 0xFF, 0xFF)
    run.ack_value((base + 1) & 0xFF, irq_after=True)
    run.ack_value((base + 2) & 0xFF, irq_after=False)

    # IRQ_ACK then ERROR_CLEAR in consecutive ring cycles
    run.instr((0xE << 60) | (1 << 59))
    run.drain()
    run.irq_check(True)
    run.ring_pair(REG_IRQ_ACK, run.model.completions, REG_ERROR_CLEAR, 0x00100001)
    run.status_settle()
    run.irq_check(False)
    run.drain()

    # SCRATCH then IRQ_ACK in consecutive ring cycles
    run.instr(compute_word(COPY, irq=1, width=2, height=2, d=(12, 12), a=(0, 0)))
    run.drain()
    run.irq_check(True)
    run.ring_pair(REG_SCRATCH, 0xA5A55A5A, REG_IRQ_ACK, run.model.completions)
    run.status_settle()
    run.irq_check(False)
    run.ring_read(REG_SCRATCH, 0xA5A55A5A)
    run.ring_read(REG_IRQ_ACK, run.model.completions)
    run.ring_pair(REG_SCRATCH, 0x11111111, REG_SCRATCH, 0x22222222)
    run.ring_read(REG_SCRATCH, 0x22222222)

    # registers that ignore writes and indices that read zero
    run.ring_write(REG_ID, 0)
    run.ring_write(REG_CAPABILITY, 0)
    run.ring_write(REG_STATUS, 0xFFFFFFFF)
    run.ring_read(REG_ID, ID_VALUE)
    run.ring_read(REG_ERROR_CLEAR, 0)
    run.ring_read(0x06, 0)
    run.ring_read(0xFF, 0)
    run.ring_write(0x80, 0x12345678)
    run.ring_read(0x80, 0)

    # flits that pass unchanged: other nodes, and responses to this node
    for command, node in [(0, 0), (1, 2), (2, 1), (3, 1), (0, 63), (1, 1 + 32), (2, 7), (3, 0)]:
        flit = (command << 46) | (node << 40) | (0x02 << 32) | run.random.getrandbits(32)
        if command in (0, 1) and node == 1:
            continue
        run.ring_flit(flit)

    # completions of two units close together are both counted
    run.instr(fill_word(0x40000000, irq=1, width=1, height=1, d=(15, 15)))
    run.instr(compute_word(ADD, irq=1, width=1, height=1, d=(14, 15), a=(0, 0), b=(1, 0)))
    run.instr(compute_word(DIV, irq=1, width=1, height=1, d=(13, 15), a=(0, 0), b=(1, 0)))
    run.drain()
    run.ack()
    run.noise(0)
    store_region(run, 0x20000, 0, 8, 8, 8)
    store_region(run, 0x30000, 12, 12, 4, 4)
    run.finish()


# ----------------------------------------------------------------------------
# Random instruction stream
# ----------------------------------------------------------------------------

def random_region(generator, hot, largest=4):
    width = generator.randint(1, largest)
    height = generator.randint(1, largest)
    if hot and generator.random() < 0.6:
        x, y = generator.choice(hot)
        x, y = min(x, 16 - width), min(y, 16 - height)
    else:
        x, y = generator.randint(0, 16 - width), generator.randint(0, 16 - height)
    return x, y, width, height


def random_instruction(run, generator, hot, area):
    """One random instruction, legal about nine times in ten."""
    choice = generator.random()
    ignored = generator.getrandbits(3) << 56
    irq = int(generator.random() < 0.3)
    if choice < 0.16:
        x, y, width, height = random_region(generator, hot, generator.choice([4, 4, 8]))
        column = int(generator.random() < 0.6)
        beats = height if column else width
        pitch = generator.choice([beats, 4 * beats, generator.randint(0, 64)])
        offset = area + (generator.randrange(0, 0x4000) & ~0xF)
        hot.append((x, y))
        return dma_word(LOAD, run.address(offset), irq, column, pitch, x, y, width, height)
    if choice < 0.32:
        x, y, width, height = random_region(generator, hot, generator.choice([4, 4, 8]))
        column = int(generator.random() < 0.6)
        beats = height if column else width
        pitch = generator.choice([beats, 4 * beats, generator.randint(0, 64)])
        offset = area + (generator.randrange(0, 0x4000) & ~0xF)
        return dma_word(STORE, run.address(offset), irq, column, pitch, x, y, width, height)
    if choice < 0.40:
        opcode = generator.choice([MATMUL, MATMAC])
        width, height, depth = (generator.randint(1, 3) for _ in range(3))
        for _ in range(50):
            d = (generator.randint(0, 16 - width), generator.randint(0, 16 - height))
            a = (generator.randint(0, 16 - depth), generator.randint(0, 16 - height))
            b = (generator.randint(0, 16 - width), generator.randint(0, 16 - depth))
            word = compute_word(opcode, irq, width, height, depth, d, a, b)
            if Decoded(word).legal():
                break
        hot.append(d)
        return word
    if choice < 0.56:
        opcode = generator.choice([ADD, SUB, MUL, ADD, SUB, MUL, DIV])
        x, y, width, height = random_region(generator, hot, 2 if opcode == DIV else 4)
        mode = generator.random()
        d = (x, y)
        a = d if mode < 0.2 else (generator.randint(0, 16 - width), generator.randint(0, 16 - height))
        b = d if 0.1 < mode < 0.3 else (generator.randint(0, 16 - width), generator.randint(0, 16 - height))
        hot.append(d)
        return compute_word(opcode, irq, width, height, generator.randint(1, 16), d, a, b) | ignored
    if choice < 0.66:
        x, y, width, height = random_region(generator, hot)
        a = (x, y) if generator.random() < 0.15 else (generator.randint(0, 16 - width),
                                                      generator.randint(0, 16 - height))
        hot.append((x, y))
        return compute_word(COPY, irq, width, height, generator.randint(1, 16), (x, y), a,
                            (generator.randint(0, 15), generator.randint(0, 15))) | ignored
    if choice < 0.74:
        x, y, width, height = random_region(generator, hot)
        a = (generator.randint(0, 16 - height), generator.randint(0, 16 - width))
        hot.append((x, y))
        return compute_word(TRANSPOSE, irq, width, height, 1, (x, y), a) | ignored
    if choice < 0.80:
        x, y, width, height = random_region(generator, hot)
        hot.append((x, y))
        return fill_word(random_value(generator), irq, width, height, (x, y)) | ignored \
            | (generator.getrandbits(4) << 32) | (generator.getrandbits(4) << 44)
    if choice < 0.85:
        x, y, width, height = random_region(generator, hot)
        hot.append((x, y))
        return compute_word(IDENTITY, irq, width, height, 1, (x, y)) | ignored | generator.getrandbits(36)
    if choice < 0.88:
        return (NOP << 60) | (irq << 59) | generator.getrandbits(59)
    if choice < 0.92:
        return (generator.choice([0xD, 0xE, 0xF]) << 60) | (irq << 59) | generator.getrandbits(59)
    # out of range or overlapping: usually illegal
    word = generator.getrandbits(64)
    word = (word & ~(0xF << 60)) | (generator.choice([COPY, TRANSPOSE, MATMUL, ADD, FILL, LOAD]) << 60)
    if (word >> 60) != LOAD:
        word &= ~(0xFFF << 44)
        word |= (generator.randint(0, 3) << 52) | (generator.randint(0, 3) << 48) | (generator.randint(0, 2) << 44)
    if (word >> 60) == LOAD:
        word = (word & ~(0x3FF << 48)) | (generator.randint(0, 32) << 48)
        word = (word & ~MASK32) | ((run.address(area + (generator.randrange(0, 0x4000) & ~0xF)) >> 4) & MASK32)
        decoded = Decoded(word)
        if decoded.legal():
            low, high = decoded.dram_range()
            if high > run.address(area + 0x10000):
                word = (word & ~(0x3FF << 48)) | (1 << 48)
    return word


def run_stream(run, seed, count, hazard_cases=None):
    generator = random.Random(seed)
    area = 0x10000
    run.gaps(15)
    run.mem_mode(ar=15, aw=15, w=15, r_gap=15, r_delay=(1, 12), b_delay=(1, 12))
    run.preload_range(run.address(0x00000), run.address(0x04000), lambda: random_value(generator))
    run.preload_range(run.address(area), run.address(area + 0x4000), lambda: random_value(generator))
    run.instr(dma_word(LOAD, run.address(0x00000), pitch=16, x=0, y=0, width=16, height=16))

    hot = [(generator.randint(0, 12), generator.randint(0, 12)) for _ in range(4)]
    for number in range(count):
        if number % 20 == 19:
            quiet = generator.random() < 0.4
            run.mem_mode(ar=generator.randint(0, 50), aw=generator.randint(0, 50), w=generator.randint(0, 50),
                         r_gap=0 if quiet else generator.randint(0, 50),
                         r_delay=(0, generator.randint(0, 4 if quiet else 40)),
                         b_delay=(0, generator.randint(0, 40)))
        hot = hot[-6:]
        word = random_instruction(run, generator, hot, area)
        decoded = Decoded(word)
        if decoded.opcode in (LOAD, STORE) and decoded.legal():
            low, high = decoded.dram_range()
            if high > run.address(area + 0x10000):
                continue
        run.instr(word)
        if number % 40 == 39:
            run.drain()
            run.ack()
    run.drain()
    run.ack()
    run.store_cache(0x40000)

    # scenarios of the protocol models, when given, after the stream so that it runs the same without them
    if hazard_cases:
        replay_hazard_cases(run, hazard_cases)
    run.finish()


# ----------------------------------------------------------------------------
# Protocol model scenarios
# ----------------------------------------------------------------------------

# DRAM of the replay: the cache image loaded before each case, one 4 KB page
# per case for its own range (0x1000 to 0x10FF in the file), and the results.
HAZARD_IMAGE = 0x80000
HAZARD_PAGES = 0x90000
HAZARD_RESULTS = 0xA0000
HAZARD_FILE_BASE = 0x1000
HAZARD_FILE_SPAN = 0x100

HAZARD_KEYS = ("from", "axi", "bank", "timing", "instr", "expect")


class HazardCase:
    def __init__(self, name):
        self.name = name
        self.fields = {key: [] for key in HAZARD_KEYS}


def read_hazard_cases(path):
    """Cases from 'case NAME' to 'end', with one keyword per line and indented continuations."""
    cases = []
    case, key = None, None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            where = f"{path}:{number}"
            text = line.split("#")[0].rstrip()
            if not text.strip():
                continue
            if line[0] in " \t":
                if case is None or key not in ("from", "expect"):
                    raise ValueError(f"{where}: continuation outside a from or expect line")
                case.fields[key][-1] += " " + text.strip()
                continue
            word, _, rest = text.partition(" ")
            rest = rest.strip()
            if word == "case":
                if case is not None:
                    raise ValueError(f"{where}: case {rest} starts inside case {case.name}")
                case, key = HazardCase(rest), None
            elif word == "end":
                if case is None:
                    raise ValueError(f"{where}: end outside a case")
                cases.append(case)
                case, key = None, None
            elif word in HAZARD_KEYS and case is not None:
                key = word
                case.fields[key].append(rest)
            else:
                raise ValueError(f"{where}: unknown line '{text.strip()}'")
    if case is not None:
        raise ValueError(f"{path}: case {case.name} has no end")
    return cases


REGION = r"\((\d+),(\d+) (\d+)x(\d+)\)"


def hazard_regions_of(text):
    return [tuple(int(value) for value in match) for match in re.findall(REGION, text)]


def hazard_regions(case):
    regions = [region for text in case.fields["instr"] for region in hazard_regions_of(text)]
    return regions or [(0, 0, 1, 1)]


def hazard_word(text):
    """Instruction word of an 'instr' line in the notation of the case listings."""
    name, _, rest = text.partition(" ")
    opcode = NAMES.index(name)
    irq = int(re.search(r"irq=(\d)", text).group(1))
    if opcode in (LOAD, STORE):
        fields = re.fullmatch(r"(row|col) addr=0x([0-9A-F]+) pitch=(\d+) region=" + REGION + r" irq=\d", rest)
        if not fields or int(fields.group(3)) % BEAT:
            raise ValueError(f"'{text}' is not a LOAD or STORE of the listings")
        x, y, width, height = (int(value) for value in fields.groups()[3:])
        word = dma_word(opcode, int(fields.group(2), 16), irq=irq, column=int(fields.group(1) == "col"),
                        pitch=int(fields.group(3)) // BEAT, x=x, y=y, width=width, height=height)
    elif opcode == FILL:
        fields = re.fullmatch(r"d=" + REGION + r" value=0x([0-9A-F]{8}) irq=\d", rest)
        if not fields:
            raise ValueError(f"'{text}' is not a FILL of the listings")
        x, y, width, height = (int(value) for value in fields.groups()[:4])
        word = fill_word(int(fields.group(5), 16), irq, width, height, (x, y))
    elif opcode == NOP or opcode >= 0xD:
        word = (opcode << 60) | (irq << 59)
    else:
        regions = hazard_regions_of(rest)
        (x, y, width, height), sources = regions[0], regions[1:]
        depth = sources[0][2] if opcode in (MATMUL, MATMAC) else 1
        a = sources[0][:2] if sources else (0, 0)
        b = sources[1][:2] if len(sources) > 1 else (0, 0)
        word = compute_word(opcode, irq, width, height, depth, (x, y), a, b)

    # the word must describe itself exactly as the line does
    if Decoded(word).describe() != " ".join(text.split()):
        raise ValueError(f"'{text}' reads back as '{Decoded(word).describe()}'")
    return word


def hazard_memory(run, text):
    settings = {"r_delay": 2, "w_stall": 0, "b_delay": 2}
    for token in text.split():
        field, _, value = token.partition("=")
        if field == "write_at_b":
            continue
        if field not in settings:
            raise ValueError(f"unknown AXI setting '{token}'")
        settings[field] = int(value)

    # The memory model stalls W at random: a mean wait of n cycles is a chance of n / (n + 1).
    stall = min(97, round(100 * settings["w_stall"] / (settings["w_stall"] + 1)))
    run.mem_mode(ar=0, aw=0, w=stall, r_gap=0, r_delay=(settings["r_delay"],) * 2,
                 b_delay=(settings["b_delay"],) * 2)
    return settings


def hazard_page_word(run, word, page):
    """The word with its DRAM range moved from 0x1000 to 0x10FF into the case's own page."""
    decoded = Decoded(word)
    if decoded.opcode not in (LOAD, STORE):
        return word
    low, high = decoded.dram_range()
    if not HAZARD_FILE_BASE <= low < high <= HAZARD_FILE_BASE + HAZARD_FILE_SPAN:
        raise ValueError(f"'{decoded.describe()}': DRAM range outside 0x1000 to 0x10FF")
    address = run.address(page + low - HAZARD_FILE_BASE)
    return (word & ~MASK32) | (address >> 4)


def replay_hazard_cases(run, cases):
    """Each case on a freshly loaded cache and DRAM page, then its windows stored and compared."""
    image = []
    while len(image) < 4096:
        value = matrix_value(run.random)
        if value not in image:
            image.append(value)
    run.preload_words(run.address(HAZARD_IMAGE), image)
    for number, case in enumerate(cases):
        page = HAZARD_PAGES + 0x1000 * number
        run.preload_range(run.address(page), run.address(page + HAZARD_FILE_SPAN))
        timing = " ".join(case.fields["timing"]) or "back to back"
        offsets = [None]
        sweep = re.search(r"written (\d+) to (\d+) cycles after", timing)
        if sweep:
            offsets = list(range(int(sweep.group(1)), int(sweep.group(2)) + 1))
        elif timing not in ("back to back", "both queued before the first is decoded",
                            "both written before the first is decoded", "single instruction, queue empty after it"):
            raise ValueError(f"case {case.name}: unknown timing '{timing}'")
        notes = [f"bank denial '{text}' not applied" for text in case.fields["bank"]]
        if any("write_at_b" in text for text in case.fields["axi"]):
            notes.append("write_at_b: W data is visible at its beat, and an AR over an unanswered write fails")
        run.listing.append(f"# case {case.name}" + "".join(f"; {note}" for note in notes))

        for offset in offsets:
            run.gaps(0)
            run.mem_mode(ar=0, aw=0, w=0, r_gap=0, r_delay=(0, 2), b_delay=(0, 2))
            run.instr(dma_word(LOAD, run.address(HAZARD_IMAGE), pitch=16, x=0, y=0, width=16, height=16))
            run.drain()
            run.ack()
            settings = hazard_memory(run, " ".join(case.fields["axi"]))
            words = [hazard_page_word(run, hazard_word(text), page) for text in case.fields["instr"]]
            for position, word in enumerate(words):
                if position == 1 and offset is not None:
                    run.delay(offset)
                run.instr(word)

            # a NOP is no fence: its flagged completion comes well before the LOAD's first R beat
            if any("completion is counted while" in text for text in case.fields["expect"]):
                if settings["r_delay"] < 30:
                    raise ValueError(f"case {case.name}: an R delay of 30 cycles or more is needed")
                run.wait_irq(True, settings["r_delay"] * 2 // 3)
            run.drain()
            run.ack()

            rows = max(region[1] + region[3] for region in hazard_regions(case))
            store_region(run, HAZARD_RESULTS + 0x4000 * number, 0, 0, 16, min(rows, 16))


# ============================================================================
# Main
# ============================================================================

RUNS = [
    ("workload", 1, 0x0000, run_workload, "Product, copies and lanes figure."),
    ("arith", 2, 0x8A31, run_arith, "Elementwise and product arithmetic with special values."),
    ("orders", 3, 0x5C07, run_orders, "Access orders, pitches, 4 KB splits, copy engine."),
    ("core_reset", 4, 0x1F00, run_core_reset, "Core reset in mid-traffic."),
    ("ring_reset", 5, 0xF3E1, run_ring_reset, "Ring reset during a product."),
    ("dma_order", 6, 0x0C0D, run_dma_order, "Store and load ordering on one DRAM range."),
    ("overlap", 7, 0x7777, run_overlap, "In-place operations and illegal instructions."),
    ("axi_error", 8, 0xE220, run_axi_error, "AXI error responses and recovery."),
    ("irq_ring", 9, 0x4242, run_irq_ring, "Interrupt acknowledge and ring traffic."),
]


def main():
    parser = argparse.ArgumentParser(description="write the testbench vector files")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    hazard_path = os.path.join(arguments.out, "hazard_cases.txt")
    hazard_cases = read_hazard_cases(hazard_path) if os.path.exists(hazard_path) else []
    half = (len(hazard_cases) + 1) // 2

    runs = list(RUNS)
    runs.append(("stream_1", 10, 0x3A5B, lambda run: run_stream(run, 101, 250), "Random stream, seed 101."))
    runs.append(("stream_2", 11, 0x9D21, lambda run: run_stream(run, 202, 250, hazard_cases[:half]),
                 "Random stream, seed 202" + (", after protocol model scenarios." if hazard_cases else ".")))
    runs.append(("stream_3", 12, 0xBEEF, lambda run: run_stream(run, 303, 250, hazard_cases[half:]),
                 "Random stream, seed 303" + (", after protocol model scenarios." if hazard_cases else ".")))

    for name, seed, segment, program, description in runs:
        if arguments.only and name not in arguments.only:
            continue
        run = Run(name, seed, segment)
        program(run)
        path, watchdog = run.write(arguments.out, description)
        print(f"{path}: {run.index} instructions, {len(run.steps)} steps, {len(run.ar)} AR, "
              f"{len(run.aw)} AW, {len(run.w)} W beats, watchdog {watchdog} cycles")


if __name__ == "__main__":
    main()
