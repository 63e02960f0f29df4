Thornbill-CWB interface
=======================

The block has four interfaces: the ingress from the traffic manager, the codeword stream and the NCP records
to the symbol mapper, and the AXI4-Lite control port. The stream ports run on clk_core and the control port
on clk_ctl, which leaves the block as ``clk_ctl_out`` for the AXI master. The function behind the ports
(commit rule, feed limit, shortening, encoding, capacity walk and selection) is given in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 12 55

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_full``
     - in
     - 1
     -
     - PLL output A, 1,024 MHz
   * - ``clk_red``
     - in
     - 1
     -
     - PLL output B, 614.4 MHz
   * - ``clk_scan``
     - in
     - 1
     -
     - tester clock, 100 MHz, used in shift only
   * - ``clk_sel``
     - in
     - 1
     - async
     - clock select, 0 full (clk_full), 1 reduced (clk_red)
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in the scan modes
   * - ``scan_en``
     - in
     - 1
     - clk_scan
     - 1 in shift
   * - ``clk_rst_n``
     - in
     - 1
     - async
     - resets the glitch-free mux and the divider, and asserts the core and control resets
   * - ``core_rst_n``
     - in
     - 1
     - async
     - resets the clk_core units
   * - ``ctl_rst_n``
     - in
     - 1
     - async
     - resets the control unit
   * - ``clk_ctl_out``
     - out
     - 1
     -
     - clk_ctl forwarded to the AXI master
   * - ``in_valid``
     - in
     - 1
     - clk_core
     - ingress beat offered
   * - ``in_ready``
     - out
     - 1
     - clk_core
     - ingress beat accepted
   * - ``in_data``
     - in
     - 64
     - clk_core
     - ingress data, first byte in [63:56]
   * - ``in_channel``
     - in
     - 2
     - clk_core
     - OFDM channel of the frame, 0 to 3
   * - ``in_profile``
     - in
     - 3
     - clk_core
     - profile of the frame, 0 to 7
   * - ``in_sof``
     - in
     - 1
     - clk_core
     - first beat of a frame
   * - ``in_eof``
     - in
     - 1
     - clk_core
     - last beat of a frame
   * - ``in_bytes``
     - in
     - 3
     - clk_core
     - with ``in_eof``, valid bytes minus 1 (0 means 1 byte, 7 means 8), left-aligned, and ignored otherwise
   * - ``in_room``
     - out
     - 4
     - clk_core
     - bit c is 1 when channel c may start a frame of up to MAX_FRAME_CELLS cells
   * - ``cw_valid``
     - out
     - 1
     - clk_core
     - codeword word offered
   * - ``cw_ready``
     - in
     - 1
     - clk_core
     - codeword word accepted (a stall inside a codeword)
   * - ``cw_data``
     - out
     - 16
     - clk_core
     - codeword data, first bit in [15]
   * - ``cw_channel``
     - out
     - 2
     - clk_core
     - channel of the codeword
   * - ``cw_start``
     - out
     - 1
     - clk_core
     - first word of a codeword
   * - ``cw_last``
     - out
     - 1
     - clk_core
     - last word of a codeword
   * - ``cw_odd``
     - out
     - 1
     - clk_core
     - with ``cw_last``, the word carries one byte in [15:8], and [7:0] is 0
   * - ``cw_credit``
     - in
     - 4
     - clk_core
     - bit c pulses for one cycle for each whole codeword of room freed on channel c
   * - ``ncp_valid``
     - out
     - 1
     - clk_core
     - NCP record offered
   * - ``ncp_ready``
     - in
     - 1
     - clk_core
     - NCP record accepted
   * - ``ncp_data``
     - out
     - 32
     - clk_core
     - NCP record
   * - ``ncp_channel``
     - out
     - 2
     - clk_core
     - channel of the record
   * - ``s_axi_awaddr``
     - in
     - 14
     - clk_ctl
     - write byte address
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - clk_ctl
     - write address handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - clk_ctl
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - clk_ctl
     - byte strobes of the write data, ``s_axi_wstrb[k]`` for ``s_axi_wdata[8k+7:8k]``
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - clk_ctl
     - write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - clk_ctl
     - write response, 0 OKAY, 2 SLVERR
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - clk_ctl
     - write response handshake
   * - ``s_axi_araddr``
     - in
     - 14
     - clk_ctl
     - read byte address
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - clk_ctl
     - read address handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - clk_ctl
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - clk_ctl
     - read response, 0 OKAY, 2 SLVERR
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - clk_ctl
     - read data handshake
   * - ``scan_in``
     - in
     - 8
     - clk_scan
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - clk_scan
     - scan chain outputs, 0 while ``scan_en`` is 0

