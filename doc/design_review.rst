Design review
=============

The plan was reviewed before design work, independently of its writing and against the requirements alone.
Each finding came with a worked failing case, and its fix is part of the specification. Test cases are named as
in the case generator of the reference model and are run by the top-level testbench. A run that has no record
in runs/ yet is marked "to be run".

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - With one shared ``cw_ready``, a 256-QAM channel that takes a codeword every 10,800 cycles holds the
       4096-QAM channel queued behind it to two thirds of its rate.
     - high
     - Credits per channel on ``cw_credit``, selection only of channels with data and credit, and ``cw_ready``
       only as a stall inside a codeword.
     - case ``credits`` (a fast and a slow credit return), with the per-channel rates that the testbench prints
   * - DR2
     - The idle flag closed the root gates while one lone frame's codeword still owed 123 parity words, and at
       power-up the gated registers never saw their synchronous reset.
     - high
     - Idle counts the queues, packer, encoders, FIFO, parity register, stream outputs and control port. The
       root gates are open during the core reset.
     - cases ``credits`` and ``ncp_pointers`` (a frame into an idle block), the four-state reset simulation,
       and the idle power run (``layout_3``)
   * - DR3
     - During a switch clk_core has no edge for several nanoseconds while ``in_ready`` holds 1, and a reset
       that arrives just before an edge still shows ``in_ready`` at 1 on that edge.
     - high
     - A ``switching`` flag that drops the stream handshakes, handshake outputs gated by a reset that asserts
       at once, and ``clk_rst_n`` asserting the core and control resets.
     - cases ``reset_core``, ``reset_ctl``, ``reset_clk`` and ``clock_switch``
   * - DR4
     - A test mux, the mux's gate and the OR cost 113 ps at the slow corner before any wire, against a 60 ps
       share, and the 350 ps insertion cap holds only with SLVT clock cells and upper-metal trunks.
     - high
     - A three-leg mux with no separate test mux, SLVT cells in the whole clock path, M6 and M7 trunks with a
       non-default rule, and a budget of 100, 30 and 200 ps with 20 ps spare.
     - the clock check of every routed database, in each mode from ``layout_3`` on
   * - DR5
     - A divider balanced among the clk_core sinks puts clk_ctl at 449 ps or more against 420 ps, and a divider
       at the mux output shows 179 ps of skew against 80 ps.
     - high
     - Divider and mux flops at the mux output, left out of the skew figure with the reason written, a phase
       flop inside the tree, and clk_ctl budgeted at about 380 ps.
     - the clock check, per tree and mode (``layout_3``)
   * - DR6
     - When ``test_mode`` falls, the functional leg can pass a runt of about 100 ps, and the mux and divider
       keep what shift left in them.
     - medium
     - Shift is entered and left with ``clk_rst_n`` asserted and clk_scan low.
     - mode-switch simulation, both shift sequences
   * - DR7
     - Padding after 640 bytes of an open frame would be read as frame data, and counting complete frames only
       deadlocks a frame longer than the buffer.
     - medium
     - A queue commits on a full codeword of data, open frame included, or on complete frames, which then
       travel alone with padding or shortening. Frames arrive whole, one at a time.
     - cases ``long_frames`` and ``open_frame``, and the testbench's ingress check
   * - DR8
     - The pointer of a codeword that starts inside a 1,518-byte frame split 900/618 is known only 309 cycles
       after ``cw_start``.
     - medium
     - The frame length is kept with the frame's first cell, and each record leaves before its codeword.
     - case ``ncp_pointers``
   * - DR9
     - With only a 16-bit step, the 889.5 data words of a full codeword take 8 bits that are not data, or pad
       to 14,408 bits against 14,400.
     - medium
     - An 8-bit last step, with the parity joining in the same word.
     - cases ``workload`` and ``shortening`` (odd byte counts), and the model's self-test
   * - DR10
     - Four banks and the link RAM, 75.2 um of macro, leave 1.4 um for two pin channels in a 76.7 um west
       third.
     - medium
     - A west region of about 95 um, the range tables along the north edge of the middle, and the middle units
       and clock root below y = 60.
     - floorplan script and the CI floorplan check (``layout_3``)
   * - DR11
     - An outline sized at 54% from a netlist without scan flops starts placement at 55.9%.
     - medium
     - The outline is sized from the scan-inserted netlist.
     - utilization check at the start of placement (53.61%, ``layout_3``)

Second review
-------------

A second review worked six further cases through the plan. Each was settled in the specification and the
reference model.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - #
     - Failing case
     - Severity
     - Outcome in the design
     - Covered by
   * - SR1
     - The credit counters stopped with the root gates, so a credit returned while the block was idle was lost,
       and a channel with four credits stopped for good after four isolated codewords.
     - high
     - Fixed. The counters run on the always-open root gate, and STATUS.switch_ready needs every credit
       returned, so no credit is owed while clk_core stops for a switch.
     - case ``credits`` (pulses while idle)
   * - SR2
     - A full codeword can free the first cell of a frame that is still arriving, and the frame length written
       at the frame's end then lands in a free or reused link entry.
     - high
     - Fixed. Each queue keeps the remaining length of a partly read frame in a register, and the length goes
       to the link RAM only while the first cell is still queued.
     - cases ``long_frames`` and ``open_frame``
   * - SR3
     - With the buffer full, the packer could select a queue that holds only the start of an open frame and
       wait for cells that can never arrive, while other queues could be sent.
     - high
     - Fixed. Only eligible queues of channels with credit take part in the selection.
     - case ``credits`` (a full buffer where channel 0 holds only an open frame while other channels hold
       complete frames)
   * - SR4
     - Shortened codewords of 999 and 1,000 data bytes both take 623 words, and the mapper cannot tell whether
       the last word holds one byte or two.
     - medium
     - Fixed. ``cw_last`` marks the last word and ``cw_odd`` says it holds one byte.
     - cases ``shortening`` and ``backpressure``, checked word by word
   * - SR5
     - A channel without credit can fill the shared buffer with its frames, so ``in_ready`` falls and the
       other channels stop.
     - high
     - Fixed. CELL_LIMIT and MAX_FRAME_CELLS set ``in_room`` per channel, and the traffic manager starts a
       frame only on a channel with room.
     - cases ``credits`` (channel 3 held at its cell limit while the others flow, ``in_room`` checked every
       cycle) and ``long_frames`` (CELL_LIMIT raised)
   * - SR6
     - An asynchronous reset into synchronous-reset flops can clear a range write's address before its request,
       and write entry (0, 0, 0) of a table in use.
     - high
     - Fixed. Internal resets are asserted and released synchronously, and the reset that asserts at once only
       gates the port handshakes.
     - cases ``reset_ctl`` (a range write pending at the control reset, taken and not yet taken) and
       ``reset_core`` (SLVERR during the reset, entries read back after it)

