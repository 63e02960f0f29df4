Integration notes
=================

One Thornbill-CWB block serves one RF port, and the chip carries sixteen of them. Each block sits between the
port's traffic manager on its west side and the port's symbol mapper on its east side, with its control port,
clocks, resets and scan pins on the south side.

Changes in 2.6
--------------

Release 2.6 is a new layout of the whole RTL, in the outline and with the pins, pin order, macro placement and
spare groups of 2.2 and 2.5, so the LEF is unchanged while every mask is new. It mends the rate of a single
queue: on 2.5 the walk of the feed limit for a queue's next codeword waited until the reader had fetched the
current one, so one queue sending codewords back to back needed up to about 1,300 cycles for each. On 2.6 the
walk's stop becomes the queue's head when the reader takes the command, a queue is decided while it is read,
and codewords of 16,200 bits follow each other every 1,013 cycles (specification, Feed limit). The NCP record's
pointer comes from the walk with the same rule as before. REVISION reads 3. The start-up order, the other
registers and the self-test's run are as in 2.5. A test program of 2.5 needs patterns for the new scan chains.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - 2.5
     - 2.6
   * - codewords of one queue
     - up to about 1,300 cycles apart when one queue sends them back to back (1,105 to 1,298 with frames of 14
       to 40 bytes, 1,170 during a burst of single-beat frames)
     - one every 1,013 cycles; a queue held at its CELL_LIMIT by short frames can get frames-only codewords
       where 2.5 sent full ones later
   * - cells handed back to the free list
     - when a codeword's read ends
     - every 16 cells read, and the rest when the read ends (``in_room`` rises earlier)
   * - ``in_ready``
     - falls for the causes of the interface
     - also while a walk holds off the free list's refill reads: single-beat frames about one every 4 cycles
       during a walk
   * - registers
     - REVISION reads 2
     - REVISION reads 3
   * - GDS, DEF, netlist, SPEF, Liberty and SDC views
     - those of the 2.5 database
     - rebuilt from the 2.6 database with the same pins, LEF unchanged
   * - cells in the GDS and netlist
     - 59,864 placed cells and 14,055 decaps; the 720 spares all unused
     - 56,786 placed cells and 14,043 decaps; the 720 spares all unused (spare map)
   * - scan
     - 8 chains of 1,459 flops (1,458 in the last)
     - 8 chains of 1,379 flops (1,377 in the last)
   * - start-up
     - ``core_rst_n`` and ``ctl_rst_n`` released 16 PLL cycles after ``clk_rst_n`` (erratum)
     - the same order (erratum)

Software tells 2.6 from the earlier releases by REVISION (3 on 2.6, 2 on 2.5, 1 on 2.4, 0 on 2.2 and 2.3).

Changes in 2.5
--------------

Release 2.5 is a new layout of the whole RTL on every layer. Synthesis, floorplan, placement, clock tree and
routing are run again, and the floorplan scripts give the outline, pins, pin order, macro placement and spare
groups of 2.2, so the LEF is unchanged while every mask is new. The logic that 2.3 and 2.4 built from spare
cells (MBIST_FAIL[25], the self-test request rule and the credit load hold) is ordinary RTL that synthesis
builds, and no spare cell is used. The release also ends the gaps that a codeword made of many frames of 1 to
13 bytes could have on 2.4, sets REVISION to 2 and corrects the bound of the control port's reset-to-handshake
paths. Like every release it needs ``core_rst_n`` and ``ctl_rst_n`` released 16 PLL cycles after ``clk_rst_n``
(erratum below). The other registers and the self-test's run are as in 2.4. A test program of 2.4 needs
patterns for the new scan chains.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - 2.4
     - 2.5
   * - codeword packing
     - a codeword takes what the commit rule gives, and one made of many frames of 1 to 13 bytes can have
       gaps inside it
     - a codeword is committed only as far as the queue keeps ahead of the BCH encoder (specification, Feed
       limit): a run of frames shorter than 14 bytes goes out in several frames-only codewords, and a codeword
       can end before a frame that is still arriving; no gap inside a codeword
   * - registers
     - REVISION at 0x006C reads 1
     - REVISION reads 2, a revision number set in the RTL
   * - SDC, reset inputs to the control port's ready and valid outputs
     - port budget plus half a clk_ctl period (2,050.8 ps in full mode, 3,418.0 ps in reduced mode)
     - port budget plus half a clk_core period (1,562.5 ps and 2,604.2 ps), as listed under Hand-off views
   * - layers and masks
     - base layers of 2.2; M2 to M4 and V1 to V3 remade against 2.3
     - every layer new, front end included; outline, pins, pin order, macro placement and spare groups as in
       2.2, LEF unchanged
   * - GDS, DEF, netlist, SPEF, Liberty and SDC views
     - those of the 2.4 database, clk_core insertion 321.2 ps in full mode
     - rebuilt from the 2.5 database with the same pins, clk_core insertion 312.6 ps in full
       mode
   * - cells in the GDS and netlist
     - 58,703 placed cells and 14,301 decaps; 58 spares connected, 614 left
     - 59,864 placed cells and 14,055 decaps; the 720 spares all unused (spare map)
   * - scan
     - 8 chains of 1,455 flops (1,453 in the last); four spare flops outside them
     - 8 chains of 1,459 flops (1,458 in the last), with the four flops of the 2.3 and 2.4
       logic (``record_valid_late``, ``shared_hold``, ``start_delayed``, ``ctl_wait``) stitched in like every
       other flop
   * - start-up
     - ``core_rst_n`` and ``ctl_rst_n`` released at least 16 PLL cycles after ``clk_rst_n`` (erratum)
     - the same order (erratum)

Software tells 2.5 from the earlier releases by REVISION (2 on 2.5, 1 on 2.4, 0 on 2.2 and 2.3).

Changes in 2.4
--------------

Release 2.4 is a second metal-only fix, made on the routed database of 2.3 and held to the metal and via
layers M2 to M4 and V1 to V3. It takes no self-test request from the power-up state of the control domain, holds
the credit counters' load after a clock reset until the control reset has been taken, and adds the REVISION
register. Like the earlier releases it needs ``core_rst_n`` and ``ctl_rst_n`` released 16 PLL cycles after
``clk_rst_n``, because the port gates that open early when the three are released together cannot be fixed from
spare cells (erratum below). The base layers, pins, pin order, outline and LEF are
those of 2.2 and 2.3. Traffic, the other registers and the self-test's run are as in 2.3.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - 2.3
     - 2.4
   * - registers
     - 0x006C unmapped, reads 0
     - REVISION at 0x006C reads 1
   * - start-up
     - ``core_rst_n`` and ``ctl_rst_n`` released at least 16 PLL cycles after ``clk_rst_n`` (erratum)
     - the same order (erratum); released together, no self-test request and no wrong credit load, but the
       handshake outputs can still open before the resets end
   * - self-test request
     - taken at any edge where it is 1 and was not taken at the edge before
     - taken only where it rose from 0 at the edge before, with the control reset released
   * - Liberty and SDC
     - models of the 2.3 database
     - models of the 2.4 database: the same pins and arcs, clk_core insertion 321.2 ps in full mode (321.1 in
       2.3); the port budgets' reference register moved with the mean clock arrival; LEF unchanged
   * - cells in the GDS and netlist
     - 33 spares connected, 639 left
     - the same cells in the same places; 58 spares connected, 614 left (spare map)
   * - scan
     - 8 chains; two spare flops outside them
     - unchanged; four spare flops outside them
   * - masks
     - M2 to M7 and V1 to V6 remade against 2.2
     - M2 to M4 and V1 to V3 remade against 2.3; against 2.2 the same layers as 2.3