The handshake outputs (``in_ready``, ``cw_valid``, ``ncp_valid`` and the AXI ready and valid outputs) come from
flops ANDed with the port reset of their domain. All other outputs come from flops.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk_sel``
     - clk_core and clk_ctl
   * - full
     - 0
     - 0
     - 0
     - clk_full and clk_full / 2
   * - reduced
     - 0
     - 0
     - 1
     - clk_red and clk_red / 2
   * - shift
     - 1
     - 1
     - any
     - clk_scan for both

Handshakes
----------

A transfer takes place at a rising clock edge at which valid and ready are both 1. ``in_ready`` does not depend
on ``in_valid`` in the same cycle. Once the block offers a word or record, it holds valid and the data until the
transfer, unless a core reset cuts the transfer (see Resets).

No port offers or accepts a transfer while the logic behind it is in reset. The stream ports also refuse
transfers while ``switching`` is high during a clock switch. ``in_ready`` is further 0 when none of the four
free cells that the queue manager keeps ready is left (it refills them by link RAM reads that wait for the queue
reader and the feed limit's walk, so a run of frames of one or two beats can use them up while other cells are
free, and single-beat frames are then taken about one every 4 cycles while a walk runs), in a cycle in which the packer reads the data bank that the next ingress word would be written to, for
one cycle after each beat that completes a cell (the eighth beat of a cell or the last beat of a frame), in the
four cycles of a pending memory self-test request and throughout a self-test run. These are the only causes, so
a long frame is taken at most 8 beats in 9 cycles, 58.3 Gb/s at 1,024 MHz against the 14.4 Gb/s of data that
full mode can send.

Ingress
-------

A frame is sent as consecutive beats from the one with ``in_sof`` to the one with ``in_eof``. ``in_valid`` may
be low between beats. A frame of up to 8 bytes is one beat with both flags set. All beats but the last carry
8 bytes. The last carries ``in_bytes`` + 1 bytes, left-aligned from [63:56], and its unused bytes are
ignored. Bit 7 of a byte is its first bit, so ``in_data[63]`` is the first bit of the beat.

The traffic manager must observe these rules.

* Frames are sent whole and one at a time. A frame does not start while another is open.
* ``in_channel`` and ``in_profile`` are the same on every beat of a frame.
* A frame of channel c is started only when ``in_room[c]`` is 1 or, with MAX_FRAME_CELLS at most CELL_LIMIT[c],
  while the core reset is asserted or before ``in_room`` rises after it. It holds at most MAX_FRAME_CELLS cells of
  64 bytes.
* ``in_valid`` is held low across a clock switch.

``in_room[c]`` is 1 when the cells held by channel c plus MAX_FRAME_CELLS are at most CELL_LIMIT[c]. The cells
held include those of an open frame. A cell is counted in the clk_core cycle in which the beat that opens it is
accepted, and ``in_room`` shows the new count one cycle later. No beat is accepted in the cycle after a frame's
last beat, so ``in_room`` already counts every cell of the earlier frames when the next frame can start.
A cell stops being held once the queue reader has read it: the reader hands cells back in groups of 16 while it
reads a codeword, and the rest when the codeword's read ends. ``in_room`` also follows a MAX_FRAME_CELLS or CELL_LIMIT write made while the block is idle.