Later changes
-------------

Three later changes were reviewed in the same way. The root gates of the queue manager, the capacity unit and the
three memory groups now close in idle with the enable of the packer, encoders and egress, synthesis infers no
register-level clock gates, and the clock mux ECO of release 1.1 builds each leg from a latch and a NAND2 joined
by a NAND3. Each fault below was confirmed on the RTL, on the placed netlist or on the ECO's routed netlist.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - #
     - Failing case
     - Severity
     - Outcome in the design
     - Covered by
   * - LC1
     - Root gates closed in idle. These cases hold. A credit pulse and a CREDIT_INIT, CELL_LIMIT or
       MAX_FRAME_CELLS write in idle are taken on the always-open root. A range access lowers ``idle`` one cycle
       after its request toggle, the capacity unit takes it on the next edge, and its RAM write is taken on the
       edge of the acknowledge, while ``idle`` is still 0. A lone one-byte beat is carried by the wake until
       ``idle`` falls. A control reset, a clock reset and a clock switch in idle leave no unit out of step, and
       ``test_mode`` opens every root gate in shift.
     - none
     - No change. The wake path from ``in_valid`` to the root gate enables has 385 ps of slack at the slow
       corner on the routed block, with estimated parasitics.
     - cases ``credits``, ``long_frames``, ``reset_ctl``, ``reset_clk`` and ``clock_switch``
   * - LC2
     - After a core reset alone, ``idle`` rises one cycle after the release, while the free-cell prefetch holds
       one cell of four. ``in_ready`` then stays 0 with 224 cells free until ``in_valid`` is offered (still 0 in
       simulation 200 cycles after the reset), although the interface lists no such cause. A traffic manager
       that waits for ``in_ready`` before it raises ``in_valid`` never wakes the block.
     - medium
     - Fixed. The queue manager counts a free-cell prefetch that is not full as activity, so the root gates
       stay open until ``in_ready`` can rise.
     - case ``reset_core`` (a second core reset alone, then ``in_ready`` must rise within 15 cycles with no beat
       offered; the check failed on the design before the fix)
   * - LC3
     - No register-level gates. These cases hold. In the placed netlist without them, 11,282 of 11,601 flops
       (97.3%) are behind a root gate with a live enable, and 97.7% with the always-open gate. In idle the control
       unit clocks 114 more flops at half rate, while at full load every flop is clocked, so the idle ratio falls.
       The clock path loses its leaf gate stage, and its 40 ps stays as margin.
     - none
     - No change. The root gates are instantiated in the RTL and appear on both sides of the proof, whereas
       inferred gates exist only in the netlist.
     - gating check and idle power run (runs ``layout_2`` and ``layout_3``)
   * - LC4
     - Every flop that a register-level gate held now takes a feedback mux at its input. Synthesis gives 59,602
       cells against 47,560 (run ``layout_2``). On the outline fixed from the netlist with gates (core 226.3 x
       141.5 um), placement would start at 57% against 54%, so the floorplan check fails. Full-load power, and
       with it the static IR drop, rise as well.
     - medium
     - Fixed. The outline was derived again from the netlist without gates (59,602 cells) before RTL freeze:
       core 231.606 x 145.800 um in a die of 233.766 x 150.120 um.
     - floorplan check (fails on the placed netlist without gates), IR drop and idle power in sign-off (runs
       ``layout_2`` and ``layout_3``)
   * - LC5
     - Clock mux ECO. These cases hold. The latch of each leg is open while its clock is low, so the NAND2
       passes whole high phases; at its B input the gating check has 18.9 ps of hold and 417.6 ps of setup at FF
       (41.6 and 378.5 ps at SS), and the enable flop meets the latch's closing edge with 28.7 ps of hold at FF.
       In a switch from clk_full to clk_red and back the old latch closes half a cycle after its enable falls
       and the new leg opens at least two clk_red cycles later, so the legs never overlap. In shift the latch
       is open while clk_scan is low, when the NAND2's clock input holds its output high. The latches and
       NANDs stay outside the chains, as the clock-gate cells were.
     - none
     - No change.
     - sign-off slack and clocks, ``eco-mode-switch`` and ``eco-mode-switch-netlist`` at FF (run ``release_2``)
   * - LC6
     - Power-up with the ECO. The legs' enable flops have no reset, so in the gate-level run at SS both legs pass
       pulses until the enables settle, 12 cycles after power-up with ``clk_rst_n`` low. The mux output shows a
       52.5 ps low gap, which the NAND join passes to the leaves: 156 minimum-width violations on clk_core flops.
       The OR join of 1.0 gave a 29 ps gap that died in the tree. In silicon the enables come up at random, so
       clk_core can carry short pulses while the block is held in reset.
     - medium
     - Not fixed in 1.1. Fixed in 2.0 by the power-up lock of the legs, reviewed below (R2-4, R2-13, R2-17 to
       R2-20).
     - ``eco-mode-switch-netlist`` at SS, which fails on it and prints its violation count (run ``release_2``);
       in 2.0 the power-up cases of the mode-switch bench