Software tells the releases apart by REVISION (0 on 2.2 and 2.3, 1 on 2.4). A test program of 2.3 needs no change.

Changes in 2.3
--------------

Release 2.3 adds MBIST_FAIL[25] (shared), built into the base layers of 2.2 by a metal-only fix from spare
cells. The base layers, pins, pin order, outline and LEF are those of 2.2, so the chip's floorplan and the
front-end masks stay. The metal and via masks M2 to M7 and V1 to V6 change. Traffic, the other registers and the
self-test's run are as in 2.2. A test program of 2.2 needs no change, and may read MBIST_FAIL[25] after a
failing run as the memory test below says.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - 2.2
     - 2.3
   * - registers
     - MBIST_FAIL[25] reserved, reads 0
     - MBIST_FAIL[25] shared
   * - Liberty and SDC
     - models of the 2.2 database
     - models of the fixed database: the same pins and arcs within the figures of the run record, clk_core
       insertion 321.1 ps in full mode (321.2 in 2.2); the port budgets' reference register moved with the
       mean clock arrival
   * - cells in the GDS and netlist
     - 58,703 placed cells, 720 spares and 14,301 decaps
     - the same cells in the same places; 33 spares connected, 639 left (spare map)
   * - scan
     - 8 chains of 1,455 flops (1,453 in the last)
     - unchanged; the two spare flops that the fix uses are outside the chains
   * - masks
     - the masks of 2.2
     - M2 to M7 and V1 to V6 remade; front end, V0 and M1 unchanged

Changes in 2.2
--------------

Release 2.2 adds a memory built-in self-test of the eleven SRAM macros, started and read over the control
port (registers 0x0060 to 0x0068), and a test-mode bypass in each SRAM wrapper, so that capture masks no flop.
The pins, pin order, outline, macro placement and spare map are those of 2.1, and the LEF is unchanged. The
Liberty and SDC views change with the new netlist. Traffic behaves as in 2.1, except that ``in_ready`` is also
0 while a self-test request is pending or a run is in progress. The capture mask list of 2.1.1 is withdrawn.
The exit from test mode now gives two clk_scan pulses under ``clk_rst_n`` before ``test_mode`` falls, which 2.1
needs too. A test program of 2.1 must add the memory test below and drop its capture mask.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - 2.1 and 2.1.1
     - 2.2
   * - registers
     - up to 0x005C, and the range tables
     - MBIST_CONTROL, MBIST_STATUS and MBIST_FAIL at 0x0060 to 0x0068, which read 0 after reset as the
       unmapped words did
   * - Liberty
     - models of the 2.1 database
     - new models of the 2.2 database: clk_core insertion 321.2 ps in full mode (324.7 in 2.1), the same pins
   * - standard-cell power, full load and idle
     - 11.41 mW and 0.553 mW (run ``layout_11``)
     - 11.71 mW and 0.625 mW (run ``layout_12``)
   * - cells in the GDS and netlist
     - 52,553 placed cells, 720 spares and 14,512 decaps
     - 58,703 placed cells, 720 spares and 14,301 decaps
   * - scan
     - 8 chains of 1,444 flops (1,442 in the last), 422 flops masked in capture
     - 8 chains of 1,455 flops (1,453 in the last), no flop masked

Changes in 2.1.1
----------------

Release 2.1.1 keeps the RTL, constraints, layout and views of 2.1, so a chip integration of 2.1 needs no
change. It corrects the traffic manager section below (CELL_LIMIT's reset value of 56 cells and a sum of at
most 224, and ``in_room``), states the one-cycle pause of ``in_ready`` after each cell, gives the scan entry as a
procedure that runs both PLL clocks under reset, lists the flops that the test program must mask in capture,
and says how the memory macros can be tested in production.

Changes against 2.0
-------------------

Release 2.1 changes only the base layers and the test timing of release 2.0 (commit ``4aef534``). The RTL,
function, ports, pins, pin order, outline and macro placement are those of 2.0, and the LEF and the pin order
view are unchanged. What a chip integration of 2.0 must change:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - 2.0
     - 2.1
   * - test constraints
     - ``cwb_shift.sdc`` only; capture untimed
     - ``cwb_capture.sdc`` in addition: ``test_mode`` high, clk_scan through the scan leg, ``scan_en`` driven by
       the tester against clk_scan with 55% of the period outside, and a two-cycle setup path from ``scan_en``
       to ``scan_out``. The chip's capture mode must take it, and the tester must not strobe ``scan_out`` in a
       cycle in which ``scan_en`` changes.
   * - spare cells
     - none
     - 48 groups of 15 cells, fixed and tied off, listed in the spare map ``views/cwb_spare_map.csv``, for a
       metal-only fix as below
   * - decaps
     - none
     - 14,512 decap cells (2,308 um2) next to the clock tree and in the encoders' datapath, about 35.1 pF
       between the supplies at TT by estimate. The kit has no Liberty view of them, so the chip's power grid
       analysis must add that capacitance from the specification.
   * - Liberty
     - models of the 2.0 database
     - new models of the 2.1 database: clk_core insertion 324.7 ps in full mode (317.4 in 2.0), arcs and pin
       capacitances of the new layout, the same pins
   * - standard-cell power, full load and idle
     - 11.48 mW and 0.57 mW (run ``layout_6``)
     - 11.41 mW and 0.553 mW (run ``layout_11``), with the spares' leakage (0.08 uW) and the decaps'
       estimated leakage (0.11 uW)
   * - cells in the GDS and netlist
     - 52,895 placed cells
     - 52,553 placed cells, 720 spare cells (``spare_*``) and 14,512 decaps (``decap_*``)

Changes from 1.1 to 2.0
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 kept the function, ports, pin order, clocks, modes and targets of 1.1 (commit ``b5504ee``). What a
chip integration of 1.1 had to change:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - 1.1
     - 2.0
   * - die, core
     - 233.766 x 150.120 um (35,093 um2), core 231.606 x 145.800 um
     - 228.582 x 145.800 um (33,327 um2), core 226.422 x 141.480 um
   * - pin positions
     - as in ``views/cwb_pin_order.csv`` of 1.1
     - same edges and order; west pins 2.160 um lower, south pins 2.592 um further west, east pins on an edge
       5.184 um further west and 2.208 um lower
   * - Liberty
     - models of the ECO database
     - new models: clk_core insertion 317.4 ps in full mode (307.6 in 1.1), arcs and pin capacitances of
       the new layout
   * - standard-cell power, full load and idle
     - 22.78 mW and 0.64 mW
     - 11.48 mW and 0.57 mW (run ``layout_6``)
   * - power-up
     - the PLLs run 12 cycles before ``clk_rst_n`` is released, and clk_core may carry short pulses meanwhile
     - the same 12 cycles, with the PLL outputs held low until they start; no short pulse from any start state
   * - clock stop after ``clk_rst_n`` falls
     - 11 cycles of either PLL clock
     - 17 cycles of clk_full, 11 of clk_red
   * - shift entry
     - as below
     - one clk_scan set-up pulse before the first load

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - Clock
     - Source
     - Notes
   * - ``clk_full``
     - PLL output A, 1,024 MHz
     - five times the 204.8 MHz sample rate, for the 1.8 GHz plant
   * - ``clk_red``
     - PLL output B, 614.4 MHz
     - three times the sample rate, for the 1.2 GHz plant at lower power
   * - ``clk_scan``
     - tester, 100 MHz
     - used in shift only, held low otherwise
   * - ``clk_ctl_out``
     - the block, clk_core / 2
     - clock of the AXI master and its interconnect

