# ----------------------------------------------------------------------------
# mxu_model.py  Instruction-level reference model of the block
# ----------------------------------------------------------------------------
"""Instructions run in program order.

None marks an element or DRAM word whose content is undefined (a failed load,
a failed store, a core reset), and it spreads to every result that reads it.
"""

import fp32

MASK32 = 0xFFFFFFFF

# ============================================================================
# Encodings
# ============================================================================

NOP, LOAD, STORE, MATMUL, MATMAC, ADD, SUB, MUL, DIV, COPY, TRANSPOSE, FILL, IDENTITY = range(13)
NAMES = ["NOP", "LOAD", "STORE", "MATMUL", "MATMAC", "ADD", "SUB", "MUL", "DIV", "COPY",
         "TRANSPOSE", "FILL", "IDENTITY", "ILLEGAL_D", "ILLEGAL_E", "ILLEGAL_F"]

UNIT_LOAD, UNIT_STORE, UNIT_LANES, UNIT_DIVIDER, UNIT_COPY = range(5)
UNIT_OF = {LOAD: UNIT_LOAD, STORE: UNIT_STORE, MATMUL: UNIT_LANES, MATMAC: UNIT_LANES,
           ADD: UNIT_LANES, SUB: UNIT_LANES, MUL: UNIT_LANES, DIV: UNIT_DIVIDER,
           COPY: UNIT_COPY, TRANSPOSE: UNIT_COPY, FILL: UNIT_COPY, IDENTITY: UNIT_COPY}

STATUS_OK, STATUS_ILLEGAL, STATUS_LOAD_ERROR, STATUS_STORE_ERROR = range(4)

RESP_OKAY, RESP_EXOKAY, RESP_SLVERR, RESP_DECERR = range(4)

# ring register indices
REG_ID, REG_CAPABILITY, REG_STATUS, REG_IRQ_ACK, REG_ERROR_CLEAR, REG_SCRATCH = range(6)
ID_VALUE = 0x4D585531

PAGE = 4096
BEAT = 16


# ============================================================================
# Instruction words
# ============================================================================

def compute_word(opcode, irq=0, width=1, height=1, depth=1, d=(0, 0), a=(0, 0), b=(0, 0)):
    """Compute or copy instruction; sizes in windows (1 to 16)."""
    return ((opcode << 60) | (irq << 59) | ((width - 1) << 52) | ((height - 1) << 48)
            | ((depth - 1) << 44) | (d[0] << 40) | (d[1] << 36) | (a[0] << 32) | (a[1] << 28)
            | (b[0] << 24) | (b[1] << 20))


def fill_word(value, irq=0, width=1, height=1, d=(0, 0)):
    return ((FILL << 60) | (irq << 59) | ((width - 1) << 52) | ((height - 1) << 48)
            | (d[0] << 40) | (d[1] << 36) | (value & MASK32))


def dma_word(opcode, address, irq=0, column=0, pitch=1, x=0, y=0, width=1, height=1):
    """LOAD or STORE; address is the byte address of element (0, 0)."""
    assert address % BEAT == 0 and 0 <= pitch < 1024
    return ((opcode << 60) | (irq << 59) | (column << 58) | (pitch << 48) | (x << 44) | (y << 40)
            | ((width - 1) << 36) | ((height - 1) << 32) | ((address >> 4) & MASK32))


class Region:
    """Rectangle of whole windows."""

    def __init__(self, x, y, width, height):
        self.x, self.y, self.width, self.height = x, y, width, height

    def fits(self):
        return self.x + self.width <= 16 and self.y + self.height <= 16

    def overlaps(self, other):
        return (self.x < other.x + other.width and other.x < self.x + self.width
                and self.y < other.y + other.height and other.y < self.y + self.height)

    def same(self, other):
        return (self.x, self.y, self.width, self.height) == (other.x, other.y, other.width, other.height)

    def windows(self):
        return [(self.x + i, self.y + j) for j in range(self.height) for i in range(self.width)]

    def __repr__(self):
        return f"({self.x},{self.y} {self.width}x{self.height})"


