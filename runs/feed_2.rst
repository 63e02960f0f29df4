Review of the feed limit
========================

Run ``feed_2`` reviewed the feed limit of release 2.5 (the link walk of the queue manager, the packer's MEASURE
state, and the gearbox's start and take rules) against the requirements, the specification's Commit rule and
Feed limit, the interface document and the integration notes. It worked cases through the RTL of commit
``2791af6`` in the four-state simulator and through the reference model. Its findings are in the design review
(Review of the feed limit).

Three review benches were used, none of which is in the repository:

- a probe beside the project's testbench that holds back the queue reader's link RAM grant for K cycles of every
  link entry (the specification's worst case is K = 3), with K more on the entry after a cell closed by the
  ingress or after a short cell behind a cell of 40 bytes or more, and lists every walk and codeword start;
- a bench of random and directed traffic on 1 to 32 queues that checks every codeword byte against the frames
  sent and every first-frame pointer, with core, clock and control resets, CONTROL.enable and CREDIT_INIT writes
  and self-test requests landing in walks;
- a monitor of the walk beside the project's testbench, which counts cuts, cuts before a cell still being
  filled and cuts of full codewords.

What came out of them as committed checks is ``make feed-rate`` (own check) and the cases listed below.

Budgets
-------

==================================  ==========================================  =====================================
Claim of the specification          From the RTL                                Simulated
==================================  ==========================================  =====================================
up to 5 + n cycles a cell           ENTRY, at most 3 cycles lost to ingress     no entry lost more than 3 cycles in
                                    link writes, WAIT, a cycle a word; only     60 runs with real ingress traffic on
                                    ingress writes rank above the reader, and   other channels
                                    ``in_ready`` is low after every beat that
                                    completes a cell
fewer than 14 bytes                 a 14-byte cell feeds 7 cycles, the next     120 cells of 14 bytes pass with 3
                                    2-word cell takes 7: exact, no margin       cycles held on every entry and stall
                                                                                with 4; the same for 17 bytes
40 bytes leave 11 ahead             a 1-byte cell costs 5.5 cycles, 11 bytes    passes with 7 more cycles held on the
                                                                                covered entry, fails with 8
second link read of a closed cell   covered by the same lead                    passes with 6 to 8 more cycles
four words in hand                  the start rule gives exactly the words      every run
                                    that the walk counts as in hand
28 or 29 reads, about 60 cycles     2 cycles a read                             58 to 62 cycles for 28 to 30 reads
==================================  ==========================================  =====================================

Codeword interval
-----------------

A queue is not decided while the reader reads it, so the walk of the next codeword of the same queue starts
after the reader has fetched the current codeword's last word. About 110 cycles are left before the next start,
which hold a walk of about 55 reads. Full codewords from one queue of equal frames loaded while disabled, on a
symbol of 20,000 bits, with no other traffic:

===========  ===============  ===========  ====================  ==========================
Frame bytes  Reads a walk     Walk cycles  Interval on 2.5       Interval on 2.4 RTL
===========  ===============  ===========  ====================  ==========================
18           100              202          1,105                 1,013
20           90               182          1,083                 1,013
24           75               152          1,051                 not run
30           60               122          1,023                 not run
65           55               112          1,014                 not run
70           51               104          1,013                 not run
1,500        29 to 30         60 to 62     1,013                 not run
===========  ===============  ===========  ====================  ==========================

With a queue of 1,500-byte frames, 230 cells through the buffer before (so that the free list refills by link
reads) and 110 single-beat frames to channels 0 and 1 without credit from 950 cycles after the enable, the
ingress writes a link entry every other cycle and the refill reads take the cycles between. The walk got no read
for the whole burst::

    PROBE walk of 272 cycles, 29 reads, ends at cycle 4568
    PROBE egress start cycle 4612 after 1170

The interval reached 1,176 cycles at another start offset. ``make feed-rate`` holds both cases, the first with
18-byte frames::

    feed_rate backlog: 2 full codewords, 1 interval measured, largest 1105 cycles, FAIL (interval of 1105 cycles over 1013, ...)
    feed_rate starve: 3 full codewords, 1 interval measured, largest 1170 cycles, FAIL (interval of 1170 cycles over 1013, ...)

On the 2.4 RTL (commit ``51b1a1b``) the first case passes with 1,013 cycles and fails with a bound of 900 cycles.

Decision after the snapshot
---------------------------

The walk sees whether a cell is still being filled when it reads its link entry. Frame A of 1,750 bytes whole,
then four beats of frame B, then one credit, gave the same snapshot in every run (1,782 bytes queued, 1,750 of
them complete). Only the time at which B's fifth to eighth beats arrived changed the codeword::

    STRESS EVAL at 1146000: st_bytes 1782 st_cbytes 1750
    lag 50:  STRESS walk done at 1206000: take 1779 left 0
             STRESS codeword queue 0 D 1779 data 1779 record 00008000
    lag 60:  STRESS walk done at 1205000: take 1779 left 29
             STRESS codeword queue 0 D 1750 data 1750 record 00008008

The monitor saw 70 cuts in the 12 runs of the sign-off bench, all in ``short_frames`` and all of frames-only
codewords. No run cut a full codeword or cut before a cell still being filled, and a mutant of the packer that
leaves ``full`` set after a cut passed all 12 runs.

The case ``short_frames`` now reaches both paths with results that do not depend on timing (commit
``42de122``). On a symbol of 400 bits, frame A whole (1,750 bytes, 22 of them in its last cell, or 1,770 bytes
with 42), then the first four beats of a 500-byte frame B, then the enable, and B's rest 400 or 1,600 cycles
later, well after the walk: the first gives a 1,750-byte frames-only codeword and then B, the others a full
codeword that ends 9 bytes into B, whose last bytes the reader takes from B's open cell. Then 40 five-byte
frames ahead of a 1,750-byte frame go out as five frames-only codewords of 40 bytes, although the queue holds a
full codeword at each decision. The packer mutant above and a walker mutant that never sees an open cell pass
every older case and fail the new rounds::

    BENCH FAIL channel 3 segment 11 NCP record 49: got 20008000, expected 20008008 (case short_frames, ...)
    BENCH FAIL channel 3 segment 11 word 875 of codeword: got start 0 last 0 odd 0 data 3cd4, expected 0ae64 (...)

Without the 1,750-byte round the packer mutant still fails, on the first cut of the five-byte frames (NCP record
55). The run of the case takes 3.0 s in Verilator against 2.7 s before.

Cases that held
---------------

- Alternating 13- and 14-byte frames, 39- and 40-byte frames, 40 then two 1-byte frames, chains of 14 and 17
  bytes with 40, 1, 1 and 40, 13, 13 among them, 1- and 64-byte frames, and a 1,790-byte frame followed by
  1-byte frames, on symbols of 400 and 20,000 bits, with 0 and 3 cycles held on every entry, in full and reduced
  mode and with 40% ``cw_ready`` stalls; 120 drawn mixes of 1 to 128 bytes; 32 codewords that start inside a
  frame at each offset from 1 to 64; single-beat and mixed frames to channels without credit while the patterns
  are read. No stall, and the RTL and the model cut every codeword at the same byte.
- 20,000 drawn queues of complete frames of 14 to 2,000 bytes in the model alone: no cut.
- Random traffic on 32 queues, frames of 1 to 1,800 bytes, 1,000,000 cycles for each of four seeds, and traffic
  with pauses of 30 to 400 cycles inside frames, 1,500,000 cycles for each of two seeds: no gap, no byte lost
  or repeated, every pointer right.
- Core resets (12 rounds) and clock resets (10 rounds) landing in a walk, then frames at once; about 400 control
  resets, 450 CONTROL.enable writes and 440 CREDIT_INIT writes in walks for each of two seeds; 474 self-test
  requests during walks, all refused.
- The documented counts (21 one-byte frames, 8, 7 and 4 frames of 5, 8 and 12 bytes) and the 33 flops that the
  change added to the scan chains (11,638 to 11,671).

Not covered: a mode switch during a walk, a control reset or CONTROL.enable at 0 with the packer in MEASURE
(the runs above landed them in walks generally), runs on the netlist or in Verilator, a proof that three
ingress link writes in a row are the most, and sustained mixed traffic in which the frames of the burst are
also served.