clk_full and clk_red are asynchronous to each other, and both must run whenever ``clk_rst_n`` is released and
throughout a clock switch. The stream ports are synchronous to clk_core, which is the selected PLL clock after the
block's glitch-free mux and is not brought out. The traffic manager and the symbol mapper must therefore run
from the same PLL output as the block in each mode, and change over with it.

The AXI master is clocked from ``clk_ctl_out``, which is 512 MHz in full mode and 307.2 MHz in reduced mode. It
stops with clk_core during a clock switch, so the master pauses with the block and no access is lost. It also
stops during a clock reset.

Reset and start-up
------------------

The three reset inputs are asynchronous and active low. Each is released through a synchronizer inside the
block.

1. Hold ``clk_rst_n``, ``core_rst_n`` and ``ctl_rst_n`` low, ``test_mode`` and ``scan_en`` low and clk_scan low.
2. Start both PLLs and set ``clk_sel`` (0 for full mode, 1 for reduced mode).
3. Once the PLLs are locked, release ``clk_rst_n``. Release ``core_rst_n`` and ``ctl_rst_n`` at least 16
   cycles of the selected PLL clock after it, together or in either order (see the erratum below). The selected
   clock starts, and the core and control resets end after their synchronizers.
4. Wait until the AXI ready outputs return and STATUS[4] (core in reset) reads 0.
5. Program the range tables of the profiles in use, CREDIT_INIT, MAX_FRAME_CELLS and CELL_LIMIT, and then set
   CONTROL.enable.

Each PLL output must be held low until it starts, with its first rising edge at least 150 ps after the block's
supply is up. The clock mux's leg flops and gate latches have no reset and come up at random. The mux's power-up
lock lets only one leg at a time pass pulses, and each starts and stops on whole pulses, until the flops settle,
which takes 12 cycles of the slower PLL clock with ``clk_rst_n`` low. ``clk_rst_n`` must stay low for those 12
cycles after both PLLs run. Release 1.1 had no lock, and both legs could pass pulses together in those cycles.

Erratum for releases 2.2 to 2.6: earlier notes let ``core_rst_n`` and ``ctl_rst_n`` be released with
``clk_rst_n``. Where no clock leg ran while ``clk_rst_n`` was low, which the legs' power-up state decides, each
reset synchronizer's second stage keeps its power-up value until the first edge of its clock after the release
(specification, Resets). The handshake outputs can then open before the resets end: ``cw_valid``, ``ncp_valid``
and ``in_ready`` until clk_core restarts (up to 6 PLL cycles), and the AXI ready and valid outputs until the
first clk_ctl edge (up to 14 PLL cycles), so an AXI access can be accepted and dropped, a response can come
without an access, and the symbol mapper can take a word that was never sent. On 2.2 and 2.3 the self-test
controller can also take a request (MBIST_STATUS reads refused after the start-up), and the credit counters can
load unreset CREDIT_INIT values (CREDIT[c] differs from CREDIT_INIT[c] and STATUS.switch_ready stays 0); 2.4,
2.5 and 2.6 have neither. Releasing ``core_rst_n`` and ``ctl_rst_n`` 16 cycles of the selected PLL clock after
``clk_rst_n`` avoids all of them, since the clocks then clear both second stages while their reset inputs are
low: the power-up simulations of 2.3 and 2.4 pass with that order (runs ``powerup_1`` and ``metal_2``). A 2.2 or
2.3 block that was started with the three released together is brought to the documented state by pulsing
``core_rst_n`` once MBIST_STATUS.busy reads 0, which clears MBIST_STATUS and MBIST_FAIL and loads the credit
counters from CREDIT_INIT, before step 5. The neighbours cannot tell what they took in that time, so they must be
reset again too.

``core_rst_n`` and ``ctl_rst_n`` must be held low for at least two cycles of their own domain's clock.
``clk_rst_n`` stops the clocks 17 cycles of clk_full or 11 cycles of clk_red after it falls, so it must be held
low for at least 18 of those cycles wherever the clocks must be stopped, as for a scan mode change. The clk_full
leg holds longer because a reset that meets a switch from clk_red must still clock the core and control resets
on clk_full. The traffic
manager, the symbol mapper and the AXI master should be reset with the block's core and control resets, because
the block drops its queues, partial codewords and outstanding AXI accesses in those resets.

After a control reset alone, CREDIT_INIT is back at its reset value while the credit counters keep counting.
Software should wait until CREDIT[c] is back at the value it had programmed, which means the mapper has returned
every credit, and then write CREDIT_INIT[c] again.

Traffic manager
---------------

The traffic manager sends whole frames, one at a time, and starts a frame of channel c only while ``in_room[c]``
is 1 or, with MAX_FRAME_CELLS at most CELL_LIMIT[c], while the core reset is asserted or before ``in_room`` rises
after it. No frame may hold more than MAX_FRAME_CELLS cells of 64 bytes, so MAX_FRAME_CELLS must be set at least
to ceil(longest frame / 64). The sum of CELL_LIMIT over the four channels must not exceed 224 cells. Each of the
32 queues keeps an empty cell for its next frame, so at most 225 of the 256 cells hold data, and a beat is taken
only while a free cell is ready for the cell after it. Within that sum a channel whose mapper has no room cannot
take the buffer from the others (review finding SR5). The reset values (56 cells a channel and 32 cells a frame)
give every channel a quarter of the 224 cells and frames of up to 2,048 bytes. A frame's cells are counted in
``in_room`` one cycle after the beat that opens each cell is taken, and no beat is taken in the cycle after a
frame's last beat, so ``in_room`` already counts every cell of the earlier frames when the next frame can start.
A frame may follow another of the same channel directly.

``in_ready`` is 0 for one cycle after every beat that completes a cell (the eighth beat of a cell or the last beat
of a frame), while the cell's link entry is written, even when free cells are prefetched. A long frame is therefore
taken at most 8 beats in 9 cycles (58.3 Gb/s at 1,024 MHz), and a frame of n beats takes at least n + ceil(n / 8)
cycles. ``in_ready`` can also fall for a cycle at any time, because an ingress write gives way to a packer read of
the same bank, and the packer reads one bank word every 4 cycles on average. Full mode needs at most the data part
of a full codeword every 1,013 cycles, 1,779 bytes or 14.05 bits a cycle (14.4 Gb/s). The frame length that suits
the ingress worst, 65 bytes (9 beats in 11 cycles, 47.3 bits a cycle), still takes more than twice that with every
fourth cycle lost to a packer read.

