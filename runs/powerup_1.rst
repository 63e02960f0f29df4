Power-up with the resets released together
==========================================

Run ``powerup_1`` simulated the routed netlist of release 2.3 (run ``metal_1``) through a power-up in which
``clk_rst_n``, ``core_rst_n`` and ``ctl_rst_n`` rise together, as step 3 of the integration notes allows. Both
PLL clocks run for 20 cycles of clk_red under the resets first. The release falls at four phases of clk_full
(0.10, 0.35, 0.60 and 0.85 of a period after a rising edge) and four of clk_red (0.05, 0.30, 0.55, 0.80).

Two new checks hold the result. ``make powerup-netlist`` runs the netlist with its SDF at SS (late delays) and
FF (early delays) in full and reduced mode, from a drawn value in every flop, as ``make mbist-netlist`` draws
them. ``make powerup-x`` runs the netlist without delays in four states from every flop unknown. Both are in
``make signoff``, and both failed on 2.3.

Bounds
------

Edges are counted on the selected PLL clock from the release, edge 1 being the first. All 20 cycles of reset
leave the legs' flops settled, so the selected leg passes its first pulse on edge 6 (two synchronizer stages,
``go``, ``go_late`` and the enable flop), and clk_core edge E1 is PLL edge 6. The core reset synchronizer's first
stage is held clear by the reset input, so the core reset is asserted at E1 and released at E2 (edge 7). The halt
synchronizer releases at E2, and the five stages of ``run_delay`` keep the divider cleared until E7, so clk_ctl
rises at E8, E10 and E12 (C1, C2 and C3) at the latest. The control reset is released at C2. A read offered at
the release is then accepted at C3 (edge 17) and answered at C6 (edge 23). Each check adds one edge for a release
that lands close to an edge:

=============================================  =================================
check                                          edges
=============================================  =================================
``in_ready``, ``cw_valid``, ``ncp_valid`` 0    1 to 7, ``cw_valid`` and
                                               ``ncp_valid`` to the end
AXI ready and valid outputs 0                  up to the third clk_ctl_out edge
STATUS read offered at the release             accepted by 18, answered by 24,
                                               STATUS[4] at 0
``in_ready`` at 1                              from 11 to the end (2 us)
``in_room`` at 1111                            from 17 to the end
CONTROL, MBIST_STATUS, MBIST_FAIL              read 0 after the first read
STATUS, MBIST_STATUS, CREDIT[0] to [3]         0x3 (0x7 reduced), 0, 4 at the end
=============================================  =================================

In the drawn runs the first read was accepted on edges 10 to 17, answered on edges 17 to 23, and ``in_ready``
rose on edges 9 to 13. A clk_ctl that starts before E8 comes from a ``run_delay`` that still holds ones from the
power-up, where clk_core did not run long enough under the reset to clear it.

Results on 2.3
--------------

Each corner and mode ran 64 drawn starts, 32 drawn starts with the legs' 38 flops cleared so that no clock runs
under the reset ("quiet"), and three named starts at the four phase pairs. The named starts are quiet too, with
``run_delay`` and the halt synchronizer at 0, which gives the latest C1: ``mbist_start`` at 1 with the control
synchronizer's second stage at 0 or at 1, and ``request`` at 1 with ``mbist_start`` at 0.

===========  ============  ============  =================================================
corner/mode  drawn pass    quiet pass    named
===========  ============  ============  =================================================
SS full      64 of 64      16 of 32      ``mbist_start`` and ``mbist_start_ctl`` fail 4 of 4
                                         each, ``request`` passes 4 of 4
SS reduced   59 of 64      16 of 32      as SS full
FF full      64 of 64      16 of 32      as SS full
FF reduced   59 of 64      16 of 32      as SS full
===========  ============  ============  =================================================

106 of 432 runs failed, in 11 min 44 s with four simulations of two threads side by side (9 s at most each)::

    powerup_netlist SS full mbist_start_1 (phase 0.10 of clk_full, 0.05 of clk_red): FAIL (self-test request refused after the reset; MBIST_STATUS or MBIST_FAIL not 0; in_ready low after its bound)
    powerup: of those, mbist_start at 1 at the release: 85, 32 with a self-test request
    powerup: of those, ctl_second at 1 at the release: 58, 58 with AXI outputs before the control reset ended
    powerup: of those, core_second at 1 at the release: 60, 8 with in_ready, cw_valid or ncp_valid before the core reset ended
    powerup_netlist: FAIL (106 of 432 runs)

