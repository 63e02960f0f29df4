#!/usr/bin/env python3
"""Checks of one channel's codewords that hold whenever the block decided them.

Usage: check.py CMD_MEMH WORDS CHANNEL, with the case's command list, from which the frames and symbols are
read, and the records and egress words that the feed-rate bench wrote.
"""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
from cwb_model import (  # noqa: E402
    BCH_BITS, FULL_BITS, FULL_BYTES, OVERHEAD_BITS, RANGE_BASE, RANGES, Symbol, bch_syndrome, ldpc_syndrome,
)

OP_WRITE = 0x01
OP_BEAT = 0x03
PARITY_BYTES = (BCH_BITS + 1800) // 8


class CheckError(Exception):
    pass


class Queue:
    def __init__(self):
        self.data = bytearray()
        self.starts = []
        self.ends = []
        self.taken = 0

    def frame_end_after(self, offset):
        """End of the frame that holds byte offset."""
        for end in self.ends:
            if end > offset:
                return end
        return len(self.data)


def read_case(path, channel):
    queues = {}
    entries = {}
    open_queue = None
    for number, line in enumerate(pathlib.Path(path).read_text().split(), 1):
        word = int(line, 16)
        op = word >> 120
        arg8 = word >> 112 & 0xFF
        arg16 = word >> 96 & 0xFFFF
        arg32 = word >> 64 & 0xFFFFFFFF
        if op == OP_WRITE and arg16 >= RANGE_BASE:
            index = (arg16 - RANGE_BASE) >> 2
            if index >> 9 == channel:
                if any(queue.data for queue in queues.values()):
                    raise CheckError(f"command {number}: range entry written after the channel's first frame")
                entries[(index >> 6) & 7, index & 63] = arg32
        if op != OP_BEAT or arg8 & 3 != channel:
            continue
        profile = arg8 >> 2 & 7
        queue = queues.setdefault(profile, Queue())
        sof = arg16 & 1
        eof = arg16 >> 1 & 1
        count = (arg16 >> 2 & 7) + 1 if eof else 8
        if sof:
            queue.starts.append(len(queue.data))
            open_queue = profile
        elif open_queue != profile:
            raise CheckError(f"command {number}: beat outside a frame")
        queue.data += (word & (1 << 64) - 1).to_bytes(8, "big")[:count]
        if eof:
            queue.ends.append(len(queue.data))
            open_queue = None
    symbols = {}
    for profile in queues:
        symbols[profile] = Symbol([entries.get((profile, r), 0) for r in range(RANGES)])
    return queues, symbols


def read_words(path, channel):
    records = []
    codewords = []
    current = None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "R":
            if int(fields[1]) == channel:
                records.append(int(fields[2], 16))
            continue
        if len(fields) != 4 or fields[0] != "W" or len(fields[2]) != 3:
            raise CheckError(f"{path} line {number}: unparsed line {line!r}")
        if int(fields[1]) != channel:
            continue
        start, last, odd = (flag == "1" for flag in fields[2])
        data = int(fields[3], 16)
        if start != (current is None):
            raise CheckError(f"{path} line {number}: cw_start {int(start)} with {len(codewords)} codewords done")
        if odd and not last:
            raise CheckError(f"{path} line {number}: cw_odd before the last word")
        if start:
            current = bytearray()
        current += bytes([data >> 8]) if odd else data.to_bytes(2, "big")
        if last:
            codewords.append(bytes(current))
            current = None
    if current is not None:
        raise CheckError("the last codeword has no last word")
    return records, codewords