A run of frames shorter than 14 bytes goes out in several codewords (a run of 1-byte frames 21 to a
codeword), because the queue reader cannot keep ahead of the encoder on them (specification, Feed limit). Each
of these codewords is frames-only, so where the symbol has room for a full codeword it is padded to full length.
A run of 1-byte frames then carries 21 bytes of frame data in 1,013 cycles, about 0.17 Gb/s, and the channel
sees it as ``in_room`` falling. Frames of 14 bytes or more are packed by the commit rule alone, except that a
codeword can end before a frame that is still arriving.

A single queue sends codewords of 16,200 bits back to back, one every 1,013 cycles, whatever its frame length
and whatever the other channels send (specification, Feed limit). While the queue manager walks the cells of
the next codeword, the walk takes the link RAM before the free list's refill reads, so a burst of frames of one
or two beats can be taken more slowly, single-beat frames about one every 4 cycles instead of every 2, and
``in_ready`` is then low for longer. A queue is decided again while its previous codeword is still being read,
so a queue that is fed at about the rate it drains can send frames-only codewords, padded where the symbol has
room, until its backlog holds a full codeword at a decision.

Symbol mapper
-------------

CREDIT_INIT[c] is set to the number of whole codewords that the mapper can buffer for channel c. The mapper
pulses ``cw_credit[c]`` for one cycle each time it has freed room for one more codeword of the channel. It must
not owe more than 255 credits on a channel.

The mapper takes the NCP record of a codeword before the codeword itself, and uses ``cw_last`` and ``cw_odd`` to
find the end of each codeword. ``cw_ready`` should stay high inside a codeword wherever it can, since it stalls
the whole block. A codeword cut by a core reset has no ``cw_last``, and the mapper discards it.

The mapper need not hold credit pulses back during a clock switch. STATUS.switch_ready requires every credit to
be returned, so no credit is owed while clk_core is stopped.

Mode switch
-----------

Software changes ``clk_sel`` as follows.

1. Stop the traffic manager from starting frames on the block, and let the open frame finish. ``in_valid``
   stays low from here to the end of the switch.
2. Keep CONTROL.enable at 1 until the queues have drained, and wait for STATUS.switch_ready. It is 1 once the
   block is idle and the mapper has returned every credit.
3. Change ``clk_sel``, and hold it until STATUS[2] shows the new select and STATUS[3] (switching) reads 0.
4. Reprogram the range tables if the plant changes, and restart the traffic manager.

The switch takes at most 8 cycles of the slower clock. The block ignores ``in_valid`` while ``switching`` is high,
but the traffic manager should not rely on it. A change of ``clk_sel`` while ``clk_rst_n`` is asserted is always
allowed, and the selected clock starts when the reset is released.

Mode-switch and idle-power figures
----------------------------------

The figures are those of release 2.2 on the routed database of run ``layout_12``, which the release run
``release_8`` rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 34 14 22 30

   * - Figure
     - Limit
     - Measured
     - Run and what it rests on
   * - shortest clk_core pulse at the mux output, RTL
     - at least 488 ps
     - 488.28 ps
     - mode-switch simulation of the clock unit's RTL with cell models and no delays
   * - shortest clk_core pulse at the mux output, routed netlist
     - at least 488 ps
     - 488.28 ps at SS, 488.15 ps at FF
     - whole routed netlist with its SDF delays at SS and FF
   * - shortest clk_core pulse from power-up, four named start states
     - at least 488 ps
     - 488.28 ps (RTL), 488.28 ps at SS and 488.15 ps at FF (netlist)
     - power-up cases ``powerup_a`` to ``powerup_d``, PLL clocks held low until they start
   * - switch duration, in cycles of the slower clock
     - at most 8
     - 7.23 (RTL), 7.25 (netlist, SS and FF)
     - both simulations
   * - idle standard-cell power
     - none
     - 0.625 mW
     - zero-delay activity of the routed netlist, typical corner
   * - full-load standard-cell power
     - none
     - 11.71 mW
     - as above, the middle 4 us of the sustained workload
   * - idle of full load
     - at most 15%
     - 5.34%
     - as above

The clk_full leg's two edges reach the mux output within 0.01 ps of each other at SS and 0.06 ps at FF, by
the stage table, because the PLL pins' trees are inverter pairs whose rise and fall cancel. A chip clock with
its own duty-cycle error adds to the block's, and the limit leaves 0.28 ps for it. The simulator reports
timing-check violations without making outputs unknown, so metastability in the mux's synchronizers and in
the lock is not modelled. Idle power leaves out glitch power, and the memories' power is an estimate from
their typical-only views.

Scan
----

``test_mode`` is changed only while ``clk_rst_n`` is asserted, both PLL clocks are stopped and clk_scan is low, so
that the scan leg of the mux never overlaps a functional leg.

A tester enters shift and runs capture at the block's pins as follows.

1. Hold ``clk_rst_n``, ``core_rst_n`` and ``ctl_rst_n`` low, with ``test_mode``, ``scan_en``, ``clk_sel`` and
   clk_scan low.
2. Run clk_full for at least 18 cycles and stop it low, then run clk_red for at least 18 cycles and stop it
   low. Both stay low until the test ends.
3. Set ``test_mode`` to 1, and then release the three resets.
4. Set ``scan_en`` to 1 and give one clk_scan pulse before the first load.
5. Shift each load on clk_scan with ``scan_en`` at 1.
6. In the cycle before a capture pulse, lower ``scan_en`` and apply the functional inputs. After the capture
   pulse, raise ``scan_en`` in the same cycle and give no clk_scan pulse in the next cycle. Its strobe gives the
   first bit of every chain, and the shift pulses of the unload and the next load follow.

Both PLL clocks must run in step 2, the one that is not selected as well. The flops of each mux leg
have no reset and are clocked by that leg's own PLL clock alone, so a leg whose clock has not run since power-up
keeps its power-up state. Its stop notice and enable reach ``switching`` and the clock select of STATUS through
clk_core flops outside the chains. ``switching`` holds off the ingress accept and the egress offers, so an idle
clk_red leaves the captured bits of the ingress, the free list and the NCP record unknown. The 18 cycles stop
each leg (it stops 17 cycles of clk_full or 11 cycles of clk_red after the reset) and cover the 12 cycles that
the power-up lock needs. The capture simulation runs the two clocks one after the other. Running them together,
as at a functional power-up, relies on the power-up lock of the mux and was not simulated with delays.

The set-up pulse of step 4 is needed where the divider flop may hold a one, as straight after power-up: the
divider bypass then holds clk_ctl high until the first clk_scan edge clears the divider, and the clk_ctl flops
would miss that edge while the clk_core flops take it.

Capture runs with the resets released, so that the capture pulse takes the functional paths. The tester drives
``scan_en``, ``scan_in`` and the functional inputs at one fixed offset of at most 55% of the clk_scan period after
the rising edge. Because ``scan_out`` is gated by ``scan_en``, it must not be strobed in a cycle in which
``scan_en`` changes. The constraints time the path from ``scan_en`` to ``scan_out`` over two cycles for that
reason.

A tester leaves test mode as follows.

1. Stop clk_scan low, set ``scan_en`` to 0 and assert ``clk_rst_n``.
2. With ``test_mode`` still at 1, give at least two clk_scan pulses and stop clk_scan low again.
3. Set ``test_mode`` to 0, and then release ``clk_rst_n``. Hold ``core_rst_n`` and ``ctl_rst_n`` low from step 1
   and release them 16 PLL cycles after ``clk_rst_n``, as in Reset and start-up.

