Layout of 2.6
=============

Run ``layout_14`` took the 2.6 RTL (commits ``f3c662e`` and ``1ba4232``: the walk's stop as the queue's next head,
the pointer from the walk, the walk ranked above the free list's refill reads, cells handed back every 16 cells,
REVISION 3) through the whole flow with 8 threads, on the outline, pins, pin order, macro placement, spares and
decaps of the floorplan scripts, the same as 2.2's and 2.5's. A first pass on commit ``f3c662e`` alone reached 0
router violations and +27.2 ps of setup at SS in full mode, and was stopped when the feed-rate cases showed that
the queue at its CELL_LIMIT needed the earlier release of cells. The second pass::

    global_place: utilization 54.86% at the start of placement, 54.59% without the spares
    decaps: 14043 cells, 2231.5 um2, next to 1399 clock cells and in 97 datapath tiles
    [INFO DRT-0199]   Number of violations = 0.
    timing: route full SS setup 49.0 ps, hold 25.0 ps, 0 hold endpoints under 12 ps
    timing: route capture FF setup 814.3 ps, hold 8.0 ps, 84 hold endpoints under 12 ps
    timing: eco full SS setup 49.0 ps, hold 29.5 ps, 0 hold endpoints under 12 ps
    timing: eco capture FF setup 814.3 ps, hold 12.0 ps, 0 hold endpoints under 12 ps

The queue table's frame-length and remaining-length registers, the reader's frame tracking, the ingress
frame-length counter with its second link write and the reading flags are gone, 641 registers in all, so
placement starts 1.1 points lower than on 2.5 and 1.1 points inside the plan check. The worst setup paths in full
mode at SS now run through the capacity unit's accumulators (+49.0 ps) and from the link RAM's read data into the
walker's late-word count (+66.2 ps) and its remaining bytes (+72.6 ps). The 2.5 paths from the packer's queue
register through the queue table's head-position mux into the walk are gone, since the walker keeps the position
in a register of its own. The hold ECO left no endpoint under the flow's 12 ps aim.

=============================  ===============  ===============
figure                         2.5 (layout_13)  2.6 (layout_14)
=============================  ===============  ===============
synthesized cells              53,787           51,439
synthesized area, macros in    16,823.8 um2     16,505.6 um2
registers after synthesis      11,733           11,092
start utilization              55.995%          54.86%
scan flops in the chains       11,671           11,030
decaps                         14,055           14,043
setup, full, SS, flow          +35.7 ps         +49.0 ps
hold, capture, FF, flow        +12.0 ps         +12.0 ps
router violations              0                0
=============================  ===============  ===============

The eight chains hold 1,379 flops each, 1,377 in the last, with one lockup latch.

Sign-off
--------

Run ``sign_12`` was a whole sign-off of this database (``signoff run signoff/cwb.toml -j 8``, 37 minutes) without
the release bars. Twenty-nine checks passed. The record failed on the figures that the new RTL and layout moved,
and the faults check could not run one fault because the direct call had not built the placed netlist that
``make signoff`` builds first::

    ERROR faults       12 of 13 items passed, 137 s
            error spare_wired_in: the command fails without the fault: ... equiv: FAIL build/cwb/repair.v: no netlist
    FAIL  record       17 of 21 items passed, 0 s
            fail cell_area_um2: 9237.4, recorded as 9680.6 (within 194)
            fail synth_cells: 51428, recorded as 53787 (within 1.08e+03)
            fail timed_endpoints: 1.0892e+05, recorded as 1.1507e+05 (within 2.3e+03)
            fail wire_length_um: 4.467e+05, recorded as 4.652e+05 (within 9.3e+03)
    SIGNOFF FAIL cwb (not signed off): 29 passed; failed: faults, record; not applicable: frozen, antenna, levels

``runs/signoff.csv`` now holds the run's figures: setup +49.0 ps (full, SS), +340.5 ps (reduced, SS), +2,902 ps
(capture, SS) and +3,776 ps (shift, SS), hold +12.03 ps at FF in every mode, static IR drop 0.17% (1.21 mV),
power 66.58 mW, 51,428 synthesized cells, 56,786 placed cells with the spares and 446,697 um of wire. The
workload's figures are those of 2.5. ``make mbist-netlist`` passed 16 of 16 runs on this database with REVISION
3 after power-up.