Review of 2.0
-------------

The clock change of release 2.0 (the mux in the RTL with its power-up lock, register-level gates, and the
proof cut at the clock unit) was reviewed against the specification and the 2.0 plan, apart from its design,
by working failing cases through them. Cases marked as simulated were run on the clock unit at RTL, with and
without cell delays.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A switch from clk_red to clk_full is in progress when ``clk_rst_n`` falls, or ``clk_sel`` goes from 1 to
       0 up to 3 ns after the fall, both of which the interface allows. The clk_red leg stops through its select
       after 5 or 6 clk_core edges, and the stop reaches the clk_full leg only after up to 10 ns, when its hold
       of 6 cycles has run out. Simulated over 390 offsets: the divider clear was missed in 9, clk_ctl stopped
       high in 36, and the control registers saw one reset edge in 7.
     - medium
     - Fixed. The clk_full leg holds for 12 cycles (``HOLD_CYCLES``), so a plain stop in full mode takes 17
       clk_full cycles against 11. The specification, interface and integration notes give the new stop.
     - reset-around-switch cases of ``make mode-switch``: 258 offsets from -16 to +16 ns at three clk_red
       phases, at least 8 edges and 2 control reset edges; with a hold of 6, 37 of 774 points fail
   * - R2-2
     - Shift entered with clk_ctl high, as straight from power-up with the PLLs idle, where the divider flop
       starts at one. The divider bypass holds clk_ctl high until the first clk_scan edge clears the divider, so
       the clk_ctl flops miss that edge while the clk_core flops take it, and the first load on the chain with
       the lockup latch comes out one bit off. Simulated.
     - medium
     - No RTL change. The integration notes add a set-up pulse on clk_scan before the first load.
     - shift-entry case of ``make mode-switch``, with a negative case without the pulse that must fail
   * - R2-3
     - The lock's clear is released asynchronously to the idle leg's clock, so its recovery and removal checks
       can fail in the gate-level run. Static timing bounds that path only by the 976.5 ps maximum delay between
       the PLL clocks. The enable input was 0 at every release in simulation, so the release has no effect.
     - medium
     - The netlist run allows recovery and removal violations on a leg's enable only at a recorded edge of its
       clear. No exception was added to the constraints. The benches keep one clk_red phase.
     - netlist mode-switch run at SS and FF; the clk_red phase sweep runs at RTL only (listed as open)
   * - R2-4
     - Power-up from time zero. The gate latches have no reset either, and the lock needs a latch to open and
       one loop delay to act. With random clock levels at time zero, pulses of 3.5 to 475 ps occurred, all
       within 112 ps of time zero, and none later. clk_core stopped within 11.5 clk_red cycles. Simulated over
       1,800 runs with cell delays.
     - medium
     - The specification and integration notes require the PLL outputs to be held low until they start, with a
       first rising edge at least 150 ps after the supply is up. The kit has no latch with a reset.
     - power-up cases at RTL and on the routed netlist at SS and FF, with clocks that start low
   * - R2-5
     - The proof cut leaves the divider without a compare point once clk_ctl is a free clock, so a netlist that
       divides by three or swaps the bypass inputs would pass.
     - medium
     - Fixed in the proof. The divider flop's output is a compare point of the main job, and the divider's cells
       are proven against ``cwb_clock_divider`` in a job of their own, with the mux's cells in another.
     - ``make equiv``; netlists with the bypass made an OA21 and the control buffer inverted failed (run
       ``proof_2``)
   * - R2-6
     - With the lock nets cut in the mux's own proof, a netlist that clears each leg from its own latch passes,
       as do swapped NAND pins and a copied latch.
     - medium
     - Fixed in part. A structure check requires each enable's clear to come from the other leg's latch through
       buffers and an odd number of inverters, and the mux's own proof compares its latches and flops. Pin order
       within a cell and a copied latch are not checked, and are listed.
     - faults ``lock_self_cleared`` and ``mux_gate_changed`` (run ``sign_6``)
   * - R2-7
     - The lock adds a loop to the timing graph, through both latches and both clears, which the timer breaks
       where it chooses. A break at the enable flop's output would drop the enable-to-latch hold check.
     - medium
     - No exception was added. The timer kept the enable-to-latch hold check: +33.2 ps (clk_full leg) and
       +36.0 ps (clk_red leg) at FF on the delivered database. Where it breaks the loop stays its own choice,
       and is listed.
     - sign-off slack and the flow's timing reports
   * - R2-8
     - The pulse limit of 488 ps lies 0.28 ps under half the clk_full period, and 1.1 read 486.91 ps at SS.
     - medium
     - Fixed in the layout. The PLL pins' trees are inverter pairs, sized from the stage table (``layout_4``),
       which cancel their own rise and fall. The limit stays as written.
     - stage table and netlist mode-switch run at SS and FF (run ``layout_5``)
   * - R2-9
     - A register gate's clock edge comes a gate delay before its flops' and may sit on an earlier branch, so an
       enable path loses 60 to 75 ps of the period, not the 40 ps the specification said.
     - low
     - The specification was corrected. Setup closes with the enables (sign-off slack).
     - sign-off slack, which times the gates' enable checks
   * - R2-10
     - The path from ``scan_en`` to the gates' SE pins is untimed in every mode, and capture is not a timed mode.
       At 10 ns it is very likely met.
     - low
     - Closed in 2.1. Capture is a fourth sign-off mode with ``scan_en`` timed as a tester input against
       clk_scan, so every SE pin and test enable is a setup and hold endpoint at SS and FF, and the flow's hold
       ECO reads it.
     - sign-off slack in capture; scan capture simulation of the routed netlist at SS and FF
   * - R2-11
     - A pass of the cut proof shows the logic below the cut equal for any waveform of the cut nets; it is sound
       only if every cut driver is proven elsewhere and the cut sits at named pins. A register gate whose SE is
       tied low instead of ``scan_en`` is not caught, since ``scan_en`` is held low.
     - low
     - The proof's limits are written in the tools notes and its run record, and the cut sits at named cells,
       which the script finds by name or fails. From 2.1 a check on the routed netlist requires every scan
       flop's SE and every register gate's test enable in the non-inverted fan-out of ``scan_en``, and fails
       with one test enable tied low.
     - ``runs/proof_2.rst``; ``make scan-enable`` and its fault ``gate_enable_tied_low``
   * - R2-12
     - Two crossing reasons in the sign-off configuration were wrong at power-up: the lock and the clk_red
       enable read by ``clock_select`` can act while clk_core runs, with ``clk_rst_n`` low.
     - low
     - Fixed. Both reasons name the power-up case.
     - sign-off crossings
   * - R2-13
     - A runt on a lock clear at power-up can leave the other enable flop metastable.
     - low
     - No RTL change. The specification gives the resolution window, at least about 290 ps for clk_full and
       610 ps for clk_red, with the block in reset.
     - reasoning; the simulator does not model metastability
   * - R2-14
     - Documents disagreed on the bits a register gate holds, the clock stop after ``clk_rst_n`` and the
       power-up flush.
     - low
     - Fixed: nine bits, 17 cycles of clk_full or 11 of clk_red, 12 cycles of clk_red.
     - documents
   * - R2-15
     - Register gates against the insertion and skew budgets. Insertion 322.8, 326.4 and 296.9 ps against
       350 ps, skew 30.9 ps against 80 ps, clk_ctl 295.1 ps against 420 ps (run ``layout_4``).
     - none
     - No change. Reduced mode has the least margin.
     - clock check in each mode
   * - R2-16
     - Hold on the register gates' enables, and clk_ctl registers behind register gates.
     - none
     - No change.
     - sign-off slack at FF
   * - R2-17
     - ``clk_rst_n`` alone in full and reduced mode with the lock: the running leg holds the idle leg's enable
       cleared and cannot itself be cleared. ``core_rst_n`` or ``ctl_rst_n`` alone do not reach the legs.
     - none
     - No change.
     - ``make mode-switch``
   * - R2-18
     - The lock in a switch: the old latch closes 488 or 814 ps after its enable falls, and the new enable comes
       at least 3,255 or 1,953 ps later, so the lock never acts.
     - none
     - No change.
     - ``make mode-switch``, reset-around-switch cases
   * - R2-19
     - ``clk_rst_n`` released before the legs have flushed (900 simulated runs): the unselected leg stops
       through its select as in a switch, and both resets are still taken.
     - none
     - No change. The 12-cycle rule stays.
     - reasoning and simulation of the review
   * - R2-20
     - Shift entry and exit with the lock: the scan leg is outside the lock and the entry sequence keeps it
       apart from the functional legs.
     - none
     - No change, apart from R2-2.
     - ``make mode-switch`` shift sequences