The block then starts as after power-up. The control domain's start flop holds shift data at the release, which
releases 2.2 and 2.3 can take as a self-test request if the core and control resets are released with
``clk_rst_n``. Releases 2.4 to 2.6 take no request from it. The pulses of step 2 are needed because the reset
synchronizers take a reset into their second stage only on a clock edge, and in test mode clk_core comes from
clk_scan alone: without them the core would run from its test-mode state on the first edge of the functional leg,
with ``in_ready`` at 1 from the release (the ``test_mode`` case of the testbench, run ``memtest_1``).

In ``test_mode`` each SRAM wrapper disables its macro, so the macro is neither read nor written in shift or
capture, and passes an observation word made from the macro's own inputs in place of its read data. No scan
flop then captures macro read data, and the test program masks no captured bit. The flops that take a macro's
read data observe every address, data and control input of that macro through the word below, whose bits come
from the wrapper's inputs ahead of the disable. With ``test_mode`` at 0 the wrapper passes the read data.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Read data bit
     - Value in ``test_mode``
   * - [7:0]
     - write data [7:0] XOR address [7:0]
   * - [8]
     - write data [8] XOR enable
   * - [9]
     - write data [9] XOR write enable
   * - [W-1:10]
     - write data [W-1:10], W being the macro's width (32, 64 or 128)

The memory self-test controller has no function of its own in ``test_mode``. Its flops and result registers
are scan flops like any other, and its hold on the core reset acts only while ``test_mode`` is 0, so no pattern
reaches the core reset synchronizer through it. The capture simulation starts the macros with unknown contents,
as a tester sees them, and fails on any captured bit that is unknown.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Value
   * - chains
     - 8, chain k running from ``scan_in[k]`` to ``scan_out[k]``
   * - chain length
     - 1,379 flops on chains 0 to 6 and 1,377 on chain 7
   * - chain order
     - Stitched by location after global placement. The clk_core flops are cut west to east into eight strips
       that fill the chains to equal length, each chain runs north through the west half of its strip and back
       south through the east half in 5 um bands of alternating direction, and the clk_ctl flops close the
       chain whose strip holds their mean position.
   * - scan flops
     - inverting, because the ASAP7 scan flop has only an inverted output (QN). A pattern comes out
       inverted after an odd number of flops.
   * - lockup latch
     - one (``scan_lockup_<k>``), where the chain that holds the clk_ctl flops passes from the clk_core tree
       to the clk_ctl tree. It is transparent while clk_core is low.
   * - ``scan_out``
     - gated by ``scan_en`` through an AND gate, so it is 0 whenever ``scan_en`` is 0 and constant outside
       shift
   * - flops left out
     - the clock unit's own flops (glitch-free mux, divider and reset synchronizers)
   * - shift clock
     - clk_scan at 100 MHz, through the scan leg of the glitch-free mux and the divider bypass, so clk_core
       and clk_ctl both run on it

Memory test
~~~~~~~~~~~

The eleven SRAM macros are tested in production by the block's memory built-in self-test (MBIST), which the
tester starts and reads over the AXI4-Lite port in full or reduced mode. The controller runs on clk_core at the
clock of the mode and tests all eleven macros together from one address counter, each at its own width, with
March C- in two data backgrounds: solid (all zeros) and then checkerboard. The scan chains do not reach the
macro arrays, so this is the only test of their cells.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Register
     - Address
     - Fields
   * - MBIST_CONTROL
     - 0x0060
     - [0] start: a write with bit 0 set and ``s_axi_wstrb[0]`` high requests a run. Reads 0.
   * - MBIST_STATUS
     - 0x0064
     - [0] busy (request pending or run in progress), [1] done, [2] fail (any macro), [3] refused, [4] switched
       (a clock switch took place during the run), [26:16] fail of each macro, by the numbers below
   * - MBIST_FAIL
     - 0x0068
     - first failing read of the last run: [7:0] address, [14:8] lowest failing bit, [19:16] macro, [22:20]
       element of the march (0 to 5), [24] background (0 solid, 1 checkerboard), [25] shared, [31] valid

.. list-table::
   :header-rows: 1
   :widths: 12 24 40 24

   * - Macro
     - Memory
     - Instance
     - Words and width
   * - 0 to 7
     - data banks 0 to 7
     - ``u_qm.u_bank_0.u_macro`` to ``u_qm.u_bank_7.u_macro``
     - 256 x 64
   * - 8
     - link RAM
     - ``u_qm.u_link.u_macro``
     - 256 x 32
   * - 9, 10
     - range tables 0 and 1
     - ``u_cap.u_range_0.u_macro``, ``u_cap.u_range_1.u_macro``
     - 256 x 128

Both registers are cleared by a core or clock reset and by an accepted request, and a control reset leaves
them as they are. Where several macros fail on the same operation, MBIST_FAIL records the lowest number, with
the lowest failing bit of any macro of its type, because the macros of one type share one bit index. From
release 2.3 MBIST_FAIL[25] (shared) is 1 when another macro of the recorded macro's type failed on the recorded
read (two or more data banks, or range table 0 recorded with range table 1 failing too), so that the bit
field may be that macro's. It reads 0
after a core or clock reset and an accepted request until one clk_core edge after the record is made.

The core takes the request on the clk_core edge at which ``s_axi_bvalid`` of the start write rises. A run takes
5,130 clk_core cycles from that edge to the edge at which done rises: 5.01 us in full mode (1,024 MHz) and
8.35 us in reduced mode (614.4 MHz). The polling reads add up to one read's length to that.

A tester runs the memory test as follows.

1. Bring the block up as in Reset and start-up, in full or reduced mode, with ``test_mode`` at 0. The clocks
   must run and the core must be out of reset (STATUS[4] reads 0).
2. Stop the traffic manager and let the block drain. CONTROL.enable must be 0, no range access may be in
   progress, and the symbol mapper must have returned every credit, so that STATUS.switch_ready reads 1.
3. Write MBIST_CONTROL with bit 0 set.
4. Poll MBIST_STATUS until busy reads 0. Every read whose address is accepted after the write response shows
   busy or the outcome.
5. Read the outcome. Done at 1 with fail and refused at 0 is a pass. With fail at 1, bits [26:16] name the
   failing macros and MBIST_FAIL the first failing read. MBIST_FAIL[25] is final once busy reads 0, since it
   is taken one clk_core edge after the record, and a read in the run can show the record valid with [25] still
   0. With MBIST_FAIL[25] at 1 the bit field is the lowest
   failing bit of either macro of the type, so failure analysis takes the bit for each failing macro of that
   type from a bitmap or a further run, and not from the record. Refused at 1 means that step 2 was not met, and the run
   did not take place. Busy, done and refused all at 0 mean that a core or clock reset stopped the request or
   the run.
6. Write the range tables again, because the run leaves the checkerboard background in every macro. Bring the
   symbol mapper to the same start as after a core reset, then set CONTROL.enable and restart the traffic
   manager.

