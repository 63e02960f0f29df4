Capture in the flow's timing repair
===================================

The flow repairs timing after the clock tree (``flow/post_cts.tcl``) and on the global routes
(``flow/route.tcl``), each in one session that loads several modes at the slow and the fast corner
(``flow/modes.tcl``). Up to 2.1 these were full and reduced, and capture was timed only by sign-off and by the
hold ECO, since ``layout_9`` had added it and drawn thousands of false hold misses (``runs/layout_7.rst``). Run
``repair_1`` traces that to its cause, adds capture to both repairs, and runs every stage from the clock tree
to the hold ECO on copies of the 2.1 checkpoints (``cts.odb`` and ``decaps.odb`` of ``layout_11``) with 4
threads. With 4 threads the 2.1 scripts gave the same post-tree log (482 endpoints, 995 hold buffers) and the
same route-stage timing reports as 2.1.

Cause
-----

Each port budget counts from the register nearest the mean clock arrival, which ``at_mean_arrival`` finds
from the arrivals in the scenes that exist while the SDC is read. Where it finds none, it gives the clock
alone, and the budget counts from the ideal clock edge. The session opens with the slow and fast scenes,
which ``read_sdc -mode full`` takes over, and in 2.1 reduced got its scenes only after its constraints had
been read. Its budgets were therefore measured in full's scenes, which did no harm, because clk_core runs
on the same tree there. Capture, read the same way, was measured in full's scenes too, but clk_scan is held
low in full mode, so no register had an arrival of it. Every capture budget then counted from the ideal
clk_scan edge, while the registers see clk_scan 200 to 320 ps later. Sign-off and
``flow/timing_report.tcl`` read one mode a session and take the register from that mode's own arrivals.