Review of 2.1
-------------

The control logic of release 2.1 was read against the interface document and the requirements. No defect was
found in the RTL. The findings were gaps in the tests and errors in the documents, and the tests that they
called for were run on the 2.1 RTL and netlist without a change to the design, so the 2.1 database stands.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - No transfer was offered close to the end of a reset. After a core or clock reset the testbench waited for
       STATUS[4] before a range access and for ``in_ready`` before a beat, so a range access issued as the core
       leaves its reset, and every other first access at a port, was never run.
     - medium
     - Test added, no RTL change. Each reset gets rounds with the beat, a register and a range access, a
       credit pulse and held ``cw_ready`` and ``ncp_ready`` at every edge from 0 to 6 after its input rises, and
       range accesses up to 4 clk_ctl edges before the rise of ``core_rst_n``. Every round passed. The interface
       gives the edge at which each outcome changes (SLVERR up to the core's second edge, credits counted from
       the counters' load).
     - cases ``reset_core``, ``reset_ctl`` and ``reset_clk`` (run ``resets_1``)
   * - R3-2
     - Nothing checked that ``in_ready`` falls only for the causes that the interface lists, so an added bubble
       would pass every case.
     - low
     - Test added. Every run fails on a cycle of ``in_ready`` at 0 that no listed cause allows, as the ports
       can tell. The check cannot place a bubble inside a possible packer read.
     - every bench run; fault ``ready_bubble_after_cell``
   * - R3-3
     - The pause of ``in_ready`` for one cycle after each beat that completes a cell was intended in the RTL but
       listed in no document, so an integrator could not know the ingress peak of 8 beats in 9 cycles.
     - low
     - Documents. The interface lists it among the causes, and the integration notes and the specification give
       the peak (58.3 Gb/s) against the 14.4 Gb/s of frame data that full mode can send.
     - R3-2's check
   * - R3-4
     - The integration notes gave CELL_LIMIT a reset value of 64 and allowed a sum of 256, against 56 and 224 in
       the RTL, the interface and the specification. A traffic manager set up from them could let one channel
       without credit take every free cell, the failure of SR5. Their sentence on ``in_room`` contradicted the
       interface's ingress section.
     - medium
     - Documents corrected to 56 and 224, and to the interface's rule that ``in_room`` counts every cell of the
       earlier frames when the next frame can start.
     - case ``registers`` (reset values), case ``credits`` (a channel held at its limit)
   * - R3-5
     - 57 bits stayed unknown in the scan capture simulation, untraced.
     - medium
     - Traced. 52 came from the clk_red leg of the mux, never clocked in the bench, through ``switching``: the
       bench and the entry procedure now run both PLL clocks under reset before ``test_mode`` rises. 5 came
       from range table read data. The 422 flops that take memory read data in capture are listed for the test
       program to mask, because holding the read data in test mode needs a new layout. The check fails on any
       other unknown bit.
     - ``make scan-capture`` (run ``capture_3``: 0 unknown bits at SS and FF)
   * - R3-6
     - The documents did not say how the eleven SRAM macros are tested in production.
     - medium
     - Documents. The integration notes state that the block has no memory BIST or test access, and give the
       march test of the range tables through the control port and the functional test of the data banks and
       the link RAM through traffic, with their limits.
     - not testable in the block
   * - R3-7
     - On 2.0 the first two stages of the clk_core tree exceeded their rows of the clock plan, and the 2.1 tree
       was not measured.
     - low
     - Measured on both trees by a script. On 2.1 the pin stage is 116.3 ps (budget 100) and the root gate
       61.1 ps with a tree buffer ahead of it (budget 30), covered by the trunk's 47 ps under its budget. The
       total of 324.7 ps meets the 350 ps limit, and the plan rows stand as budgets.
     - ``make clock-path`` (run ``stages_1``)

Review of the memory self-test
------------------------------

The plan of the memory self-test and test-mode bypass of release 2.2 was reviewed before its RTL was written,
against the requirements and the specification, by working cases through it: a run at each mode's clock, a core,
control and clock reset in mid-run, a start with cells queued and with a frame arriving, a range write during a
run, a clock switch during a run, capture with the bypass, the range-read budget with the added muxes, the March
C- coverage with the two backgrounds and the first-fail record. Twelve faults were found, and the plan was fixed
before the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M-1
     - A run reloads the credit counters from CREDIT_INIT while the symbol mapper still holds codewords. With
       four codewords owed on channel 0 and the queues empty, the block is idle, the start was accepted, the
       pulses during the run were lost, and the pulses after it raised the counter above the mapper's room.
     - high
     - A request is refused unless STATUS.switch_ready is 1, which also needs every counter at CREDIT_INIT.
     - case ``mbist_interlocks`` (refusal with a credit owed)
   * - M-2
     - A run with CONTROL.enable at 1 let a beat that waited out the run be packed against range tables that
       held the test pattern, which decodes as a valid symbol, so wrong codewords left with no error.
     - high
     - A request is refused while CONTROL.enable is 1. The range tables are written again before enable is set.
     - case ``mbist_interlocks`` (refusal with enable at 1); cases ``mbist_full`` and ``mbist_reduced`` (tables
       rewritten, traffic after a run)
   * - M-3
     - The memory-group root gates, closed in idle, opened only through the held core reset, two edges after the
       first operations, so the first writes of element 0 were lost and a good part failed a second run.
     - high
     - The controller sits on the always-open root. The memory and capacity-unit roots open from the request,
       and the first operation reaches the macros at edge 8, after the gates have passed edges.
     - cases ``mbist_full``, ``mbist_reduced`` (back-to-back runs pass; run length 5,130 edges)
   * - M-4
     - The observation word had eight XOR gates, so write data bits 8 and 9 stood in for the enables and were
       lost in capture.
     - medium
     - Ten XOR gates a macro: the enable into bit 8 and the write enable into bit 9, taken ahead of the disable.
     - scan capture (no unknown bit, no mask)
   * - M-5
     - A refused request after a passing run left done at 1 and fail at 0, which a poll took as a pass, and a read
       right after the write could return the last run's done.
     - medium
     - The request clears done, refused, switched, the fail flags and MBIST_FAIL at edge 0, and busy is set at
       once. The register rows give the effect of each reset.
     - case ``mbist_interlocks`` (refused request clears the record)
   * - M-6
     - The start crossing was undefined: two writes in the pending window or a control reset after an odd count of
       writes could leave a request that nobody wrote.
     - medium
     - The start is a one-cycle pulse of clk_ctl, taken on its first clk_core edge, with no toggle left behind. A
       control reset clears it, and a request during a run is ignored. A write with bit 0 clear or its strobe low
       does nothing.
     - cases ``mbist_full`` (writes that request nothing, a request during a run), ``mbist_interlocks``
       (control reset in mid-run)
   * - M-7
     - The data-bank test muxes were said to sit after the registers without a figure of their cost.
     - medium
     - No register drives those macro pins: each is an arbitration mux whose registers sit one mux earlier, so
       the test input is one more leg of that mux. The added delay is measured in the release's run record.
     - run record of the release (path delays into the macros)
   * - M-8
     - The run flag, a scan flop, could reach the core reset synchronizer in capture, so a pattern could reset the
       core at the capture edge.
     - medium
     - The hold is taken only while ``test_mode`` is 0.
     - scan capture; four-state reset simulation
   * - M-9
     - The range tables took their operations one cycle after the banks, so the last compare came at the done
       edge and a bank fail could win a tie over an earlier range-table fail.
     - low
     - Every macro takes operation k at the same edge, and done rises at edge 5,130, two edges after the last
       compare.
     - case ``mbist_faults`` (records of a range table)
   * - M-10
     - All eleven macros run at once with no IR figure.
     - low
     - The static IR analysis already counts every macro at its full-mode figure at once (0.18% against 3%), which
       leaves room for several times those currents in a run. The figures are estimates.
     - sign-off ir of the release
   * - M-11
     - A clock switch during a run left no record that the run was not at one clock throughout.
     - low
     - MBIST_STATUS.switched.
     - case ``mbist_reduced`` (switch during a run)
   * - M-12
     - The interface lacked the new ``in_ready`` causes, the reset effects of the new registers and the new
       meaning of STATUS[4].
     - low
     - The interface lists them.
     - bench ``in_ready`` check with the new causes; case ``mbist_interlocks``
   * - M-13
     - Found by the ``test_mode`` case, not by the review. The exit from test mode in the integration notes stopped
       clk_scan and then asserted ``clk_rst_n``, so no clock edge reached the second stages of the core and
       control reset synchronizers before the functional leg started. ``in_ready`` rose at the release and the
       first clk_core edge ran the core from its test-mode state.
     - medium
     - Procedure fixed: at least two clk_scan pulses with ``clk_rst_n`` low before ``test_mode`` falls, which
       clock the resets in through the scan leg. The design is unchanged, and the entry and exit are written as
       steps in the integration notes.
     - case ``test_mode`` (run ``memtest_1``)

Review of the shared bit
------------------------

The plan of release 2.3 (the shared bit of MBIST_FAIL, its RTL as the spares build it, the connection table and
the metal-only procedure) was reviewed after the fix had been routed and before its tests were final, against
the requirements, the specification's self-test section and the integration notes. The review worked these
cases through the RTL and the gate table, by reasoning and by simulation of the RTL and of the fixed netlist
without delays: two data banks failing on one read, a data bank with the link RAM and with a range table, both
range tables, a later read failing in a second bank, a core reset and a new run after a failing run, MBIST_FAIL
after power-up with no run, capture and shift with the spare flops unknown, control and clock resets, a refused
request and a first failure on the last read of a run. Each case held. The gate table was compared with the RTL
gate by gate over 114,688 input and state combinations without a mismatch. Seven findings were made, none of
them a logic fault of the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - S-1
     - The testbench's fault package and reference model took one faulty macro at a time and the model had no
       bit 25, so no case could make the bit read 1. A mutant that matters only when two macros fail on one read
       would pass.
     - medium
     - The fault package holds a fault in each of two macros and the model holds the shared bit and faults in
       several macros. Cases with two faults on the RTL, and on the routed netlist at SS and FF.
     - cases ``mbist_shared`` and ``mbist_shared_resets`` (run ``shared_1``); ``make mbist-netlist`` (run
       ``bist_2``)
   * - S-2
     - A read of MBIST_FAIL in the cycle after the record shows the record valid with bit 25 still 0.
     - low
     - As specified: the bit is taken one edge after the record. The register notes and the tester's steps say
       that it is final once MBIST_STATUS.busy reads 0.
     - case ``mbist_shared_resets`` (reads across the record edge)
   * - S-3
     - The integration notes' short definition ("both range tables") disagreed with the specification when a
       data bank is recorded and both tables fail, where the bit reads 0.
     - low
     - Wording of the specification used in the notes.
     - case ``mbist_shared`` (bank 7 with range table 1, both range tables)
   * - S-4
     - Software cannot tell a 2.2 block from a 2.3 block: the ID register is unchanged, and bit 25 reads 0 on
       2.2.
     - low
     - Not fixed, because a new ID needs more spare logic in the read path than the fix. The interface says so, and
       it is an open item of the README.
     - none
   * - S-5
     - The plan gave eight and four gate levels where the database has seven and three; the flag clock gate's
       test enable is on ``scan_en``, so the spare flops are clocked in shift; a core reset shorter than a
       flag-clock cycle can leave ``record_valid_late`` at 1 until the next request.
     - low
     - Plan text corrected. The last two are harmless, because the read needs ``record_valid`` and test_mode at
       0, and the next request's flag clocks clear ``record_valid_late`` before its record.
     - scan capture (run ``metal_1``); case ``mbist_shared_resets``
   * - S-6
     - Scan cannot test the fix: in test_mode the ``test_mode`` term blocks the 26 gates and the two flops
       behind it.
     - low
     - Stated in the specification's spare section and the integration notes. The fix rests on the proofs and
       the simulations.
     - sign-off equiv and rtl; ``make mbist-netlist``
   * - S-7
     - The fix remakes all twelve routing masks (M2 to M7, V1 to V6), while its nets are short (34.6 um at most,
       671 um in all).
     - low
     - Not changed, since no limit asks for fewer masks. The run record says that holding the changed nets to
       lower layers was not tried.
     - ``make layer-diff`` (at commit ``8fde7cf``; run ``metal_1``)

Review of release 2.4
---------------------

The plan of release 2.4 (the self-test request rule, the REVISION register, the connection table and the
metal-only procedure on the 2.3 database) was reviewed before the fix was final, against the requirements, the
specification's reset, register and self-test sections and the integration notes' start-up and metal-only
procedures. The review worked these cases through the plan, the RTL and the gate table, by reasoning and by
two-state and four-state simulations of the RTL from drawn power-up states: the three resets released together
at each phase of clk_red against clk_full in both modes, ``core_rst_n`` or ``ctl_rst_n`` released first,
``clk_rst_n`` pulsed during traffic and during a self-test run, clk_red starting later than clk_full, a
self-test request at the edge of a core, control and clock reset, REVISION read after each reset, in each mode
and in test mode, and capture and shift with every spare flop unknown. The request rule held in every case (no
request taken that nobody wrote, in 0 of 180 drawn power-ups, against 19 on 2.3), and so did the spare flops in
capture and shift. Six findings were made. The power-up runs on the routed netlist (run ``powerup_1``) added a
seventh.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R-1
     - With the three resets released together, or the core reset first, a power-up 1 of the control
       synchronizer's second stage lets the credit counters load unreset CREDIT_INIT values, which the control
       reset then does not replace: CREDIT[c] is wrong and STATUS.switch_ready stays 0. The plan did not cover it,
       and its sentence that 2.4 may have the three released together was wrong.
     - high
     - Fixed in 2.4: after a clock reset the load waits until the control reset has been seen asserted (spare
       flop ``ctl_wait``, two OAI21 and an inverter). The start-up order of 16 PLL cycles stays for every release
       (R-7).
     - ``make powerup-netlist`` and ``make powerup-order`` (CREDIT reads, run ``metal_2``); ``make
       mbist-netlist`` (CREDIT after power-up)
   * - R-2
     - The first table's REVISION select lacked the read load enable and the control reset, which the old D of
       ``access_rdata`` holds, so bit 0 could hold 1 through a control reset after a REVISION read.
     - medium
     - The select takes the existing read load enable (``_035041_``) through an inverter and a NOR2.
     - ``make equiv-fix`` (at commit ``8fde7cf``) and sign-off ``equiv`` and ``rtl`` (run ``metal_2``)
   * - R-3
     - The request's spare flop sits on a clock leaf that drives only clock gates, and its D is one buffer from
       ``mbist_start``, where the existing path into ``request`` needed a hold buffer.
     - medium
     - Timed: every path into the fix's registers and through the moved pins meets setup and hold in all four
       modes at SS and FF (worst hold +27.7 ps into the spare flop at FF). The flop is the earliest clk_core sink
       (284.7 ps), which raises the skew from 26.7 to 36.4 ps, within the 80 ps limit.
     - ``make fix-paths`` (at commit ``8fde7cf``; run ``metal_2``), clock check (run ``release_12``)
   * - R-4
     - A start write cut by a control reset may or may not be taken, and 2.3 and 2.4 differ in one clk_ctl
       cycle; the outcome was not specified.
     - low
     - The Interlocks table gives it: either outcome, and software reads MBIST_STATUS before writing again.
     - bench cases of the control reset around the start write (run ``metal_2``)
   * - R-5
     - A four-state run cannot show the request fix, since ``start`` and ``start_delayed`` are unknown together;
       two-state power-up runs need a falling reset edge, idle legs and a late clk_red, and must read
       MBIST_STATUS and CREDIT.
     - low
     - The power-up checks draw every flop, include quiet starts (legs idle) and named starts, release at four
       phases of each clock and read STATUS, CONTROL, MBIST_STATUS, MBIST_FAIL and CREDIT.
     - ``make powerup-netlist``, ``make powerup-order``, ``make powerup-x`` (runs ``powerup_1``, ``metal_2``)
   * - R-6
     - The documents lacked the 2.4 text: step 3 still allowed the three released together, no start-up order for
       2.2 and 2.3, no changes table, two spare flops in the scan section, nothing on a write to REVISION, the
       order after test mode or the core reset released first.
     - medium
     - Integration notes (step 3 and its erratum, Changes in 2.4, Release 2.4 fix), specification (Resets, Run
       sequence and time, Interlocks, Scan and test mode) and register map written.
     - this document set
   * - R-7
     - Where no clock leg ran while ``clk_rst_n`` was low, each reset synchronizer's second stage keeps its
       power-up value until its first clock edge, and the port gates read it: ``cw_valid``, ``ncp_valid`` and
       ``in_ready`` can open until clk_core restarts, the AXI outputs until the first clk_ctl edge. Found on 2.3 by
       the power-up runs; the same on 2.4.
     - high
     - Not fixable from spares: only the synchronizers' first stages are cleared without a clock edge, and a
       trial that gated the ports with them failed sign-off's crossing check. The start-up order (core and control
       resets 16 PLL cycles after the clock reset) is required for every release, as an erratum, and a change of
       the base layers is described in the specification.
     - ``make powerup-netlist`` and ``make powerup-x`` (listed misses), ``make powerup-order`` (runs
       ``powerup_1``, ``metal_2``)

