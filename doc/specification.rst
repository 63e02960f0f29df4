Thornbill-CWB specification
===========================

Thornbill-CWB is the downstream OFDM codeword builder of one RF port of a DOCSIS 4.0 CMTS chip. It takes
frames from the traffic manager, queues them per channel and profile, packs them into codewords of the long
code (16,200 bits), BCH and LDPC encodes them, and sends them to the symbol mapper as one 16-bit stream. A
next-codeword pointer (NCP) record goes out ahead of each codeword. The block serves four OFDM channels with
eight profiles each. It is built flat as one level, top module ``cwb``, on ASAP7, and is closed at 1,024 MHz in
three functional modes (full, reduced and scan shift) and the scan capture test mode on one routed database. Its ports, registers and formats are
specified in the interface description.

Data flow
---------

Data moves from west to east through the units below. All units but the control unit run on clk_core.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Unit
     - Instance
     - Contents
   * - clock and reset
     - ``u_clk``
     - three-leg glitch-free mux, divide-by-2, reset synchronizers, root clock gates, switch flag
   * - control
     - ``u_ctl``
     - AXI4-Lite slave and register file on clk_ctl
   * - queue manager
     - ``u_qm``
     - ingress port, 32 queues, free list, eight data banks, link RAM, room per channel, link walk before
       each commit
   * - capacity unit
     - ``u_cap``
     - two range-table RAMs, range walk, start subcarrier, shortening decision, channel positions
   * - packer
     - ``u_pk``
     - channel and profile selection, credit counters, commit rule, 64-to-16-bit gearbox, padding, NCP records
   * - BCH encoder
     - ``u_bch``
     - 168-bit remainder, 16 bits per cycle with an 8-bit last step
   * - LDPC encoder
     - ``u_ldpc``
     - 360-bit ping-pong block buffer, pipelined rotator, 1,800-bit accumulator, parity solve, parity output
       register
   * - egress
     - ``u_eg``
     - output FIFO, NCP record FIFO, codeword sequencing, egress and NCP ports

Ingress words are 64 bits wide and are written as 64-byte cells. Word k of a cell goes to data bank k, and
all eight words of a cell share one bank address, so one address holds one cell. The link RAM entry at the same
address holds the next-cell link, the byte count of the cell and the start- and end-of-frame flags. Each queue
keeps its head (cell, byte position and whether a frame starts there), tail, byte count and complete-frame byte
count in registers. The free list is linked through the link
RAM, and a small prefetch of free cell indices is kept so that an arriving cell does not wait for a RAM read.

The packer selects a queue, has the queue manager walk the link entries of the cells that the codeword would take
(see Feed limit), asks the capacity unit where the codeword starts and whether it is shortened, sends the NCP
record, and then reads the queue 64 bits at a time into a 16-byte gearbox and feeds the BCH encoder 16 bits per
cycle. The gearbox takes a word from the reader whenever the word fits its buffer. The BCH encoder passes the
data through and appends its parity. The LDPC encoder passes the BCH codeword through to the egress FIFO while it
accumulates the parity, and the parity follows from its output register. The egress sends each codeword without a
gap once its first word has been offered.

Throughput
----------

A full codeword is 16,200 bits. At 16 bits per cycle that is 1,012 words and one last word of 8 bits, so a full
codeword takes 1,013 cycles. Codewords follow each other without a gap, so the sustained rate is one full
codeword per 1,013 cycles of clk_core. This holds for a single queue and under any ingress traffic, because
the walk of the feed limit runs while the codeword before it streams (see Feed limit).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Mode
     - clk_core
     - Coded rate delivered
     - Coded rate needed
   * - full, four 192 MHz channels
     - 1,024 MHz
     - 16.4 Gb/s
     - 9.2 Gb/s
   * - reduced, two 192 MHz channels
     - 614.4 MHz
     - 9.8 Gb/s
     - 4.6 Gb/s

The delivered rate is 16,200 bits times the clock rate over 1,013 cycles. The needed rate is an upper bound
for a 192 MHz channel at 4096-QAM, 192 MHz times 12 bits or 2.304 Gb/s, before the cyclic prefix and pilots
are taken out.

The BCH and LDPC encoders take 16 bits each cycle, so they set no further limit. The LDPC information part
is 40 blocks of 360 bits. A block is complete every 22.5 cycles and carries at most five circulants, so one
circulant accumulated per cycle (``CIRC_PER_CYCLE`` = 1) is enough. ``CIRC_PER_CYCLE`` = 2 adds a second rotator
and accumulator input and changes only the area.

The ingress takes one 64-bit beat a cycle, 65.5 Gb/s, but pauses for one cycle after each beat that completes a
cell, while the cell's link entry is written, so its peak is 8 beats in 9 cycles (58.3 Gb/s). The packer reads 2
bytes per cycle from the buffer, which is one bank word every 4 cycles on average. A packer read takes priority
over an ingress write to the same bank, so ingress keeps at least three quarters of that peak, several times the
14.4 Gb/s of frame data that a full codeword every 1,013 cycles carries.

Codeword construction
---------------------

Queues and frames
~~~~~~~~~~~~~~~~~

Queue q = 8 x channel + profile holds the frames of one channel and profile. Frames arrive whole and one at a
time, so at most one frame is open at the ingress. A frame starts a new cell, and its last cell can be partly
filled.

In the rules below, D is the number of data bytes of a codeword, B the bytes of complete frames in the queue
and Qb all bytes in the queue, including an open frame.

Commit rule
~~~~~~~~~~~

A queue is eligible when Qb >= 1,779 or B > 0.

When Qb >= 1,779, the codeword is full. It carries D = 1,779 bytes from the queue and can end inside a frame,
even an open one. A frame longer than a codeword therefore passes as full codewords while it arrives.

Otherwise the codeword carries all B bytes of the complete frames, and an open frame stays queued. Let C be the
number of bits from the start subcarrier S to the end of the symbol (see Capacity and position).

* If C >= 16,200, then D = 1,779 and bytes B to 1,778 are padding. The codeword is not shortened.
* If 1,968 <= C < 16,200, the codeword is shortened and D = max(B, floor((C - 1,968) / 8)). Bytes B to D - 1
  are padding.
* If C < 1,968, the codeword is shortened and D = B.

Padding bytes are 0x00. Padding does not follow part of a frame, because a frames-only codeword carries whole
frames. A shortened codeword has D < 1,779, and the shortened flag of its NCP record is set.

The feed limit below can end a codeword before the point that these rules give.

Every decision takes a snapshot of the queue. Bytes that arrive after the decision do not change the codeword,
with one exception. The walk of the feed limit sees whether a cell is still being filled when it reads the cell's
link entry. It reads the entries in queue order from the decision on, the last one of the longest walk within
about 630 cycles of the decision (see Feed limit). A full codeword whose bytes reach into the first cell of a
frame still arriving therefore ends before that frame when the ingress has not closed the cell by the time the
walk reaches it, and stays full when it has. Both codewords are correct, and the NCP record tells them apart.

Feed limit
~~~~~~~~~~

The BCH encoder takes 2 bytes a cycle once a codeword has started, and the queue reader can spend up to 3 + n
clk_core cycles on a cell of n bank words: one for the link entry, up to one lost while an ingress link write
takes the link RAM first (ingress link writes come at least two cycles apart), one for the entry's read data, and
one for each word. Every 16 cells it also spends one or two cycles handing the cells back to the free list. The
rule below is sized for 5 + n cycles, which leaves two cycles of margin on every link entry. At 5 + n cycles a
cell of fewer than 14 bytes brings less encoder time than the read of the cell after it takes, and a run of such
cells would leave the encoder without data. A cell of 40 bytes or more leaves the queue at least 11 bytes ahead of
the encoder, even where the gearbox and the reader's queue are full, which covers one such cell after it, or the
second read of the link entry that the reader makes when the ingress closes a cell that the reader is in.
The gearbox and the reader's queue are too small to bank more lead than that.

The gearbox starts a codeword with all of its data, or with its 16-byte buffer full and the reader's queue
holding every word that the reader can fetch for now, and it takes a word from the reader whenever the word
fits its buffer. A codeword therefore starts with every word that ends within its first 16 bytes and the four
words after them in hand.

