Scan capture without a mask
===========================

In 2.1 the 422 scan flops that take macro read data in the capture cycle were listed for the test program to
mask (run ``capture_3``). In 2.2 each SRAM wrapper disables its macro in ``test_mode`` and passes an observation
word of the macro's own inputs in place of its read data, so the mask list, its generator and the ``capture-mask``
target were removed. The capture check now fails on any unknown captured bit in any run, the run without delays
included, and the bench no longer loads memory contents: the macros start unknown, as a tester sees them.

On the routed 2.1 netlist, read in place as the bad input, the check failed in its first run (1 pattern at SS,
128 unknown bits in each run)::

    unknown bit in run zero_delay: pattern 0 chain 2 bit 651 (u_cap.word[97]$_DFFE_PP_)

Run ``capture_4`` is ``make scan-capture`` on the routed netlist of ``layout_12``, 8 patterns at SS and FF with
seed 1::

    FIGURE capture_unknown_zero_delay 0
    FIGURE capture_bits_SS 93104
    FIGURE capture_mismatches_SS 0
    FIGURE capture_unknown_SS 0
    FIGURE capture_bits_FF 93104
    FIGURE capture_mismatches_FF 0
    FIGURE capture_unknown_FF 0
    scan_capture SS: timing violations on synchronizer first stages: 0, elsewhere: 0
    scan_capture: PASS

==========================  =============  =============
figure                      ``capture_3``  ``capture_4``
==========================  =============  =============
netlist                     2.1            2.2
bits compared, each corner  92,400         93,104
flops masked                422            0
unknown bits                0              0
mismatches, SS and FF       0              0
==========================  =============  =============

The sign-off fault ``capture_clock_late`` (a clock leaf 3 ns late) still fails the new check with ``capture
mismatch at SS`` (1,115 mismatches in one pattern). Dropping the memory fill changed which patterns seed 1 draws,
so the two runs do not compare pattern by pattern. The capture ran one seed and one tester offset.