The buffer has 256 cells, but every queue keeps one empty cell for the first word of its next frame. Only the
queue that receives a frame fills its own, so at most 225 cells hold data. A beat is also accepted only while a
free cell is ready for the cell after it, so the sum of the CELL_LIMIT values should not exceed 224 (56 per
channel after reset). Within that sum a channel without credit cannot fill the buffer and hold back the others.

Codeword stream
---------------

A codeword of D data bytes is sent as D data bytes, 21 bytes of BCH parity and 225 bytes of LDPC parity, two bytes
to a word. The first byte of a word is in [15:8], and ``cw_data[15]`` is the first bit. A codeword takes
ceil((D + 246) / 2) words. A full codeword has D = 1,779 and takes 1,013 words. The commit rule and the feed
limit of the specification decide which queue bytes and how much padding make up the D bytes, and a run of
frames shorter than 14 bytes can end a codeword early (specification, Feed limit).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Flag
     - Set on
   * - ``cw_start``
     - the first word of a codeword
   * - ``cw_last``
     - the last word of a codeword
   * - ``cw_odd``
     - the last word when D is odd, which then carries one byte in [15:8] with [7:0] at 0

``cw_channel`` is the same on all words of a codeword. Codewords are sent whole, one after another, and never
interleave. Once the word with ``cw_start`` has been offered, ``cw_valid`` stays 1 in every cycle up to and
including the word with ``cw_last``. ``cw_ready`` can stall the codeword at any word. Between codewords
``cw_valid`` can be 0 for any number of cycles.

Credits
~~~~~~~

The symbol mapper pulses ``cw_credit[c]`` for one clk_core cycle for each whole codeword of channel c that it has
made room for. Every cycle with the bit at 1 counts as one credit. Pulses on several channels in one cycle are all
counted, also while the block is idle. The block commits a codeword of channel c only while the channel's counter
is above 0. The counter saturates at 255, so the mapper must not owe more than 255 credits on a channel.

NCP records
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [31:29]
     - profile of the codeword
   * - [28:16]
     - start subcarrier S
   * - [15]
     - first-frame pointer valid
   * - [14:4]
     - first-frame pointer, the byte offset of the first frame start in the data field (0 to 1,778), 0 when
       not valid
   * - [3]
     - shortened (D < 1,779)
   * - [2:0]
     - 0

``ncp_channel`` is the channel of the codeword. Record k is offered before codeword k, and the first word of
codeword k is not offered until record k has been accepted. Records can run ahead of their codewords.

Order
~~~~~

Records and codewords leave in commit order. Where several queues are eligible at once, that order depends on
arrival times and credits through the selection rules of the specification. The order of codewords of
different channels is free, and a checker compares each channel's stream on its own.

Control port
------------

The control port is an AXI4-Lite slave with a 14-bit byte address and 32-bit data. Address bits [1:0] are
ignored. Accesses are served one at a time, and the next address is accepted after the response of the last
has been taken. The write address and write data are accepted together once both are offered. At each edge at
which the port is idle it picks a write whose address is offered, taken once its data is offered too, and
otherwise an offered read. An address offered after that edge waits for the access picked. The response of a
write is given once the write has been applied, so a later read returns the new value. All accesses get OKAY,
except a range-table access during a core reset, which gets SLVERR. Unmapped addresses read 0, and writes to
them, to read-only registers and to unlisted bits are ignored. Unlisted bits read 0.

The response of a register access (``s_axi_bvalid`` or ``s_axi_rvalid``) rises on the second clk_ctl edge after
the address handshake. A range access is answered by the sixth clk_ctl edge after it, or by the 53rd when it
meets a walk of the capacity unit, which takes up to 95 clk_core cycles with its two divisions.