Before each commit, the queue manager walks the link entries of the cells that the codeword would take, in
queue order, while the packer waits. For each cell whose first word is not in hand at the start, the walk
ends the codeword

* after the cell, if it carries fewer than 14 bytes of the codeword, or
* before the cell, if the ingress is still filling it,

unless the cell just before it carries 40 bytes or more. A codeword that the walk ends early carries the F
bytes before the end, and the rules above apply with B = F: it is a frames-only codeword, never full. Every
cell of a frame but the last is a whole cell, so the end always falls between frames.

Frames of 14 bytes or more never end a codeword early, except before a frame that is still arriving, since the
short last cell of a longer frame follows a whole cell. A run of shorter frames goes out in several
codewords, for example 1-byte frames 21 to a codeword and 5-, 8- and 12-byte frames 8, 7 and 4 to a codeword.

A cell of 14 bytes feeds the encoder for 7 cycles, which is what the rule allows for the read of a following
2-word cell, and 2 cycles more than that read can take.

The walk starts at the decision from the queue's head and stops where the codeword ends. Its stop (cell, byte
position and whether a frame starts there) is where the reader will end the codeword, and it becomes the
queue's head when the reader takes the command. The walk of a queue's next codeword therefore runs while the
reader still reads the current one, and a queue is eligible while it is read. The walk also gives the NCP
record's first-frame pointer.

On the link RAM the walk ranks below the ingress writes, the reader and the free list's joins of the cells that
the reader hands back, and above the free list's refill reads. It reads one entry every two cycles when nothing
else asks. Ingress link writes come at least two cycles apart, the reader's entry reads at least three, and the
joins, one for every 16 cells read, at least 48. Once the 224 never-used cells after a core reset have been
handed out, each new cell also needs a refill read, which waits for the walk. The worst timing of all the other
requesters then holds a walk of 50, 100 and 150 entries to 212, 420 and 628 cycles from its first request, which
comes two cycles after the decision (run ``feed_3``). The longest walk is about 150 entries: up to about 20 small
cells in hand at the start, then cells of 14 bytes or more. With the capacity unit's answer, at most 95 cycles,
the decision is made within about 730 cycles of its start.

The next decision starts about 22 cycles after the reader takes a codeword, and a codeword of 16,200 bits, full or
padded, keeps the gearbox busy until about 890 cycles after that start, so codewords of 16,200 bits follow each
other without a gap whatever the queues and the ingress traffic. A shortened codeword streams for less than that,
and the codeword after it can start later than its end. The reader hands the cells that it has read back to the
free list every 16 cells, so the ingress can refill a queue held at its CELL_LIMIT while the queue is read, and
the next decision of that queue finds it refilled up to the reader's last 16 cells.

Before the never-used cells are gone, the ingress needs no refill read, and the same worst case gives 817
cycles for 150 entries, so that decision could come too late by about 30 cycles. That worst case has the reader
read an entry every five cycles for the whole walk, which it cannot do on cells of 14 bytes or more, since it
follows the encoder at one such cell every 7 cycles. It is argued here and not simulated.

While a walk runs, the free list's refill reads take only the cycles that the walk leaves, so a burst of frames
of one or two beats can be taken more slowly than without a walk, single-beat frames at about one every 4 cycles
instead of every 2 (integration notes, Traffic manager).

Codeword bits
~~~~~~~~~~~~~

A codeword has N = 8D + 168 + 1,800 bits (16,200 when full). It is sent as the D data bytes, the 21 bytes of
BCH parity and the 225 bytes of LDPC parity, each byte most significant bit first. It takes
ceil((D + 246) / 2) egress words, and its last word carries one byte exactly when D is odd.

BCH code
~~~~~~~~

The outer code is a systematic binary BCH code with t = 12 over GF(2^14). The field is built on the primitive
polynomial p(x) = x^14 + x^5 + x^3 + x + 1. This is the polynomial that ETSI EN 302 307-1 (DVB-S2), section 5.3.1
(outer encoding, BCH), gives for the short frame, and the DOCSIS 3.1 Physical Layer Specification uses that
short-frame BCH code as the outer code in its forward error correction section. The generator g(x) is the
product of the minimal polynomials of alpha, alpha^3, ..., alpha^23 and has degree 168.

The message polynomial m(x) holds the 8D data bits with the first bit at the highest power. The missing leading bits of a
shortened codeword count as zero, so one encoder serves every length. The parity is m(x) x^168 mod g(x) and is sent
highest power first.

The encoder takes one 16-bit step per cycle, and an 8-bit step for a last data word that holds one byte. A full
codeword has 14,232 data bits, which is 889.5 words, and a shortened codeword can end on any byte. The first
parity byte joins the last data byte in the same word in that case.

LDPC code
~~~~~~~~~

The inner code is a (16200, 14400) code with 360 x 360 circulants. The information bits u[0] to u[14399] are the
BCH codeword bits in stream order (8D + 168 bits), followed by zeros up to 14,400. The zeros are not sent. The
information is cut into 40 blocks, u_b = u[360b] to u[360b + 359] for b = 0 to 39, and blocks that hold only
padding zeros can be skipped.

The accumulator has five rows a_0 to a_4 of 360 bits. For each circulant (b, r, s) of the table,
a_r[j] is XORed with u_b[(j + s) mod 360] for j = 0 to 359. After the last block the parity is solved through
the dual diagonal: p_0 = a_0 and p_r = a_r XOR p_(r-1) for r = 1 to 4. The parity is sent as p_0[0] to
p_0[359], then p_1, up to p_4.

The circulant table is a stand-in. It has the dimensions of the DOCSIS 3.1 long code (40 information column
blocks of 360 bits, five block rows, 1,800 parity bits) and its dual-diagonal parity structure, but it is not
the long code's table, which the project does not hold. Codewords of this block therefore do not decode in a
DOCSIS 3.1 receiver until the real table replaces the stand-in. The table is a generated constants package,
so replacing it changes no interface. The datapath and its timing carry over, and the accumulate time and the
area follow the number of circulants. The stand-in is defined as follows.

* Column block b < 8 has a circulant in every row (weight 5).
* Column block b >= 8 has weight 3, in rows b mod 5, (b + 1) mod 5 and (b + 3) mod 5.
* The shift of circulant (b, r) is s = (37 b^2 + 101 r + 13) mod 360.

This gives 136 circulants per codeword.

First-frame pointer
~~~~~~~~~~~~~~~~~~~

The NCP record carries a pointer to the first frame that starts in the codeword, as a byte offset in its data
field. When the queue head is at the first byte of a frame, the pointer is valid and 0. Otherwise, when the
head frame is complete and its remaining bytes R are fewer than the bytes taken from the queue, the pointer is
valid and equal to R. In all other cases it is not valid.

The walk of the feed limit gives the pointer. It starts with the queue head's frame-start flag, and each cell
that it takes whole passes its end-of-frame flag on to the next cell. The pointer is the offset of the first
cell of the codeword that starts a frame, and it is valid when there is one. The record can thus be built when
the codeword is committed and leaves before the codeword's first word.

Capacity and position
---------------------

Each profile of each channel has a symbol described by up to 64 ranges. A range gives a number of subcarriers
and the bits that each of them carries. The symbol of a profile is ranges 0 to L, where L is the first range
with its last flag set, or 63. Its subcarriers are numbered from 0 in range order. A range with 0 bits holds
subcarriers that carry no data (excluded subcarriers, for example).

Every channel has a position P, the subcarrier at which its next codeword may start (0 after a core reset).
For a codeword of profile p at position P:

* The start subcarrier S is the first subcarrier at or after P that carries bits in p's ranges. The search
  wraps to subcarrier 0 of the next symbol, and it also starts from 0 when P lies beyond the end of p's symbol.
* C is the sum of the bits of subcarriers S to the end of the symbol. It decides shortening.
* The codeword fills subcarriers from S on, each with its bits, skipping zero-bit subcarriers and wrapping
  through as many symbols as needed. It ends on the subcarrier that holds its last bit, which may be only
  partly used.
