Tests of the self-test start and REVISION
=========================================

Release 2.4 adds the read-only register REVISION at 0x006C, whose bits [3:0] read the metal revision (1), and
takes a self-test request only on a start that rose from 0 at the clk_core edge before with the control reset
synchronizer released, or in test_mode. The RTL is that of commit ``5e36bc9`` and was not changed. The
reference model, the testbench, the four-state reset simulation and the mutant review were extended, and two
cases were added. Every existing case file is byte-equal to the one before.

Model and testbench
-------------------

The model reads REVISION as 1 and ignores address bits [1:0] of a register access, as the interface says. Its
self-test checks REVISION after power-up, at each byte address of the word, after whole and partial writes,
after each reset in both modes and in a run beside a valid record, and its neighbours MBIST_FAIL and 0x0070.

The testbench gained three things:

- In a test-mode stretch, arg8[1] adds a read of REVISION to every round of accesses, compared with
  data64[63:32], and arg8[2] drops ``ctl_rst_n`` for two clk_scan cycles right after the start write is
  accepted. Some MBIST_STATUS read in test mode must then show busy or done.
- A measured run's edge 1 must be the cycle before the start write's response is taken, because edge 0 is
  the edge at which ``s_axi_bvalid`` rises. Every run of the existing cases already showed it
  (``edge 1 at cycle -1``), on 2.3 as on 2.4.
- ``in_ready`` still at 0 from a core or clock reset is no longer taken as a run's edge 1. A start written
  right after such a reset was logged at cycle -11 and -24 before.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Case
     - Checks
   * - ``revision``
     - REVISION at each byte address of its word, MBIST_FAIL and 0x0070 after power-up. Writes to REVISION
       (whole, byte 0 alone, upper bytes) answered OKAY and ignored, and so are writes to every other read-only
       and unmapped word up to 0x007C, in two rounds whose control register patterns set every bit once, with
       a credit pulse that leaves each counter one above its CREDIT_INIT. A CREDIT_INIT write loads its own
       counter alone, and one without byte 0 loads none. REVISION's word with each of address bits 7 to 12 set
       reads 0. REVISION after a core, a control and a clock reset in full and in reduced mode, after both
       switches, in a run in reduced mode while MBIST_FAIL holds a record, and in test mode.
   * - ``mbist_start``
     - MBIST_STATUS and MBIST_FAIL after power-up. MBIST_CONTROL written twice back to back and a third time
       in the run, with the run's length and edge 1 unchanged. A read of MBIST_CONTROL after a write with bit 0
       set requests nothing. A start written just before a control reset runs to the end. A start whose write
       the control reset cuts (posted, the reset falling one picosecond after the write is accepted) is not
       taken: the last record stays, ``in_ready`` stays 1 and STATUS reads idle. A start written right after
       the control reset is taken. In test mode a start cut the same way is taken. A start written right after
       a core reset and one right after a clock reset are taken, with the measured run length.
       Traffic after the runs.

The cases run with ``reset_ctl,mbist_start`` and ``reset_clk,revision``. Both pass in the four-state
simulator (``make bench-x``).

On the 2.3 RTL (``CWB_BASE_2_3``) ``revision`` fails at its first read of REVISION, and ``mbist_start`` with
its two REVISION reads taken out fails at the cut start::

    BENCH FAIL in_ready at 0 with none of the listed causes (...) (case mbist_start, cycle 10680, command 33 op 09)

The 20 existing cases give the same log line for line on 2.3 and 2.4, edges and run lengths included.

Power-up with the three resets released together
------------------------------------------------

``make reset-x`` now reads MBIST_STATUS, MBIST_FAIL and REVISION and checks ``in_ready`` after each release.
It runs once from every flop unknown, then once for each of seeds 1 to 8 with the control port, the register
file, the self-test controller and the control reset synchronizer drawn in two states. With every flop unknown
the 2.3 RTL also reads MBIST_STATUS as 0, because the unknown request cannot set the controller's flags in
simulation, so only the drawn states show the fault.

The drawn power-up values and the outcomes (the 2.3 runs also fail every REVISION read):

=====  ============  ========  ============  ====================================  ======
seed   mbist_start   request   synchronizer  2.3                                   2.4
=====  ============  ========  ============  ====================================  ======
1      1             1         0             MBIST_STATUS 00000001, in_ready 0     pass
2      0             0         0             REVISION only                         pass
3      0             0         1             REVISION only                         pass
4      0             1         1             REVISION only                         pass
5      1             0         0             MBIST_STATUS 00000008                 pass
6      1             1         1             MBIST_STATUS 00000008                 pass
7      0             0         0             REVISION only                         pass
8      1             1         0             MBIST_STATUS 00000001, in_ready 0     pass
=====  ============  ========  ============  ====================================  ======