The core is held in its reset for the whole run and leaves it as after a core reset: queues empty, credit
counters loaded from CREDIT_INIT, positions and codeword counts at 0. Only the controller and its result
registers keep running, on their own copy of the core reset. ``in_ready`` is 0 from the request to the end of
the run, so a beat offered in that time waits and is not lost. The data banks and the link RAM need no
rewrite, because the queue manager rebuilds its free list after any core reset.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Event during a request or a run
     - Outcome
   * - Register access
     - Served. STATUS.idle and STATUS.switch_ready read 0 and STATUS[4] reads 1. The fail bits and MBIST_FAIL
       show the run so far.
   * - Range access
     - SLVERR, as during a core reset: a write is not applied and a read returns 0. One that the core takes
       while the request is pending makes the request refused or ends as one cut by a core reset.
   * - Second write of MBIST_CONTROL
     - Ignored.
   * - Core reset or clock reset
     - The request or run stops, and the macros may hold a partly written pattern. The range tables must be
       written again.
   * - Control reset
     - The run goes on to the end, and its result is kept.
   * - Change of ``clk_sel``
     - The switch is carried out, the run goes on at the new clock and MBIST_STATUS.switched is set. A
       production test keeps ``clk_sel`` fixed, so that a run is at one clock throughout.
   * - ``test_mode`` raised
     - Not allowed. Shift is entered with ``clk_rst_n`` asserted, which stops the run.

Physical
--------

Signal pins are placed on tracks, on M4 along the west and east edges and on M5 along the south edge. The
order below counts the west and east edges from their south end and the south edge from its west end, and
every bus starts with bit 0 at that end.

.. list-table::
   :header-rows: 1
   :widths: 9 17 56 7 11

   * - Edge
     - Group
     - Ports in order
     - Pins
     - Pitch (um)
   * - west
     - ingress
     - ``in_valid``, ``in_ready``, ``in_room``, ``in_channel``, ``in_profile``, ``in_sof``, ``in_eof``,
       ``in_bytes``, ``in_data``
     - 80
     - 0.672
   * - east
     - NCP records
     - ``ncp_data``, ``ncp_channel``, ``ncp_valid``, ``ncp_ready``
     - 36
     - 0.960
   * - east
     - codeword stream
     - ``cw_data``, ``cw_channel``, ``cw_start``, ``cw_last``, ``cw_odd``, ``cw_valid``, ``cw_ready``,
       ``cw_credit``
     - 27
     - 0.960
   * - south
     - scan
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 18
     - 0.576
   * - south
     - mode and reset
     - ``clk_sel``, ``clk_rst_n``, ``core_rst_n``, ``ctl_rst_n``
     - 4
     - 0.576
   * - south
     - clocks
     - ``clk_scan``, ``clk_full``, ``clk_red``, ``clk_ctl_out``
     - 4
     - 2.976
   * - south
     - AXI4-Lite write
     - ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wdata``, ``s_axi_wstrb``,
       ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     - 58
     - 0.576
   * - south
     - AXI4-Lite read
     - ``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_rdata``, ``s_axi_rresp``,
       ``s_axi_rvalid``, ``s_axi_rready``
     - 52
     - 0.576

The two east groups, the two scan and mode groups and the two AXI4-Lite groups are each 2.688 um apart. The
ingress row is centred on the band between the two bank rows, and the east row is centred on the middle of the
core's height. On the south edge ``clk_full`` is at the middle of the edge, with ``clk_scan`` west of it and
``clk_red`` and ``clk_ctl_out`` east of it. The scan and mode pins end 8.928 um west of the middle and the
control port starts 8.928 um east of it, so only clock pins lie nearer the middle.

The exact position of every pin is in the pin order view (``views/cwb_pin_order.csv``), which ``make views``
builds from the routed DEF with ``scripts/pin_order.py``. It has a row for each signal pin with its group,
direction, edge, place along the edge counted from 1, centre in um and layer. The floorplan and scan plan
check (``flow/check_plan.tcl``, run by ``make flow-check`` in CI) fails if the order along any edge changes.

The block's supply pins are its top power straps, where the chip grid joins it. Static IR drop within the
block is held to 3% of the supply per rail, from its supply pins. The drop in the chip grid up to those pins
adds to it and must come out of the chip's share of the IR budget.

Signals inside the block use M1 to M7.

Metal-only fixes
----------------

The base layers hold 48 groups of spare cells, each of two inverters, a buffer, two NAND2, two NOR2, an AOI21,
an OAI21, an AOI22, an XOR2, two flops and a tie-high, tied off by the group's own tie-low cell. The
specification gives the mix and the grid. The spare map (``views/cwb_spare_map.csv``) lists every spare with its
group, instance, cell, lower left corner in um, orientation, the input pins that still hang on the group's tie
and its output. No point of the rows lies more than 24 um from a group, and the control port, the queue manager
and the packer have four times the groups of the rest.

A fix that changes metal and vias only is made on the routed database as follows. The make targets named in
the steps are those of commit ``8fde7cf``, and a later fix on the 2.6 database sets them up again.

1. Write the change in the RTL and synthesize it, so that the new netlist shows which terms, registers or
   stages differ from the routed netlist.
2. Choose the spares from the map, nearest first to the cells that the change touches. A flop's clock pin is
   connected to a leaf net of the clock tree of its domain near the group (a ``clknet_*`` net of clk_core or
   clk_ctl, or the output of the register gate of the registers it joins), never to a root net.
3. In a copy of the routed database, take each used input off the group's tie net and connect it to its
   functional net, and connect the spare's output where the change needs it, taking the old driver off that
   load. No cell is added, moved, resized or removed, and the fill stays as it is, so the base layers do not
   change. The database refuses a connection to a dont_touch cell or net, so the mark is lifted on the spare
   and on the tie net for each connection and set again at once. A gate that needs a constant high input
   takes it from its group's tie-high cell, whose output gets a net of its own (``spare_NN_high``). The
   spares keep their names and their dont_touch mark. ``flow/metal_fix.tcl`` does this step and the next from
   a connection table, one pin a row.
4. Route the changed nets incrementally: ``global_route -start_incremental``, ``odb::dbWire_destroy`` on each
   net whose pins changed, the tie nets that lost inputs among them, ``global_route -end_incremental``, then
   ``detailed_route``. The router may also move wires of neighbouring nets.
5. Extract the parasitics again and time all four modes at SS and FF (sign-off's slack check, and
   ``make fix-paths`` for the registers that the fix feeds, one mode and corner a session), run the
   equivalence proof of the new netlist against the new RTL (``make equiv-fix``), and run sign-off with the new
   synthesis as ``files.synth`` and a ``[frozen]`` entry that keeps the base layers, the pins, the pin order
   and the outline of the base database. The proof pairs each used spare flop with the RTL register that it
   builds by the ``gate`` column of the connection table. A flop's gate must be the end of that register's name
   (``valid_late`` for ``record_valid_late``), and must fit exactly one register that the netlist lacks.
   ``make layer-diff`` lists the layers whose shapes differ from the base GDS, which are the masks to remake.
6. Rebuild the views. The spare map then lists the used spares with their nets, and the tie nets lose the
   inputs that the fix took.

