Unknown bits of the scan capture
================================

The scan capture simulation of the 2.1 netlist (run ``capture_2``, in ``layout_11.rst``) left 57 unloaded bits of
49 flops unknown in all three runs. Each was traced to its source, and the bench and the entry procedure of the
integration notes were changed at the cause. This run, ``capture_3``, is the scan capture script
(``tests/scan_capture/run.sh``, as ``make scan-capture`` runs it) on the routed netlist and SDF files of release
2.1 as built (``build/cwb/final/cwb.v``, ``build/cwb/sdf``), with 8 patterns at SS and FF and seed 1. No bit is
unknown in any of its three runs.

Sources
-------

The bench without delays was run again under the simulator's value trace, which dumped every net of the
netlist in the 0.2 ns before each capture pulse. From the D input of each unknown flop the trace was followed
back through the unknown nets to the first driver that is not combinational logic. A second dump over the
entry and the first load followed the two sources further.

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 10 40

   * - flops (RTL signal)
     - bits
     - flops
     - patterns
     - first unknown source
   * - ``u_qm.u_ingress``: ``write_valid``, ``word_pointer[0]``, ``ready_q``
     - 5
     - 3
     - 0, 6
     - ``u_clk.red_stop_seen`` and ``u_clk.switch_pending``, through ``switching``
   * - ``u_qm.u_free_list``: ``alloc_count[2:0]``, ``prefetch_read[0]``
     - 4
     - 4
     - 6
     - as above
   * - ``u_eg`` NCP record: ``ncp_data`` (28 bits), ``ncp_channel[0]``, ``ncp_held``, ``records_ahead[3:0]``,
       ``u_record_fifo.count[1:0]``, ``u_record_fifo.read_pointer``
     - 42
     - 36
     - 3, 4, 6
     - as above
   * - ``u_eg.cw_held``
     - 1
     - 1
     - 2
     - as above
   * - ``u_cap.word``: bits 92, 110, 116, 119 and 126
     - 5
     - 5
     - 6
     - read data of ``u_cap.u_range_0.u_macro``

52 bits come from ``switching``, the OR of three clk_core flops of the clock unit outside the chains, which
holds off the ingress accept (``in_ready``, ``accept``) and the egress offers (``ncp_offer``, ``cw_offer``). Two of
the three flops were unknown at every capture of the 8 patterns. ``u_clk.red_stop_seen$_DFF_P_`` takes
``u_clk.u_mux.u_red_leg.stopping$_DFF_P_`` through an inverter and 13 hold buffers, and
``u_clk.switch_pending$_DFF_P_`` takes the OR of the two stop notices. ``stopping`` and every other flop of the
red leg are clocked by clk_red alone and have no reset. The bench held clk_red low from power-up, so the red
leg kept its unknown start state, and with it ``switching`` and ``clock_select``. The full leg's flops were
known, as the bench ran clk_full under the reset. A tester that leaves one PLL clock idle after power-up sees
the same unknown bits, so the cause lies in the entry procedure, which asked only for the selected clock to
run.

The other 5 bits capture the read data of the range table ``u_range_0``, whose output was unknown at the
capture pulse. The bench fills the memories with drawn contents, but a word takes unknown data when it is
written during the first load of a run, while the chains near ``scan_in`` still hold unknown bits. A one-pattern
run with both PLL clocks running together showed this for five other bits of ``u_cap.word``: the word at address
0x61 took an unknown bit in a write 13.19 us into the first load and was read two cycles before the capture.
Whatever the simulation shows, the memory contents are unknown to a tester, because the block has no memory
test access, so this is a design cause.

Fix
---

The bench runs clk_full for 24 cycles and then clk_red for 18 with every reset asserted, before
``test_mode`` rises. The two clocks run one after the other because the legs start unknown in the bench: run
together, their unknown pulses joined into runt pulses on clk_core that failed 153 width checks at SS on one
pattern. The integration notes' scan section now gives the entry and capture as a procedure at the block's
pins, whose step 2 runs both PLL clocks for at least 18 cycles each.