Review of the feed limit
------------------------

The feed limit of release 2.5 (the link walk of the queue manager, the packer's MEASURE state, and the
gearbox's start and take rules) was reviewed after the release had been landed, against the requirements, the
specification's Commit rule and Feed limit, the interface document and the integration notes. The review
recomputed the budgets of the Feed limit section from the RTL and worked cases through the RTL and the reference
model by simulation: the plan's worst case of three lost cycles on every link entry, runs of cells at each
threshold of the rule, codewords that start inside a frame, random traffic with every byte checked, bursts of
single-beat frames to channels without credit, core, clock and control resets, enable and credit writes and
self-test requests landing in walks, reduced mode and ``cw_ready`` stalls (run ``feed_2``). The stall budget
held in every case, the RTL and the model cut every codeword at the same byte, the wait in MEASURE is bounded,
and no reset or request left the walk or the packer in a wrong state. The worst setup paths of the layout run from
the packer's queue select into the walk's counts, and that select is written in EVAL, three edges before the
walk first uses it, so they have two cycles to spare. Six findings were made.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - W-1
     - A queue is not decided while the reader reads it, so the walk of the next codeword of the same queue
       starts only when the reader has fetched the current codeword's last word, and about 110 cycles then hold a
       walk of about 55 reads. Full codewords of 18-byte frames from one queue come 1,105 cycles apart, and a
       burst of single-beat frames to channels without credit, whose link writes and the free list's refill
       reads take every cycle of the link RAM, stretched one interval to 1,170 cycles (1,176 at another
       start). The requirements give one full codeword per 1,013 cycles, and the plan said that the rate was
       unchanged. The needed rates still hold (14.1 Gb/s at 1,176 cycles).
     - high
     - Fixed in 2.6 by a change of the RTL and a new layout. The walk's stop becomes the queue's head when the
       reader takes the command, so a queue is decided while it is read and the walk of its next codeword runs
       while the current one streams. The walk gives the record's pointer, which retired the queue table's
       frame-length registers and made the area (W-6). The walk ranks above the free list's refill reads, and
       the reader hands cells back every 16 cells so that a queue at its CELL_LIMIT is refilled while it is read.
     - ``make feed-rate``: cases ``backlog``, ``starve``, ``burst`` and ``filled`` at nine frame lengths, every
       interval 1,013 cycles on 2.6; all but ``filled`` at 50 and 64 bytes fail on 2.5 (run ``feed_3``)
   * - W-2
     - The walk sees whether a cell is still being filled when it reads the cell's link entry, up to about 60
       cycles after the decision. A 1,750-byte frame and four beats of the next frame gave the same snapshot in
       every run, yet a full codeword when the next four beats came 50 cycles after the credit and a shortened
       1,750-byte codeword when they came 60 cycles after it. The Commit rule and the interface said that bytes
       arriving after the decision do not change the codeword.
     - medium
     - The Commit rule and the interface's table of concurrent requests state that such a codeword ends before
       the frame or stays full, depending on whether its first cell is closed when the walk reads it. On 2.6 the
       walk reaches the last cell of the longest walk within about 630 cycles of the decision.
     - case ``short_frames`` (the cell held open past the walk, behind last cells of 22 and 42 bytes); the
       timing-dependent outcome only in run ``feed_2``
   * - W-3
     - No case of the testbench cut a full codeword or cut before a cell still being filled: all 70 cuts of the
       bench were of frames-only codewords in ``short_frames``. A packer mutant that leaves ``full`` set after a
       cut passed every run of the bench.
     - medium
     - Three rounds in ``short_frames``: a full codeword that reaches a cell held open, behind a last cell of 22
       bytes (cut) and of 42 bytes (not cut, and read on into the open cell), and five-byte frames ahead of a
       long frame with a full codeword queued.
     - case ``short_frames``; the packer mutant and a walker mutant that never sees an open cell fail it (run
       ``feed_2``)
   * - W-4
     - The integration notes said that a run of frames shorter than 14 bytes goes out in short codewords. A cut
       codeword is frames-only, so where the symbol has room for a full codeword it is padded to full length, and
       a run of 1-byte frames carries 21 bytes in 1,013 cycles (about 0.17 Gb/s).
     - low
     - The integration notes (Traffic manager and Changes in 2.5) say so.
     - reference model (run ``feed_2``)
   * - W-5
     - The 14-byte threshold is exact. A 14-byte cell feeds the encoder for the 7 cycles that the read of the
       next 2-word cell can take, so one more cycle lost on every link entry lets a run of 14- or 17-byte cells
       stall the encoder. A later change that adds a link RAM requester above the reader would break the rule.
     - low
     - The Feed limit section stated that the rule had no margin. On 2.6 the ingress writes no frame length into
       the link RAM, so the reader loses at most one cycle on a link entry and the rule keeps two cycles of margin
       on every entry, less the reader's one or two cycles for a join every 16 cells.
     - run ``feed_2`` (3 lost cycles on every entry pass, 4 stall); the gearbox's assertion in every run of the
       testbench
   * - W-6
     - Placement starts at 55.995% against the plan check's 56%, which leaves 1.6 um2, about four scan flops. A
       change of the RTL with five flops or more misses the plan check on a new layout, and the make targets of
       a spare-cell fix are not set up on the 2.5 database.
     - low
     - None in 2.5. On 2.6 placement starts at 54.86% (W-1).
     - runs ``layout_13`` and ``layout_14``

Review of the 2.6 walk
----------------------

The change of release 2.6 to the queue manager (the walk's stop as the queue's next head, the pointer from the
walk, a queue eligible while it is read, the walk ranked above the free list's refill reads) was reviewed on
commit ``f3c662e``, before the reader handed cells back every 16 cells, against the specification, the interface
document and the integration notes. The review ran an observer around the project's testbench that compares each
walk's stop with the place where the reader ends the same command, a scoreboard bench of the queue manager alone
with random frames, a packer that decides a queue while it is read, abandoned walks and output stalls (500 seeds,
45,919 codewords, every byte and pointer checked), rate cases written from the reference model, and 18 hand
mutants of the new logic (run ``feed_3``). No fault of the RTL was found. The stop always equalled the reader's
end, the pointer always followed the specification's rule, the reader lost at most one cycle on a link entry,
and no case gave more than 1,013 cycles between consecutive codewords of 16,200 bits. The longest walk measured
was 146 entries in 337 cycles, against a measured margin of at least 517 cycles to the end of the codeword ahead.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - X-1
     - Three hand mutants of the walker passed every case of the testbench: an open cell taken as whole, which
       follows a stale link entry when its byte count matches; the frame-start flag taken from a head position
       of 0; and a pointer set for an open cell that the walk cuts before. No case ended a codeword on a cell
       boundary inside a frame, or started one inside a frame and cut it before an open frame.
     - medium
     - Rounds that reach the three situations were added to the testbench's cases. An assertion that the reader
       ends each command at the queue's head was proposed and not added, since the cases reach the faults.
     - three rounds of case ``ncp_pointers``; each of the three mutants fails them
   * - X-2
     - A mutant that brings back the old eligibility passed the testbench, which measured no interval between
       codewords of one queue with a backlog. Only ``make feed-rate`` failed it (1,116 cycles).
     - medium
     - The testbench fails when a case that arms the bound gives two codewords of 16,200 bits of one channel more
       than 1,013 cycles apart, and a single-queue case arms it.
     - case ``queue_rate``, a backlog of 18-byte frames and a walk of 146 link entries; the mutant fails it at
       1,116 cycles
   * - X-3
     - The walk's rank above the refill reads was not needed in the cases of the review, where the walk had
       about 500 cycles to spare, and it empties the prefetch of free cells while cells are free, so ``in_ready``
       fell in cycles that the interface did not list (128 cycles against 58 in one burst).
     - low
     - Kept. With the refill reads first, a burst of single-beat frames holds the walk for as long as it lasts,
       two cycles a frame, and only the free cells bound it; once the reader hands cells back every 16 cells,
       those include the cells freed during the walk, up to a codeword's worth. With the walk first, its worst
       case has a bound of its own. The interface and the integration notes list the cause and give the rate
       of single-beat frames during a walk.
     - ``scripts/walk_bound.py`` (run ``feed_3``)
   * - X-4
     - The documents described the design before the change, REVISION among them.
     - medium
     - The specification, the interface, the integration notes, the README and this review were brought up to
       date.
     - reading
   * - X-5
     - A queue fed while enabled is decided while its previous codeword is read, so it can send frames-only
       codewords until its backlog holds a full codeword at a decision.
     - low
     - The integration notes (Traffic manager) say so. The cells handed back every 16 cells keep the queue at
       its CELL_LIMIT refilled.
     - ``make feed-rate`` cases ``filled`` (run ``feed_3``)
