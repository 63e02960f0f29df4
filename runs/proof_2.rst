Proof of the gated netlist
==========================

In release 1.0 the proof of the netlist against the RTL ended without an answer once synthesis inferred
register-level gates: every root gate was clocked through the kit cell that joined the mux legs, so the
checker could not read a gate below it as an enable, and about 1,180 gates and their registers found no
partner (``layout_2``). Synthesis of 2.0 infers 1,169 gates again (``synthesis_2``), and two designs of the
proof were tried on its netlist.

Synthesis hints alone
---------------------

The job as it stood, with the stages and hints that the gated run writes, stopped at once on the power-up lock,
which is a loop through both gate latches and both enable clears::

    Verdict: INCONCLUSIVE (exit 2): combinational-loop the output of the golden's flip-flop _10073_[0] is wired
    back to its own clear or preset

The checker of this build takes no key that allows such a loop. With the lock cut into free inputs in the
reference, the netlist and all 27 stage files, so that the hints still read, the job used its whole budget and
ended without an answer after 9 min 25 s, with 1,173 registers without a partner, the inferred gates among
them. So the NAND3 join ahead of the root gates blocks the proof as the OR3 of 1.0 did, and the loop only
stops it earlier.

Clock unit cut at its outputs
-----------------------------

The proof is now three jobs (``tools/equiv.sh``, ``tools/README.rst`` gives its limits):

- Main: the output of the mux's buffer and of the divider's buffer become the clocks ``cut_clk_core`` and
  ``cut_clk_ctl``, and the gate latches' outputs free inputs, in the reference, the netlist and every stage
  file alike. The root and register-level gates then read as enables, every register is compared, the mux's
  flops included, and the divider flop's output is a compare point.
- Mux: the netlist's mux cells against ``cwb_glitch_free_mux``, with the lock cut at the enable clears on both
  sides and with no reset, so every power-up of the netlist must act as one of the RTL.
- Divider: the netlist's divider cells against ``cwb_clock_divider``.

A structure check first requires each leg's enable clear to come from the other leg's latch, through buffers and
an odd number of inverters, and ``clk_ctl_out`` to follow the divider's buffer. On the netlists of ``layout_5``::

    lock: u_clk.u_mux.u_red_leg.u_gate.u_latch Q clears u_clk.u_mux.u_full_leg.enable$_DFF_PP0_ through _060147_
    lock: u_clk.u_mux.u_full_leg.u_gate.u_latch Q clears u_clk.u_mux.u_red_leg.enable$_DFF_PP0_ through _060117_
    equiv: mux job exit 0 after 1 s
    equiv: divider job exit 0 after 1 s
    equiv: main job exit 0 after 19 s
    equiv: PASS build/cwb/synth/cwb.v
    equiv: main job exit 0 after 18 s: ... assuming inputs held at constants: scan_en=0; the run starts from a reset
    equiv: PASS build/cwb/repair.v

Bad netlists, each seen to fail:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - netlist
     - result
   * - ``s_axi_bvalid`` gate inverted (fault ``bvalid_gate_inverted``)
     - main job exit 1 after 128 to 140 s
   * - clk_full leg's NAND2 made an AND2 (fault ``mux_gate_changed``)
     - mux job exit 1 after 1 s
   * - clk_full enable cleared by its own latch (fault ``lock_self_cleared``)
     - structure check, ``lock between the mux legs``

Five more hand edits of the extracted modules each failed with exit 1: a wrong latch input, a latch on the
wrong clock, the join without its scan leg, the divider's bypass made an OA21, and the control buffer inverted.

What the proof leaves out: the lock's behaviour, which rests on delays (its wiring is checked by structure
only); the clocks as waveforms, since the main job takes ``cut_clk_core`` and ``cut_clk_ctl`` as free,
unrelated clocks; pin order within a cell, so a NAND with its clock on the other input passes; a register gate
whose test enable is left tied low, since ``scan_en`` is held low; glitches and crossings; the scan path; and
power-up values of registers without a reset.
