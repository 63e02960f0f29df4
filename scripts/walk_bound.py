#!/usr/bin/env python3
"""Worst-case time of the feed limit's walk on the link RAM.

Every cycle the other requesters of the link RAM are chosen to delay the walk as much as the RTL allows:
ingress link writes at least two cycles apart, entry reads of the queue reader at least three cycles apart
(a request waits until it is granted), joins of the free list at least 48 cycles apart (one every 16 cells
that the reader hands back), and refill reads for the prefetch of four free cells. Prints, for walks of k
entries, the most cycles from the walk's first request to its k-th grant, with never-used cells at hand (the
first 224 cells after a core reset) and with every cell refilled by a link read.
"""

import functools
import sys

sys.setrecursionlimit(100000)

PREFETCH = 4
JOIN_GAP = 48


@functools.lru_cache(maxsize=None)
def worst(entries, write_gap, read_gap, read_waiting, walk_waiting, join_waiting, join_since, cells, refill_wait,
          fresh):
    """Most cycles until `entries` more grants of the walk."""
    if entries == 0:
        return 0
    longest = 0
    writes = [False, True] if write_gap >= 2 and (fresh or cells > 0) else [False]
    reads = [read_waiting] if read_waiting else ([False, True] if read_gap >= 3 else [False])
    joins = [True] if join_waiting else ([False, True] if join_since >= JOIN_GAP else [False])
    for write in writes:
        for read in reads:
            for join in joins:
                refill = not fresh and cells < PREFETCH and not refill_wait
                read_grant = not write and read
                join_grant = not write and not read and join
                walk_grant = not write and not read and not join and not walk_waiting
                refill_grant = not write and not read and not join and walk_waiting and refill
                cycles = 1 + worst(
                    entries - walk_grant,
                    1 if write else min(write_gap + 1, 2),
                    1 if read_grant else min(read_gap + 1, 3),
                    read and not read_grant,
                    walk_grant,
                    join and not join_grant,
                    0 if join_grant else min(join_since + 1, JOIN_GAP),
                    cells if fresh else cells - write + refill_grant,
                    refill_grant,
                    fresh,
                )
                longest = max(longest, cycles)
    return longest


def main():
    print(f"{'entries':>8} {'fresh cells':>12} {'refilled cells':>15}")
    for entries in (1, 2, 5, 10, 20, 50, 100, 150):
        fresh = worst(entries, 2, 3, False, False, False, JOIN_GAP, PREFETCH, False, True)
        refilled = max(worst(entries, 2, 3, False, False, False, JOIN_GAP, cells, False, False)
                       for cells in range(PREFETCH + 1))
        print(f"{entries:>8} {fresh:>12} {refilled:>15}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