* The next position is that subcarrier + 1, or 0 when it was the last subcarrier of the symbol.

A profile whose symbol carries no bits at all gets no start subcarrier, and its channel waits. Software
must not program such a profile. The profiles of a channel normally describe the same subcarriers with their
own loadings, and a symbol can hold at most 8,192 subcarriers, which is the range of S and P.

The range walk reads one range-table word, four ranges, per step. From the RAM address register to the compare
against the codeword budget it takes at most 6 cycles, so that the decision (D, shortened, S) is made before
the NCP record and the first word of the codeword. The position update after a decision runs in the
background while the codeword streams, and the capacity unit takes no new request from the packer until it is
done.

Selection and credits
---------------------

The packer serves channels in round-robin order. Only channels that have a credit and at least one eligible
queue take part, and the search starts after the channel served last. Within the channel it picks, in
round-robin order again, among the eligible profiles, starting after that channel's last served profile. After
a core reset the first search starts at channel 0 and profile 0. A queue that is not eligible is never
selected, so a queue that waits for the rest of an open frame holds back no other queue.

The symbol mapper returns a pulse on ``cw_credit[c]`` each time it frees room for one whole codeword of channel c.
Each channel has an 8-bit credit counter that is loaded from CREDIT_INIT[c] at a core reset and when
CREDIT_INIT[c] is written, is decremented at each commit on the channel, and is incremented on each pulse up to
255. The load of a core reset waits for the first cycle in which the control domain is out of its reset, because
CREDIT_INIT may not yet hold its reset value when the core reset ends. No channel has credit while the load is
pending. The counters are clocked through the always-open root gate, so no pulse is lost while the block is idle.
``cw_ready`` only stalls a codeword in progress. A slow channel holds back no other channel, because it stops
being selected once its credits are used up.

While CONTROL.enable is 0, no codeword is committed. A codeword already committed is completed.

The packer decides the next codeword while the current one streams, and commits it only up to the feed limit
(see Feed limit), so that every committed codeword reaches the BCH encoder without a stall, from the queue or
from padding.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 18 16 26

   * - Memory
     - Macro
     - Count
     - Size (um)
     - Wrapper
     - Use
   * - data bank
     - fakeram_256x64
     - 8
     - 16.72 x 42
     - ``sram_256x64``
     - one 64-bit word of each cell
   * - link RAM
     - fakeram7_256x32
     - 1
     - 8.36 x 42
     - ``sram_256x32``
     - link, byte count and frame flags of each cell
   * - range table
     - fakeram_256x128
     - 2
     - 16.72 x 84
     - ``sram_256x128``
     - four 32-bit ranges per word

The data banks hold 8 x 256 x 64 bits, which is 16 KB or 256 cells of 64 bytes. Each of the 32 queues keeps an
empty cell for the first word of its next frame, and only the queue receiving a frame writes into its own, so 225
cells can hold data. The ingress also takes a beat only while a free cell is prefetched for the next cell, so the
sum of the CELL_LIMIT values should not exceed 224 cells. Their reset value of 56 gives exactly that sum. The
range tables hold 4 channels x 8 profiles x 64 ranges x 32 bits = 64 Kb, which is exactly two 256 x 128 macros.
Range-table RAM 0 holds channels 0 and 1, and RAM 1 holds channels 2 and 3. The word address is {channel[0],
profile, range[5:2]} and range[1:0] selects the 32-bit lane, lane 0 being bits [31:0].

The wrappers have the ports clk, ce, we, addr, wdata and rdata. A read returns its data in the cycle after ce,
rdata holds its value while ce is low, and a write returns the old word (read before write). The macros have
no write mask, so an AXI range write is a read-modify-write of its word, arbitrated against the range walk. Each
macro is enabled only for its accesses and clocked through the root gate of its memory group.

Simulation uses models of the three macros written for the project, because the PDK's behavioural models OR a
written word into the stored one instead of replacing it. The macro timing views are typical only, so they are
derated by 10% and every figure that rests on them is an estimate.

Memory built-in self-test
-------------------------

The block tests its eleven SRAM macros at speed with a memory built-in self-test (MBIST) controller on clk_core,
started and read over the control port. All eleven macros have 256 words, so they are tested together, each with
the data width of its type, from one address counter. The controller runs in full and in reduced mode at the
clock of the mode. It has no test-mode function of its own: in shift and capture it is ordinary scan logic.

Algorithm
~~~~~~~~~

Each run applies March C- with two data backgrounds, first the solid background and then the checkerboard. With
D the background word and ~D its complement, the six elements are:

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Element
     - Address order
     - Operations at each address
   * - 0
     - up
     - write D
   * - 1
     - up
     - read D, write ~D
   * - 2
     - up
     - read ~D, write D
   * - 3
     - down
     - read D, write ~D
   * - 4
     - down
     - read ~D, write D
   * - 5
     - down
     - read D

Up runs from address 0 to 255 and down from 255 to 0. The solid background D is all zeros. In the checkerboard
background bit i of the word at address a is 1 where i + a is odd, so that neighbouring bits of a word and the
same bit of neighbouring words hold opposite values. One operation is issued per cycle on every macro at once,
so one background takes 10 x 256 = 2,560 cycles and a run 5,120 operation cycles.

March C- detects stuck-at, transition and address decoder faults and the coupling faults between cells of
different words. Between neighbouring bits of one word, every write of the march changes every bit of the word
at once. A coupling fault is taken to act after the write that triggers it. The solid background then detects a
coupling that forces the victim to the opposite of the aggressor's new value, and the checkerboard one that
forces it to the same value, so the two backgrounds together cover both. The macros have no layout view, so
whether logical neighbours are physical neighbours cannot be checked, and they are assumed to be.

Each read is compared in the cycle after it, as the macro returns the word, against the expected word. A
miscompare sets the macro's fail flag, which stays set to the end of the run, and the run goes on to the end
whatever it finds. The first failing read is recorded: the macro, the address, the lowest failing bit of that
macro's word, the element and the background. Where several macros fail on the same operation, the one with the
lowest number is recorded, with the lowest bit that fails in any macro of its type on that operation, because the
macros of one type share one bit index. The macros are numbered 0 to 7 for the data banks, 8 for the link RAM,
and 9 and 10 for range-table RAMs 0 and 1. Every macro receives operation k at the same clk_core edge, so a tie
means the same operation.

The shared bit of the record (MBIST_FAIL[25], from release 2.3) tells failure analysis when the bit field may
belong to another macro. It is 1 when another macro of the recorded macro's type failed on the recorded read:
two or more data banks, or range-table RAM 0 recorded with range-table RAM 1 failing on the same read. It is 0
otherwise, and always 0 when the link RAM is recorded, since it is the only macro of its type. A macro of another
type failing on the same read does not set it, because that macro's bits go to its own index. A later read that
fails in another macro does not set it either.

The shared bit is taken one clk_core edge after the record. In that cycle the macros' fail flags hold exactly the
fails of the recorded read, because every read before it passed and the flags were cleared at the request. It
reads 0 until that edge, after a core or clock reset, after an accepted request and in test_mode, and a control
reset leaves it as it is. Its two flops (``record_valid_late`` and ``shared_hold``) have no reset, so the bit
is shown only while the record is valid, the record has been valid for a cycle and test_mode is 0. Neither
flop's power-up, shift or capture state reaches a register read or an output.

Run sequence and time
~~~~~~~~~~~~~~~~~~~~~

A write of MBIST_CONTROL with bit 0 set raises a request for one clk_ctl cycle, and the core takes it on the
first clk_core edge of that cycle, which is the edge at which ``s_axi_bvalid`` of the write rises, called edge 0
below. This is the one event between the two domains that crosses as a pulse rather than a toggle, so that a
control reset can clear a request but never raise one. A write with ``s_axi_wstrb[0]`` low, or with bit 0 clear,
does nothing. Edges are counted on clk_core.