Each failing start failed at both corners and in both modes, and each named start at all four phases, so the
outcome follows the start state, not the corner or the phase. No timing check failed after the release. Before
it, 24 runs had one to three timing check violations on the clk_red leg's enable flop and its ``other_sync``
first stage, as in ``bist_2``.

Every failure has a start in which no clk_ctl edge came before the release: 143 of the 384 drawn and quiet runs,
and 15 of the 256 drawn ones (3 in full mode, 12 in reduced). The reset synchronizers' second stages assert on
clock edges only, and only the first stage is cleared by the reset input. Where no clock reaches a domain under
the reset, its second stage still holds its power-up value when the three inputs rise together, and the
domain's ports and first edge act on the power-up state:

=========================================  ========  =================================================
start state at the release                 runs      effect
=========================================  ========  =================================================
``u_ctl.u_registers.mbist_start`` 1, C1    32 quiet  self-test request taken at E3 or E4, refused at E7
at E3 or later, or at E2 with              32 named  or E8: MBIST_STATUS reads 0x00000008, ``in_ready``
``u_mbist.request`` 1                                rises on edge 13 instead of 9
``u_clk.u_ctl_reset.second_stage`` 1       48 quiet  AXI ready or valid outputs from the power-up flops
                                           16 named  before C1; with C1 at E3 or later also CREDIT[c] at
                                           10 drawn  the power-up CREDIT_INIT and STATUS.switch_ready 0
``u_clk.u_core_reset.second_stage`` 1      8 quiet   ``cw_valid`` at 1 on edges 1 to 5, before clk_core
                                                     restarts
``u_mbist.request`` 1 alone                4 named   none: taken at E1, cleared by the controller's
                                                     reset at E2
=========================================  ========  =================================================

For the self-test the rule is exact over the 128 quiet runs: all 32 with ``mbist_start`` at 1 and either
``run_delay[4:3]`` at 00, or at 01 with ``request`` at 1, took a request, and none of the other 96 did. C1 is
the first clk_core edge at which ``run_delay[4]`` holds a 1, so with ``run_delay[4:3]`` at 00 ``mbist_start``
is still 1 at E3 and later. ``request <= start && !request`` then rises on alternate edges, and the first one
after the controller's reset ends (E2) is taken. A request was refused in every case, because STATUS.switch_ready
was still 0 at the check four edges later. No run started in any of the 432 runs.

Trace of the unknown
--------------------

``make powerup-x`` failed in both modes with 15 unknown values each (8 s and 6 s)::

    in_ready x, not 1 at edge 11 at 57043.1 ps
    STATUS read 0x000000XX, unknown against 0x00000000 under mask 0x00000010 at 79992.3 ps
    MBIST_STATUS read 0x0Xxx000x, unknown against 0x00000000 under mask 0xffffffff at 112544.4 ps
    powerup_x: FAIL

Its trace of each edge (full mode) and of the dumped nets gives the sequence by instance name:

1. Edges 1 to 5: clk_core has not restarted. The second stages of ``u_clk.u_core_reset``, ``u_ctl_reset``,
   ``u_mbist_reset`` and ``u_halt_sync`` (``second_stage$_SDFF_PP0_`` and ``$_DFF_P_``) are unknown, so the port
   resets, and with them ``in_ready``, ``cw_valid``, ``ncp_valid`` and the AXI outputs, are unknown.
2. Edge 6 (E1): the core, controller and halt second stages go to 0.
3. Edge 7 (E2): ``u_mbist.pending``, ``run``, ``step`` and ``done`` are cleared, but the core reset synchronizer's
   second stage samples ``hold = run || (decide && start_ok)`` from their power-up values on the same edge and
   goes unknown for one cycle. The core flops that take their reset on E3 go unknown with it.
4. Edge 8 (E3): the controller is out of reset. ``u_mbist.request$_SDFF_PP0_`` is unknown, because
   ``u_ctl.u_registers.mbist_start$_SDFF_PP0_`` is unknown until C2, so ``take`` and then ``pending`` and
   ``refused`` go unknown.
5. Edge 10 (E5): ``decide`` makes ``run`` unknown, and from edge 11 (E6) ``hold`` keeps the core reset
   synchronizer's second stage unknown. Nothing clears ``pending`` and ``run`` after the controller's reset
   has ended, so the unknown stays to the end of the run: 11,217 unknown flops behind ``in_ready`` at 131.6 ns,
   all in one loop through the core reset.