class Decoded:
    """Fields and regions of one instruction word."""

    def __init__(self, word):
        self.word = word
        self.opcode = (word >> 60) & 0xF
        self.irq = (word >> 59) & 1
        self.name = NAMES[self.opcode]
        self.sources = []
        self.destination = None

        if self.opcode in (LOAD, STORE):
            self.column = (word >> 58) & 1
            self.pitch = ((word >> 48) & 0x3FF) * BEAT
            x, y = (word >> 44) & 0xF, (word >> 40) & 0xF
            width, height = ((word >> 36) & 0xF) + 1, ((word >> 32) & 0xF) + 1
            self.address = (word & MASK32) << 4
            region = Region(x, y, width, height)
            if self.opcode == LOAD:
                self.destination = region
            else:
                self.sources = [region]
            return

        width, height = ((word >> 52) & 0xF) + 1, ((word >> 48) & 0xF) + 1
        depth = ((word >> 44) & 0xF) + 1
        d = ((word >> 40) & 0xF, (word >> 36) & 0xF)
        a = ((word >> 32) & 0xF, (word >> 28) & 0xF)
        b = ((word >> 24) & 0xF, (word >> 20) & 0xF)
        self.width, self.height, self.depth = width, height, depth
        self.value = word & MASK32
        if self.opcode in (MATMUL, MATMAC):
            self.sources = [Region(*a, depth, height), Region(*b, width, depth)]
            self.destination = Region(*d, width, height)
        elif self.opcode in (ADD, SUB, MUL, DIV):
            self.sources = [Region(*a, width, height), Region(*b, width, height)]
            self.destination = Region(*d, width, height)
        elif self.opcode == COPY:
            self.sources = [Region(*a, width, height)]
            self.destination = Region(*d, width, height)
        elif self.opcode == TRANSPOSE:
            self.sources = [Region(*a, height, width)]
            self.destination = Region(*d, width, height)
        elif self.opcode in (FILL, IDENTITY):
            self.destination = Region(*d, width, height)

    # ------------------------------------------------------------------------
    # Legality
    # ------------------------------------------------------------------------
    def legal(self):
        if self.opcode >= 0xD:
            return False
        regions = self.sources + ([self.destination] if self.destination else [])
        if not all(region.fits() for region in regions):
            return False
        if self.destination is None:
            return True
        in_place = self.opcode in (ADD, SUB, MUL, DIV, COPY)
        for source in self.sources:
            if source.overlaps(self.destination):
                if not (in_place and source.same(self.destination)):
                    return False
        return True

    def unit(self):
        return UNIT_OF.get(self.opcode)

    # ------------------------------------------------------------------------
    # DRAM range and bursts
    # ------------------------------------------------------------------------
    def lines(self):
        """Number of DRAM rows (row-major) or columns (column-major), beats in each."""
        region = self.destination if self.opcode == LOAD else self.sources[0]
        if self.column:
            return 4 * region.width, region.height
        return 4 * region.height, region.width

    def dram_range(self):
        """Byte range [low, high) of a LOAD or STORE."""
        lines, beats = self.lines()
        return self.address, self.address + (lines - 1) * self.pitch + BEAT * beats

    def bursts(self):
        """List of bursts (address, [beat (line, index)]), in issue order."""
        lines, beats = self.lines()
        result = []
        for line in range(lines):
            start = self.address + line * self.pitch
            index = 0
            while index < beats:
                address = start + BEAT * index
                room = (PAGE - address % PAGE) // BEAT
                count = min(beats - index, room, 16)
                result.append((address, [(line, index + k) for k in range(count)]))
                index += count
        return result

    def beat_elements(self, line, index):
        """Cache coordinates (x, y) of the four words of one beat, low word first."""
        region = self.destination if self.opcode == LOAD else self.sources[0]
        x0, y0 = 4 * region.x, 4 * region.y
        if self.column:
            return [(x0 + line, y0 + 4 * index + k) for k in range(4)]
        return [(x0 + 4 * index + k, y0 + line) for k in range(4)]

    def describe(self):
        if self.opcode in (LOAD, STORE):
            region = self.destination if self.opcode == LOAD else self.sources[0]
            order = "col" if self.column else "row"
            return (f"{self.name} {order} addr=0x{self.address:09X} pitch={self.pitch} "
                    f"region={region} irq={self.irq}")
        if self.opcode == FILL:
            return f"FILL d={self.destination} value=0x{self.value:08X} irq={self.irq}"
        if self.opcode >= 0xD or self.opcode == NOP:
            return f"{self.name} irq={self.irq}"
        return f"{self.name} d={self.destination} sources={self.sources} irq={self.irq}"