From release 2.4 the core takes a request only at an edge where it was 0 at the edge before and the control
reset synchronizer is released (``test_mode`` aside, where the old rule holds). A request raised by a write is 0
before the write, so its timing is unchanged. The rule keeps out the request flop's power-up value and a value
that it takes from unreset control flops at the first clk_ctl edge, which releases 2.2 and 2.3 can take as a
request when the three resets are released together (see Resets).

1. At edge 0 the request is taken: busy is set, and done, refused, switched, the fail flags and MBIST_FAIL are
   cleared. ``in_ready`` is 0 from edge 1 to edge 4, as during a clock switch, so the last beat taken before the
   check is one taken at edge 0. The memory and capacity-unit root clock gates are opened.
2. At edge 4 the controller checks that STATUS.switch_ready is 1 (the block is idle and every credit counter
   equals its CREDIT_INIT) and that CONTROL.enable is 0. If not, the request is refused: busy falls, refused is
   set, ``in_ready`` follows its usual rule again from edge 5, and traffic goes on as if there had been no request.
3. If both hold, the run starts. The rest of the core is held in the core reset from edge 5 (see Interlocks).
4. The macros take operation 1 at edge 8 and operation 5,120 at edge 5,127. The last read is compared at edge
   5,128.
5. At edge 5,130 busy falls and done rises, with the fail flags and MBIST_FAIL final. The hold ends at the same
   edge, and the core leaves its reset as if ``core_rst_n`` had risen just before edge 5,130, which is then edge
   1 of the End of a reset rules of the interface description.

A run takes 5,130 clk_core cycles from edge 0 to edge 5,130, 5.01 us in full mode and 8.35 us in reduced mode, plus
the few clk_ctl cycles of the write and of the polling reads. A read of MBIST_STATUS whose address is accepted
after the response of the start write has been taken shows busy, or the outcome of the request.

Interlocks
~~~~~~~~~~

The controller and its result registers have their own copy of the core reset, which a run does not hold. Every
other flop of the core, the always-open root's flops included, is held in the core reset while a run is in
progress, through the core reset synchronizer, so that the block is in the same state after a run as after a core
reset. This also closes every port and keeps the root clock gates open. The hold is taken only while
``test_mode`` is 0, so that no scan pattern can reach the reset synchronizer through the controller.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Event
     - Outcome
   * - Request while STATUS.switch_ready is 0 (cells queued, a frame being received, a codeword in flight, a
       range access pending, the control reset asserted, credits owed by the symbol mapper) or CONTROL.enable is 1
     - Refused at edge 4. Beats offered from edge 1 to edge 4 wait for ``in_ready``, and nothing is lost.
   * - Request while a request is pending or a run is in progress
     - Ignored.
   * - Register access during a run
     - Served as usual. STATUS.idle and STATUS.switch_ready read 0 and STATUS[4] (core in reset) reads 1. The fail
       flags and MBIST_FAIL show the run so far.
   * - Range access during a run
     - SLVERR, as during a core reset. A write is not applied and a read returns 0. A range access that the core
       takes in the pending cycles either makes the request refused or ends as one cut by a core reset.
   * - Core reset or clock reset during a request or a run
     - The request or the run stops. Busy, done and refused all read 0, and the block leaves the reset as after
       any core reset. The macros may hold a partly written pattern, so software must treat the range tables as
       lost.
   * - Control reset during the write of MBIST_CONTROL
     - The AXI master gets no response, and the request may or may not be taken: from release 2.4 the core
       takes none once the control reset synchronizer has asserted, and refuses at edge 4 one that it took
       before. Release 2.3 may take one whose first cycle comes before it. Software reads MBIST_STATUS once
       the control reset has ended and writes MBIST_CONTROL again only if busy and done read 0.
   * - Control reset during a run
     - The run goes on to the end, and its result registers are kept.
   * - ``clk_sel`` changed during a run
     - The switch is carried out. The run pauses while clk_core is stopped and goes on at the new clock.
       MBIST_STATUS.switched is set, so that software knows that the run was not at one clock throughout.
   * - ``test_mode`` raised during a run
     - Not allowed. Shift and capture are entered with ``clk_rst_n`` asserted, which stops the run.

After a run every word of every macro holds the checkerboard background. The core is as after a core reset: queues
empty, credit counters loaded from CREDIT_INIT, positions and codeword counts at 0, so the symbol mapper must be
brought to the same start as after a core reset of the block. The range tables must be written again before
CONTROL.enable is set, because the run has overwritten them. The data banks and the link RAM need nothing, since
the queue manager rebuilds its free list after any core reset.

Test muxes
~~~~~~~~~~

The controller drives every macro through a test mux ahead of the macro's inputs, selected by its run flag.

* The range-table RAMs are driven from the capacity unit's RAM port registers (address, enable, write, table
  select). The test mux sits ahead of these registers, so the register-to-macro paths are unchanged. These
  registers take the controller's reset, not the held core reset. The write data, which is merged after the
  range word register, takes the mux after the merge.
* The pins of the data banks and the link RAM are not driven by a register: each is the output of an arbitration
  mux between the ingress, the reader, the free list and, for the link RAM, the walk, whose registers sit one mux
  earlier. The controller joins each such mux as one more leg, first in priority, with its run flag as a static
  select.
* The read data reaches the functional logic and the controller's comparators in parallel.

The range-table read keeps its 6 cycles from the address register to the compare against the codeword budget,
since no register is added. The delays that the muxes and the bypass add are given in the run record of the
release.

All eleven macros are active in every cycle of a run. The static IR analysis counts every macro at its full-mode
figure at once, and gives 0.18% against the 3% limit, so even several times those macro currents in a run stay
well inside it. The macro figures are estimates.

Scan and test mode
~~~~~~~~~~~~~~~~~~

In test_mode each SRAM wrapper disables its macro (no read or write, in shift and in capture) and replaces the
read data with an observation word made from the macro's own inputs: the write data with address bits [7:0]
added modulo 2 into bits [7:0], the enable into bit 8 and the write enable into bit 9, both taken at the wrapper's
inputs ahead of the disable. No flop then captures macro read data, and every address, data and control input of
each macro is observed by the flops that take the read data. The bypass is one AND-OR gate on each read data bit,
with the ten XOR gates of the observation word on its other input. In capture it is timed with the rest of the
logic at clk_scan. With ``test_mode`` at 0 the bypass passes the macro's read data.

The controller's flops, the fail flags and the record are scan flops in the chains like any other, and the
comparators are combinational. The capture simulation has no masked flop. The flops of the shared bit,
``start_delayed`` of the self-test request and ``ctl_wait`` of the credit load, which have no reset, are scan
flops in the chains as well. Their outputs reach the register read, the request flop and the credit counters'
load only while ``test_mode`` is 0.

Cost
~~~~

The controller, the comparators (one XOR a read data bit), the three bit-index trees, the fail flags, the record,
the test muxes and the bypass add 5,585 cells and 510 um2 to the synthesized 2.1 netlist (53,141 cells against 47,556). Utilization at the
start of placement rises from 54.28% to 55.89% in the 2.1 outline, against the 54% of the outline's sizing, and
stays within the 2 points that the plan check allows. The outline is not derived again, because it is fixed at
RTL freeze. A synthesis without the controller is 85 um2 above 2.1, which is the bypass. A bit index for every
macro, as first built, gave 56.04% and was replaced by one index a macro type, which saved 48 um2 (run
``area_1``).

The controller runs on the always-open root. Its flags, the fail flags and the record are clocked through five
clock gates of its own, each with six to eight flops, and its sequencer registers through gates that synthesis
infers. Every gate is enabled only while a request is pending or a run is in progress, or the controller is in
reset, so the controller adds no clock power in idle beyond the gates' own clock pins. Only the flop that takes the
request's first edge sees every clock.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 32 18 18 18

   * - Clock
     - Source
     - Full (ps)
     - Reduced (ps)
     - Shift and capture (ps)
   * - clk_full
     - PLL output A, port
     - 976.5625
     - 976.5625
     - not used
   * - clk_red
     - PLL output B, port
     - 1,627.604
     - 1,627.604
     - not used
   * - clk_core
     - glitch-free mux output
     - 976.5625
     - 1,627.604
     - 10,000
   * - clk_ctl
     - cell after the divide-by-2 flop
     - 1,953.125
     - 3,255.208
     - 10,000
   * - clk_ctl_out
     - output port, forwarded clk_ctl
     - 1,953.125
     - 3,255.208
     - 10,000
   * - clk_scan
     - tester, port
     - not used
     - not used
     - 10,000

