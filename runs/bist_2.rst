Netlist benches of 2.3
======================

Run ``bist_2`` took the netlist benches to the routed netlist of release 2.3 (run ``metal_1``), which builds MBIST_FAIL[25]
(shared) into the base layers of 2.2 from two spare flops and spare gates, and to the 2.2 netlist of
``layout_12`` as the reference. Each netlist ran with its own SDF, SS with the maximum delays and FF with the
minimum ones, one start seed and one phase of clk_red.

Self-test with faults
---------------------

``make mbist-netlist`` ran only fault-free self-tests in 2.2 (``bist_1``). It now runs four cases in each corner
and mode, one simulation each, with the faults placed in the macros' simulation models through the bench's fault
package, which can hold a fault in each of two macros. Every fault is a bit stuck at one value at one address.

======  =============================================  ============  ============
case    faults                                         MBIST_STATUS  MBIST_FAIL
======  =============================================  ============  ============
none    none                                           0x00000002    0x00000000
banks   bank 2, 0x5a bit 40 at 1, and bank 5, 0x5a     0x00240006    0x8212115a
        bit 17 at 1
ranges  range-table RAM 0, 0x80 bit 100 at 1, and      0x06000006    0x82190380
        RAM 1, 0x80 bit 3 at 1
single  bank 3, 0x21 bit 50 at 0                       0x00080006    0x80233221
======  =============================================  ============  ============

The expected words follow the specification. Element 0 writes the solid background (zeros) upwards and element
1 reads it back upwards, so a bit stuck at 1 first fails on the element 1 read of its address. In the cases
``banks`` and ``ranges`` both macros fail on that read. The lower macro number is recorded with the lowest
failing bit of its type, which is the other macro's bit (17 and 3), and the shared bit is set because another
macro of the recorded macro's type failed on the same read. A bit stuck at 0 passes element 1, which reads zeros,
and first fails in element 2, which reads back the ones that element 1 wrote. One macro fails, so the shared bit
is 0. The status words hold done, fail and the flags of the failing macros. The reference model's march gives
the same words for all four cases, bit 25 aside, which it does not hold.

After the checks of ``bist_1`` each run pulses ``ctl_rst_n``, after which both registers must be unchanged,
writes a second request and reads MBIST_STATUS (0x1) and MBIST_FAIL (0) before that run's first record, and
pulses ``core_rst_n`` during that run, after which both must read 0. The resets change at a falling edge of the
PLL clock, clear of the edges that take them.

======  ============================  ============
case    2.2 netlist                   2.3 netlist
======  ============================  ============
none    PASS                          PASS
banks   FAIL, MBIST_FAIL 0x8012115a   PASS
ranges  FAIL, MBIST_FAIL 0x80190380   PASS
single  PASS                          PASS
======  ============================  ============

Each row holds for SS and FF in full and in reduced mode. On the 2.2 netlist, which has no shared bit, each case
that expects it failed, for example::

    ERROR: tests/mbist_netlist/mbist_netlist_tb.sv:123: MBIST_FAIL 0x8012115a after the run, not 0x8212115a: valid 1, shared 0, background 0, element 1, macro 2, bit 17, address 0x5a at 5139685.6 ps
    mbist_netlist SS full banks: FAIL (MBIST_FAIL 0x8012115a after the run, not 0x8212115a: ...)

On the 2.3 netlist all sixteen passed, for example::

    mbist_netlist SS full banks: PASS, MBIST_STATUS 0x00240006 MBIST_FAIL 0x8212115a, run 5130 cycles (5.010 us), done read 5140 cycles after the write response, 244 s
    mbist_netlist FF reduced ranges: PASS, MBIST_STATUS 0x06000006 MBIST_FAIL 0x82190380, run 5130 cycles (8.350 us), done read 5140 cycles after the write response, 239 s
    mbist_netlist: PASS

No run had a timing check violation from the start write on, the resets included. Before it, at power-up, one to
three were seen on the clk_red leg's enable flop and its run synchronizer's first stage, as in ``bist_1``. After
power-up every run read STATUS 0x3, CONTROL.enable 0 and MBIST_STATUS and MBIST_FAIL 0, the spare flops being
drawn at random with every other flop.