def check_codeword(number, codeword, record, queues, symbols, position):
    """The queue bytes that the codeword carries, its kind and the channel's next position."""
    dbytes = len(codeword) - PARITY_BYTES
    if dbytes < 1:
        raise CheckError(f"codeword {number}: {len(codeword)} bytes")
    bch_end = dbytes + BCH_BITS // 8
    if bch_syndrome(codeword[:bch_end]):
        raise CheckError(f"codeword {number}: BCH remainder is not zero")
    failing = ldpc_syndrome(codeword[:bch_end], codeword[bch_end:])
    if failing:
        raise CheckError(f"codeword {number}: {failing} LDPC parity checks fail")

    profile = record >> 29
    start = record >> 16 & 0x1FFF
    pointer_valid = record >> 15 & 1
    pointer = record >> 4 & 0x7FF
    shortened = record >> 3 & 1
    if profile not in queues:
        raise CheckError(f"codeword {number}: record of profile {profile}, which got no frame")
    queue = queues[profile]
    symbol = symbols[profile]
    expected_start = symbol.start(position)
    if start != expected_start:
        raise CheckError(f"codeword {number}: record starts at subcarrier {start}, expected {expected_start}")
    capacity = symbol.bits_to_end(start)

    # the next 1,779 bytes of the queue, or whole frames and padding
    data = codeword[:dbytes]
    ahead = queue.data[queue.taken:]
    if dbytes == FULL_BYTES and data == ahead[:FULL_BYTES]:
        kind = "full"
        taken = FULL_BYTES
        expected_bytes = FULL_BYTES
    else:
        kind = "frames-only"
        same = 0
        while same < min(dbytes, len(ahead)) and data[same] == ahead[same]:
            same += 1
        ends = [end - queue.taken for end in queue.ends if 0 < end - queue.taken <= same]
        if not ends:
            raise CheckError(f"codeword {number}: does not carry the next frame of profile {profile} whole "
                             f"({same} bytes agree from byte {queue.taken} of the queue)")
        taken = ends[-1]
        if any(data[taken:]):
            raise CheckError(f"codeword {number}: bytes after the {taken} bytes of whole frames are not padding")
        if capacity >= FULL_BITS:
            expected_bytes = FULL_BYTES
        elif capacity >= OVERHEAD_BITS:
            expected_bytes = max(taken, (capacity - OVERHEAD_BITS) // 8)
        else:
            expected_bytes = taken
    if dbytes != expected_bytes:
        raise CheckError(f"codeword {number}: {dbytes} data bytes for {taken} bytes of frames at a capacity of "
                         f"{capacity} bits, expected {expected_bytes}")
    if shortened != (dbytes < FULL_BYTES):
        raise CheckError(f"codeword {number}: shortened flag {shortened} with {dbytes} data bytes")

    # first-frame pointer
    if queue.taken in queue.starts:
        expected_pointer = (1, 0)
    else:
        remaining = queue.frame_end_after(queue.taken) - queue.taken
        expected_pointer = (1, remaining) if remaining < taken else (0, 0)
    if (pointer_valid, pointer) != expected_pointer:
        raise CheckError(f"codeword {number}: pointer {pointer_valid}/{pointer}, expected "
                         f"{expected_pointer[0]}/{expected_pointer[1]}")

    queue.taken += taken
    end = symbol.walk(start, 8 * dbytes + OVERHEAD_BITS)
    return kind, 0 if end == symbol.subcarriers - 1 else end + 1


def main():
    if len(sys.argv) != 4:
        print("usage: check.py CMD_MEMH WORDS CHANNEL", file=sys.stderr)
        return 2
    commands, words, channel = sys.argv[1], sys.argv[2], int(sys.argv[3])
    try:
        queues, symbols = read_case(commands, channel)
        records, codewords = read_words(words, channel)
        if not codewords:
            raise CheckError(f"no codeword on channel {channel}")
        if len(records) != len(codewords):
            raise CheckError(f"{len(records)} records for {len(codewords)} codewords")
        kinds = {"full": 0, "frames-only": 0}
        position = 0
        for number, (codeword, record) in enumerate(zip(codewords, records), 1):
            kind, position = check_codeword(number, codeword, record, queues, symbols, position)
            kinds[kind] += 1
        for profile, queue in sorted(queues.items()):
            if queue.taken != len(queue.data):
                raise CheckError(f"profile {profile}: {queue.taken} of {len(queue.data)} bytes carried")
    except (CheckError, OSError, ValueError) as error:
        print(f"check channel {channel}: FAIL ({error})")
        return 1
    frames = sum(len(queue.ends) for queue in queues.values())
    print(f"check channel {channel}: {len(codewords)} codewords ({kinds['full']} full, {kinds['frames-only']} "
          f"frames-only), {frames} frames carried whole and in order, syndromes zero")
    return 0


if __name__ == "__main__":
    sys.exit(main())