clk_full (1,024 MHz, five times the 204.8 MHz sample rate) serves the 1.8 GHz plant, and clk_red (614.4 MHz,
three times) serves the 1.2 GHz plant at lower power. They are asynchronous to each other. The mode is set by
case analysis on ``clk_sel`` (0 full, 1 reduced), ``test_mode`` and ``scan_en``. In shift and capture the
divider is bypassed, so every register is clocked by clk_scan. Shift holds ``scan_en`` high by case analysis.
Capture, the test mode, leaves it to the tester, which drives it against clk_scan with 55% of the period
outside, so that every scan flop's SE pin and every register gate's test enable is a timed endpoint and the
functional paths are timed under clk_scan at both corners.

clk_core and clk_ctl are synchronous, and a clk_ctl rising edge coincides with every second clk_core rising
edge. Paths between them are timed as single-cycle paths of clk_core. A clk_ctl register that clk_core logic
reads is stable for two clk_core cycles, and a clk_core signal that clk_ctl logic reads must be a level held
for at least two clk_core cycles. Events cross as toggles. The sender flips a bit and holds its data, and the
receiver keeps a copy of the bit and acts once when the two differ.

Setup uncertainty is 3% of each clock's period and hold uncertainty is 8 ps. Timing is closed at the slow
corner (SS, 0.63 V, 100 C) with 5% on-chip variation, and hold also at the fast corner. The only paths between
clk_full and clk_red are in the synchronizers of the glitch-free mux. Those, ``clk_sel`` and the reset inputs
are bounded by a maximum delay with hold not checked, because they are asynchronous. The one multicycle path
is in capture: the tester sets ``scan_en`` a whole cycle before it strobes ``scan_out``, as a load-unload
procedure does, so the path from ``scan_en`` through the ``scan_out`` gates has two cycles for setup, with hold
kept at the launch edge. The scan capture simulation asserts that ``scan_out`` is never compared in a cycle in
which ``scan_en`` changed.

Glitch-free mux
~~~~~~~~~~~~~~~

The mux has three legs, clk_full, clk_red and clk_scan. Each leg's gate is an enable latch, open while the
leg's clock is low, and a NAND2 of the clock and the latched enable (``cwb_clock_gate_inverted``), so that the
gate gives the gated clock inverted. One NAND3 joins the legs, which makes their OR, and one clock buffer after
it drives clk_core. Each clock edge then passes one single-PMOS pull-up and one series-NMOS pull-down of like
NAND cells on its way to the mux output, which keeps the two phases of clk_full nearly equal there. There is no
separate test mux in the clock path. ``test_mode`` opens the scan leg and holds the other two closed.

Release 1.0 had a clock-gate cell in each leg and an OR3 join, whose falling output is 22 ps slower than its
rising one at SS. Release 1.1 changed them by an ECO on the 1.0 routed database, and release 2.0 has them in
the RTL. The run record ``runs/clock_eco.rst`` gives the designs that were tried and their figures.

The legs' flops have no reset, so they power up in any state, and the two functional legs must never pass
pulses together. Each functional leg's enable flop is therefore cleared asynchronously while the other leg's
enable latch holds a one (the power-up lock). A leg that runs holds its latch at one, so the other leg cannot
take its enable. The latch that opens first with an enable wins; if both open together, both enables clear
while both clocks are low, before either clock can rise. The lock does not act in a switch: the old leg's
latch closes at zero on the falling edge after its last pulse, and the new leg takes its enable at least two
of its own cycles after the old enable fell (the latch closes 488 ps after it from clk_full, against at least
3,255 ps for clk_red, and 814 ps after it from clk_red, against at least 1,953 ps for clk_full). The idle leg's
enable flop is held cleared while the other leg runs, and its clear is released asynchronously to its own
clock. Its enable input is 0 at that moment, because the synchronized enable of the old leg is still 1, so
the flop keeps 0 whichever way its recovery check goes.

A switch between clk_full and clk_red runs as follows.

1. The new select is synchronized into the old clock.
2. The old leg is closed on a falling edge of the old clock.
3. The stop of the old leg is synchronized into the new clock.
4. The new leg is opened on a falling edge of the new clock.

A switch is done within 8 cycles of the slower clock, and clk_core has no pulse shorter than 488 ps. The
flag ``switching`` is the OR of three clk_core flops, of which only one changes at any edge, so it cannot glitch. It rises one clk_core cycle before the old clock stops and falls
one cycle after the new clock runs, and while it is high ``in_ready``, ``cw_valid`` and ``ncp_valid`` are 0, so
no port offers or accepts a transfer while clk_core has no edge. Both PLL outputs must run during a switch. The
divider keeps counting across a switch.

Software changes ``clk_sel`` only when STATUS.switch_ready is 1. Shift is entered and left with ``clk_rst_n``
asserted and clk_scan low, so the scan leg does not overlap a functional leg and the mux and divider, which are
outside the scan chains, start from reset.

Resets
------

Each clock domain has its own reset synchronizer with two outputs.

* The internal reset is asserted and released synchronously to the domain clock, through two flops. It resets
  every internal flop, clock-gate enable and RAM request, as a synchronous reset.
* The port reset is asserted at once from the raw reset input and released with the internal reset. It only
  gates the handshake outputs (``in_ready``, ``cw_valid``, ``ncp_valid`` and the AXI ready and valid outputs),
  so that no port offers or accepts a transfer at the edge at which a reset arrives.

The internal reset is asserted synchronously because an asynchronous assertion into synchronous-reset flops can
reach some flops before a clock edge and others after it. A held RAM request with an address already cleared
would then write a wrong range-table entry.

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - Reset
     - Asserts
     - Resets
   * - ``core_rst_n``
     - core reset (clk_core)
     - queue manager, capacity unit, packer, encoders, egress
   * - ``ctl_rst_n``
     - control reset (clk_ctl)
     - control unit
   * - ``clk_rst_n``
     - core and control resets
     - all of the above, then the glitch-free mux and the divider

When ``clk_rst_n`` falls, the mux keeps the selected clock running for a few cycles so that the core and control
resets are taken, then clears the divider on a clock edge, so that clk_ctl ends on a whole pulse, and stops
clk_core on a whole pulse. The clk_full leg holds for 12 cycles and the clk_red leg for 6, and clk_core stops
17 cycles of clk_full or 11 of clk_red after the fall. The clk_full leg holds longer because a reset that
meets a switch from clk_red, or a change of ``clk_sel`` from 1 to 0 just after the fall, stops the clk_red leg
through its select within 6 edges, and the clk_full leg must then still clock the resets. When it rises, the leg that ``clk_sel`` selects starts, and the core and control
resets are released through their synchronizers. The clocks keep running through ``core_rst_n`` or
``ctl_rst_n`` alone. The root clock gates are held open while the core reset is asserted, so that the
synchronous resets are clocked.

At power-up ``clk_rst_n`` is low and both PLL clocks run. The legs' flops start in any state, and a leg may
pass pulses until its synchronizers and hold chain have seen the reset, at most 12 cycles of the slower clock.
The power-up lock lets only one leg at a time do so, and each starts and stops on whole pulses, so clk_core has
no pulse shorter than the clk_full phase from the time the PLL clocks start. The lock needs a latch to open and
one loop delay (latch, clear to output, latch) to act, so the PLL outputs must be held low until they start, with
their first rising edge at least 150 ps after the supply is up. Where both latches open with an enable at one,
a short pulse on a clear can leave the other leg's enable flop metastable; its latch is then open, and it has at
least half a period less two loop delays (about 290 ps for clk_full, 610 ps for clk_red) to resolve before its
clock rises. This arises only at power-up, with the block in reset. The reset synchronizers take the reset in
their first stage at once, so the core and control resets are asserted on the first clk_core edge even if no
leg ran. ``clk_rst_n`` must stay low for those 12 cycles of clk_red after both clocks run.

