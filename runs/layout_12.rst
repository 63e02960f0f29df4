Layout of 2.2
=============

Run ``layout_12`` took the 2.2 RTL (commit ``31867ca``, with the capture mode in the flow's repair) through the
whole flow in a clean build folder with 8 threads, on the outline, pins, pin order and macro placement of 2.1,
with the spares and decaps placed by the 2.1 scripts. Its sign-off is run ``sign_10``, and the own checks ran on
the same database. The routing and the timing came out clean at the first attempt, so no stage was run again.

::

    global_place: utilization 55.89% at the start of placement, 55.62% without the spares
    spares: 48 groups, 720 cells, 84.68 um2, farthest row point 21.41 um from a group
    decaps: 14301 cells, 2239.1 um2, next to 1515 clock cells and in 95 datapath tiles
    eco: 42 buffers before 42 endpoints, 0 left alone
    timing: eco_1 full SS setup 57.3 ps, hold 25.4 ps, 0 hold endpoints under 12 ps
    timing: eco_1 capture FF setup 800.2 ps, hold 12.0 ps, 0 hold endpoints under 12 ps
    [INFO DRT-0199]   Number of violations = 0.

With capture in the repair after the clock tree and on the global routes (run ``repair_1``), the route stage's
capture hold at FF was +7.9 ps on 42 endpoints before the ECO, against 138 endpoints and 146 buffers in 2.1's ECO;
the ECO placed 42 buffers and a second round none. The worst setup paths in full mode at SS end at a register
gate's enable in the queue reader (+57.3 ps), the free list's count from ``in_eof`` (+57.6 ps) and the egress
skid registers from ``cw_ready`` (+58.8 ps), all of them functional paths. The worst path of the self-test runs
from a data bank's read data through the comparator and the bank index tree into the record (``u_mbist.record_bit``
from ``u_qm.u_bank_3.u_macro/rd_out[3]``, +88.2 ps).

Sign-off
--------

Run ``sign_10`` was a whole ``make signoff`` on this database, without the release bars. It failed three checks,
each fixed before the release run:

* crossings: the core reset synchronizer's second stage now takes the self-test's hold, which the reset
  scheme allows only for signals that ``gated_by`` names::

      fail reset/clk_rst_n: core_rst_n to u_clk.u_core_reset.first_stage: logic between stage 1 (u_clk.u_core_reset.first_stage) and u_clk.u_core_reset.second_stage takes u_ctl.u_registers.ctl_enable, u_idle.switch_ready, u_mbist.pending and 3 more (a clear or an enable goes under gated_by)

  The entry now names the six flops (commit ``772a00d``), and ``signoff run --only crossings`` passed 14 of 14.
* gatesim: the bench's fault package found no macro in sign-off's flattened netlist, which prefixes the first
  level of a name (``u_u_qm.u_bank_2.u_macro``)::

      fail final/case=ncp_pointers,mbist_faults: ... BENCH FAIL the memory fault's instance u_qm.u_bank_2.u_macro matches 0 macro models

  The package now compares the tail of the name only. ``signoff run --only gatesim`` then passed 24 of 24, the
  self-test and test-mode runs of both netlists included.
* record: the recorded figures were 2.1's. ``runs/signoff.csv`` now holds this run's.

Every other check passed::

    PASS  electrical   25 of 25 items passed
    PASS  slack        108 of 108 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  faults       13 of 13 items passed

The DRC deck ran on 69 of the die's 345 windows, and its 52,137 markers lie in 15 rules that stock blocks break
too. Against 2.1 they add GATE.S.1 (77 markers), a class that 2.0 had, and keep one GATE.ACTIVE.S.4 marker.

2.1 against 2.2
---------------

The 2.1 column is ``sign_9`` and ``layout_11``, the 2.2 column ``sign_10`` and ``layout_12``. The mode-switch
figures of 2.2 come from ``make mode-switch-netlist`` on this database with the bench fix of ``release_7``, which
the release run ``release_8`` repeats.

==================================================  ====================  ====================
figure                                              2.1                   2.2
==================================================  ====================  ====================
setup, full / reduced / shift and capture, SS       +74.6 / +340.7 /      +57.6 / +341.2 /
                                                    +611.4 ps             +632.5 ps
hold, all four modes, FF                            +11.99 ps             +12.03 ps
clk_core insertion, full / reduced / shift          324.7 / 330.2 /       321.2 / 322.4 /
                                                    322.5 ps              310.2 ps
clk_core skew                                       26.8 ps               26.7 ps
clk_ctl insertion, full / reduced / shift           285.1 / 290.6 /       290.9 / 292.2 /
                                                    315.1 ps              306.3 ps
flops behind clock gates                            98.67% of 11,607      98.66% of 11,697
idle standard-cell power, of full load              4.84% (0.553 of       5.34% (0.625 of
                                                    11.41 mW)             11.71 mW)
SLVT share of cells                                 5.03%                 3.74%
static IR drop                                      0.18% (1.23 mV)       0.16% (1.13 mV)
shortest clk_core pulse, netlist, SS and FF         488.27 / 488.23 ps    488.28 / 488.15 ps
switch time, netlist                                7.25 cycles           7.25 cycles
cells after synthesis                               47,556                53,141
placed cells, spares included, decaps apart         52,553                58,703
cell area at sign-off, spares included            9,078 um2             9,574 um2
utilization at the start of placement               54.28%                55.89%
scan flops, chains                                  11,550, 8 x 1,444     11,638, 8 x 1,455
==================================================  ====================  ====================

The idle power rose by 0.07 mW, which the added cells' leakage and the clock pins of the controller's gates on
the always-open root account for in kind; the split was not measured. The SLVT share fell from 5.03% to 3.74%,
and its cause was not traced. The clock stages of the 2.2 tree (``make clock-path``) were 123.9 ps from the pin to the buffer after
the mux, 20.8 ps at the root gate, 129.9 ps of trunk and 46.5 ps at the register-level gate; the specification's
budgets were set again from them.