From the 2.3 run of seed 1::

    power-up: mbist_start 1, request 1, control reset synchronizer 0
    ERROR: tests/reset_x/reset_x_tb.sv:147: in_ready is 0 240 cycles after the release
    ERROR: tests/reset_x/reset_x_tb.sv:132: MBIST_STATUS reads 00000001, expected 00000000, at 293456.9 ps

The simulator marks its two-state draw as a trial. A draw of every reset synchronizer (``cwb_reset_sync``),
the clock unit's included, did not end or filled its log with unknown control outputs, and was not used.

Mutants of the changed lines
----------------------------

``make mutants-review`` runs a second draw over the register file and the top
(``tests/mutants/review_control.toml``), because the first keeps ``cwb_control`` whole. Draws with the default
seed and seeds 1 to 8 held no mutant of REVISION's own decode or value. Three named its case item, but in
simulation they changed the read mux's default arm, another arm, or a bit of every register read, and not
REVISION. Seed 9 holds the case match of word 27 stuck at 0, so the target takes it. The register checks of ``revision`` came from the survivors of seeds 0 to 8.

======================================  =========================  ======================================
draw                                    result                     mutants of the changed lines
======================================  =========================  ======================================
``review.toml``                         29 of 30, 20 of 20         ``start_delayed`` stuck at 1 (two),
                                                                   caught by ``clock_switch,mbist_reduced``
``review_control.toml``, seed 9         29 of 30, 19 of 20         word 27's case match stuck at 0,
                                                                   caught by ``reset_clk,revision``
======================================  =========================  ======================================

The survivors:

- ``element[0]`` stuck at 1 in the ``3'd2, 3'd4`` decode of ``invert`` (``review.toml``), the survivor of
  2.3's review draw, taken as equivalent in run ``shared_1``.
- Bit 13 of ``status_codewords[channel]`` stuck at 0 on the read path. It shows only once a channel has
  committed 8,192 codewords, over a million clk_core cycles with the shortest codewords.
- ``access_err`` stuck at 1 where it holds its value. ``access_err`` reaches a response only in the cycle
  after ``access_done`` rises, and every edge that raises ``access_done`` also loads ``access_err``, so the
  held value is never answered. It is taken as equivalent.

Copies of ``rtl/cwb_mbist.sv`` and ``rtl/cwb_register_file.sv`` outside the project, each with one change,
were run with the bench and with ``make reset-x``'s seeds:

=====================================================  ==================================================
change                                                 first failing check
=====================================================  ==================================================
``ctl_rst_n`` left out of ``start_allowed``            ``mbist_start``, the cut start
``start_delayed`` left out of ``start_allowed``        reset-x seed 6 only
``start_delayed`` inverted in ``start_allowed``        ``mbist_start`` and ``mbist_reduced``, edge 1 at
                                                       cycle 0; reset-x seed 6
``test_mode`` left out of ``start_allowed``            ``mbist_start``, the cut start in test mode
``start`` left out of the request                      all 12 runs, ``in_ready`` at 0
word 27 decoded as word 31                             ``revision`` and ``mbist_start``, REVISION reads 0
METAL_REVISION 3                                       ``revision`` and ``mbist_start``
=====================================================  ==================================================

Results
-------

Run ``start_1`` is ``make function JOBS=4`` on a clone of commit ``318aee7`` with these changes (folder
``build/signoff/function``).

=======================  ====================  ==============================
figure                   2.3 (``shared_1``)    ``start_1``
=======================  ====================  ==============================
lines                    99.556%               99.557% (1,574 of 1,581)
branches                 98.624%               98.626% (718 of 728)
mutants, all             30 of 30              30 of 30, 1 proved equivalent
mutants, control logic   20 of 20              20 of 20, 1 proved equivalent
bench runs together      28.4 s                30.5 s
=======================  ====================  ==============================

None of the seven lines and ten branches not reached is in the changed RTL, and sign-off's own draw holds no
mutant of the changed lines. The machine carried other load: ``reset_ctl`` alone took 2.1 s, against 1.4 s
in a quiet moment before these changes, when the whole bench took 21.5 s. Under that load ``make bench``
took 32.9 s together, its longest run ``open_frame,mbist_bits`` 5.2 s, and the two runs with the new cases
4.5 s and 2.1 s, against 2.1 s and 1.5 s for ``reset_ctl`` and ``reset_clk`` alone.

Not checked
-----------

- A start whose write the control reset cuts one clk_ctl edge later than in ``mbist_start``. The interface
  does not say whether a register write cut after it was accepted takes effect, and the start pulse then
  meets the reset's edge, so no outcome was stated.
- The sign-off bench releases ``clk_rst_n`` 16 edges before the other two resets, so the power-up with the
  three released together is checked by ``make reset-x`` alone, on the RTL. A mutant that drops
  ``start_delayed`` from the request passes every run of the bench, and sign-off's gate-level runs cannot
  show it either.
- The routed netlist. The 2.4 metal change is not part of these runs.
- The scan capture state of ``start_delayed``, a spare flop outside the chains, which ``test_mode`` keeps out
  of the request.