Step 4 is the hazard of the self-test table above. Step 3 is the simulator's pessimism: in silicon ``hold`` is 0
or 1 at E2, and either value leaves the core reset asserted for one or two edges, which is correct. So is the
unknown clock of the flag gates (``u_mbist.g_flag_gate[0]`` to ``[4]``, ``u_gate.u_icg``) at E1, whose enable
``request || busy || !rst_n`` is unknown before the controller's reset; the flops behind them are cleared at E2
all the same. The spare flops ``spare_42_flop_2`` (``record_valid_late``) and ``spare_42_flop_1``
(``shared_hold``) are not in the trace, and no drawn value of theirs failed a run.

With ``core_rst_n`` and ``ctl_rst_n`` released 16 edges after ``clk_rst_n`` (``RELEASE_GAP=16``, every bound
moved by 16 edges) the four-state run passed in both modes, and all 432 runs of ``make powerup-netlist`` passed,
the named starts included, in 11 min 4 s::

    powerup: of those, mbist_start at 1 at the release: 85, 0 with a self-test request
    powerup_netlist: PASS (432 runs)

Under the held core and control inputs the first stages stay clear while clk_core and clk_ctl run, so both
second stages are 0 before the inputs rise, and ``mbist_start`` is cleared at C2 while the controller is still
held in reset.

Expected in silicon
-------------------

The hazard is real wherever the clock mux passes no pulse, or too few for the divider to raise clk_ctl, while
the resets are held at power-up. Which of the legs' 38 flops come up at 1 decides that. A flop's power-up value
is set by its circuit and the supply ramp rather than drawn, so a part may show the hazard at most power-ups or
at almost none, and the fractions below are those of the bench's independent draw. With every flop drawn
independently, 15 of 256 runs (6%) had no clk_ctl edge under the reset, 10 of 256 (4%, all in reduced mode)
failed, and none took a self-test request. Where no clock runs under the reset, 64 of 128 quiet runs (50%)
failed: 32 (25%) took a self-test request, 48 (38%) raised AXI ready or valid outputs before the control reset
ended, and 8 (6%) raised ``cw_valid``.

Software would see MBIST_STATUS at 0x00000008 (refused) after power-up instead of 0, which the next accepted
request clears. An AXI master that offers an access before the control reset ends can see it accepted at C1
and then dropped by the reset at C2, with no response, or a response to no access. With the control
synchronizer up at 1, CREDIT[c] can read a power-up value and STATUS.switch_ready 0 until CREDIT_INIT is
written, which the start-up procedure does. A symbol mapper that samples ``cw_valid`` on the PLL edges before
clk_core restarts can take a word that was never sent. A run of the self-test that holds the core for 5,130
edges was not seen, but was not shown impossible either.

Spare-cell fix of the request
-----------------------------

The proposed fix, ``request <= start && !start_delayed && ctl_rst_n_sync`` with ``start_delayed`` a flop
without reset on the controller's clock, was tried in the RTL of a clone, not committed:

======================================================  ===================  =============================
run                                                     2.3 RTL              with the fix
======================================================  ===================  =============================
RTL, drawn start, quiet legs, ``mbist_start`` 1 (seven  request refused,     MBIST_STATUS 0 in all seven
starts: control second stage 0 and 1, ``request`` 0     MBIST_STATUS 0x8 in
and 1, ``start_delayed`` 0, full and reduced)           all three runs
RTL, four states, resets together                       AXI outputs unknown  the same
                                                        to C3 only
synthesized netlist, four states, resets together       ``in_ready`` and     the same
                                                        reads unknown
======================================================  ===================  =============================

The fix removes the request in every start tried, since ``start`` must rise between two clk_core edges and
``ctl_rst_n_sync`` blocks the edge at C1. It does not clear the four-state run: from E2 to C1 ``request`` is the
AND of three unknowns, and step 3 above is untouched, so ``make powerup-x`` will still fail on the fixed
netlist. The AXI, credit and ``cw_valid`` cases are not addressed by it. The four-state RTL run
(``make powerup-x LEVEL=rtl``) fails on the AXI outputs alone, with and without the fix, because an unknown
``take`` leaves ``pending`` at 0 in the RTL's ``if``, so it cannot judge the fix. The synthesized netlists came
from the synthesis script of the flow, run by hand on each RTL.

Not checked
-----------

- Metastability of the synchronizers' first stages: the release phases gave no timing check violation after
  the release, and the simulator does not model metastability.
- The divider flop starts low in every run (clk_ctl low), as in the other netlist benches. A part whose divider
  comes up high has its first clk_ctl rise one edge later, which widens the self-test case.
- A self-test run from a spurious request, which needs STATUS.switch_ready at 1 within four edges of the take.
- The spare-cell fix on a routed netlist, and whether the credit and AXI cases need a fix of their own or a
  change of step 3 of the integration notes.