Releases 2.3 and 2.4 were made by this procedure. Release 2.3 added MBIST_FAIL[25] (shared) to the routed
database of 2.2 from 29 gates, 2 flops and 2 tie-high cells, and remade M2 to M7 and V1 to V6. Release 2.4 added
the self-test request rule, the credit load hold and REVISION to the 2.3 database from 21 gates, 2 flops and 2
tie-high cells, routed on M2 to M4 and V1 to V3 only. Their logic is part of the RTL, and the 2.5 and 2.6 layouts build
it from ordinary cells, with its four flops in the scan chains. The scripts and tables of those fixes stay in
the tree outside the build and CI: ``flow/metal_fix.tcl`` with the connection tables ``flow/metal_fix_2_3.csv``
and ``flow/metal_fix_2_4.csv``, ``flow/fix_paths.tcl``, ``scripts/spare_pick.py``, ``scripts/layer_diff.py``,
``tools/equiv_spares.py`` and ``tools/hooks/fix_route.tcl``. They run at commit ``8fde7cf`` (release 2.4),
whose make targets build 2.2, 2.3 and 2.4 from the same sources.

Hand-off views
--------------

The views are those of release 2.1. ``make views`` builds them into ``build/cwb/views``, and ``make
views-commit`` copies the small ones into ``views/``. Each timing view is written in
a session with one mode and one corner loaded, the extracted parasitics read, and the ports' driving cells
left out of the constraints.

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 40

   * - View
     - File
     - Mode and corner
     - Built from
   * - GDS
     - ``cwb.gds``
     - all
     - routed DEF, merged with the ASAP7 cell layouts. The memories have no layout and are empty boxes.
   * - LEF
     - ``cwb.lef``, committed in ``views/``
     - all
     - abstract of the routed database with its pins, blockages over the occupied layers and supply pins
   * - Liberty
     - ``cwb_full_SS.lib``, ``cwb_full_TT.lib``, ``cwb_full_FF.lib``, committed in ``views/``
     - full at SS, TT and FF
     - timing model of the routed block, one session per corner
   * - Liberty
     - ``cwb_reduced_SS.lib``, ``cwb_reduced_TT.lib``, ``cwb_reduced_FF.lib``, committed in ``views/``
     - reduced at SS, TT and FF
     - timing model of the routed block, one session per corner
   * - netlist
     - ``cwb.v``
     - all
     - routed Verilog netlist, written from the routed database
   * - SPEF
     - ``cwb.spef``
     - SS, TT and FF
     - parasitics extracted by OpenROAD from the routed DEF as sign-off extracts them. ASAP7 has one set of
       extraction rules, so one SPEF serves every corner.
   * - database and DEF
     - ``cwb.odb``, ``cwb.def``
     - all
     - routed database with fill, and its DEF
   * - SDC
     - ``cwb_full.sdc``, ``cwb_reduced.sdc``, ``cwb_shift.sdc``, ``cwb_capture.sdc``, committed in ``views/``
     - one file per mode, TT session
     - the mode's constraints as read, written from the typical-corner session with the clocks propagated and
       without the ports' driving cells
   * - pin order
     - ``cwb_pin_order.csv``, committed in ``views/``
     - all
     - routed DEF, tabulated by ``scripts/pin_order.py``
   * - spare map
     - ``cwb_spare_map.csv``, committed in ``views/``
     - all
     - routed database, tabulated by ``flow/spare_map.tcl``: group, instance, cell, place, orientation, free
       inputs and output of every spare

Sign-off checks that the committed views (the LEF, the six Liberty files, the four SDCs, the pin order and the spare map)
equal the ones built, so ``make views-commit`` must follow every change to the routed block.

The SRAM macros come with typical-corner timing views only. Timing, power and IR figures that rest on them,
including the Liberty views of the block, are estimates, and the macro timing is derated by 10% to allow for it.

The views have the following limits.

- No Liberty model is written for shift or capture, the test modes. Their constraints are in ``cwb_shift.sdc``
  and ``cwb_capture.sdc``.
- The decaps have no Liberty view in the kit, so the models and the SPEF carry no decap capacitance on the
  supply. The specification gives the estimate (35.1 pF at TT).
- The bounds on the paths from the reset inputs to the handshake outputs are constraints of the block and are
  not in the models, so the chip's constraints must bound those paths. Each is the port's output budget plus
  half a clk_core period, measured from the reset input without clock latency:

  .. list-table::
     :header-rows: 1
     :widths: 40 20 20

     * - outputs
       - full mode
       - reduced mode
     * - ``in_ready``
       - 927.7 ps
       - 1,546.2 ps
     * - ``cw_valid``
       - 976.6 ps
       - 1,627.6 ps
     * - ``ncp_valid``
       - 878.9 ps
       - 1,464.8 ps
     * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid``
       - 1,562.5 ps
       - 2,604.2 ps
- ``clk_ctl_out`` has no latency arc in the models.
- The control port's arcs are related to every rising edge of the PLL clock, while the control logic runs on
  every second one, so the control port's setup is pessimistic at the top.
- The full and reduced models both define the cell ``cwb``, so only one mode's Liberty is loaded at a time.

Make targets
------------

