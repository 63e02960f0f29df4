Tests of the memory self-test and the test-mode bypass
======================================================

The function check of the first 2.2 RTL left three mutants alive and the test-mode arm of two SRAM wrappers
unreached, because no run raised ``test_mode``, the fault cases used a few bit positions only and no check
counted the macros' enables. Two cases were added, each paired with an existing run, and the RTL was not
changed.

``mbist_bits`` sets a bit stuck at 1 in word 0 of one macro, starts a run, reads MBIST_STATUS and MBIST_FAIL
300 cycles in, after the first read of element 1 has been recorded, and ends the run with a core reset. It does
so for every bit of a data bank (64, spread over the eight banks), of the link RAM (32) and of a range table
(128, both tables), so every node of the three bit-index trees returns both values of each of its index bits.

``test_mode`` checks the macros' enables. The macro models count every enabled edge in the bench's fault
package, and the bench compares the counts of each data bank with the model's after traffic has drained, and
the counts of all eleven macros over a run (2,560 reads and 2,560 writes each). The case then enters test mode
as the integration notes' scan procedure says, runs 200 cycles of clk_scan with ``scan_en`` low while a 16-beat
frame goes to queue 0 and the control port writes a range entry, reads the ID register and reads the entry
back, and leaves test mode. No macro may be enabled from the rise of ``test_mode`` to its fall, no output may be
unknown, nothing is committed, and the range entry must read its old value afterwards. Traffic then runs as
after power-up.

Data-bank reads
---------------

Every beat writes one word, word k of a cell into bank k, so the writes of a bank equal the words stored in it.
The reads do not equal the writes. A word that holds the last byte of one codeword and the first byte of the
next is read once for each, as the reader reads every word that holds a byte of its command. The model counts
the reads that way, and the bench found them exactly (bank 2, for example, 104 reads and 103 writes in the
first check).

Leaving test mode
-----------------

The exit of the integration notes stops clk_scan low and then asserts ``clk_rst_n``. No clk_core edge then
comes until the selected leg starts after the release, so the second stages of the core and control reset
synchronizers keep their test-mode values. Run as written, the bench failed::

    in_ready rose 1 cycles after the reset
    BENCH FAIL in_ready at 0 with none of the listed causes (...) (case test_mode, cycle 17328, command 1929 op 02, ...)

``in_ready`` was 1 from the rise of ``clk_rst_n`` for six clk_full edges before clk_core's first edge, and
``in_room`` kept its test-mode value 1111 while ``clk_rst_n`` was low, against the interface's reset rules. With
``core_rst_n`` and ``ctl_rst_n`` held 16 edges past ``clk_rst_n``, as the bench's power-up does, the ports stayed
closed, but the first clk_core edge still ran the core from its test-mode state and completed an ingress write::

    BENCH FAIL u_qm.u_bank_6.u_macro enabled for 59 reads and 60 writes, expected 59 and 59 (case test_mode, ...)

The bench therefore gives four clk_scan pulses with ``clk_rst_n`` low before ``test_mode`` falls. At least two
are needed: the first clears the second stages and the second clocks the synchronous resets. The exit of the
integration notes needs the same step, or the synchronizers a clear that does not wait for a clock edge.

Results
-------

Run ``memtest_1`` is ``make function JOBS=4`` on the clone of commit ``31867ca`` with these changes.

=====================================  =================  ==================
figure                                 ``31867ca``        ``memtest_1``
=====================================  =================  ==================
lines                                  99.555%            99.555%
branches (2.1.1: 98.405%)              98.345%            98.621%
mutants, all                           28 of 30           30 of 30
mutants, control logic                 19 of 20           20 of 20
bench runs together                    6.1 s              21.5 s
=====================================  =================  ==================

Mutant 10 (bit index tree of the range tables) was caught by ``open_frame,mbist_bits``, and mutants 17 (bank 6
enabled in test mode) and 90 (bank 6 enabled in cycles without an access) by ``credits,test_mode``. The ten
branches not reached are ones that ``31867ca`` also left. The runs take longer mainly because ``test_mode`` now
changes in a run, so the simulator can no longer hold it constant: the workload run went from 0.29 s to 0.6 s on
the same machine. ``clk_scan`` now has its period (10 ns) in ``design.json``, since a run toggles it.

The new cases also passed in the four-state simulator (``make bench-x``), where the unknown-value checks of the
test-mode stretch have effect. Gate-level runs were not made, because the build holds no 2.2 netlist. The
range-table read data in test mode, an observation word, and the write response there are not checked, and the
link RAM and range tables are counted over a run only, because the model does not predict their traffic.