Read that way on the 2.1 tree, the path from ``in_data[0]`` in capture at FF starts at time zero::

    Startpoint: in_data[0] (input port clocked by clk_scan)
       0.00    0.00   clock clk_scan (rise edge)
       0.00    0.00   clock network delay (propagated)
       0.00    0.00 v input external delay
       0.60    0.60 v in_data[0] (in)
       2.20  201.68 ^ u_qm.u_ingress.write_data[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     -206.89   slack (VIOLATED)

The repair found 5,157 endpoints that missed hold (``layout_9`` recorded 5,156), inserted 2,304 hold buffers
as in ``layout_9`` and 92 more in its setup pass, and still left 179 capture misses at SS, while full mode's
setup at SS fell to +1.7 ps.

Fix
---

``flow/modes.tcl`` gives reduced and capture their own scenes before it reads their constraints. The same
path then counts from a register of the capture tree, and its miss is a real one, close to full mode's on
that path (-46.35 ps)::

       0.65  165.74 ^ u_qm.complete_bytes[31][0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
       0.00  165.74 v input external delay
       0.60  166.34 v in_data[0] (in)
      -41.15   slack (VIOLATED)

Four more changes came out of the runs:

- The timer infers a clock gating check at the divider's bypass in capture, which sign-off's does not. It
  read -46.5 ps of hold on the clock path, which the repair cannot buffer. ``flow/modes.tcl`` turns it off
  in capture, as ``flow/timing_report.tcl`` already does.
- With capture loaded, the closing pass of the post-tree setup repair resized 1,380 cells on paths that met
  and took full mode at SS from +25.6 to +16.2 ps. The route stage left it at +26.5 ps, against +70.5 ps in
  2.1. The post-tree setup repair now skips that pass (``-skip_last_gasp``). With full and reduced alone the
  pass changed nothing, and the 2.1 scripts gave the same log with and without it.
- ``flow/clock_report.tcl`` took the latest arrival at each sink over every scene. With capture loaded that is
  the scan gate latch's output carried down the tree as data (5.37 ns), so the post-tree report called
  every sink unreached. It now reads the named clock's own rising edge. The clock check of the 2.1 routed
  block prints the same lines as before in all four modes.
- The route stage no longer lifts the case analysis on ``scan_en`` in full and reduced for its slew repair,
  because capture leaves ``scan_en`` free. On the 2.1 decaps checkpoint the stage ended with no slew, load or
  fanout violation in any scene either way, with two slew buffers without the lift and one with it.

No false misses
---------------

Before the repair, capture's hold in the flow's session was compared with a reading of capture alone, one
corner a session on the same checkpoint and estimates, as sign-off reads a mode. Both list the same 126
failing endpoints at SS. At FF the session lists 171 and the single reading 172, the difference being
``u_eg.ncp_held$_SDFFE_PP0P_/D`` at +0.27 against -0.26 ps. Over the endpoints under the 10 ps margin in
both (139 at SS, 444 at FF), the session's slack lies within -0.7 and +2.4 ps of the single reading. Full and
reduced differ from their own single readings by up to 6.5 ps, as in 2.1, mostly on the control port.

After the tree
--------------

Failing hold endpoints before the repair (of them from input ports) and the worst hold, in ps, on the 2.1
tree, with the 2.1 scripts, with capture read before its scenes (as in ``layout_9``) and with the fix:

==========  ======  =======================  ========================  ======================
mode        corner  2.1 scripts              capture read first        repair_1
==========  ======  =======================  ========================  ======================
full        SS      130 (128), -221.2        130 (128), -221.2         130 (128), -221.2
full        FF      190 (134), -152.4        190 (134), -152.4         190 (134), -152.4
reduced     SS      131 (128), -220.9        131 (128), -220.9         131 (128), -220.9
reduced     FF      188 (131), -153.3        188 (131), -153.3         188 (131), -153.3
capture     SS      not timed                2,227 (2,225), -322.1     126 (125), -55.7
capture     FF      not timed                3,867 (3,827), -207.0     171 (132), -41.3
==========  ======  =======================  ========================  ======================

Worst hold and setup after the repair, in ps, and the hold buffers it inserted:

==============  ======  ================  ==================  ================
mode            corner  2.1 scripts       capture read first  repair_1
==============  ======  ================  ==================  ================
full            SS      +37.4, +25.6      +37.4, +1.7         +37.4, +24.6
full            FF      +9.8, +225.7      +10.0, +206.4       +9.9, +229.9
reduced         SS      +37.4, +335.1     +37.4, +277.3       +37.4, +335.1
reduced         FF      +9.8, +401.8      +10.0, +401.8       +9.9, +401.8
capture         SS      not timed         -191.4, +647.0      +20.2, +621.6
capture         FF      not timed         -137.1, +804.8      +8.0, +795.6
hold buffers            995               2,396               1,017
==============  ======  ================  ==================  ================

The fix adds 2 endpoints to the 482 of 2.1 and 22 hold buffers. Capture's +8.0 ps at FF is the clock gating
check of the scan gate (``u_clk.u_mux.u_scan_gate.u_nand/B``), which the repair does not buffer and the ECO
does, as in 2.1.

Routed block
------------

The fixed scripts then ran the decaps, the route stage and both rounds of the hold ECO, and each routed
checkpoint was read as sign-off reads it (``flow/timing_report.tcl``). Worst setup and hold in ps, with the
hold endpoints under the ECO's 12 ps at the route stage:

==========  ======  =====================  =====================  ==============  ==============
mode        corner  2.1 route              repair_1 route         2.1 ECO         repair_1 ECO
==========  ======  =====================  =====================  ==============  ==============
full        SS      +70.5, +26.9, 0        +93.7, +27.0, 0        +70.4, +29.0    +93.7, +28.7
full        FF      +246.7, +6.7, 133      +264.3, +9.8, 69       +240.6, +12.0   +264.5, +12.0
reduced     SS      +334.8, +26.9, 0       +334.8, +27.0, 0       +334.8, +29.0   +334.8, +28.7
reduced     FF      +401.6, +8.2, 101      +401.6, +9.8, 63       +401.6, +12.0   +401.6, +12.0
shift       SS      +611.5, +20.2, 0       +668.7, +20.2, 0       +611.5, +29.0   +668.7, +28.7
shift       FF      +793.7, +5.8, 127      +814.5, +8.0, 63       +793.7, +12.0   +814.5, +12.0
capture     SS      +611.5, -25.5, 1       +668.7, +20.2, 0       +611.5, +29.0   +668.7, +28.7
capture     FF      +793.7, -21.3, 128     +814.5, +8.0, 63       +793.7, +12.0   +814.5, +12.0
==========  ======  =====================  =====================  ==============  ==============

==================================  ==========  ==========
figure                              2.1         repair_1
==================================  ==========  ==========
hold buffers after the tree         995         1,017
hold buffers in the route stage     458         496
ECO buffers, two rounds             142 + 4     70 + 0
standard-cell area (um2)            8,993       8,997
router violations, route and ECO    0           0
==================================  ==========  ==========

The capture lines of the flow's reports::

    timing: route capture SS setup 611.5 ps, hold -25.5 ps, 1 hold endpoints under 12 ps     (2.1)
    timing: route capture SS setup 668.7 ps, hold 20.2 ps, 0 hold endpoints under 12 ps      (repair_1)
    timing: eco capture FF setup 814.5 ps, hold 12.0 ps, 0 hold endpoints under 12 ps        (repair_1)
    eco: 70 buffers before 70 endpoints, 0 left alone

The SE pin beside the ``scan_en`` port, which only the ECO mended in 2.1, is now mended in the route stage.
Capture and shift at SS are bound by the path from ``clk_rst_n`` to ``ncp_valid`` under the asynchronous
bound, which the route stage's repair shortened from 365.1 to 307.9 ps. The route stage alone, run with the
fix on the 2.1 decaps checkpoint, gave +92.2 ps in full mode at SS and the same worst capture hold as above.

Not checked
-----------

No sign-off and no own check was run on the ``repair_1`` database, and the final stage, the GDS and the
views were not built, so its figures are the flow's own. Shift is still left out of the repair. On this
database it read as capture did at the route stage, and the ECO closed it. The budgets of a mode are still
measured over the scenes of every mode read before it, which for reduced includes full's. The post-tree
setup repair without its closing pass was compared only on a tree whose setup was met, so on a tree that
misses setup there the near misses are left to the route stage.