Every result is rebuilt from the committed files by make, in ``build/``. Each stage of the flow is redone only
when the content of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Target
     - What it does
   * - ``make ci``
     - The test command: model self-test and case regeneration, the function checks of ``signoff`` (lock,
       design, bench, coverage, mutants), the mode-switch simulations at RTL (switches, power-up cases, resets
       around a switch, shift entry), the four-state reset simulation, the flow through placement with the
       floorplan and scan plan check, the early sign-off of the placed block in every mode and corner, and the
       equivalence proof of the synthesized and the placed netlist against the RTL.
   * - ``make signoff``
     - The block from a clean checkout to GDS, the hand-off views, the whole sign-off (``signoff/cwb.toml``) and
       the own checks of the routed block: clock insertion and skew in each mode, flops behind clock gates by
       level, SLVT share, idle power, scan shift, the fan-out of ``scan_en``, the clock stage split, scan capture
       at SS and FF, the mode switch at RTL and on the routed netlist at SS and FF, the memory test on the routed
       netlist, the four-state reset, the power-up with the three resets released together and in the required
       order on the routed netlist (with delays and in four states), the review draws of mutants and the
       interval between full codewords of one queue. Sign-off takes the synthesis
       (``build/cwb/synth/cwb.v``) as ``files.synth`` and holds no layers frozen. ``SIGNOFF_FLAGS=--release``
       applies sign-off's release bars. It ends with make's status 2 while a check fails.
   * - ``make synth``, ``make synth-circ1``
     - Synthesis with two circulants a cycle, and with one for its cell count alone.
   * - ``make mutants-review``
     - Sign-off's mutant check with three review draws: the self-test controller and the top
       (``tests/mutants/review.toml``), the register file and the top (``tests/mutants/review_control.toml``),
       and the queue reader, the walk, the packer and the gearbox (``tests/mutants/review_packer.toml``). Each
       keeps the other instantiated modules out of its draw. The second takes seed 9 (``REVIEW_CONTROL_SEED``),
       whose draw holds the case match of REVISION's word.
   * - ``make reset-x``
     - The four-state reset simulation: the three resets released together from power-up with every flop
       unknown, then each reset alone and ``clk_rst_n`` into reduced mode. No control output may be unknown
       after a reset, ``in_ready`` must be 1 once it has settled, and MBIST_STATUS and MBIST_FAIL must read 0
       and REVISION 2. It runs again with the control port, the register file, the self-test controller and
       the control reset synchronizer started from a drawn two-state state for each seed in ``RESET_X_SEEDS``
       (1 to 8), so that the self-test start is also 1 at power-up.
   * - ``make place``, ``make cts``, ``make route``, ``make final``
     - The flow up to each stage. ``make final`` builds the routed block with its fill
       (``build/cwb/final/cwb.def``) and its GDS, and prints setup and hold of every mode and corner before and
       after the hold ECO (``make eco-report``).
   * - ``make flow-check``, ``make early-check``, ``make equiv``
     - The floorplan and scan plan check, the early sign-off of the placed block, and the equivalence proof.
   * - ``make clock-report``, ``make clock-stages``, ``make clock-path``
     - Clock insertion and skew in each mode, the rise and fall delay of each stage of the clk_full and clk_red
       legs at SS and FF, and the latest clk_core path in full mode at SS split into the rows of the clock plan.
   * - ``make own-checks``, ``make mode-switch``, ``make mode-switch-netlist``, ``make mbist-netlist``,
       ``make reset-x``, ``make powerup-netlist``, ``make powerup-order``, ``make powerup-x``
     - The own checks of the routed block, one at a time.
   * - ``make scan-capture``
     - Scan capture on the routed netlist with its delays at SS and FF, whose unloaded bits must equal those
       of the same patterns without delays. No run may leave a captured bit unknown. ``NETLIST`` and ``SDF_DIR``
       name another netlist and its SDF folder, and ``PATTERNS`` sets the number of patterns (8).
   * - ``make mbist-netlist``
     - The memory test on the routed netlist with its delays at SS and FF, in full and in reduced mode: power-up,
       a start write over the control port, polling of MBIST_STATUS until done, and the outcome, the run
       length and the timing checks of each run. After power-up REVISION must read 0x00000002 and each
       CREDIT[c] the CREDIT_INIT reset value 4. Each corner and mode runs four cases, one simulation each:
       no fault, two data banks failing on the same read, both range tables failing on the same read, and one
       stuck bit in one bank. MBIST_STATUS and the whole MBIST_FAIL word must equal the values that the
       specification gives for the case, and must stay through a control reset and read 0 after a second
       request and a core reset. ``NETLIST`` and ``SDF_DIR`` name another netlist and its SDF folder,
       ``CASES`` a subset of the cases (``none banks ranges single``), and ``MBIST_JOBS`` the simulations run
       side by side (4).
   * - ``make powerup-netlist``
     - Power-up of the routed netlist with its delays at SS and FF, in full and in reduced mode, with
       ``clk_rst_n``, ``core_rst_n`` and ``ctl_rst_n`` released together once both PLLs have run 20 cycles of
       clk_red. Every flop starts from a drawn value, and the release falls at four phases of clk_full and four of
       clk_red. Each corner and mode runs 64 drawn starts, 32 drawn starts with the legs' flops cleared so that no
       clock runs before the release, and three named starts at four phases each. After the release the AXI
       ready and valid outputs must stay 0 until the control reset has ended and ``in_ready``, ``cw_valid`` and
       ``ncp_valid`` until the core reset has ended, a STATUS read offered at the release must be accepted by
       edge 18 and answered by edge 24 of the selected PLL clock with STATUS[4] at 0, and ``in_ready`` must be
       1 from edge 11 and ``in_room`` 1111 from edge 17 to the end of a 2 us window. CONTROL, MBIST_STATUS and
       MBIST_FAIL must read 0, STATUS idle and switch_ready at the end, every CREDIT its reset value, and no
       timing check may fail after the release outside the synchronizers' first stages. ``NETLIST`` and
       ``SDF_DIR`` name another netlist and its SDF folder, ``SEEDS`` and ``QUIET_SEEDS`` set the numbers of
       drawn starts, ``NAMED`` the named starts (``mbist_start mbist_start_ctl request``), ``RELEASE_GAP`` the
       edges from ``clk_rst_n`` to the other two resets (0), and ``SPARE_POINTS`` a spare flop that stands for a
       register of a metal fix, such as ``start_delayed=spare_NN_flop_M``. Four simulations of two threads run
       side by side (``POWERUP_JOBS``, ``POWERUP_THREADS``). It fails on 2.3 and 2.4 on the port gates (a listed
       miss of the README), which 2.5 and 2.6 keep as they are.
   * - ``make powerup-order``
     - The same runs with ``core_rst_n`` and ``ctl_rst_n`` released 16 PLL cycles after ``clk_rst_n``, the order of
       Reset and start-up, into ``build/powerup_order``.
   * - ``make powerup-x``
     - The same release on the routed netlist without delays in four states, in full and in reduced mode, from
       every flop unknown. The legs' gate latches are held low until the supply is up, as the power-up lock
       brings them up in silicon. It fails where a port or a STATUS, CONTROL, MBIST_STATUS, MBIST_FAIL or CREDIT
       read is unknown or wrong after the bounds above, and traces an unknown ``in_ready`` back through the
       netlist to the flops that hold it. ``NETLIST`` names another netlist, and ``LEVEL=rtl`` runs the RTL
       instead, without the trace.
   * - ``make feed-rate``
     - The interval between the starts of consecutive codewords of 16,200 bits (full or padded) of one channel
       at the egress, which must be at most 1,013 clk_core cycles (``FEED_RATE_BOUND``), on the RTL in the
       four-state simulator. The cases are written from the reference model into ``build/feed_rate``: one queue
       of 18-byte frames loaded while disabled (``backlog``), one queue kept at a CELL_LIMIT of 224 with
       MAX_FRAME_CELLS at 1, each frame started as soon as ``in_room`` allows, with frames of 14, 16, 18, 20, 24,
       30, 40, 50 and 64 bytes (``filled_14`` to ``filled_64``), and a queue of 1,500-byte frames whose walk
       meets 110 single-beat frames to two channels without credit, sent 950 cycles after the enable
       (``starve``) or 809 cycles after the queue's first word (``burst``), once 240 cells have passed through
       the buffer so that the free list refills by link reads. Each case needs at least as many such codewords
       as the model makes. Where the cut of a frames-only codeword depends on when it is decided (frames of 16
       bytes or fewer), its words are checked for whole frames in order, length, record and the BCH and LDPC
       syndromes instead of against the model. ``FEED_RATE_CASES`` takes a subset, ``FEED_RATE_JOBS`` sets the
       simulations that run side by side (4), and ``RTL_DIR`` names the ``rtl`` folder of another checkout. It
       passes on 2.6 and fails on 2.5 in every case but ``filled_50`` and ``filled_64``.
   * - ``make scan-enable``
     - The fan-out of ``scan_en``, which must reach the SE pin of every scan flop and register gate without
       inversion, with the clock unit's root gates on ``test_mode``.
   * - ``make decap-estimate``
     - The decap cells' capacitance and leakage at TT, SS and FF by circuit simulation of the kit's cell
       netlists, written to ``flow/decap_estimate.csv``, which the idle power check reads.
   * - ``make views``, ``make views-commit``
     - The hand-off views in ``build/cwb/views``, and the copy of the small ones into ``views/``, which
       sign-off holds equal to the built ones.
   * - ``make picture``
     - The picture of the routed block that the README shows.
