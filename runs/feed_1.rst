Feed limit: gaps inside codewords of short frames
=================================================

Run ``feed_1`` mended the gaps that a codeword made of many frames of 1 to 5 bytes had inside it on release 2.4
(40 one-byte frames on channel 3, profile 1, with range entry 0x8004_0063: ``cw_valid`` fell after 18 words and
the egress assertion fired). The RTL, the reference model and the testbench case ``short_frames`` were changed
together, on the bench (``signoff run --only lock,design,bench,coverage,mutants``, Verilator) and on placements
of the whole RTL in the 2.2 outline (``make place flow-check``, 8 threads).

Cause
-----

The queue reader spends ENTRY, WAIT and one cycle a word on each cell, and ENTRY waits while an ingress link
write takes the link RAM. A burst of three such writes comes at the end of a multi-cell frame followed by a
single-beat frame, so a cell can cost 5 + n cycles, while the BCH encoder takes 2 bytes a cycle. The packer
committed what the commit rule gave, and the gearbox started with 9 bytes in hand. A one-byte cell is read at
1 byte a cycle at best, because every one-byte cell lies in data bank 0, so no reader speed-up alone can feed a
run of them, and a buffer for the worst run (about 112 bytes with a perfect reader, over 200 with this one) would
take the block over the plan check: the 2.4 RTL already starts placement at 55.93% against a limit of 56.00%.

Mend
----

The codeword is cut where the queue could fall behind, from what the link entries say:

- The gearbox takes a word whenever it fits its 16-byte buffer and starts a codeword with all of its data, or
  with the buffer full and the reader's queue settled (a new reader output: every word that it can fetch for
  now has arrived), so that every word ending within the first 16 bytes and the four words after them are in
  hand.
- A walker in the queue manager (``cwb_qm_walker``, lowest link-RAM priority) reads the link entries of the
  codeword's cells while the packer waits in a new state (MEASURE) before the capacity request. Past the words
  in hand, a cell of fewer than 14 bytes ends the codeword after it, and a cell still being filled ends it
  before it, unless the cell just before carries 40 bytes or more. The packer then commits a frames-only
  codeword of the bytes walked.
- The gearbox asserts that it never leaves the encoder waiting inside a codeword ("packer stall inside a
  codeword"), beside the egress assertion.

The rule took six rounds, each judged on the model over drawn queues and on the bench:

=====  ==============================================  =======================================================
round  rule                                            finding
=====  ==============================================  =======================================================
1      slack in bytes, capped at 16, start at 9 bytes  after each full codeword of a long frame the 13 bytes
                                                       left in its cell went as a codeword of their own, and a
                                                       cap of 16 is more lead than a full gearbox and reader
                                                       queue hold when their words are one byte each
2      slack capped at 0, start at 9 bytes             a head cell of 9 to 15 bytes inside a frame still ended
                                                       the codeword after it, inside the frame
3      start at 16 bytes, short cell below 14 bytes    65-byte frames went one to a codeword: the 1-byte last
                                                       cell follows a whole cell that the rule did not count
4      lead after a whole cell                         65-byte frames cut after each full codeword (41 bytes),
                                                       because the codeword's head cell is not whole
5      start with the reader's queue settled, four     77-byte frames cut after each full codeword (69 bytes)
       words in hand                                   behind a 56-byte head cell
6      lead after a cell of 40 bytes or more           no cut in 12,000 drawn queues of frames of 14 to 2,000
                                                       bytes (six size ranges), 1-byte frames 21 to a codeword
=====  ==============================================  =======================================================

Round 1 was found by the model's self-test of a 4,000-byte frame, round 2 by reading the cut against the commit
rule, round 3 by reading the rule against the integration notes, and rounds 4 and 5 by the model over 65- and
77-byte frames. The bench run of the round 1 model against the round 3 RTL failed 7 of 17 runs on the cut
codewords, which shows that the cases compare the packing.

Area and timing
---------------

=========================================  ============  =============  ==========
RTL                                        synth area    utilization    plan check
=========================================  ============  =============  ==========
2.4, whole RTL (reader queue of 4 words)   n/r           55.93%         PASS
round 1 walker                             16,840.3 um2  56.05%         MISS
round 1 walker, reader queue of 3 words    16,819.3 um2  55.97%         PASS
round 6 walker (reader queue of 4)         16,823.8 um2  56.00%         PASS
=========================================  ============  =============  ==========

The last row is 55.995% exactly (``layout_13``), 0.005 points inside the plan check's limit of 56%. The round 1 walker kept an 8-bit slack with its adders on the link RAM's read data, which after the clock tree
left +21 ps on the slack register. From round 3 on the slack takes two states, so the walker keeps a flag and a
count of up to four words. A reader queue of three words would have given back 21 um2, but it delays a cell's
words by up to four cycles (by a count of issues over six-cycle windows), which the rule would have had to
charge, so the reader keeps its four words. After routing the walker's paths start at the packer's queue
register through the queue table's head mux and keep +35.7 ps at SS in full mode, the worst of the block
(``layout_13``).

Tests
-----

The case ``short_frames`` holds the reported input in full mode, in reduced mode and with ``cw_ready`` stalls,
190 five-byte frames with CELL_LIMIT raised to 190, a 1,500-byte frame followed by one-byte frames, frames of 8,
9, 12, 14 and 16 bytes, a walk that starts 11 bytes before the end of a cell, 40 frames drawn from sizes at the
walk's limits, one-byte and 64-byte frames four at a time, single-beat frames on another channel while the cut
codewords stream, back-to-back single-beat frames to three channels held without credit while one-byte frames
stream on the fourth, and a core reset while a queue's head lies inside a frame. On the 2.4 RTL with the packing
of 2.4 the case fails::

    %Error: cwb_egress.sv:320: Assertion failed in cwb_tb.dut.u_eg: egress gap inside a codeword

at 66,111 ns, and with the expected packing of 2.5 it fails on the first word that differs. On 2.5 the bench
passes 17 of 17, with ``bench_codeword_cycles`` 1,013; the start rule moves the first codeword of the workload
71 ns later (``bench_load_start_ns`` 1,968 against 1,897). No other case changed. Coverage passes.

Sign-off's mutant draw passes 2 of 2. Its first draw left two survivors in the new RTL: the walker's first-cell
flag never set, which the walk from inside a cell catches, and bit 2 of the link RAM's address stuck in the mux
leg that holds while no access is made, which changes the address only while the RAM is disabled and survives.
The third review draw of ``make mutants-review`` (queue reader, walk, packer and gearbox) passes 16 of 16 and
first left seven survivors. The held-credit traffic catches the walk granted the link RAM during a free-list
write. Five remain: the queue table's reset write of ``head_sof`` and close write of ``head_known`` for single
queues (the core reset with a head inside a frame reaches one queue of 32), the packer's ``take`` through a
reset, which is written again before every use, and the reader's ``rd_settled`` with its FINISH term stuck at 1,
which starts a codeword early only where the reader waits longer than its read latency at the start of a
codeword, which no case makes happen. Each added part was run against the mutant it targets by hand:

=========================================  ==============================================  ===========
mutant                                     part of the case                                 bench
=========================================  ==============================================  ===========
walk granted during a free-list write      single-beat frames held without credit           FAIL
``rd_settled`` FINISH term stuck at 1      single-beat frames held without credit           PASS
=========================================  ==============================================  ===========

Not done
--------

The worst-case model (three lost cycles on every cell, the lead of a cell of 40 bytes or more, the words in hand
at the start) was derived from the RTL by reasoning and holds only where the testbench's runs reach it; no case
builds the adversary that takes three link-RAM cycles at every link read.
