#!/usr/bin/env python3
"""Transaction-level reference model of the cwb codeword builder."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scripts"))
from gen_code_pkg import ldpc_table  # noqa: E402

CHANNELS = 4
PROFILES = 8
RANGES = 64
QUEUES = CHANNELS * PROFILES
CELL_BYTES = 64

# feed limit: a codeword starts with every word that ends within START_BYTES bytes and START_WORDS more in hand,
# and after them a cell must carry SHORT_BYTES bytes or more unless a cell of LEAD_BYTES or more comes just
# before it
START_BYTES = 16
START_WORDS = 4
SHORT_BYTES = 14
LEAD_BYTES = 40

FULL_BYTES = 1779
FULL_BITS = 16200
BCH_BITS = 168
LDPC_BITS = 1800
OVERHEAD_BITS = BCH_BITS + LDPC_BITS
BLOCK_BITS = 360
INFO_BITS = 14400

GF_BITS = 14
GF_ORDER = (1 << GF_BITS) - 1
GF_POLY = (1 << 14) | (1 << 5) | (1 << 3) | (1 << 1) | 1

ID_VALUE = 0x43574231
RANGE_BASE = 0x2000
MBIST_CONTROL = 0x0060
MBIST_STATUS = 0x0064
MBIST_FAIL = 0x0068
REVISION = 0x006C
# revision of the block: 1 on 2.4, and 0 on 2.2 and 2.3, which read an unmapped word
BLOCK_REVISION = 3


# GF(2^14) and the BCH generator

def gf_exp_table():
    exp = []
    value = 1
    for _ in range(GF_ORDER):
        exp.append(value)
        value <<= 1
        if value >> GF_BITS:
            value ^= GF_POLY
    return exp


GF_EXP = gf_exp_table()
GF_LOG = {value: i for i, value in enumerate(GF_EXP)}


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[(GF_LOG[a] + GF_LOG[b]) % GF_ORDER]


def poly_mul(a, b):
    """Carry-less product of two GF(2) polynomials held as ints (bit i = x^i)."""
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


def poly_mod(a, m):
    degree = m.bit_length() - 1
    while a.bit_length() - 1 >= degree:
        a ^= m << (a.bit_length() - 1 - degree)
    return a


def minimal_polynomial(exponent):
    coset = []
    e = exponent % GF_ORDER
    while e not in coset:
        coset.append(e)
        e = 2 * e % GF_ORDER

    # product of (x + alpha^e) over the coset, lowest power first
    coefficients = [1]
    for e in coset:
        root = GF_EXP[e]
        shifted = [0] + coefficients
        scaled = [gf_mul(root, c) for c in coefficients] + [0]
        coefficients = [s ^ t for s, t in zip(shifted, scaled)]
    if any(c > 1 for c in coefficients):
        raise ValueError(f"minimal polynomial of alpha^{exponent} is not binary")
    return sum(c << i for i, c in enumerate(coefficients))


def bch_generator():
    g = 1
    for exponent in range(1, 24, 2):
        g = poly_mul(g, minimal_polynomial(exponent))
    return g


BCH_G = bch_generator()
BCH_MASK = (1 << BCH_BITS) - 1
BCH_TABLE = [poly_mod(i << BCH_BITS, BCH_G) for i in range(256)]


def bch_parity(data):
    """Remainder of m(x) x^168 mod g(x) for the data bytes, as 21 bytes, highest power first."""
    remainder = 0
    for byte in data:
        remainder = ((remainder << 8) & BCH_MASK) ^ BCH_TABLE[(remainder >> (BCH_BITS - 8)) ^ byte]
    return remainder.to_bytes(BCH_BITS // 8, "big")


# LDPC encoder

LDPC_TABLE = ldpc_table()
BLOCK_MASK = (1 << BLOCK_BITS) - 1


def rotate(block, shift):
    """Block held first bit highest: result[j] = block[(j + shift) mod 360]."""
    if shift == 0:
        return block
    return ((block << shift) | (block >> (BLOCK_BITS - shift))) & BLOCK_MASK


def ldpc_parity(info):
    """1,800 parity bits for the BCH codeword bytes, as 225 bytes in stream order."""
    info_bits = 8 * len(info)
    u = int.from_bytes(info, "big") << (INFO_BITS - info_bits)
    used_blocks = -(-info_bits // BLOCK_BITS)
    rows = [0] * 5
    for column, row, shift in LDPC_TABLE:
        if column >= used_blocks:
            continue
        block = (u >> (INFO_BITS - BLOCK_BITS * (column + 1))) & BLOCK_MASK
        rows[row] ^= rotate(block, shift)

    # dual-diagonal solve
    parity = 0
    previous = 0
    for row in range(5):
        previous ^= rows[row]
        parity = (parity << BLOCK_BITS) | previous
    return parity.to_bytes(LDPC_BITS // 8, "big")


def encode(data):
    """Whole codeword bytes: data, BCH parity, LDPC parity."""
    bch = bytes(data) + bch_parity(data)
    return bch + ldpc_parity(bch)


def codeword_words(codeword):
    """Egress words (start, last, odd, data) for the codeword bytes."""
    words = []
    count = len(codeword)
    for i in range(0, count, 2):
        odd = i + 1 == count
        data = codeword[i] << 8 if odd else (codeword[i] << 8) | codeword[i + 1]
        words.append((i == 0, i + 2 >= count, odd, data))
    return words


def merge_bytes(old, new, strobe):
    return sum(((new if strobe >> b & 1 else old) & (0xFF << 8 * b)) for b in range(4))


# range tables and the capacity walk

def range_entry(count, bits, last=False):
    return (last << 31) | (bits << 16) | (count - 1)


class NoCapacity(Exception):
    pass


class Symbol:
    """One profile's symbol as a list of (first subcarrier, count, bits)."""

    def __init__(self, entries):
        self.ranges = []
        first = 0
        for entry in entries:
            count = (entry & 0x1FFF) + 1
            bits = (entry >> 16) & 0xF
            self.ranges.append((first, count, bits))
            first += count
            if entry >> 31:
                break
        self.subcarriers = first
        self.bits = sum(count * bits for _, count, bits in self.ranges)
        if self.bits == 0:
            raise NoCapacity("profile has no bits in its symbol")

    def start(self, position):
        """First subcarrier at or after position with nonzero bits (wrapping)."""
        if position >= self.subcarriers:
            position = 0
        for first, count, bits in self.ranges:
            if bits and position < first + count:
                return max(first, position)
        return self.start(0)

    def bits_to_end(self, start):
        total = 0
        for first, count, bits in self.ranges:
            if start < first + count:
                total += (first + count - max(first, start)) * bits
        return total

    def walk(self, start, needed):
        """Subcarrier that holds the last of needed bits, filling from start."""
        index = next(i for i, (first, count, _) in enumerate(self.ranges) if start < first + count)
        offset = start - self.ranges[index][0]
        while True:
            first, count, bits = self.ranges[index]
            if bits:
                room = (count - offset) * bits
                if needed <= room:
                    return first + offset + -(-needed // bits) - 1
                needed -= room
            index = (index + 1) % len(self.ranges)
            offset = 0


# memory self-test

MACRO_WORDS = 256
MACRO_WIDTHS = (64,) * 8 + (32, 128, 128)
LINK_MACRO = 8
RANGE_MACROS = (9, 10)

# March C-: address order, then each operation as (read, complement of the background)
MARCH_ELEMENTS = (
    (1, ((False, False),)),
    (1, ((True, False), (False, True))),
    (1, ((True, True), (False, False))),
    (-1, ((True, False), (False, True))),
    (-1, ((True, True), (False, False))),
    (-1, ((True, False),)),
)
SOLID = 0
CHECKERBOARD = 1

# clk_core edges from the one that samples the request (edge 0): the idle check at edge 4, operation 1 at edge
# 8, the last compare one edge after the last operation and the results two edges after that, where the core
# leaves its reset as at edge 1 after a rise of core_rst_n, so the credit counters load two edges later
MBIST_PENDING_CYCLES = 4
MBIST_FIRST_OPERATION_EDGE = 8
MBIST_OPERATIONS = 2 * MACRO_WORDS * sum(len(operations) for _, operations in MARCH_ELEMENTS)
MBIST_READS = 2 * MACRO_WORDS * sum(is_read for _, operations in MARCH_ELEMENTS for is_read, _ in operations)
MBIST_WRITES = MBIST_OPERATIONS - MBIST_READS
MBIST_RUN_CYCLES = MBIST_FIRST_OPERATION_EDGE + MBIST_OPERATIONS + 2
MBIST_CREDIT_LOAD_EDGE = MBIST_RUN_CYCLES + 2

MBIST_BUSY = 1 << 0
MBIST_DONE = 1 << 1
MBIST_ANY_FAIL = 1 << 2
MBIST_REFUSED = 1 << 3
MBIST_SWITCHED = 1 << 4
MBIST_FLAGS_SHIFT = 16

FAULT_NONE = 0
FAULT_STUCK = 1
FAULT_TRANSITION = 2
FAULT_DECODER = 3
FAULT_COUPLING = 4


def background_word(width, address, background):
    """Bit i of the checkerboard word at address a is 1 where i + a is odd."""
    if background == SOLID:
        return 0
    odd_bits = int("10" * (width // 2), 2)
    return odd_bits if address % 2 == 0 else odd_bits >> 1


class MemoryFault:
    """stuck: bit reads as value; transition: bit cannot rise; decoder: address reaches the cell of other;
    coupling: a rise of bit forces bit + 1 to 1. All act on the cell at address, in a run from the operation
    after the first `after` operations."""

    def __init__(self, kind, address, bit=0, value=0, other=0, after=0):
        self.kind = kind
        self.address = address
        self.bit = bit
        self.value = value
        self.other = other
        self.after = after


class Macro:
    def __init__(self, width):
        self.width = width
        self.mask = (1 << width) - 1
        self.words = [0] * MACRO_WORDS
        self.fault = None

    def cell(self, address):
        fault = self.fault
        if fault and fault.kind == FAULT_DECODER and address == fault.address:
            return fault.other
        return address

    def read(self, address):
        cell = self.cell(address)
        word = self.words[cell]
        fault = self.fault
        if fault and fault.kind == FAULT_STUCK and cell == fault.address:
            word = word & ~(1 << fault.bit) | fault.value << fault.bit
        return word

    def write(self, address, word):
        cell = self.cell(address)
        fault = self.fault
        if fault and cell == fault.address:
            rises = ~self.words[cell] & word
            if fault.kind == FAULT_TRANSITION and rises >> fault.bit & 1:
                word &= ~(1 << fault.bit)
            if fault.kind == FAULT_COUPLING and rises >> fault.bit & 1:
                word |= 1 << (fault.bit + 1)
        self.words[cell] = word & self.mask


def march(macros, backgrounds=(SOLID, CHECKERBOARD), limit=None):
    """One run on all macros at once, or its first limit operations: the fail flags and the first failing read
    as (macro, address, lowest failing bit, element, background, shared), or None."""
    # a fault that arrives during the run is taken out until its operation and put back at the end
    arrivals = {}
    for macro in macros:
        if macro.fault and macro.fault.after:
            arrivals.setdefault(macro.fault.after, []).append((macro, macro.fault))
            macro.fault = None
    try:
        return march_operations(macros, backgrounds, limit, arrivals)
    finally:
        for arrived in arrivals.values():
            for macro, fault in arrived:
                macro.fault = fault


def march_operations(macros, backgrounds, limit, arrivals):
    flags = 0
    first = None
    count = 0
    for background in backgrounds:
        for element, (order, operations) in enumerate(MARCH_ELEMENTS):
            addresses = range(MACRO_WORDS) if order > 0 else range(MACRO_WORDS - 1, -1, -1)
            for address in addresses:
                for is_read, complement in operations:
                    if limit is not None and count == limit:
                        return flags, first
                    for macro, fault in arrivals.get(count, ()):
                        macro.fault = fault
                    count += 1
                    differences = {}
                    for number, macro in enumerate(macros):
                        expected = background_word(macro.width, address, background)
                        if complement:
                            expected ^= macro.mask
                        if not is_read:
                            macro.write(address, expected)
                            continue
                        difference = macro.read(address) ^ expected
                        if difference:
                            flags |= 1 << number
                            differences[number] = difference
                    if differences and first is None:
                        # the lowest macro number, with the lowest bit that fails in any macro of its type
                        number = min(differences)
                        group = macro_type(number)
                        combined = 0
                        for other, difference in differences.items():
                            if macro_type(other) == group:
                                combined |= difference
                        bit = (combined & -combined).bit_length() - 1
                        # another macro of the recorded type failed on this read, so the bit may be its own
                        shared = int(any(other != number and macro_type(other) == group for other in differences))
                        first = (number, address, bit, element, background, shared)
    return flags, first


def macro_type(number):
    """Data banks, the link RAM and the range tables, by macro number."""
    if number < 8:
        return 0
    if number == 8:
        return 1
    return 2


def mbist_fail_word(first):
    if first is None:
        return 0
    number, address, bit, element, background, shared = first
    return address | bit << 8 | number << 16 | element << 20 | background << 24 | shared << 25 | 1 << 31


def mbist_status_word(flags, done=True):
    return (MBIST_DONE if done else MBIST_BUSY) | (MBIST_ANY_FAIL if flags else 0) | flags << MBIST_FLAGS_SHIFT


def range_location(channel, profile, index):
    """Range-table macro, word address and lane of a range entry."""
    macro = RANGE_MACROS[channel >> 1]
    return macro, (channel & 1) << 7 | profile << 4 | index >> 2, index & 3


# queues

class Frame:
    def __init__(self):
        self.data = bytearray()
        self.complete = False


class Queue:
    def __init__(self):
        self.frames = []
        self.head = 0

    def total_bytes(self):
        return sum(len(f.data) for f in self.frames) - self.head

    def complete_bytes(self):
        complete = sum(len(f.data) for f in self.frames if f.complete)
        if self.frames and self.frames[0].complete:
            complete -= self.head
        return complete

    def cells(self):
        cells = 0
        for i, frame in enumerate(self.frames):
            start = self.head // CELL_BYTES if i == 0 else 0
            cells += -(-len(frame.data) // CELL_BYTES) - start
        return cells

    def pointer(self, taken):
        """First-frame pointer (valid, offset) for a codeword taking `taken` bytes."""
        if self.head == 0:
            return True, 0
        head_frame = self.frames[0]
        remaining = len(head_frame.data) - self.head
        if head_frame.complete and remaining < taken:
            return True, remaining
        return False, 0

    def words(self, count):
        """The frame-relative index of every 8-byte word that holds one of the next count bytes, once each."""
        indices = []
        head = self.head
        for frame in self.frames:
            end = min(len(frame.data), head + count)
            if end > head:
                indices += range(head // 8, (end - 1) // 8 + 1)
            count -= end - head
            head = 0
            if count == 0:
                break
        return indices

    def feed_bytes(self, take):
        """Bytes of the next take that the queue reader can feed to the encoder without a gap (specification,
        Feed limit). The words that end within the first START_BYTES bytes and the START_WORDS words after them
        are in hand when the codeword starts. After them the walk ends after a short cell, or before a cell that
        the ingress is still filling, unless a cell of LEAD_BYTES or more comes just before it."""
        walked = 0
        late_words = 0
        after_lead = False
        head = self.head
        for frame in self.frames:
            length = len(frame.data)
            for first in range(head - head % CELL_BYTES, length, CELL_BYTES):
                position = max(head - first, 0)
                size = min(CELL_BYTES, length - first)
                end = min(size, position + take - walked)
                cell = end - position
                in_hand = late_words < START_WORDS
                filling = not frame.complete and size < CELL_BYTES
                if not in_hand and filling and not after_lead:
                    return walked

                # where each of the cell's words ends in the codeword
                words = (end - 1) // 8 - position // 8 + 1
                ends = [walked + 8 * j - position % 8 for j in range(1, words)] + [walked + cell]
                late_words = min(START_WORDS, late_words + sum(end_ > START_BYTES for end_ in ends))

                walked += cell
                if walked == take:
                    return take
                if not in_hand and cell < SHORT_BYTES and not after_lead:
                    return walked
                after_lead = cell >= LEAD_BYTES
            head = 0
        raise ValueError(f"queue holds fewer than {take} bytes")

    def take(self, count):
        out = bytearray()
        while len(out) < count:
            frame = self.frames[0]
            chunk = frame.data[self.head:self.head + count - len(out)]
            out += chunk
            self.head += len(chunk)
            if self.head == len(frame.data) and frame.complete:
                self.frames.pop(0)
                self.head = 0
        return bytes(out)


class Decision:
    def __init__(self, channel, profile, start, capacity, dbytes, shortened, pointer_valid, pointer, cbytes):
        self.channel = channel
        self.profile = profile
        self.start = start
        self.capacity = capacity
        self.dbytes = dbytes
        self.shortened = shortened
        self.pointer_valid = pointer_valid
        self.pointer = pointer
        self.cbytes = cbytes

    @property
    def kind(self):
        if self.cbytes is None:
            return "full"
        if not self.shortened:
            return "padded"
        if self.capacity < OVERHEAD_BITS:
            return "below-overhead"
        return "shortened" if self.dbytes > self.cbytes else "shortened-unpadded"

    def record(self):
        fields = (self.profile << 29) | (self.start << 16) | (self.pointer << 4)
        return fields | (self.pointer_valid << 15) | (self.shortened << 3)


# the block

class CwbModel:
    def __init__(self):
        self.ranges = [[[None] * RANGES for _ in range(PROFILES)] for _ in range(CHANNELS)]
        self.auto_credit = [False] * CHANNELS
        self.clock_select = 0
        self.macros = [Macro(width) for width in MACRO_WIDTHS]
        self.mbist_running = False
        # enabled cycles of each macro: data-bank traffic and whole self-test runs
        self.reads = [0] * len(MACRO_WIDTHS)
        self.writes = [0] * len(MACRO_WIDTHS)
        self.cw = [[[]] for _ in range(CHANNELS)]
        self.ncp = [[[]] for _ in range(CHANNELS)]
        self.decisions = []
        self.reset_control()
        self.reset_core()

    def reset_control(self):
        self.enable = 0
        self.max_frame_cells = 32
        self.credit_init = [4] * CHANNELS
        self.cell_limit = [56] * CHANNELS

    def reset_core(self):
        self.queues = [Queue() for _ in range(QUEUES)]
        self.open_frame = None
        self.open_queue = None
        self.credit = list(self.credit_init)
        self.position = [0] * CHANNELS
        self.codewords = [0] * CHANNELS
        self.last_channel = CHANNELS - 1
        self.last_profile = [PROFILES - 1] * CHANNELS
        self.mbist_status = 0
        self.mbist_fail = 0

    # reset and segments

    def reset(self, kind):
        """kind 1 core, 2 control, 3 clock (both). A core or clock reset stops a self-test run, and the range
        tables are then left partly written."""
        if kind in (1, 3) and self.mbist_running:
            self.mbist_running = False
            self.ranges = [[[None] * RANGES for _ in range(PROFILES)] for _ in range(CHANNELS)]
        if kind in (1, 3):
            self.reset_core()
        if kind in (2, 3):
            self.reset_control()
        self.end_segment()

    def end_segment(self):
        for c in range(CHANNELS):
            self.cw[c].append([])
            self.ncp[c].append([])

    # AXI

    def write(self, address, data, strobe=0xF):
        """A byte with its strobe low keeps the stored value, and CREDIT_INIT without byte 0 is not written."""
        address &= ~3
        if strobe != 0xF and self.writable(address):
            if 0x0010 <= address < 0x0020 and not strobe & 1:
                return
            data = merge_bytes(self.read(address), data, strobe)
        if address >= RANGE_BASE:
            c, p, r = self.range_index(address)
            self.ranges[c][p][r] = data
        elif address == 0x0008:
            self.enable = data & 1
        elif address == 0x000C:
            self.max_frame_cells = data & 0x1FF
        elif 0x0010 <= address < 0x0020:
            c = (address - 0x0010) // 4
            self.credit_init[c] = data & 0xFF
            self.credit[c] = data & 0xFF
        elif 0x0030 <= address < 0x0040:
            self.cell_limit[(address - 0x0030) // 4] = data & 0x1FF

    @staticmethod
    def writable(address):
        if address >= RANGE_BASE or address in (0x0008, 0x000C):
            return True
        return 0x0010 <= address < 0x0020 or 0x0030 <= address < 0x0040

    def read(self, address):
        address &= ~3
        if address >= RANGE_BASE:
            c, p, r = self.range_index(address)
            if self.ranges[c][p][r] is None:
                raise ValueError(f"range entry {c}/{p}/{r} read before it was written")
            return self.ranges[c][p][r]
        c = (address >> 2) & 3
        if address == 0x0000:
            return ID_VALUE
        if address == 0x0004:
            return self.status()
        if address == 0x0008:
            return self.enable
        if address == 0x000C:
            return self.max_frame_cells
        if 0x0010 <= address < 0x0020:
            return self.credit_init[c]
        if 0x0020 <= address < 0x0030:
            return self.credit[c]
        if 0x0030 <= address < 0x0040:
            return self.cell_limit[c]
        if 0x0040 <= address < 0x0050:
            return self.position[c]
        if 0x0050 <= address < 0x0060:
            return self.codewords[c] & 0xFFFFFFFF
        if address == MBIST_STATUS:
            return self.mbist_status
        if address == MBIST_FAIL:
            return self.mbist_fail
        if address == REVISION:
            return BLOCK_REVISION
        return 0

    @staticmethod
    def range_index(address):
        index = (address - RANGE_BASE) >> 2
        return index >> 9, (index >> 6) & 7, index & 63

    def idle(self):
        return all(q.total_bytes() == 0 for q in self.queues)

    def status(self):
        if self.mbist_running:
            return (self.clock_select << 2) | 1 << 4
        idle = self.idle()
        switch_ready = idle and self.credit == self.credit_init
        return idle | (switch_ready << 1) | (self.clock_select << 2)

    def in_room(self, channel):
        return self.channel_cells(channel) + self.max_frame_cells <= self.cell_limit[channel]

    def channel_cells(self, channel):
        return sum(self.queues[channel * PROFILES + p].cells() for p in range(PROFILES))

    def buffer_cells(self):
        return sum(q.cells() for q in self.queues)

    # memory self-test

    def memory_fault(self, number=None, fault=None):
        """One faulty macro, or none."""
        self.memory_faults({} if number is None else {number: fault})

    def memory_faults(self, faults):
        """Faults as {macro number: fault}, which replace those set before."""
        for macro in self.macros:
            macro.fault = None
        for number, fault in faults.items():
            self.macros[number].fault = fault

    def mbist_request(self):
        """A request clears the results. It starts a run only with STATUS.switch_ready at 1 and CONTROL.enable at
        0, and is refused otherwise. Returns whether it started a run; one made during a run is ignored."""
        if self.mbist_running:
            return True
        self.mbist_fail = 0
        ready = self.idle() and self.open_frame is None and self.credit == self.credit_init
        if not ready or self.enable:
            self.mbist_status = MBIST_REFUSED
            return False
        self.mbist_running = True
        self.mbist_status = MBIST_BUSY
        return True

    def mbist_switch(self):
        if self.mbist_running:
            self.mbist_status |= MBIST_SWITCHED

    def mbist_progress(self, operations):
        """MBIST_STATUS and MBIST_FAIL during a run, after that many operations."""
        macros = []
        for macro in self.macros:
            copy = Macro(macro.width)
            copy.words = list(macro.words)
            copy.fault = macro.fault
            macros.append(copy)
        self.load_range_macros(macros)
        flags, first = march(macros, limit=operations)
        status = mbist_status_word(flags, done=False) | self.mbist_status & MBIST_SWITCHED
        return status, mbist_fail_word(first)

    def load_range_macros(self, macros):
        for channel in range(CHANNELS):
            for profile in range(PROFILES):
                for index in range(RANGES):
                    number, word, lane = range_location(channel, profile, index)
                    entry = self.ranges[channel][profile][index] or 0
                    words = macros[number].words
                    words[word] = words[word] & ~(0xFFFFFFFF << 32 * lane) | entry << 32 * lane

    def mbist_finish(self):
        """The run's outcome. The core then stands as after a core reset, and the range tables hold what the
        run left in their macros."""
        self.load_range_macros(self.macros)
        flags, first = march(self.macros)
        switched = self.mbist_status & MBIST_SWITCHED
        self.mbist_running = False
        for number in range(len(self.macros)):
            self.reads[number] += MBIST_READS
            self.writes[number] += MBIST_WRITES
        self.reset_core()
        self.mbist_status = mbist_status_word(flags) | switched
        self.mbist_fail = mbist_fail_word(first)
        for channel in range(CHANNELS):
            for profile in range(PROFILES):
                for index in range(RANGES):
                    number, word, lane = range_location(channel, profile, index)
                    self.ranges[channel][profile][index] = self.macros[number].words[word] >> 32 * lane & 0xFFFFFFFF
        return flags, first

    # ingress and credits

    def beat(self, channel, profile, sof, eof, nbytes, data):
        queue = self.queues[channel * PROFILES + profile]
        if sof:
            if self.open_frame is not None:
                raise ValueError("frame started while another is open")
            self.open_frame = Frame()
            self.open_queue = queue
            queue.frames.append(self.open_frame)
        elif self.open_queue is not queue:
            raise ValueError("beat outside a frame of this queue")
        count = nbytes if eof else 8
        # word k of a cell goes to bank k, and a frame starts a new cell
        self.writes[len(self.open_frame.data) // 8 % 8] += 1
        self.open_frame.data += data[:count]
        if eof:
            self.open_frame.complete = True
            self.open_frame = None
            self.open_queue = None

    def credit_pulse(self, mask):
        for c in range(CHANNELS):
            if mask >> c & 1:
                self.credit[c] = min(255, self.credit[c] + 1)

    # packer

    def symbol(self, channel, profile):
        return Symbol([e or 0 for e in self.ranges[channel][profile]])

    def eligible(self, queue):
        return queue.total_bytes() >= FULL_BYTES or queue.complete_bytes() > 0

    def next_choice(self):
        if not self.enable:
            return None
        for channel_step in range(1, CHANNELS + 1):
            c = (self.last_channel + channel_step) % CHANNELS
            if self.credit[c] == 0:
                continue
            for profile_step in range(1, PROFILES + 1):
                p = (self.last_profile[c] + profile_step) % PROFILES
                if self.eligible(self.queues[c * PROFILES + p]):
                    return c, p
        return None

    def plan(self, channel, profile, qbytes, cbytes):
        """Decision for a queue holding qbytes, cbytes of them in complete frames."""
        symbol = self.symbol(channel, profile)
        start = symbol.start(self.position[channel])
        capacity = symbol.bits_to_end(start)
        if qbytes >= FULL_BYTES:
            cbytes = None
            dbytes = FULL_BYTES
            shortened = False
        elif capacity >= FULL_BITS:
            dbytes = FULL_BYTES
            shortened = False
        else:
            dbytes = max(cbytes, (capacity - OVERHEAD_BITS) // 8) if capacity >= OVERHEAD_BITS else cbytes
            shortened = True
        decision = Decision(channel, profile, start, capacity, dbytes, shortened, False, 0, cbytes)
        end = symbol.walk(start, 8 * dbytes + OVERHEAD_BITS)
        decision.next_position = 0 if end == symbol.subcarriers - 1 else end + 1
        return decision

    def commit(self, channel, profile):
        queue = self.queues[channel * PROFILES + profile]
        decision = self.plan(channel, profile, queue.total_bytes(), queue.complete_bytes())
        taken = FULL_BYTES if decision.cbytes is None else decision.cbytes

        # a run of short cells would leave gaps in the codeword, so it is cut before the first late cell
        fed = queue.feed_bytes(taken)
        if fed < taken:
            decision = self.plan(channel, profile, fed, fed)
            taken = fed
        decision.pointer_valid, decision.pointer = queue.pointer(taken)
        # a word that two codewords share is read for each of them
        for word in queue.words(taken):
            self.reads[word % 8] += 1
        data = queue.take(taken) + bytes(decision.dbytes - taken)
        self.decisions.append(decision)

        self.position[channel] = decision.next_position
        self.credit[channel] -= 1
        self.codewords[channel] += 1
        self.last_channel = channel
        self.last_profile[channel] = profile

        self.ncp[channel][-1].append(decision.record())
        self.cw[channel][-1].extend(codeword_words(encode(data)))
        return decision

    def drain(self):
        """Commit codewords until nothing more can go; automatic credit returns come back at once."""
        made = []
        while True:
            choice = self.next_choice()
            if choice is None:
                return made
            decision = self.commit(*choice)
            if self.auto_credit[decision.channel]:
                self.credit_pulse(1 << decision.channel)
            made.append(decision)


# self-test

def check_bch_generator():
    g = BCH_G
    assert g.bit_length() - 1 == BCH_BITS, "g(x) degree"
    assert len(set(GF_EXP)) == GF_ORDER, "p(x) is not primitive"
    for i in range(1, 25):
        value = 0
        for k in range(g.bit_length()):
            if g >> k & 1:
                value ^= GF_EXP[(i * k) % GF_ORDER]
        assert value == 0, f"alpha^{i} is not a root of g(x)"
    from gen_code_pkg import bch_generator as package_generator
    package = sum(c << i for i, c in enumerate(package_generator()))
    assert package == g, "g(x) differs from the constants package"


def bch_syndrome(codeword_bytes):
    """Long-division remainder of the BCH codeword (data and parity) by g(x)."""
    return poly_mod(int.from_bytes(codeword_bytes, "big"), BCH_G)


def ldpc_syndrome(info_bytes, parity_bytes):
    """H times the codeword, checked row by row from the table."""
    info_bits = 8 * len(info_bytes)
    u_int = int.from_bytes(info_bytes, "big")
    u = [(u_int >> (info_bits - 1 - i)) & 1 for i in range(info_bits)] + [0] * (INFO_BITS - info_bits)
    p_int = int.from_bytes(parity_bytes, "big")
    p = [(p_int >> (LDPC_BITS - 1 - i)) & 1 for i in range(LDPC_BITS)]
    failures = 0
    for row in range(5):
        circulants = [(column, shift) for column, r, shift in LDPC_TABLE if r == row]
        for j in range(BLOCK_BITS):
            bit = p[BLOCK_BITS * row + j]
            if row:
                bit ^= p[BLOCK_BITS * (row - 1) + j]
            for column, shift in circulants:
                bit ^= u[BLOCK_BITS * column + (j + shift) % BLOCK_BITS]
            failures += bit
    return failures


def check_codeword(data, corrupt_bit=None):
    codeword = bytearray(encode(data))
    dbytes = len(data)
    assert len(codeword) * 8 == 8 * dbytes + OVERHEAD_BITS, "codeword length"
    if corrupt_bit is not None:
        bit = corrupt_bit % (8 * len(codeword))
        codeword[bit // 8] ^= 0x80 >> (bit % 8)
    bch_end = dbytes + BCH_BITS // 8
    errors = []
    if bch_syndrome(codeword[:bch_end]):
        errors.append("BCH remainder is not zero")
    failing = ldpc_syndrome(codeword[:bch_end], codeword[bch_end:])
    if failing:
        errors.append(f"{failing} LDPC parity checks fail")
    words = codeword_words(codeword)
    assert len(words) == -(-len(codeword) // 2) and words[-1][2] == (dbytes % 2 == 1), "word packing"
    return errors


def check_packer():
    # 10 zero-bit subcarriers, 100 at 10 bits, 20 zero-bit, 1000 at 12 bits
    entries = [range_entry(10, 0), range_entry(100, 10), range_entry(20, 0), range_entry(1000, 12, last=True)]
    symbol = Symbol(entries)
    assert symbol.subcarriers == 1130 and symbol.bits == 13000
    assert symbol.start(0) == 10 and symbol.start(115) == 130 and symbol.start(1129) == 1129
    assert symbol.bits_to_end(10) == 13000 and symbol.bits_to_end(130) == 12000
    assert symbol.walk(10, 1000) == 109 and symbol.walk(10, 1001) == 130
    # 16,200 bits from 10 leave 3,200 for the next symbol: 1,000 at 10 bits, then 184 subcarriers at 12
    assert symbol.walk(10, 16200) == 130 + 183

    model = CwbModel()
    for r, entry in enumerate(entries):
        model.write(RANGE_BASE + r * 4, entry)

    def send(size):
        frame = bytes(i % 251 for i in range(size))
        for i in range(0, size, 8):
            chunk = frame[i:i + 8]
            model.beat(0, 0, i == 0, i + 8 >= size, len(chunk), chunk + bytes(8 - len(chunk)))

    # a frames-only codeword on a symbol smaller than a codeword
    model.write(0x0008, 1)
    send(100)
    decision = model.drain()[0]
    assert decision.start == 10 and decision.capacity == 13000 and decision.shortened
    assert decision.dbytes == (13000 - OVERHEAD_BITS) // 8 and decision.record() >> 29 == 0
    assert model.cw[0][0][0][3] == 0x0001 and model.ncp[0][0][0] == (10 << 16) | (1 << 15) | (1 << 3)
    assert model.position[0] == 0

    # a full codeword ends inside the second frame, the next one starts 639 bytes into its data
    model.write(0x0008, 0)
    for size in (1518, 900, 100):
        send(size)
    model.write(0x0008, 1)
    full, rest = model.drain()
    assert (full.start, full.dbytes, full.pointer_valid, full.pointer) == (10, FULL_BYTES, True, 0)
    assert full.next_position == 314
    assert (rest.start, rest.cbytes, rest.dbytes, rest.pointer_valid, rest.pointer) == (314, 739, 978, True, 639)


def mbist_with(faults, backgrounds=(SOLID, CHECKERBOARD), seed=None):
    """A run on fresh macros with faults as {macro number: fault}, from zeros or from random contents."""
    macros = [Macro(width) for width in MACRO_WIDTHS]
    if seed is not None:
        generator = random.Random(seed)
        for macro in macros:
            macro.words = [generator.getrandbits(macro.width) for _ in range(MACRO_WORDS)]
    for number, fault in faults.items():
        macros[number].fault = fault
    flags, first = march(macros, backgrounds)
    return flags, first, macros


def check_mbist():
    assert MBIST_OPERATIONS == 5120 and MBIST_RUN_CYCLES == 5130, "run length"
    assert MBIST_READS == MBIST_WRITES == 2560, "reads and writes of a run"
    assert background_word(8, 0, CHECKERBOARD) == 0b10101010 and background_word(8, 3, CHECKERBOARD) == 0b01010101

    # a clean run passes and leaves the checkerboard in every word
    flags, first, macros = mbist_with({}, seed=3)
    assert flags == 0 and first is None and mbist_fail_word(first) == 0
    assert mbist_status_word(flags) == MBIST_DONE
    for macro in macros:
        assert all(word == background_word(macro.width, a, CHECKERBOARD) for a, word in enumerate(macro.words))

    # each fault gives its macro's flag alone and the first failing read derived by hand
    expected = [
        (3, MemoryFault(FAULT_STUCK, 7, bit=5, value=1), (3, 7, 5, 1, SOLID, 0)),
        (3, MemoryFault(FAULT_STUCK, 7, bit=5, value=0), (3, 7, 5, 2, SOLID, 0)),
        (8, MemoryFault(FAULT_TRANSITION, 200, bit=9), (8, 200, 9, 2, SOLID, 0)),
        (10, MemoryFault(FAULT_DECODER, 10, other=20), (10, 20, 0, 1, SOLID, 0)),
        (10, MemoryFault(FAULT_DECODER, 20, other=10), (10, 20, 0, 1, SOLID, 0)),
        # bit 6 of word 9 is 1 in the checkerboard, so it rises in element 0 and bit 7 fails the read of
        # element 1; bit 6 of word 8 is 0 and rises in element 1 instead
        (0, MemoryFault(FAULT_COUPLING, 9, bit=6), (0, 9, 7, 1, CHECKERBOARD, 0)),
        (0, MemoryFault(FAULT_COUPLING, 8, bit=6), (0, 8, 7, 2, CHECKERBOARD, 0)),
    ]
    for number, fault, first_fail in expected:
        for seed in (None, 5):
            flags, first, _ = mbist_with({number: fault}, seed=seed)
            assert flags == 1 << number and first == first_fail, f"fault {fault.kind} on macro {number}: {first}"

    # the coupling within a word escapes the solid background
    for number in (0, LINK_MACRO, RANGE_MACROS[1]):
        for bit in (0, 13, MACRO_WIDTHS[number] - 2):
            fault = MemoryFault(FAULT_COUPLING, 77, bit=bit)
            assert mbist_with({number: fault}, backgrounds=(SOLID,))[:2] == (0, None), "solid sees the coupling"
            flags, first, _ = mbist_with({number: fault})
            assert flags == 1 << number and first[4] == CHECKERBOARD and first[2] == bit + 1 and first[5] == 0

    # two macros failing on the same read: the lower number is recorded, and both flags are set
    fault = MemoryFault(FAULT_STUCK, 40, bit=3, value=1)
    flags, first, _ = mbist_with({9: fault, 2: MemoryFault(FAULT_STUCK, 40, bit=60, value=1)})
    assert flags == (1 << 9) | (1 << 2) and first == (2, 40, 60, 1, SOLID, 0)
    # two data banks failing on the same read: the lower bank, with the lowest bit of either
    flags, first, _ = mbist_with({2: MemoryFault(FAULT_STUCK, 40, bit=60, value=1),
                                  5: MemoryFault(FAULT_STUCK, 40, bit=7, value=1)})
    assert flags == (1 << 2) | (1 << 5) and first == (2, 40, 7, 1, SOLID, 1)
    # an earlier read wins over a lower macro number
    flags, first, _ = mbist_with({9: fault, 2: MemoryFault(FAULT_STUCK, 41, bit=0, value=1)})
    assert first == (9, 40, 3, 1, SOLID, 0)
    assert mbist_fail_word((9, 40, 3, 1, SOLID, 0)) == 0x8019_0328
    assert mbist_fail_word((9, 40, 3, 1, SOLID, 1)) == 0x8219_0328
    assert mbist_status_word(1 << 9) == MBIST_DONE | MBIST_ANY_FAIL | 1 << 25

    # the model's registers through a run, a refusal and a core reset in mid-run
    # the model's registers through a run, the run so far, refusals and a core reset in mid-run
    model = CwbModel()
    model.write(RANGE_BASE + 4 * (64 * 8 * 2 + 5), 0x1234)
    model.memory_fault(8, MemoryFault(FAULT_STUCK, 3, bit=4, value=1))
    assert model.mbist_request()
    assert model.read(MBIST_STATUS) == MBIST_BUSY and model.read(0x0004) & 0x1F == 0x10
    # the stuck bit fails the read of address 3 in element 1, operation 256 + 2 x 3 + 1
    assert model.mbist_progress(262) == (MBIST_BUSY, 0)
    assert model.mbist_progress(263) == (MBIST_BUSY | MBIST_ANY_FAIL | 1 << 24, 0x8018_0403)
    model.mbist_switch()
    model.mbist_finish()
    assert model.read(MBIST_STATUS) == MBIST_DONE | MBIST_ANY_FAIL | MBIST_SWITCHED | 1 << 24
    assert model.read(MBIST_FAIL) == 0x8018_0403
    # entry (2, 0, 5) is lane 1 of word 1 in range-table RAM 1, and (3, 1, 8) lane 0 of word 146
    assert model.read(RANGE_BASE + 4 * (64 * 8 * 2 + 5)) == 0x55555555
    assert model.read(RANGE_BASE + 4 * (64 * 8 * 3 + 64 + 8)) == 0xAAAAAAAA
    model.memory_fault()
    model.write(0x0008, 1)
    assert not model.mbist_request() and model.read(MBIST_STATUS) == MBIST_REFUSED and model.read(MBIST_FAIL) == 0
    model.write(0x0008, 0)
    model.credit_pulse(1)
    assert not model.mbist_request()
    model.write(0x0010, 4)
    assert model.mbist_request() and model.mbist_request()
    model.reset(1)
    assert model.read(MBIST_STATUS) == 0 and model.ranges[0][0][0] is None


def check_mbist_shared():
    def stuck(address, bit):
        return MemoryFault(FAULT_STUCK, address, bit=bit, value=1)

    # A bit stuck at 1 fails the read of element 1 at its address. Each row gives the faults, the flags and the
    # record (macro, address, bit, element, background, shared).
    rows = [
        # two data banks, the recorded bit from either
        ({1: stuck(40, 50), 6: stuck(40, 12)}, (1, 40, 12, 1, SOLID, 1)),
        ({0: stuck(40, 5), 3: stuck(40, 40)}, (0, 40, 5, 1, SOLID, 1)),
        ({2: stuck(9, 1), 4: stuck(9, 1), 7: stuck(9, 63)}, (2, 9, 1, 1, SOLID, 1)),
        # a macro of another type on the same read, whose lower bit is not taken
        ({4: stuck(40, 33), LINK_MACRO: stuck(40, 3)}, (4, 40, 33, 1, SOLID, 0)),
        ({7: stuck(40, 20), RANGE_MACROS[1]: stuck(40, 2)}, (7, 40, 20, 1, SOLID, 0)),
        ({0: stuck(40, 20), RANGE_MACROS[0]: stuck(40, 2)}, (0, 40, 20, 1, SOLID, 0)),
        # both range tables, and range table 1 with the link RAM
        ({RANGE_MACROS[0]: stuck(40, 100), RANGE_MACROS[1]: stuck(40, 20)}, (9, 40, 20, 1, SOLID, 1)),
        ({RANGE_MACROS[1]: stuck(40, 7), LINK_MACRO: stuck(40, 30)}, (8, 40, 30, 1, SOLID, 0)),
        # a second bank failing two operations later, on the next read, or in a later element
        ({2: stuck(40, 9), 5: stuck(41, 9)}, (2, 40, 9, 1, SOLID, 0)),
        ({2: stuck(40, 9), 5: MemoryFault(FAULT_TRANSITION, 40, bit=3)}, (2, 40, 9, 1, SOLID, 0)),
    ]
    for faults, record in rows:
        expected_flags = sum(1 << number for number in faults)
        flags, first, _ = mbist_with(faults)
        assert flags == expected_flags and first == record, f"faults in {sorted(faults)}: {flags:x} {first}"

    # Faults that arrive after element 4 has passed their addresses fail in element 5, whose reads come one an
    # operation: address 32 is read in operation 2,528 and address 31 in the next.
    late = MemoryFault(FAULT_STUCK, 32, bit=12, value=1, after=2272)
    for other, record in ((32, (1, 32, 12, 5, SOLID, 1)), (31, (1, 32, 50, 5, SOLID, 0))):
        faults = {1: MemoryFault(FAULT_STUCK, 32, bit=50, value=1, after=2272),
                  6: MemoryFault(FAULT_STUCK, other, bit=12, value=1, after=2272)}
        flags, first, macros = mbist_with(faults)
        assert flags == 1 << 1 | 1 << 6 and first == record, f"faults arriving in element 5: {first}"
        assert macros[6].fault.after == 2272
        for operations, expected in ((2527, None), (2528, record)):
            macros = [Macro(width) for width in MACRO_WIDTHS]
            for number, fault in faults.items():
                macros[number].fault = fault
            assert march(macros, limit=operations)[1] == expected
    assert mbist_with({6: late})[1] == (6, 32, 12, 5, SOLID, 0)

    # the record word through a run, resets and a new request
    model = CwbModel()
    model.memory_faults({1: stuck(40, 50), 6: stuck(40, 12)})
    assert model.read(MBIST_FAIL) == 0
    assert model.mbist_request()
    # the read of address 40 in element 1 is operation 256 + 2 x 40 + 1
    assert model.mbist_progress(336) == (MBIST_BUSY, 0)
    shared_word = 0x8211_0C28
    assert model.mbist_progress(337) == (MBIST_BUSY | MBIST_ANY_FAIL | 1 << 17 | 1 << 22, shared_word)
    model.mbist_finish()
    assert model.read(MBIST_FAIL) == shared_word
    model.reset(2)
    assert model.read(MBIST_FAIL) == shared_word
    model.reset(1)
    assert model.read(MBIST_FAIL) == 0 and model.read(MBIST_STATUS) == 0
    model.memory_fault(6, stuck(40, 12))
    assert model.mbist_request()
    model.mbist_finish()
    assert model.read(MBIST_FAIL) == 0x8016_0C28
    model.memory_faults({RANGE_MACROS[0]: stuck(3, 100), RANGE_MACROS[1]: stuck(3, 20)})
    assert model.mbist_request()
    assert model.read(MBIST_FAIL) == 0
    model.mbist_finish()
    assert model.read(MBIST_FAIL) == 0x8219_1403
    model.reset(3)
    assert model.read(MBIST_FAIL) == 0


def check_revision():
    model = CwbModel()
    assert BLOCK_REVISION == 3 and model.read(REVISION) == 3, "REVISION after power-up"
    assert model.read(MBIST_FAIL) == 0 and model.read(REVISION + 4) == 0, "neighbours of REVISION"
    assert all(model.read(REVISION | offset) == 3 for offset in range(4)), "address bits [1:0] of REVISION"

    # writes are ignored, whole or by byte, and leave the neighbours alone
    for data, strobe in ((0xFFFFFFFF, 0xF), (0x0000000E, 0x1), (0, 0xF), (0xFFFFFFF0, 0xE)):
        model.write(REVISION, data, strobe)
        assert model.read(REVISION) == 3, f"REVISION after a write of {data:08x} with strobe {strobe:x}"
    model.write(REVISION + 4, 0xFFFFFFFF)
    assert model.read(REVISION + 4) == 0 and model.read(MBIST_FAIL) == 0

    # every reset, both modes, and a run with a record beside it
    for select in (0, 1):
        model.clock_select = select
        for kind in (1, 2, 3):
            model.reset(kind)
            assert model.read(REVISION) == 3, f"REVISION after reset {kind} in mode {select}"
    model.clock_select = 0
    model.memory_fault(2, MemoryFault(FAULT_STUCK, 1, bit=0, value=1))
    assert model.mbist_request() and model.read(REVISION) == 3
    model.mbist_finish()
    assert model.read(MBIST_FAIL) == mbist_fail_word((2, 1, 0, 1, SOLID, 0)) and model.read(REVISION) == 3
    assert model.read(REVISION + 4) == 0


def check_words():
    queue = Queue()
    for size, complete in ((20, True), (100, True), (70, False)):
        frame = Frame()
        frame.data = bytearray(size)
        frame.complete = complete
        queue.frames.append(frame)
    assert queue.words(27) == [0, 1, 2, 0]
    queue.take(13)
    assert queue.words(7) == [1, 2] and queue.words(10) == [1, 2, 0]
    assert queue.words(7 + 100 + 9) == [1, 2] + list(range(13)) + [0, 1]


def check_feed():
    def queue_of(sizes, open_last=False):
        queue = Queue()
        for size in sizes:
            frame = Frame()
            frame.data = bytearray(size)
            frame.complete = True
            queue.frames.append(frame)
        queue.frames[-1].complete = not open_last
        return queue

    def feeds(queue):
        counts = []
        while queue.total_bytes():
            take = FULL_BYTES if queue.total_bytes() >= FULL_BYTES else queue.complete_bytes()
            counts.append(queue.feed_bytes(take))
            queue.take(counts[-1])
        return counts

    # runs of short frames, cut after the first short cell past the cells in hand
    assert feeds(queue_of([1] * 40)) == [21, 19]
    for size, fed in ((5, 40), (8, 56), (9, 36), (12, 48), (13, 52)):
        assert queue_of([size] * 40).feed_bytes(40 * size) == fed, f"frames of {size} bytes"

    # frames of 14 bytes or more are never cut, even where their last cell is short, since a cell of 40
    # bytes or more comes before it
    for size in (14, 16, 17, 40, 64, 65, 77, 100, 1500):
        count = -(-2 * FULL_BYTES // size)
        assert queue_of([size] * count).feed_bytes(FULL_BYTES) == FULL_BYTES, f"frames of {size} bytes"
    assert feeds(queue_of([65] * 60)) == [FULL_BYTES, FULL_BYTES, 342]
    assert feeds(queue_of([4000])) == [FULL_BYTES, FULL_BYTES, 442]

    # a long frame leads one short frame, and the rest go 21 at a time
    assert queue_of([1500] + [1] * 300).feed_bytes(FULL_BYTES) == 1501
    assert feeds(queue_of([1500] + [1] * 200)) == [1501] + [21] * 9 + [10]

    # the head 3 bytes into a 5-byte frame after a full codeword
    assert feeds(queue_of([1776] + [5] * 60)) == [FULL_BYTES, 37] + [40] * 6 + [20]

    # a frame still arriving, behind a short cell and behind a cell of 40 bytes or more
    assert queue_of([60] * 29 + [50], open_last=True).feed_bytes(FULL_BYTES) == FULL_BYTES
    assert queue_of([20] * 87 + [50], open_last=True).feed_bytes(FULL_BYTES) == 1740

    # a long frame ending 22 and 42 bytes into its last cell, then four beats of a frame still arriving
    assert queue_of([1750, 32], open_last=True).feed_bytes(FULL_BYTES) == 1750
    assert queue_of([1770, 32], open_last=True).feed_bytes(FULL_BYTES) == FULL_BYTES

    # five-byte frames ahead of a long frame, cut after eight frames while the queue holds a full codeword
    assert feeds(queue_of([5] * 40 + [1750])) == [40] * 5 + [1750]

    # the cut codewords through the model, on a symbol that holds a full codeword
    model = CwbModel()
    model.write(RANGE_BASE, range_entry(3000, 12, last=True))
    model.auto_credit[0] = True

    def send(sizes):
        for size in sizes:
            frame = bytes((size + i) % 256 for i in range(size))
            for i in range(0, size, 8):
                chunk = frame[i:i + 8]
                model.beat(0, 0, i == 0, i + 8 >= size, len(chunk), chunk + bytes(8 - len(chunk)))

    send([1500] + [1] * 200)
    model.write(0x0008, 1)
    made = model.drain()
    assert [d.cbytes for d in made] == [1501] + [21] * 9 + [10]
    assert made[0].kind == "padded" and made[0].dbytes == FULL_BYTES
    assert all(d.kind != "full" and d.pointer_valid and d.pointer == 0 for d in made)

    model.write(0x0008, 0)
    send([1776] + [5] * 60)
    model.write(0x0008, 1)
    made = model.drain()
    assert [d.cbytes for d in made] == [None, 37] + [40] * 6 + [20]
    assert [(d.pointer_valid, d.pointer) for d in made[:3]] == [(True, 0), (True, 2), (True, 0)]


def self_test(corrupt_bit=None):
    errors = []
    check_bch_generator()
    check_packer()
    check_words()
    check_feed()
    check_mbist()
    check_mbist_shared()
    check_revision()
    generator = random.Random(1)
    for dbytes in (FULL_BYTES, 1, 777, 1778):
        data = generator.randbytes(dbytes)
        for error in check_codeword(data, corrupt_bit):
            errors.append(f"{dbytes}-byte codeword: {error}")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--corrupt-bit", type=int, help="flip this bit of every codeword before the checks")
    args = parser.parse_args()
    if not args.self_test:
        parser.error("nothing to do (use --self-test)")
    errors = self_test(args.corrupt_bit)
    for error in errors:
        print(f"FAIL {error}")
    if errors:
        return 1
    print("self-test PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