# ============================================================================
# DRAM
# ============================================================================

def background(seed, address):
    """Initial content of the DRAM word at a byte address (only bits 19:2 count)."""
    x = (((address >> 2) & 0x3FFFF) * 0x9E3779B1 + seed * 0x85EBCA6B) & MASK32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


class Dram:
    """Word-addressed DRAM with a hashed background."""

    def __init__(self, seed):
        self.seed = seed
        self.words = {}
        self.writer = {}
        self.touched = set()

    def read(self, address):
        self.touched.add(address)
        if address in self.words:
            return self.words[address]
        return background(self.seed, address)

    def write(self, address, value, writer=None):
        self.touched.add(address)
        self.words[address] = value
        self.writer[address] = writer


# ============================================================================
# Machine
# ============================================================================

class Outcome:
    """What one instruction did, for the vector files."""

    def __init__(self, decoded, status):
        self.decoded = decoded
        self.status = status
        self.read_bursts = []      # (address, beats, error beat or None, response)
        self.write_bursts = []     # (address, [[4 words]], response, [[4 producers]])


class MxuModel:

    def __init__(self, seed):
        self.dram = Dram(seed)
        self.cache = [[None] * 64 for _ in range(64)]
        self.writer = [[0] * 64 for _ in range(64)]
        self.completions = 0
        self.issued = 0
        self.acknowledged = 0
        self.flags = 0             # bit 0 illegal, 1 load error, 2 store error
        self.count = 0

    # ------------------------------------------------------------------------
    # Status
    # ------------------------------------------------------------------------
    def status_word(self):
        return ((self.completions & 0xFF) | (self.flags << 20) | ((self.issued & 0xFF) << 24))

    def core_reset(self):
        self.completions = 0
        self.issued = 0
        self.acknowledged = 0
        self.flags = 0

    def error_clear(self, value):
        # The testbench sets a flag's bit both in bits 2:0 and in bits 22:20, so
        # either reading of the register gives this result.
        self.flags &= ~((value | (value >> 20)) & 0x7)

    def irq(self):
        return (self.completions & 0xFF) != (self.acknowledged & 0xFF)

    # ------------------------------------------------------------------------
    # Undefined state after a core reset
    # ------------------------------------------------------------------------
    def forget(self, decoded):
        """Mark everything that an instruction may have written as undefined."""
        if not decoded.legal():
            return
        if decoded.destination is not None:
            for wx, wy in decoded.destination.windows():
                for y in range(4 * wy, 4 * wy + 4):
                    for x in range(4 * wx, 4 * wx + 4):
                        self.cache[y][x] = None
        if decoded.opcode == STORE:
            for address, beats in decoded.bursts():
                for k in range(len(beats)):
                    for w in range(4):
                        self.dram.write(address + BEAT * k + 4 * w, None, self.count)

    # ------------------------------------------------------------------------
    # Execution
    # ------------------------------------------------------------------------
    def execute(self, word, failure=None):
        """Run one instruction in program order.

        failure is (burst number, beat, response) for a LOAD whose read burst
        answers an error, or (burst number, response) for a STORE.
        """
        decoded = Decoded(word)
        self.count += 1
        self.issued += 1
        if not decoded.legal():
            outcome = Outcome(decoded, STATUS_ILLEGAL)
            self.flags |= 1
        else:
            outcome = Outcome(decoded, STATUS_OK)
            handler = {LOAD: self._load, STORE: self._store, MATMUL: self._product,
                       MATMAC: self._product, ADD: self._elementwise, SUB: self._elementwise,
                       MUL: self._elementwise, DIV: self._elementwise, COPY: self._copy,
                       TRANSPOSE: self._transpose, FILL: self._fill, IDENTITY: self._identity}
            if decoded.opcode in handler:
                handler[decoded.opcode](decoded, outcome, failure)
            if decoded.destination is not None:
                for wx, wy in decoded.destination.windows():
                    for y in range(4 * wy, 4 * wy + 4):
                        for x in range(4 * wx, 4 * wx + 4):
                            self.writer[y][x] = self.count
        if decoded.irq:
            self.completions = (self.completions + 1) & 0xFF
        return outcome

    def _load(self, decoded, outcome, failure):
        bursts = decoded.bursts()
        failed = failure is not None
        for number, (address, beats) in enumerate(bursts):
            error_beat, response = None, RESP_OKAY
            if failed and number == failure[0]:
                error_beat, response = failure[1], failure[2]
            outcome.read_bursts.append((address, len(beats), error_beat, response))
            for k, (line, index) in enumerate(beats):
                for w, (x, y) in enumerate(decoded.beat_elements(line, index)):
                    value = self.dram.read(address + BEAT * k + 4 * w)
                    self.cache[y][x] = None if failed else value
        if failed:
            outcome.status = STATUS_LOAD_ERROR
            self.flags |= 2

    def _store(self, decoded, outcome, failure):
        bursts = decoded.bursts()
        failed = failure is not None
        for number, (address, beats) in enumerate(bursts):
            response = failure[1] if failed and number == failure[0] else RESP_OKAY
            data = []
            producers = []
            for k, (line, index) in enumerate(beats):
                words = [self.cache[y][x] for x, y in decoded.beat_elements(line, index)]
                data.append(words)
                producers.append([self.writer[y][x] for x, y in decoded.beat_elements(line, index)])
                for w, value in enumerate(words):
                    self.dram.write(address + BEAT * k + 4 * w, None if failed else value, self.count)
            outcome.write_bursts.append((address, data, response, producers))
        if failed:
            outcome.status = STATUS_STORE_ERROR
            self.flags |= 4

    def _element(self, region, i, j):
        return self.cache[4 * region.y + j][4 * region.x + i]

    def _product(self, decoded, outcome, failure):
        a, b = decoded.sources
        d = decoded.destination
        rows, columns, depth = 4 * d.height, 4 * d.width, 4 * decoded.depth
        result = [[None] * columns for _ in range(rows)]
        for i in range(rows):
            for j in range(columns):
                accumulator = fp32.POS_ZERO if decoded.opcode == MATMUL else self._element(d, j, i)
                for k in range(depth):
                    left = self._element(a, k, i)
                    right = self._element(b, j, k)
                    if accumulator is None or left is None or right is None:
                        accumulator = None
                    else:
                        accumulator = fp32.fma(left, right, accumulator)
                result[i][j] = accumulator
        for i in range(rows):
            for j in range(columns):
                self.cache[4 * d.y + i][4 * d.x + j] = result[i][j]

    def _elementwise(self, decoded, outcome, failure):
        operation = {ADD: fp32.add, SUB: fp32.sub, MUL: fp32.mul, DIV: fp32.div}[decoded.opcode]
        a, b = decoded.sources
        d = decoded.destination
        result = []
        for j in range(4 * d.height):
            for i in range(4 * d.width):
                left, right = self._element(a, i, j), self._element(b, i, j)
                value = None if left is None or right is None else operation(left, right)
                result.append((i, j, value))
        for i, j, value in result:
            self.cache[4 * d.y + j][4 * d.x + i] = value

    def _copy(self, decoded, outcome, failure):
        a = decoded.sources[0]
        d = decoded.destination
        values = [(i, j, self._element(a, i, j)) for j in range(4 * d.height) for i in range(4 * d.width)]
        for i, j, value in values:
            self.cache[4 * d.y + j][4 * d.x + i] = value

    def _transpose(self, decoded, outcome, failure):
        a = decoded.sources[0]
        d = decoded.destination
        values = [(i, j, self._element(a, j, i)) for j in range(4 * d.height) for i in range(4 * d.width)]
        for i, j, value in values:
            self.cache[4 * d.y + j][4 * d.x + i] = value

    def _fill(self, decoded, outcome, failure):
        d = decoded.destination
        for j in range(4 * d.height):
            for i in range(4 * d.width):
                self.cache[4 * d.y + j][4 * d.x + i] = decoded.value

    def _identity(self, decoded, outcome, failure):
        d = decoded.destination
        for j in range(4 * d.height):
            for i in range(4 * d.width):
                self.cache[4 * d.y + j][4 * d.x + i] = fp32.ONE if i == j else fp32.POS_ZERO