When the three resets are released together, clk_core restarts and the core and the self-test controller leave
their resets at the second clk_core edge. clk_ctl starts only after the divider's clear delay, so its first edge
comes at about the eighth clk_core edge, and the control reset is taken at that edge and the next. At power-up
clk_ctl_out can toggle irregularly before that, in whole clk_core periods, while the control reset is still
asserted. Where no leg ran while ``clk_rst_n`` was low, each reset synchronizer's second stage keeps its power-up
value until the first edge of its clock after the release, because the reset input clears only the first stage.
Until then the control flops keep their power-up values, and at the first clk_ctl edge they may take values from
other unreset control flops. This has four effects:

* The self-test controller takes a request from the control domain's request flop. Releases 2.2 and 2.3 can
  take its power-up value, or a value that it takes at the first clk_ctl edge, as a request, which is then
  refused at the check (MBIST_STATUS reads refused after the start-up) or starts a run. From release 2.4 it
  takes only a rising request with the control reset released (Run sequence and time).
* The credit counters load CREDIT_INIT once the core is out of reset and the control synchronizer's output is 1.
  In releases 2.2 and 2.3 a power-up 1 there lets them load unreset CREDIT_INIT values, which the control reset
  then does not replace, so CREDIT[c] differs from CREDIT_INIT[c] and STATUS.switch_ready stays 0 until
  software writes CREDIT_INIT[c]. From release 2.4 the load after a clock reset waits until the control reset
  has been seen asserted, so the counters load the reset values, as after a clock reset in operation.
* The port reset of each domain is its synchronizer's second stage gated by the reset input, so a power-up 1 of
  the second stage opens the handshake outputs from the release to the domain's first edge: ``cw_valid``,
  ``ncp_valid`` and ``in_ready`` until clk_core restarts, and the AXI ready and valid outputs until the first
  clk_ctl edge. An AXI access can then be accepted and dropped, a response can come without an access, and the
  symbol mapper can take a word that was never sent. This holds for every release, 2.6 included.
* A four-state simulation cannot follow the power-up values through these paths and leaves the core reset and
  the outputs unknown.

The port gates can only be closed from the release by a flop that the reset input clears without a clock edge.
In the block those are the synchronizers' first stages, and a reset synchronizer's first stage may feed nothing
but its second stage, which sign-off's crossing check holds. The spare flops have no reset, so no metal-only
fix can build it. A change of the RTL and the layout could give each synchronizer's second stage, or a third
flop that gates the port, an asynchronous clear from the reset input, so that the port reset is asserted by the
input at once and released two edges after it. The port gates are the same in every release, 2.6 included, so
every release needs ``core_rst_n`` and ``ctl_rst_n`` to be released 16 cycles of the selected PLL clock after
``clk_rst_n``, so that both second stages are cleared by clock edges while their reset inputs are still low.
The integration notes give the order.
The effect of each reset on traffic, registers and range tables is given in the interface description.

Idle and clock gating
---------------------

The block is idle when every queue is empty, the packer holds no codeword, the capacity unit has no request, walk
or position update in progress, the BCH and LDPC encoders, the output FIFO and the parity register are empty,
``cw_valid`` and ``ncp_valid`` are 0, no NCP record is held, the control port has no range access pending and the
control reset is not asserted. The flag ``idle`` is registered in clk_core. It rises on the clk_core edge after
the one that takes the last word of the last codeword, because the position update of a codeword ends before
its last word leaves. A STATUS read whose address handshake comes at or after the edge that takes that word
therefore reads STATUS.idle as 1.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Root gate
     - Enable
   * - queue manager, packer, BCH, LDPC, egress
     - not idle, or core reset asserted, or wake
   * - capacity unit, memory groups (banks, link, range)
     - as above, or a memory self-test request pending or run in progress
   * - free (idle monitor, credit counters, ``in_room``)
     - always

Wake is ``in_valid`` in the current cycle or in either of the two cycles before it. The first ingress word
reopens the gates through ``in_valid``. It reaches the queue manager's empty flag one cycle after it is taken,
and ``idle`` one cycle later, so the gates are held open for those two cycles after ``in_valid`` falls.

The always-open gate is the same cell and wrapper as the others, so every root has the same insertion delay. It
clocks the flops that must see every edge: the idle monitor, the credit counters, so that a ``cw_credit`` pulse in
idle is counted, and the ``in_room`` flags, so that a MAX_FRAME_CELLS or CELL_LIMIT write in idle reaches the port.

No unit behind the gated roots has work in progress while ``idle`` is 1, with one exception. The free-cell prefetch
of the queue manager can stop part-way. It resumes when the gates reopen, and its link RAM stops and restarts with
it, because both roots have the same enable. A range access raises the control port's pending flag and makes
the request toggle differ from the acknowledge, so ``idle`` falls one cycle later and the gates open one cycle
after that, before the capacity unit takes the request. The control reset counts as activity, because the capacity
unit must be clocked through it and the cycle after it to realign its acknowledge toggle.

