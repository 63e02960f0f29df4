#!/usr/bin/env python3
"""Cases of the feed-rate check, written from the reference model into OUT/tests/cases/.

Usage: gen.py OUT. OUT/cases.txt gets one line per case with its name, the channel that it measures, the number
of codewords of 16,200 bits that the model makes on that channel, and how that channel's words are checked
(exact or framed).
"""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import gen_cases as cases  # noqa: E402
from cwb_model import CELL_BYTES, FULL_BYTES  # noqa: E402

# 20,000 bits, larger than a codeword
LARGE_SYMBOL = [(40, 0), (2000, 10), (40, 0)]
SMALL_SYMBOL = [(100, 4)]

# six codewords exactly, so that every codeword starts with room for a full one and a frames-only codeword is
# padded, never shortened
FILLED_SYMBOL = [(8100, 12)]
FILLED_SIZES = (14, 16, 18, 20, 24, 30, 40, 50, 64)
FILLED_CHANNEL = 1
FILLED_PROFILE = 3
FILLED_LIMIT = 224
FILLED_LOAD_CELLS = 220
# codewords of frames sent while the queue is kept filled
FILLED_CODEWORDS = 12

BURST_CHANNEL = 2
BURST_WAIT = 809

# testbench settings of these cases
SET_ROOM_PACED = 17
SET_ANCHOR = 18
SET_UNCHECKED = 19

# What the cases check. In every case the bench keeps its own checks (gaps inside a codeword, the port and
# credit rules, the causes of in_ready at 0, STATUS at the end), the feed-rate bench holds the first beat of
# every frame to in_room, and at least as many codewords of 16,200 bits must come on the measured channel as
# the model makes there.
#   exact   every word and record of every channel is compared with the model.
#   framed  the measured channel's words and records are not compared with the model, because where its
#           frames-only codewords end depends on when the block decides them. check.py holds instead that
#           each codeword has zero BCH and LDPC syndromes, carries the next 1,779 bytes of its queue or whole
#           frames and zero padding, is as long as the Commit rule gives for those bytes and its start, and
#           has the start subcarrier, pointer and shortened flag that follow, and that every frame is carried
#           once and in order. Where each codeword ends and how many come are not checked beyond that. The
#           bench then counts the data reads of such a codeword over its whole length for the causes of
#           in_ready at 0, does not watch the channel's wait for service while it drains, and ends the drain
#           on a STATUS read with idle at 1.


def case_backlog():
    case = cases.Case("feed_backlog")
    case.program(2, 4, LARGE_SYMBOL)
    for c in range(cases.CHANNELS):
        case.credit_return(c, 32)

    # one cell a frame, so the walk of a full codeword takes about 100 link reads; MAX_FRAME_CELLS at 1 keeps
    # in_room up for all of them
    case.write(cases.MAX_FRAME_CELLS, 1)
    case.write(cases.cell_limit(2), 215)
    case.frames(2, 4, [18] * 198)
    case.enable()
    case.settle()
    case.enable(False)
    case.write(cases.cell_limit(2), 56)
    return case, 2, "exact"


def case_starve():
    case = cases.Case("feed_starve")
    case.program(3, 1, SMALL_SYMBOL)
    case.program(2, 4, LARGE_SYMBOL)
    case.program(0, 2, cases.ROUND_SYMBOL)
    case.program(1, 0, SMALL_SYMBOL)
    for c in range(cases.CHANNELS):
        case.credit_return(c, 32)

    # 240 cells pass through first, so that the free list refills by link reads during the walk
    case.write(cases.MAX_FRAME_CELLS, 1)
    case.write(cases.cell_limit(3), 150)
    for _ in range(2):
        case.frames(3, 1, [1] * 120)
        case.enable()
        case.settle()
        case.enable(False)
    case.write(cases.cell_limit(3), 56)

    # long frames on channel 2, channels 0 and 1 without credit
    case.write(cases.MAX_FRAME_CELLS, 32)
    case.write(cases.cell_limit(2), 130)
    for c in (0, 1):
        case.set_credit(c, 0)
        case.write(cases.cell_limit(c), 58)
    case.frames(2, 4, [1500] * 4)

    # Single-beat frames arrive back to back from 950 cycles after enable, which is during the walk of the
    # second codeword. MAX_FRAME_CELLS at 1 keeps them within in_room.
    case.write(cases.MAX_FRAME_CELLS, 1)
    case.enable()
    case.wait(950)
    for i in range(110):
        channel = i % 2
        case.frame(channel, 2 if channel == 0 else 0, case.payload(1))
    for c in (0, 1):
        case.set_credit(c, 40)
    case.settle()
    case.enable(False)
    for c in (0, 1, 2):
        case.write(cases.cell_limit(c), 56)
    return case, 2, "exact"


