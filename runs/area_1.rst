Memory self-test: area and placement of the first RTL
=====================================================

Runs ``area_1`` and ``area_2`` synthesized the 2.2 RTL and placed it in the 2.1 outline (``make synth`` and
``make place``, 4 threads), to measure what the memory self-test and the test-mode bypass add before the whole
flow was run.

``area_1`` had a bit-index tree for every macro. It grew the netlist by 6,653 cells and 558 um2, and the plan
check failed::

    check_plan: MISS utilization 56.04% at the start of placement is not within 2 points of 54%

A synthesis with the controller cut out was 85 um2 above 2.1, which is the bypass (one AND-OR gate on each of
the 800 read data bits and ten XOR gates a macro). The comparators' XOR gates and the eleven index trees took most
of the rest, about 115 and 150 um2.

In ``area_2`` the macros of one type share one index tree, taken over the OR of their mismatch bits, so three
trees replace eleven. The recorded bit is then the lowest that fails in any macro of the recorded macro's type,
which the specification and the reference model now state. Faults are injected one macro at a time in the
testbench, so its cases are unchanged, and the model's self-test covers two banks failing on one read.

=====================================  ========  ========  ========
figure                                 2.1       area_1    area_2
=====================================  ========  ========  ========
synthesized cells                      47,556    54,209    53,141
synthesized area, macros included      16,281.5  16,839.4  16,791.8
registers                              11,610    11,700    11,700
utilization at the start of placement  54.28%    56.04%    55.89%
plan check                             PASS      MISS      PASS
worst setup slack after placement      +31.4     +39.8     +62.7
=====================================  ========  ========  ========

The slack is the flow's own figure after placement and repair, full mode at SS, with estimated wires. In
``area_1`` the new worst paths ran from the range-table read data through the comparator into the record
(+46.7 ps), and the run flag's select of about 330 test muxes took 245 to 444 ps of slack from the bank write
data and the link RAM's enables, which still kept 199 ps or more. Rebuilds of the same RTL varied by about 20 um2
of area, so 55.89% leaves about a third of a point to the check's limit.