Synthesis infers register-level clock gates (the kit's ICGx1) below the root gates, from the enables of the
registers, with at most nine register bits a gate in the 2.0 netlist. The root gates are the ones that the idle limit relies on. In shift every gate is opened by its test enable, and
in capture by ``scan_en`` high outside the capture cycle. The flag also drives STATUS.idle and, with the credit
counters, STATUS.switch_ready.

Floorplan
---------

Outline
~~~~~~~

The outline is fixed at RTL freeze from the first scan-inserted netlist. Utilization is counted at the start of
placement as the area of standard cells and macros over the area of the outline, with all flops already scan flops.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - flops, about 8,500 scan flops of 0.3645 um2
     - 3,100 um2
   * - other standard cells
     - 6,200 um2
   * - standard cells
     - 9,300 um2
   * - 8 data banks of 702.24 um2
     - 5,618 um2
   * - link RAM
     - 351 um2
   * - 2 range tables of 1,404.48 um2
     - 2,809 um2
   * - macros
     - 8,778 um2
   * - outline at 54%, (9,300 + 8,778) / 0.54
     - 33,500 um2

At 1.6:1, wider than tall, the outline is about 232 x 145 um. A scan flop is 0.0729 um2 larger than the plain
flop, so sizing from a netlist without scan flops would start placement near 56% instead of 54%.

Release 2.0 derives the outline again from its own netlist, with register-level gates: 7,682 um2 of cells, 842
um2 of scan growth over 11,550 scan flops and the macros give a core of 32,041 um2 at 54%, fixed at 226.422 x
141.480 um in a die of 228.582 x 145.800 um (33,327 um2, aspect 1.57). Placement starts at 54.01%. Release 1.1,
without register-level gates, had a die of 233.766 x 150.120 um (35,093 um2). The edges, pin order and macro
arrangement are those of 1.1, placed by the same scripts at the new size. Release 2.1 keeps the 2.0 outline,
pins and macro placement. Its placement starts at 54.28% with the spare groups and 54.01% without them. Release 2.2 keeps them too,
and its memory self-test and test-mode bypass start placement at 55.89% with the spare groups and 55.62% without
them, which the plan check allows (within 2 points of 54%). Release 2.5 is placed again in the same outline,
with the same pins, macro placement and spare groups, and starts placement at 56.00% (55.995%) with the spare
groups. Release 2.6, whose walk replaced the queue table's frame-length registers, starts at 54.86% there.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Region
     - Contents
   * - west, x = 0 to about 95 um
     - data banks in two rows of four along the north and south edges, link RAM at the end of the north row,
       ingress and queue manager in the 61 um band between the rows
   * - middle, to about 160 um
     - range-table RAMs as a facing pair along the north edge (about y = 61 to 145), capacity unit, packer,
       control unit next to the AXI pins and the clock root below y = 60
   * - east, to 232 um
     - BCH encoder, LDPC encoder in a separate region with the accumulator bit-sliced (the five row bits of
       one column index together), output FIFO and egress next to the east pins

A row of four banks and the link RAM is 4 x 16.72 + 8.36 = 75.2 um of macro. Two pin channels of about 5 um
bring it to about 85 um, which the 95 um west region holds with room to the middle region.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Ports
   * - west
     - ingress, ``in_*``
   * - east
     - egress ``cw_*`` and NCP ``ncp_*``
   * - south
     - ``s_axi_*``, ``clk_full``, ``clk_red``, ``clk_scan``, ``clk_ctl_out``, ``clk_sel``, ``clk_rst_n``,
       ``core_rst_n``, ``ctl_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, with the clocks at
       the middle of the edge

The pins are placed by script in a fixed order, every bus from bit 0 and each interface in one group: the
ingress pins in the band between the bank rows, the NCP records below the codeword stream, and on the south edge
the scan and mode pins west of the clock inputs and the control port east of them. The clock inputs stand 2.976 um
apart, with clk_full at the middle. The integration notes give the order and spacing of every group.

Macro placement
~~~~~~~~~~~~~~~

Each macro has its signal pins on M4 along one vertical edge. Macros are placed by script, found by their
instance names, on the manufacturing grid and flush with the core edge. They stand in facing pairs, one of each
pair mirrored, so that two macros share one pin channel and the pins face the logic that uses them. Halos keep
cells off the macro edges, and soft blockages keep the placer out of the channels between macros.

Clock tree
----------

The clock pins are at the middle of the south edge. The glitch-free mux, the buffer after it and one stage of root
clock gates (one per unit, one per memory group and the always-open one) are placed by script on the vertical
centre line below the range tables, and one tree built from there reaches all registers. The clk_full and clk_red
pins each drive a two-level tree to their leg, built of an INVx11 and INVx5 inverter pair so that the pair's
rising and falling edges cancel and the clk_full phases stay within 0.28 ps of each other at the mux output.
clk_scan gets one buffer. Below the root gates the tree reaches the register-level gates and the registers without
one. Each register-level gate drives at most nine flops at its own place, so no buffer level lies below it, and
the registers without one get a buffer level in its place to balance them. The tree's buffers are SLVT, repair may
size the register-level gates into other thresholds, and the trunks run on M6 and M7 with a non-default rule.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Stage of clk_core, slow corner
     - Insertion budget
     - 2.0
     - 2.1
     - 2.2
   * - block pin to the buffer after the mux
     - 125 ps
     - 118.8 ps
     - 116.3 ps
     - 123.9 ps
   * - root clock gate, with any tree buffer ahead of it
     - 30 ps
     - 42.3 ps
     - 61.1 ps
     - 20.8 ps
   * - trunk and branches to the register-level gates
     - 140 ps
     - 109.4 ps
     - 102.8 ps
     - 129.9 ps
   * - register-level gate, or the buffer level that balances the ungated registers
     - 50 ps
     - 47.0 ps
     - 44.5 ps
     - 46.5 ps
   * - spare
     - 5 ps
     - 32.6 ps
     - 25.3 ps
     - 28.8 ps
   * - limit, from the block pin
     - 350 ps
     - 317.4 ps
     - 324.7 ps
     - 321.2 ps

The measured columns split the latest clk_core path in full mode at SS on each release's routed database (``make
clock-path``, runs ``stages_1`` and ``layout_12``). The budgets of the first and fourth rows were set again for
2.2 from what the three trees show. The first row was 100 ps in the first plan, and no tree met it. The two leg
inverters (45.8 ps on 2.2, an INVx11 and INVx5 pair that keeps the clk_full phases equal), the leg gate (17.1 ps)
and the join of the mux (25.2 ps) take 88 ps before any buffer, and the net from the mux to the root gates
needs one or two BUFx12f of 17 to 19 ps each. The row is therefore 125 ps. The fourth row was 40 ps, and the
register-level gate, an ICGx2 driving up to nine flops at its own place, took 44.5 to 47.0 ps on every tree, so
it is 50 ps. The trunk row gives up 10 ps to them and the spare 25 ps. The root gate row stays at 30 ps: on 2.1
the tree builder put a BUFx8 of 24.2 ps between the buffer after the mux and the queue manager's root gate,
which pushed that row to 61.1 ps, and on 2.2 the extra buffer sits ahead of the buffer after the mux instead.
The rows are budgets for the tree, and only the limit of 350 ps is a requirement.

The farthest registers are at the north corners, about 210 um from a clock root near y = 50. At an estimated
0.38 to 0.51 ps/um for a repeated SLVT line on upper metal, that costs 80 to 108 ps of the trunk and branch
budget. The enables of the register-level gates are timed as clock-gating checks at the gate, at SS with
on-chip variation and uncertainty, and close with the data paths. A gate's enable must arrive before the
next rising edge at the gate's clock input, where the latch inside the gate closes. That edge comes a gate
delay earlier than the edge at the registers that launch the enable, and the gate may sit on an earlier branch
than the launching register, so an enable path has a period less the gate delay, the skew between the
branches and their variation, about 60 to 75 ps.

The same tree carries clk_core in every mode, from the clk_full pin in full mode, from the clk_red pin in
reduced mode and from the clk_scan pin through the scan leg of the mux in shift and capture, so insertion and
skew are held to their limits in all four modes. Skew of clk_core is held to 80 ps. The divider flop and the flops of the mux are clocked at the mux output,
ahead of the balanced tree, and are left out of the clk_core skew figure for that reason. Clocked inside the
balanced tree, the divider would put clk_ctl at least 449 ps from the pin. clk_core logic that needs the
clk_ctl phase takes it from a toggle flop inside the tree. The reset synchronizers are inside the tree.

clk_ctl starts at the divider and must reach its registers within 420 ps of the pin, with about 380 ps
budgeted. Its tree is balanced against the clk_core leaves, so the paths between the two domains see little
skew. Hold on those paths is fixed with buffers, not by skewing the trees.

Power grid
----------

The grid has M1 and M2 rails, and straps on M5 and M6 over the whole core and over the macros, whose supply pins
are on M4. The top straps carry the block's supply pins, where the chip grid joins. Signals route on M1 to M7.

Static IR drop is held to 3% of the supply on each rail (21 mV of the 0.7 V typical supply), at the typical
corner in full mode, within the block from its supply pins. Each macro is counted at a fixed power.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Count
     - Power (mW)
     - Total (mW)
   * - fakeram_256x128
     - 2
     - 3.0
     - 6.0
   * - fakeram_256x64
     - 8
     - 2.0
     - 16.0
   * - fakeram7_256x32
     - 1
     - 1.2
     - 1.2
   * - all macros
     - 11
     -
     - 23.2

The macro powers are estimates.

Spare cells
-----------

Spare gates and flops sit in the base layers from release 2.1, so that a functional fix after tape-out can be
made in metal only. They are placed in groups of 15 cells, abutted in one row, each group tied off by its own
tie-low cell. The mix serves the fixes that the block's control logic is most likely to need: a wrong term in a
state machine's next-state logic or in an enable, a wrong reset value or register bit, and a missing delay or
register stage.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - TIELOx1
     - 1
     - ties every input of the group low; its output net is the group's tie
   * - INVx2
     - 2
     - inverted term or polarity, a second one for an inverted select
   * - BUFx2
     - 1
     - delay stage, or a buffer for a rewired long net
   * - NAND2x1, NOR2x1
     - 2 each
     - missing or wrong term of an enable or next-state equation
   * - AOI21x1, OAI21x1, AOI22x1
     - 1 each
     - and-or term, such as a hold or load condition of a register
   * - XOR2x1
     - 1
     - bit flip, parity, or a polarity that depends on a mode
   * - DFFHQNx1
     - 2
     - missing register stage or a register bit, clocked from a nearby clock net
   * - TIEHIx1
     - 1
     - constant one for a wrong reset value or a constant input

All are RVT, the threshold of most of the block's logic, and the flops are the plain flop that the design
uses before scan. A group is 6.37 um wide and 1.76 um2 in area. Every input, the flops' clock pins included,
is on the group's tie, every output is open, and the cells are fixed, marked dont_touch and named
``spare_GROUP_KIND_N``, so that a script finds them by name. They are placed after the scan swap and before
global placement, so they take no part in scan, timing repair, resizing, the hold ECO or fill.