class FilledCase(cases.Case):
    """The load made while disabled goes up to the 220 cells from which the free list can run out."""

    def check_room(self, channel, size):
        model = self.model
        needed = -(-size // CELL_BYTES)
        if model.buffer_cells() + needed > FILLED_LOAD_CELLS:
            raise ValueError(f"{self.name}: frame of {size} bytes does not fit the buffer while disabled")
        if model.channel_cells(channel) + needed > model.cell_limit[channel]:
            raise ValueError(f"{self.name}: frame of {size} bytes exceeds CELL_LIMIT[{channel}] while disabled")


# One queue kept at its cell limit while it sends. With frames of 16 bytes or fewer the queue behind a committed
# codeword holds one codeword at most (112 cells of 16 bytes are 1,792 bytes), so whether the next one is full,
# and where a frames-only one ends, depends on when it is decided. On the aligned symbol every codeword has
# 16,200 bits, and frames-only ones carry fewer bytes than full ones, so the model's count is a floor.
def case_filled(size):
    c = FILLED_CHANNEL
    p = FILLED_PROFILE
    case = FilledCase(f"feed_filled_{size}")
    exact = size > 16
    if not exact:
        case.setting(SET_UNCHECKED, 1 << c)
    case.program(c, p, FILLED_SYMBOL)
    case.write(cases.MAX_FRAME_CELLS, 1)
    for other in range(cases.CHANNELS):
        case.write(cases.cell_limit(other), FILLED_LIMIT if other == c else 0)
    case.set_credit(c, 200)

    # load while disabled
    case.frames(c, p, [size] * FILLED_LOAD_CELLS)

    # one frame at a time, each as soon as in_room allows
    case.enable()
    case.setting(SET_ROOM_PACED, 1)
    case.frames(c, p, [size] * -(-FILLED_CODEWORDS * FULL_BYTES // size))
    case.setting(SET_ROOM_PACED, 0)
    case.settle()
    case.enable(False)
    for other in range(cases.CHANNELS):
        case.write(cases.cell_limit(other), 56)

    return case, c, "exact" if exact else "framed"


# The walk of a queue of 1,500-byte frames held back by single-beat frames to two channels without credit, timed
# from the first word of the queue's first codeword.
def case_burst():
    a = BURST_CHANNEL
    case = cases.Case("feed_burst")
    case.program(3, 1, SMALL_SYMBOL)
    case.program(a, 4, LARGE_SYMBOL)
    case.program(0, 2, cases.ROUND_SYMBOL)
    case.program(1, 0, SMALL_SYMBOL)

    # The free list hands out cells 32 to 255 once in order before it reads links. 240 cells pass through first,
    # so that it refills by link reads during the burst, as in a block that has run a while.
    case.credit_return(3, 32)
    case.write(cases.MAX_FRAME_CELLS, 1)
    case.write(cases.cell_limit(3), 150)
    for _ in range(2):
        case.frames(3, 1, [1] * 120)
        case.enable()
        case.settle()
        case.enable(False)
    case.write(cases.cell_limit(3), 56)

    case.set_credit(a, 200)
    case.write(cases.cell_limit(a), 100)
    for c in (0, 1):
        case.set_credit(c, 0)
        case.write(cases.cell_limit(c), 62)
    case.write(cases.MAX_FRAME_CELLS, 24)
    case.frames(a, 4, [1500] * 4)

    # single-beat frames back to back to the channels without credit, from a fixed cycle after the first word
    case.write(cases.MAX_FRAME_CELLS, 1)
    case.setting(SET_ANCHOR, a)
    case.enable()
    case.wait(BURST_WAIT)
    for i in range(110):
        channel = i % 2
        case.frame(channel, 2 if channel == 0 else 0, case.payload(1))

    # the burst's channels get credit once channel a has sent its codewords back to back
    case.wait(4000)
    for c in (0, 1):
        case.set_credit(c, 40)
    case.settle()
    case.enable(False)
    for c in (0, 1, a):
        case.write(cases.cell_limit(c), 56)
    return case, a, "exact"


def main():
    if len(sys.argv) != 2:
        print("usage: gen.py OUT", file=sys.stderr)
        return 2
    out = pathlib.Path(sys.argv[1]).resolve()
    cases.CASE_DIR = out / "tests" / "cases"
    cases.CASE_DIR.mkdir(parents=True, exist_ok=True)
    for old in cases.CASE_DIR.glob("*.memh"):
        old.unlink()

    builds = [case_backlog, case_starve] + [lambda size=size: case_filled(size) for size in FILLED_SIZES]
    builds.append(case_burst)
    listing = []
    for build in builds:
        case, channel, check = build()
        kinds = [decision.kind for decision in case.model.decisions if decision.channel == channel]
        measured = kinds.count("full") + kinds.count("padded")
        if measured < 2:
            raise ValueError(f"{case.name}: {measured} codewords of 16,200 bits, no interval to measure")
        case.write_files()
        listing.append(f"{case.name} {channel} {measured} {check}\n")
        print(case.summary())
    (out / "cases.txt").write_text("".join(listing))
    return 0


if __name__ == "__main__":
    sys.exit(main())