The memory outputs are left to the test program. ``tests/scan_capture/macro_reads.py`` lists every scan flop
whose capture input reaches a macro's ``rd_out`` through logic alone: 422 flops (256 behind the eight data banks,
128 behind the two range tables and 38 behind the link memory). They are committed as
``tests/scan_capture/unknown_bits.csv``, one row a flop, with chain, position from ``scan_out``, instance, RTL
signal and reason, and the integration notes ask the test program to mask them. A change that holds the read
data at zero in test mode was drafted (6 RTL files, 39 lines added and 3 removed, about 800 two-input gates on
the read data) and not applied, because it needs a new layout of the signed-off block, while the simulation
showed such bits in one pattern of eight at most.

``compare.py`` now reads the list and the chain order that ``scan_chains.py --order`` writes. It fails where a
run, the one without delays included, has an unknown bit outside the list, and where a row names a flop that is
not at that place in the chains.

Capture
-------

::

    scan_capture: runs took 516 s (without delays 516 s, SS 379 s, FF 378 s)
    scan_capture SS: timing violations on synchronizer first stages: 0, elsewhere: 0
    scan_capture FF: timing violations on synchronizer first stages: 0, elsewhere: 0
    FIGURE capture_unknown_listed 422
    FIGURE capture_unknown_zero_delay 0
    FIGURE capture_bits_SS 92400
    FIGURE capture_unknown_SS 0
    FIGURE capture_mismatches_SS 0
    FIGURE capture_bits_FF 92400
    FIGURE capture_unknown_FF 0
    FIGURE capture_mismatches_FF 0
    scan_capture: PASS

==========================================  =====================  =====================
figure                                      ``capture_2``          ``capture_3``
==========================================  =====================  =====================
bits compared, SS and FF                    92,343                 92,400
unknown bits, each of the three runs        57                     0
unknown bits outside the list               not checked            0
mismatches, SS and FF                       0                      0
timing violations, SS and FF                0                      0
run time, without delays, SS and FF         535 s for the three    516, 379 and 378 s
==========================================  =====================  =====================

The whole script took 8 min 41 s, the three runs side by side on one thread each. None of the 422 listed bits
was unknown in this run.

Check on bad inputs
-------------------

The bench of ``capture_2``, which leaves clk_red idle, was run in a copy of the tree with one pattern at SS. The
check failed::

    unlisted unknown bit in run zero_delay: pattern 0 chain 1 bit 825 (u_qm.u_ingress.write_valid$_SDFF_PP0_)
    unlisted unknown bit in run zero_delay: pattern 0 chain 1 bit 832 (u_qm.u_ingress.word_pointer[0]$_SDFF_PP0_)
    scan_capture: unloaded bits differ, are unknown outside tests/scan_capture/unknown_bits.csv, or are unreadable
    scan_capture: FAIL

The same lines came for the run at SS. On the unloads of the traced 8-pattern run without delays, the check
names the 52 bits behind ``switching`` and passes the 5 of ``u_cap.word``, which the list holds. A copy of the
list with a row for ``u_clk.red_stop_seen$_DFF_P_`` failed on this run's logs with
``u_clk.red_stop_seen$_DFF_P_ is not in the scan chains``. Neither bad input is kept.

Not checked
-----------

- One seed. Other patterns can read a memory word written from unknown chain contents in the first load, and
  then show unknown bits, which the list holds.
- The memories start from drawn contents in the bench, which a tester cannot reproduce. The list, not the
  simulation, covers the bits that rest on them.
- clk_full and clk_red running together in the entry, as a tester may run them, was run on one pattern only.
  Without delays and at FF it left 5 listed bits of ``u_cap.word`` unknown and no other, and at SS it failed
  153 width checks on runt pulses that come from the unknown start state of the bench's mux legs.
- The drafted RTL change was not simulated or laid out.
- One input offset (55%) and one strobe point, as in ``capture_1``.