The groups stand on a grid of 7 by 5 points over the core (32.3 x 28.3 um), with a grid of half that pitch over
the regions of the control port (x = 112 to 176, y = 2 to 22 um), the queue manager (x = 20 to 86, y = 46 to 100
um) and the packer (x = 68 to 138, y = 22 to 60 um), taken from the placement of release 2.0. A point on a
macro, a halo or a pin channel is dropped, and a group goes to the nearest free run of sites of a point kept.
Groups are then added where a point of the rows lies more than 24 um from a group's centre. Release 2.1 has 48
groups (22 on the grid, 6 over the control port, 10 over the queue manager, 8 over the packer and 2 added for
reach), 720 cells and 84.7 um2, 0.93% of the standard-cell area. The farthest point of a row lies 21.4 um from
a group. Over the control logic there are 4.26 groups per 1,000 um2, against 0.82 over the LDPC encoder. The
plan check holds the group count, each group's cells, the tie-offs, the open outputs, the fixed placement and
the reach.

A spare flop has no partner in the RTL. The equivalence proof compares the outputs and the macros' pins with
the registers free, so a spare whose output drives nothing takes no part in it, and a spare that a fix wires
in becomes part of the logic that is compared. The gated-flop figure counts a spare flop whose clock is still
tied apart from the design's flops. The spare map (``views/cwb_spare_map.csv``) lists each spare with its
group, cell, place and free inputs, and is written from the routed block.

Releases 2.3 and 2.4 were metal-only fixes built from these spares: 33 cells for the shared bit of the
self-test record, and 25 more for the self-test request, the credit load and the REVISION register. Releases 2.5
and 2.6 are new layouts of the whole RTL, in which synthesis builds that logic from ordinary cells. None of the
720 spares is used, and the spare map lists every one as unused. The integration notes give the procedure for a
metal-only fix.

Decoupling capacitance
----------------------

Decap cells of the kit (DECAPx1 to DECAPx10, RVT) are placed after the clock tree's hold repair and before
routing, fixed, first within 1.5 um of every clock tree cell (the tree's buffers, the pin trees' inverters, the
mux, the root gates and the register gates) in its own row and the rows on either side, then within 1.5 um of
the cells at either end of each gap in every 10 um tile in which the LDPC and BCH encoders own most of at least 8
registers, so that open whitespace at the edge of the datapath keeps plain fill. Each gap in those tiles keeps
room for two hold buffers. The rest of the free sites get plain fill after routing.

The kit's Liberty has no view of its decap cells, so their capacitance and leakage are estimated by circuit
simulation of the kit's extracted cell netlists with its transistor models (``scripts/decap_estimate.py``,
``flow/decap_estimate.csv``): the small-signal capacitance between the rails at 1 GHz and the leakage at the
Liberty corners. The same method gives 77% of INVx1's Liberty input capacitance and 62 to 84% of two cells'
Liberty leakage, so the estimates are likely low by about a quarter.

.. list-table::
   :header-rows: 1
   :widths: 28 14 16 14 14 14

   * - Cell
     - Width (um)
     - Count in 2.1
     - C, TT (fF)
     - C, SS (fF)
     - Leakage, TT (pW)
   * - DECAPx10
     - 1.188
     - 3,239
     - 5.36
     - 4.65
     - 16.4
   * - DECAPx6
     - 0.756
     - 2,321
     - 3.25
     - 2.82
     - 9.9
   * - DECAPx4
     - 0.540
     - 1,994
     - 2.19
     - 1.91
     - 6.6
   * - DECAPx2
     - 0.324
     - 3,394
     - 1.13
     - 0.99
     - 3.3
   * - DECAPx1
     - 0.216
     - 3,564
     - 0.56
     - 0.49
     - 1.6
   * - all, 2,308 um2
     -
     - 14,512
     - 35,110
     - 30,506
     - 106,000

The decaps add 35.1 pF at TT (30.5 pF at SS), 16.0 pF of it next to the clock tree and 19.1 pF in the encoder
tiles, and 0.11 uW of leakage, which the idle power check counts. At full load the standard cells draw 11.41 mW
(run ``layout_11``), so one clk_core cycle at 1,024 MHz and 0.7 V takes 15.9 pC from the supply, almost all of
it in the logic's response to the rising edge, and the switched capacitance is 22.7 pF a cycle. Within a 5%
droop (35 mV) the decaps give up 1.2 pC, about 8% of that charge, so they do not carry a cycle. They serve the
fast part of an edge next to the cells that switch most at once, the 1,470 clock tree cells and the encoders'
datapath, while the grid and the chip's supply carry the rest and the IR drop check covers the average.

Scan
----

Flops are swapped for scan flops after the floorplan and stitched by location after global placement into 8
chains, from ``scan_in[7:0]`` to ``scan_out[7:0]``. The reset synchronizers and the clock unit's own flops stay
out of the chains, and no chain ends on the first stage of a synchronizer. A chain that crosses between the
clk_core tree and the clk_ctl tree does so through a lockup latch. The resets in the RTL are synchronous, since
no ASAP7 scan flop has an asynchronous reset. The ASAP7 scan flops have only an inverted output, so every flop
in a chain inverts the shifted value, and the scan shift simulation allows for it. ``scan_out`` is gated by
``scan_en``, so it is constant outside shift.

``scan_en`` enters through its own input buffer and a buffer tree to the SE pin of every scan flop, the test
enable of every register gate and the ``scan_out`` gates. The functional constraints hold it low, so the
flow's port buffering passes it by, and the buffer is inserted by name. A check on the routed netlist traces
the tree and requires every SE pin and every register gate's test enable in its non-inverted fan-out.

Port timing budgets
-------------------

Each port budget is the share of the clock period used outside the block, counted from the mean clock arrival
at the block's registers. Inputs are driven by a BUFx4_ASAP7_75t_R and outputs are loaded with 5 fF. The ready of each
stream is budgeted like the stream's data, and inputs and outputs of one interface share the same figure.

.. list-table::
   :header-rows: 1
   :widths: 18 14 12 14 14 14 14

   * - Interface
     - Clock
     - Share
     - Full (ps)
     - Inside, full (ps)
     - Reduced (ps)
     - Inside, reduced (ps)
   * - ingress
     - clk_core
     - 45%
     - 439.5
     - 507.8
     - 732.4
     - 846.4
   * - egress
     - clk_core
     - 50%
     - 488.3
     - 459.0
     - 813.8
     - 765.0
   * - NCP
     - clk_core
     - 40%
     - 390.6
     - 556.6
     - 651.0
     - 927.7
   * - AXI4-Lite
     - clk_ctl
     - 55%
     - 1,074.2
     - 820.3
     - 1,790.4
     - 1,367.2
   * - scan
     - clk_core
     - 55%
     - 537.1
     - 410.2
     - 895.2
     - 683.6

The figure inside the block is the period less the outside share and the setup uncertainty (29.3 ps, 48.8 ps,
58.6 ps and 97.7 ps for clk_core and clk_ctl in full and reduced mode). For example, an ingress input in full
mode has 976.6 - 439.5 - 29.3 = 507.8 ps from the port to its first register. In shift and capture the scan
ports and the functional ports are timed against clk_scan with 55% of 10 ns (5,500 ps) outside and 4,200 ps
inside, ``scan_en`` among them in capture.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Target
     - Limit
   * - setup and hold, full, reduced, shift and capture, one routed database
     - met at the slow and fast corners, 10 ps of hold kept
   * - full codewords, sustained
     - at most 1,013 cycles each
   * - clk_core insertion from the block pin, mux included
     - 350 ps
   * - clk_core skew
     - 80 ps
   * - clk_ctl insertion from the block pin
     - 420 ps
   * - idle standard-cell power (queues empty, control port quiet)
     - at most 15% of full load
   * - flops behind clock gates
     - at least 95%
   * - SLVT cells
     - at most 32% of cells
   * - static IR drop
     - 3% per rail
   * - shortest clk_core pulse in a mode switch
     - 488 ps
   * - mode switch duration
     - 8 cycles of the slower clock
