#!/usr/bin/env python3
"""Cases of the feed-rate check, written from the reference model into OUT/tests/cases/.

Usage: gen.py OUT. OUT/cases.txt gets one line per case with its name and the number of full codewords that
the model makes.
"""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import gen_cases as cases  # noqa: E402

# 20,000 bits, larger than a codeword
LARGE_SYMBOL = [(40, 0), (2000, 10), (40, 0)]
SMALL_SYMBOL = [(100, 4)]


def case_backlog():
    case = cases.Case("feed_backlog")
    case.program(2, 4, LARGE_SYMBOL)
    for c in range(cases.CHANNELS):
        case.credit_return(c, 32)

    # one cell a frame, so the walk of a full codeword takes about 100 link reads
    case.write(cases.MAX_FRAME_CELLS, 32)
    case.write(cases.cell_limit(2), 215)
    case.frames(2, 4, [18] * 198)
    case.enable()
    case.settle()
    case.enable(False)
    case.write(cases.cell_limit(2), 56)
    return case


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
    return case


def main():
    if len(sys.argv) != 2:
        print("usage: gen.py OUT", file=sys.stderr)
        return 2
    out = pathlib.Path(sys.argv[1]).resolve()
    cases.CASE_DIR = out / "tests" / "cases"
    cases.CASE_DIR.mkdir(parents=True, exist_ok=True)
    for old in cases.CASE_DIR.glob("*.memh"):
        old.unlink()

    listing = []
    for build in (case_backlog, case_starve):
        case = build()
        kinds = [decision.kind for decision in case.model.decisions]
        # a padded codeword is as long as a full one at the egress, so it would be measured as one
        if "padded" in kinds:
            raise ValueError(f"{case.name}: the model pads a codeword")
        full = kinds.count("full")
        if full < 2:
            raise ValueError(f"{case.name}: {full} full codewords, no interval to measure")
        case.write_files()
        listing.append(f"{case.name} {full}\n")
        print(case.summary())
    (out / "cases.txt").write_text("".join(listing))
    return 0


if __name__ == "__main__":
    sys.exit(main())