A simulation takes about 5,300 clk_core cycles whatever the clock, and its time goes into them: the build and
the SDF take about 7 s. The fault-free runs of ``bist_1`` took 181 to 186 s each and 3 min 9 s for the four
side by side. The sixteen runs now go four at a time on one thread each and took 211 to 255 s each, 15 min 25 s
in all on the 2.2 netlist and 16 min 26 s on the 2.3 netlist, at a machine load of 10 to 14 with other jobs.
``CASES`` runs a subset.

Start states against held clears
--------------------------------

The netlist benches write a drawn state into every flop before the first clock edge. The simulator keeps a value
written while the flop's asynchronous clear is held, which silicon never does, and the 2.2 benches wrote the
reset synchronizers' first stages in their cleared state for that reason (``release_7``). Both netlists have
six flops with an asynchronous pin, all of them the kit's flop with clear and set, the set tied high:

=====================================  =====================================  ===========  ===========
flop                                   clear from                             mode switch  self-test
=====================================  =====================================  ===========  ===========
``u_clk.u_core_reset.first_stage``     ``clk_rst_n`` and ``core_rst_n``       held         released
``u_clk.u_mbist_reset.first_stage``    ``clk_rst_n`` and ``core_rst_n``       held         released
``u_clk.u_ctl_reset.first_stage``      ``clk_rst_n`` and ``ctl_rst_n``        held         released
``u_clk.u_halt_sync.first_stage``      ``clk_rst_n``                          held         released
``u_clk.u_mux.u_full_leg.enable``      clk_red leg's gate latch, inverted     released     released
``u_clk.u_mux.u_red_leg.enable``       clk_full leg's gate latch, inverted    released     released
=====================================  =====================================  ===========  ===========

The last two columns give the clear when the state is written: the mode-switch bench writes it with all three
resets low, the self-test bench with them high, and both hold the gate latches low while they write. So the 2.2
fix covered every flop that the mode-switch runs wrote against a held clear. The setup script now lists every
flop whose clear or set is not tied high, and both benches read those pins as they write the start state and
write the held state wherever one is held, so a new flop with a clear is covered as well. Each log says
``start state: 4 of 6 flops with a clear or set written in their held state`` (mode switch) or ``0 of 6``
(self-test).

``make mode-switch-netlist`` gave the same figures with the old and the new bench on the 2.2 netlist:

=======================================  ===============  ===============  ===============
figure, SS / FF                          2.2, old bench   2.2, new bench   2.3, new bench
=======================================  ===============  ===============  ===============
shortest clk_core pulse at the mux (ps)  488.28 / 488.15  488.28 / 488.15  488.28 / 488.15
switch, cycles of the slower clock       7.25 / 7.25      7.25 / 7.25      7.25 / 7.25
shortest pulse at the leaves (ps)        469.95 / 483.51  469.95 / 483.51  470.02 / 483.49
power-up states a to d                   PASS             PASS             PASS
=======================================  ===============  ===============  ===============

Every run passed with no timing violation outside the synchronizers and the enable clears, and with the one short
pulse on an enable clear at SS that the open items name. The whole target took 1 min 17 s to 1 min 25 s.

Four-state reset
----------------

``make reset-x`` reads the RTL files of ``design.json`` and takes no netlist. It passed on the 2.3 RTL. It checks
the handshake and control outputs during and after each reset, not register reads or data outputs.

The same bench was also run by hand on both netlists without delays and from all flops unknown. With the three
resets released together, which the integration notes allow, ``in_ready``, ``cw_valid``, ``ncp_valid`` and
``in_room`` stayed unknown after the reset on both netlists alike (620 errors each). The unknown was traced as far as the
self-test controller's flops (``u_mbist.request``, ``pending`` and ``run``), which keep the core reset
synchronizer's second stage unknown through its hold input. With ``core_rst_n`` and ``ctl_rst_n`` released 16
clk_full edges after ``clk_rst_n`` both netlists passed. Whether the release together has a hazard in silicon
or only leaves the simulator's unknown clock gate enables unresolved was not traced further.

Not checked
-----------

- That the shared bit reads 0 in the cycle of the record and in test_mode, on the netlist.
- Faults other than stuck bits, a data bank and a range table failing on the same read, and a second seed or
  phase of clk_red.
- A four-state reset from unknown flops on the netlist with the resets released together (see above).
