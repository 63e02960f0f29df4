Rate of one queue
=================

Run ``feed_3`` measured the interval between codewords of 16,200 bits of one channel at the egress with ``make
feed-rate`` on the 2.5 RTL (commit ``630dbbc``) and on the 2.6 RTL (commit ``1ba4232`` and later), in the
four-state simulator, and derived the walk's worst case on the link RAM with ``scripts/walk_bound.py``.

Cause
-----

On 2.5 the queue table took a queue's head from the reader's finish, and a queue being read was not eligible.
The walk of a queue's next codeword therefore started only when the reader had fetched the last word of the
current one, and it fell in the roughly 110 cycles that the encoders spend on the parity. A codeword of 18-byte
frames has about 100 link entries, at least two cycles each, so full codewords of one queue came up to 1,298
cycles apart when the queue was kept filled. The walk also ranked below the free list's refill reads, which a
burst of single-beat frames to channels without credit can keep busy on every cycle that the ingress leaves.

Fix
---

The walker keeps where it stops (cell, byte position, and whether a frame starts there). That stop is where
the reader will end the same codeword, and the queue table takes it as the queue's head when the reader accepts
the command. A queue is eligible while it is read, and the walk of its next codeword starts about 22 cycles after
the reader takes the current one. The record's first-frame pointer comes from the walk, so the frame-length
registers of the queue table, the reader and the ingress, and the ingress's second link write of a frame's
length, were removed. The walk ranks above the refill reads.

The first feed-rate run of that change (commit ``f3c662e``) failed ``filled_18`` on the testbench's comparison::

    BENCH FAIL channel 1 segment 0 NCP record 3: got 6fd28000, expected 6fd28090 (case feed_filled_18, ...)

The third walk of the queue had started right after the reader took the second codeword and found only 546
bytes of whole frames behind it, because the first codeword's cells had come back to the free list in one chain
when its read ended and the ingress, held by CELL_LIMIT, had not yet refilled them. The block sent a correct
frames-only codeword of 546 bytes, padded to full length, where 2.5 and the model sent a full one. Commit
``1ba4232`` has the reader hand its cells back every 16 cells (one join write, one or two cycles of the reader),
so the queue is refilled while it is read.

Intervals
---------

Largest interval between consecutive codewords of 16,200 bits of the measured channel, in clk_core cycles, with
the bound of 1,013 (``make feed-rate``, four cases side by side, a few seconds in all):

=============  ==========================================  =====  =====
case           traffic                                     2.5    2.6
=============  ==========================================  =====  =====
backlog        one queue of 18-byte frames, no ingress     1,105  1,013
starve         long frames, burst timed from the enable    1,170  1,013
burst          long frames, burst 809 cycles after the     1,135  1,013
               first word (the block owner's case)
filled_14      one queue kept at CELL_LIMIT 224            1,194  1,013
filled_16                                                  1,237  1,013
filled_18                                                  1,298  1,013
filled_20                                                  1,256  1,013
filled_24                                                  1,194  1,013
filled_30                                                  1,057  1,013
filled_40                                                  1,041  1,013
filled_50                                                  1,013  1,013
filled_64                                                  1,013  1,013
=============  ==========================================  =====  =====

Every case of 2.6 passes, and every one of 2.5 fails on the interval but ``filled_50`` and ``filled_64``. From 18
bytes up, every codeword is full and every word and record is compared with the reference model. At 14 and 16
bytes the cut of a frames-only codeword depends on when the block decides, so ``tests/feed_rate/check.py`` checks
those codewords instead (zero syndromes, whole frames in order, padding, record fields)::

    2.5  check channel 1: 14 codewords (13 full, 1 frames-only), 1555 frames carried whole and in order, syndromes zero
    2.6  check channel 1: 15 codewords (10 full, 5 frames-only), 1555 frames carried whole and in order, syndromes zero

The 1,555 frames of 16 bytes take 14 codewords at 1,237 cycles on 2.5 (17,318 cycles) and 15 codewords at 1,013
on 2.6 (15,195 cycles). The decision of 2.6 comes while the codeword before it is still held in the buffer, so
a queue that CELL_LIMIT holds to about two codewords gets some frames-only codewords where 2.5 got full ones,
and still carries its frames sooner.

A probe beside the testbench (not in the repository) listed every walk on 2.6:

=========  =====  ===================  ==================  ===============================
case       walks  most entries a walk  most cycles a walk  least cycles from answer to the
                                                           end of the codeword before
=========  =====  ===================  ==================  ===============================
filled_14  16     128                  277                 621
filled_18  15     100                  241                 633
backlog    3      100                  223                 651
burst      22     30                   71                  n/a (short codewords between)
=========  =====  ===================  ==================  ===============================

No walk waited more than two cycles for a grant.

Worst case
----------

``scripts/walk_bound.py`` lets every other requester of the link RAM act as late and as often as the RTL
allows and gives the most cycles from a walk's first request to its k-th grant::

     entries  fresh cells  refilled cells
          50          273             212
         100          547             420
         150          817             628

Once the never-used cells are gone, the longest walk (about 150 entries) ends within 630 cycles of the
decision, and with the capacity unit's 95 cycles the decision is made well inside the 890 cycles that a codeword
of 16,200 bits gives it. While never-used cells remain after a core reset, the same adversary reaches 817 cycles,
about 30 too many. That adversary has the reader read an entry every five cycles for the whole walk, which it
cannot do on cells of 14 bytes or more because it follows the encoder. This case is argued, not simulated, and
the README lists it.

With the refill reads ranked before the walk, as on 2.5, the same script finds no bound: ingress writes and
refill reads can then take every cycle, and only the free cells end a burst. The walk keeps its rank above them.
