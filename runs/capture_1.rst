Scan capture on the 2.0 netlist
===============================

The scan capture simulation and the check of the ``scan_en`` fan-out were run on the routed netlist of
release 2.0 and its SDF files at SS and FF, ahead of the capture mode of release 2.1. Both checks passed.

Capture
-------

``make scan-capture`` ran with ``NETLIST`` and ``SDF_DIR`` set to copies of the 2.0 netlist and SDF folder, with
8 patterns and seed 1. Each pattern is a random load of all 8 chains, one clk_scan pulse with ``scan_en`` low and
random functional inputs set in the cycle before it, and the unload, which overlaps the next load. The resets
are released after ``test_mode`` rises and stay released, and the 11 memories start from drawn contents. Every
input changes 5.5 ns after the clk_scan rising edge and ``scan_out`` is strobed at 4.5 ns. The protocol
assertion did not fire. The simulator used 4 threads.

==================  ===========  ===========  ===========
figure              no delays    SS, max      FF, min
==================  ===========  ===========  ===========
bits compared       n/a          92,317       92,317
unknown bits        83           83           83
mismatches          n/a          0            0
timing violations   n/a          0            0
run time            596 s        427 s        361 s
==================  ===========  ===========  ===========

::

    FIGURE capture_bits_SS 92317
    FIGURE capture_unknown_SS 83
    FIGURE capture_mismatches_SS 0
    FIGURE capture_mismatches_FF 0
    scan_capture: PASS

The whole target took 23 min 9 s. A check with one pattern at SS alone takes about 3.5 minutes.

The 83 unknown bits lie in the egress NCP record (``u_eg.ncp_data``, ``ncp_channel``, ``ncp_held``,
``records_ahead``) and in the free list and ingress of the queue manager, in four of the eight patterns. These
flops sit behind the handshakes that ``switching`` holds low, and a probe of the clock unit at the end of a
short run found the three flops of ``switching`` and ``clock_select`` still unknown, so ``switching`` is the
likely source. Those flops are outside the chains and take their inputs from the functional legs of the mux,
whose flops are never clocked while the PLL clocks are held low. On silicon with the PLLs idle since power-up these flops keep their
power-up state, so the same bits are unknown to a tester. Running the PLLs for the power-up flush before
``test_mode`` is set should make them known, but that sequence was not simulated.

Faults
------

Each check was run once on a damaged input and failed.

===============================================  =========================================================
bad input                                        failing line
===============================================  =========================================================
SS SDF, clock buffer of 15 scan flops 3 ns late  ``capture mismatch at SS: pattern 0 chain 0 bit 493``
FF SDF, the same buffer 100 ps late              6,179 timing violations and 836 mismatches at FF
netlist, one register gate's SE tied low         ``SE of 1 register gate not reached from scan_en``
bench that strobes in a scan_en change cycle     ``scan_en changed in cycle 22 after a strobe of scan_out``
===============================================  =========================================================

The late buffer gives 839 mismatching bits at SS but no timing violation, since its flops see a clean clock
edge that comes after their data has changed. The bits differ in chains 0 to 3, and 729 of them in chain 2,
where a late flop near the output also takes the next bit in shift. The 100 ps case at FF and a copy of the
bench that strobes in the cycle in which ``scan_en`` falls, run without delays on 20-bit loads, are not kept
as faults.

Fan-out of scan_en
------------------

``make scan-enable`` on the same netlist:

==================================  ==========
figure                              value
==================================  ==========
scan flops                          11,550
register gates                      1,169
SE pins reached, non-inverted       12,719
clock unit gates, SE on test_mode   10
buffers and inverters on scan_en    394 and 200
other loads                         8 (the scan-out AND gates)
spare instances excluded            0
==================================  ==========

Not checked
-----------

- One input offset (55%) and one strobe point were simulated. An offset near 0, the hold side of the input
  budget, was not run.
- The constraints do not yet carry the two-cycle path from ``scan_en`` to ``scan_out``. The assertion shows
  that the bench keeps the protocol, not that the path is timed.
- The reference is the same netlist without delays, so the run finds timing faults only.
- The 2.1 netlist with its spare cells was not available, and the checks ran on the 2.0 netlist alone.
