Spares, decaps and capture: the layouts before the delivered one
=================================================================

Runs ``layout_7`` to ``layout_10`` brought the 2.0 outline to four closed modes with spare groups and decaps in
the base layers. Each started from the same synthesis, whose netlist came out equal to that of 2.0, and every
stage up to the clock tree came out the same in each run. The delivered layout is ``layout_11``.

layout_7: spares, decaps and the capture mode
---------------------------------------------

The spare stage placed 48 groups (720 cells, 84.7 um2) before global placement, and the decap stage 16,143
decaps (2,898 um2) before routing. Placement started at 54.28%, 54.01% without the spares. A first pass showed
one hold miss in capture, at the SE pin of ``u_bch.remainder[79]``, which the ``scan_en`` port drove directly::

    timing: eco capture FF setup 804.9 ps, hold -14.6 ps, 1 hold endpoints under 12 ps
    eco: left alone u_bch.remainder[79]$_DFFE_PP_/SE (setup 60.0 ps, 4 buffers need 110)

The flow's port buffering passes over inputs under case analysis, and the functional constraints hold
``scan_en`` low, so ``scan_en`` had no input buffer. It now gets one by name. The run then closed in the flow's
reports (setup +62.3 ps in full mode at SS, hold +12.0 ps at FF in every mode, 102 ECO buffers, no router
violation).

Sign-off ``sign_7`` on it failed two checks. ``record`` was expected, since the figures had not been recorded.
``electrical`` found 16 pins of the ``scan_en`` tree over the slew limit in every mode at SS::

    fail slew/capture/SS: 16 pins over; worst rebuffer3562/A 0.353 ns (at most 0.32), rebuffer3560/A 0.352 ns (at most 0.32)

An INVx1 of the tree drove five buffers. The repair had built the tree under the functional constraints, in
which ``scan_en`` is a constant, so it never read those slews. Every other check passed, the faults (11 of 11),
``drc``, ``lvs``, ``equiv`` and ``rtl`` among them, the latter two with the spares in the netlist.

layout_8: the scan_en tree repaired
-----------------------------------

The repair at placement and at global routing now lifts the case analysis on ``scan_en`` while it repairs
slews. The tree met its slews, but the flop beside the port kept its hold miss, now on the input buffer, and
the hold ECO left it alone::

    timing: eco capture SS setup 609.9 ps, hold -25.7 ps, 1 hold endpoints under 12 ps
    eco: left alone u_bch.remainder[79]$_DFFE_PP_/SE (setup 60.0 ps, 5 buffers need 135)

The ECO listed setup slack up to 60 ps and took 60 ps for an endpoint that it did not list. An SE pin is timed
in capture alone, at 10 ns, so its real setup slack was several nanoseconds.

layout_9: capture in the flow's repair, dropped
-----------------------------------------------

Capture was added to the modes that the flow's repair times. The repair after the clock tree then found 5,156
hold misses, up to -322 ps, on the functional inputs: with several modes in one session, capture's port
budgets were taken against an ideal clk_scan. It added 2,304 hold buffers, and full mode kept +0.2 ps of setup
at SS. Capture was taken out of the flow's modes again.

layout_10: the ECO reads setup up to 200 ps
-------------------------------------------

The timing reports now list setup slack up to 200 ps, which covers the five buffers of the SE pin. The ECO
placed 133 buffers and left none alone::

    timing: eco full SS setup 72.7 ps, hold 28.5 ps, 0 hold endpoints under 12 ps
    timing: eco capture FF setup 793.0 ps, hold 12.0 ps, 0 hold endpoints under 12 ps

Sign-off ``sign_8`` on it passed every check that ran before it was stopped for ``layout_11``: electrical (25
of 25), slack (108 of 108), crossings, lvs, grid, routing, power, ir, clocks, exceptions and sdc. The scan
capture simulation of this layout passed its comparison (no mismatch at SS or FF) but failed on 19 setup and
hold violations at SS at about 0.75 ns, where the bench started clk_full for the entry while the netlist was
still settling from its inputs at time zero, and it left 57 bits unknown in all three runs. The bench now
starts clk_full 20 ns in.

The picture of this layout showed solid blocks of decaps in open whitespace at the edges of the encoder tiles.
In ``layout_11`` the decaps of those tiles stay within 1.5 um of the cells at either end of a gap.

==========  =========================  =============  ===========  ==========  =========  ================
run         change                     setup full SS  hold (FF)    ECO bufs    decaps     outcome
==========  =========================  =============  ===========  ==========  =========  ================
layout_7    spares, decaps, capture    +62.3          +12.0        102         2,898 um2  slew fail
layout_8    scan_en tree slews         +72.1          -20.4 (cap)  128         n/r        SE hold left
layout_9    capture in the repair      +0.2           +12.0        n/r         n/r        dropped
layout_10   ECO setup list to 200 ps   +72.7          +12.0        133         n/r        closed
==========  =========================  =============  ===========  ==========  =========  ================

The figures are the flow's own reports after the hold ECO; n/r where a figure was not read.