A write changes only the bytes whose strobe is high, in a register and in a range entry alike. A range write
merges its bytes into the entry in the read-modify-write of its RAM word. A write to CREDIT_INIT[c] with
``s_axi_wstrb[0]`` low leaves the register as it is and does not load the counter.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 12 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x43574231
     - [31:0] block identifier, "CWB1" in ASCII
   * - 0x0004
     - STATUS
     - RO
     - live
     - [0] idle, [1] switch_ready, [2] clock select in force (0 full, 1 reduced), [3] switching, [4] core in
       reset, also while a memory self-test run holds it
   * - 0x0008
     - CONTROL
     - RW
     - 0
     - [0] enable, 1 lets the packer commit codewords
   * - 0x000C
     - MAX_FRAME_CELLS
     - RW
     - 32
     - [8:0] cells of the longest frame the traffic manager sends
   * - 0x0010 + 4c
     - CREDIT_INIT[c]
     - RW
     - 4
     - [7:0] initial credits of channel c, a write also loads the channel's counter
   * - 0x0020 + 4c
     - CREDIT[c]
     - RO
     - CREDIT_INIT[c]
     - [7:0] credit counter of channel c
   * - 0x0030 + 4c
     - CELL_LIMIT[c]
     - RW
     - 56
     - [8:0] cells that channel c may hold, counting MAX_FRAME_CELLS for a frame it starts
   * - 0x0040 + 4c
     - POSITION[c]
     - RO
     - 0
     - [12:0] position P of channel c, the subcarrier at which its next codeword may start
   * - 0x0050 + 4c
     - CODEWORDS[c]
     - RO
     - 0
     - [31:0] codewords committed on channel c, wrapping
   * - 0x0060
     - MBIST_CONTROL
     - WO
     - 0
     - [0] start, a write of 1 requests a memory self-test run; reads 0
   * - 0x0064
     - MBIST_STATUS
     - RO
     - 0
     - [0] busy (request pending or run in progress), [1] done, [2] fail (any macro), [3] refused, [4] switched
       (a clock switch took place during the run), [26:16] fail of macro 0 to 10 (data banks 0 to 7, link RAM,
       range tables 0 and 1)
   * - 0x0068
     - MBIST_FAIL
     - RO
     - 0
     - first failing read of the last run: [7:0] address, [14:8] bit, [19:16] macro, [22:20] element, [24]
       background (0 solid, 1 checkerboard), [25] shared (another macro of the recorded macro's type failed on
       the recorded read, so the bit may be that macro's), [31] valid
   * - 0x006C
     - REVISION
     - RO
     - 0x00000003
     - [3:0] revision number of the block: 3 in release 2.6, 2 in release 2.5 and 1 in release 2.4. Releases 2.2 and 2.3 have no
       such register, and the address reads 0. A write has no effect and gets OKAY
   * - 0x2000 to 0x3FFC
     - RANGE
     - RW
     - none
     - range entry (c, p, r) at 0x2000 + ((8c + p) x 64 + r) x 4

The STATUS, CREDIT, POSITION and CODEWORDS values are sampled from core flops at the second clk_core edge after
the read address handshake, so a read shows every change that these flops made up to the first clk_core edge
after the handshake, three clk_core cycles before ``s_axi_rvalid`` rises. STATUS.switch_ready is STATUS.idle with
all credit counters equal to their CREDIT_INIT values. MBIST_STATUS and MBIST_FAIL are core flops of the
self-test controller. They are cleared by a core or clock reset and by a request that the core takes, and a
control reset leaves them as they are. MBIST_FAIL[25] reads 0 until one clk_core edge after the record is made,
and in test_mode, so it is final once MBIST_STATUS.busy reads 0. The ID register is unchanged from release 2.2.
REVISION reads 3 on release 2.6, 2 on release 2.5, 1 on release 2.4 and 0 on releases 2.2 and 2.3, where its
address is unmapped, so software tells 2.6 from the earlier releases by it. A 2.2 block cannot be told from a 2.3 block by its
registers (a 2.2 block reads MBIST_FAIL[25] as 0 where a 2.3 block may read 1). A range entry reads back whole as
last written. The range tables have no reset, so the entries that a profile's walk reaches must be written before
the profile is used.

Range entries
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [31]
     - last range of the symbol
   * - [19:16]
     - bits per subcarrier, 0 for subcarriers that carry no data
   * - [12:0]
     - subcarrier count minus 1

The other bits read back as written and have no effect. The symbol of (c, p) is ranges 0 to L, where L is the
first range with bit 31 set, or 63. The ranges of a symbol hold at most 8,192 subcarriers together, and at
least one of them must carry bits.

Resets
------

The reset inputs are asynchronous. Each domain takes its reset through a synchronizer that asserts and
releases the internal reset on clock edges. The handshake outputs of a domain go to 0 as soon as its reset input falls, so no transfer takes place at the edge
at which a reset arrives, and they stay 0 until the internal reset has been released.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Reset
     - Traffic
     - Registers
     - Range tables
   * - core
     - Every queue, the free list, the packer, the encoders and the egress are cleared. Frames in the buffer,
       the frame being received, records not yet accepted and the codeword being sent are lost. Credit
       counters are loaded from CREDIT_INIT, and all channel positions go to 0.
     - Control registers keep their values and register accesses proceed. CREDIT, POSITION and CODEWORDS
       read their reset values, and STATUS[4] is 1.
     - Contents are kept. A range access issued during the reset gets SLVERR, a write is not applied and a
       read returns 0.
   * - control
     - The core keeps running. Because CONTROL.enable goes to 0, the codewords already committed are completed
       and no new one is committed. Queued frames stay queued.
     - Control registers go to their reset values. An AXI access in progress is dropped without a response.
       Credit counters are not loaded.
     - Contents are kept. A range write already taken by the core completes, and one not yet taken is
       dropped. No other entry changes.
   * - clock
     - as core and control
     - as core and control
     - Contents are kept. The write of an access in progress is applied or dropped whole.

The clock reset (``clk_rst_n``) also clears the divider and stops clk_core, clk_ctl and ``clk_ctl_out`` 17
cycles of clk_full or 11 cycles of clk_red after it falls, once the core and control resets have been clocked.
With a switch in progress or ``clk_sel`` changed under the reset, either leg may run first, and the clocks stop
within 11 cycles of clk_red of the fall. When the clock reset is released the leg that ``clk_sel`` selects
starts, and the core and control resets are released after their synchronizers.

``in_room`` is 0 from the second clk_core edge after the core reset input falls until the reset ends (at
power-up, from the second clk_core edge). It then shows the rule above with no cells held, from edge 3 after
``core_rst_n`` rises and from edge 8 after ``clk_rst_n`` rises, counted as in End of a reset.

A codeword cut by a core reset ends without ``cw_last``, and the first word after the reset carries
``cw_start``. A frame cut by a core reset is lost whole, and the traffic manager must start again with a new
frame. An AXI access cut by a control reset gets no response, and the master must start again once the
ready outputs return. A transfer offered in the first cycle after a reset has ended is taken as soon as the
ready rises, and nothing is lost.

End of a reset
~~~~~~~~~~~~~~

Near the end of a reset, edges are counted from the rise of the reset input, edge 1 being the first edge of the
port's clock after it. The stream ports and ``cw_credit`` count clk_core edges, and after ``clk_rst_n`` the edges
of the PLL output that ``clk_sel`` selects, also while clk_core has not restarted yet. The control port counts
``clk_ctl_out`` edges, which after ``clk_rst_n`` start once the clocks run again.

A beat or an AXI request that is already offered when the reset input rises, or that is offered on any later
edge, waits for its ready output, and a word or record waits in the same way for ``cw_ready`` or
``ncp_ready``. Each transfer takes place at the first edge at which valid and ready are both 1, and nothing is
lost. A control reset does not reach the stream ports, so beats, words, records and credit pulses go on through
its end unchanged.

``in_ready`` rises on edge 4 after ``core_rst_n`` rises if ``in_valid`` is 1 by edge 3, and otherwise on edge 4
or 5, because the root clock gates of an empty block can close for edge 4. The same holds at the end of a memory
self-test run, whose last edge is edge 1. After ``clk_rst_n``, released together with ``core_rst_n``, it rises
on edge 9.

After a core or clock reset the credit counters are loaded from CREDIT_INIT on the first clk_core edge at which
the core and the control unit are both out of reset, and a credit pulse is counted only if it is sampled on that
edge or later. That is edge 3 after ``core_rst_n`` rises, and edge 16 after ``clk_rst_n`` rises in full mode,
so pulses on the edges before are lost.

A range access gets SLVERR, with no write applied and read data 0, if the core samples its request on edge 1 or
2 after ``core_rst_n`` rises, and OKAY from edge 3 on. At an idle control port the core samples the request on
the clk_core edge after the third clk_ctl edge that follows the offer. After a control or clock reset the ready
outputs rise once the control reset has ended. A range access that the core samples before it has left its
reset gets SLVERR, as during a core reset, so software waits for STATUS[4] to read 0 first.

The reset inputs are asynchronous, so an input that rises close to a clock edge can be taken on the next edge
instead, and each boundary above then moves one edge later.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests that meet
     - Outcome
   * - AXI read and write pending in the same cycle
     - The write is served first, then the read. A read of the address being written returns the new value.
   * - AXI range write against a range walk
     - The write is a read-modify-write of the RAM word, arbitrated against the walk. The walk sees each entry
       whole, either before or after the write, and which one is free. Entries read by one walk can mix old
       and new values, so a profile should be changed only while none of its codewords can be decided.
   * - Two AXI writes to ranges in one RAM word
     - Applied in order, and the other lanes of the word keep their values.
   * - Range access under way when a core reset arrives
     - The access ends with OKAY or SLVERR. A write leaves the entry either as it was or as written.
   * - Packer read against an ingress write to the same data bank
     - The read is served, and ``in_ready`` is 0 for that cycle. No data is lost.
   * - Credit pulse in the cycle of a commit on the same channel
     - Both are counted, so the counter does not change.
   * - Credit pulse at a count of 255
     - Lost, the counter stays at 255.
   * - CREDIT_INIT[c] write against a commit or a credit pulse on channel c
     - The counter is loaded with the new value, and a commit or pulse in the clk_core cycle of the load is
       not counted. Earlier and later events are counted. CREDIT_INIT[c] should be written only while the
       channel is quiet.
   * - Credit pulse during a core reset
     - Lost, the counter holds CREDIT_INIT when the reset ends.
   * - Frame arriving while the packer decides a codeword of its queue
     - The decision uses the queue as it was when it was made, and the frame waits for a later codeword. A full
       codeword that reaches into the frame's first cell ends before the frame or stays full, depending on
       whether that cell is closed when the feed limit's walk reads its link entry (specification, Commit
       rule).
   * - CONTROL.enable written to 0 while a codeword is being committed
     - Whether that commit still happens is free. No codeword is committed after the clk_core edge two cycles
       before the write's ``s_axi_bvalid`` rises, and a committed codeword is always sent whole.
   * - ``clk_sel`` changed while STATUS.switch_ready is 1
     - The switch runs, and STATUS[2] shows the new select once it is done and STATUS[3] is back at 0.
   * - ``clk_sel`` changed again before STATUS[2] shows the previous change, or while switch_ready is 0 outside a
       memory self-test run
     - Not allowed. Traffic and credits in flight are not protected.
   * - ``clk_sel`` changed during a memory self-test run
     - The switch runs, the run goes on at the new clock, and MBIST_STATUS.switched is set.
   * - Memory self-test request while STATUS.switch_ready is 0 or CONTROL.enable is 1
     - Refused after its four pending cycles. Traffic goes on, and nothing is lost.
   * - Range access during a memory self-test run
     - SLVERR, as during a core reset. A write is not applied and a read returns 0.
   * - Control reset during a memory self-test run
     - The run goes on to the end, and its results are kept.
   * - ``clk_sel`` changed while ``clk_rst_n`` is asserted, or a switch in progress when it falls
     - Allowed. The core and control resets are still clocked before the clocks stop, and the selected leg
       starts when the reset is released.
   * - ``in_valid`` offered during a switch
     - Not taken while ``switching`` is high, and taken normally after it.
   * - Codewords of different channels
     - Order free, see Order.
   * - Reset in the middle of a transfer
     - The transfer happens before the reset or not at all, see Resets.
