Own checks on bad inputs
========================

Every own check of the block was run once on a damaged input and rejected it. The inputs are copies of
the routed block (``build/cwb``), damaged by the scripts in ``tests/faults``, or the RTL with a patch from
that folder. Each check passes on the undamaged input.

Fourteen of the checks are ``[[fault]]`` entries in ``signoff/cwb.toml``, so the faults check of every
sign-off plants them again in a copy of the project and its build (the mux proof's two from 2.0, and four from
2.1: the plan check's spare tie-offs, the proof with a spare wired in, the ``scan_en`` fan-out and the scan
capture simulation). The 2.1 rows below are from the 2.1 layouts. The equivalence entry runs only at a
release, because its proof takes about 100 s on four cores and the faults check runs it twice (once on the
clean copy). The faults were written on the routed block of ``layout_2``, where the equivalence entry, then
planted at every run, passed with the others. On ``layout_3`` the whole sign-off ``full3`` passed six of the
seven that run outside a release; the scan-shift entry looked for a line of the earlier layout and was
changed to look for its start (see ``layout_3.rst``), after which ``--only faults`` passed all seven in 16 s.

============  ====================================================  ==============================================================  ======================
check         bad input                                             failing line                                                    kept as
============  ====================================================  ==============================================================  ======================
clock-report  database with the LDPC clock tree (151 buffers) RVT   ``clock_report: MISS full clk_core skew 93.6 ps over 80 ps``    ldpc_clock_tree_slow
clock-gating  netlist with the ten root gates replaced by buffers   ``FAIL gated flops 0.00% below 95.0%``                          root_gates_bypassed
slvt-share    DEF with every second LVT and RVT cell named SLVT     ``FAIL SLVT cells 51.18% above 32.0%``                          half_slvt
power         netlist with the ten root gates' enables tied high    ``FAIL idle power 89.17% of full load, above 15.0%``            this record
scan-shift    netlist with scan_en of flop 100 of chain 3 tied low  ``chain 3: first known output after 1346 edges``                 scan_chain_cut
mode-switch   RTL whose clock legs start without the other's stop   ``clk_core pulse of 48.3 ps ending at 206102.9 ps``             clock_legs_overlap
reset-x       RTL without the reset of the write response flag      ``control output unknown at 88867.1 ps: 100000x01111``          write_response_unreset
flow-check    placed database with the link RAM mirrored to MX      ``MISS u_qm.u_link.u_macro (MX) does not face the middle ...``  link_ram_flipped
equiv         synthesized netlist, s_axi_bvalid driven by a NAND2   difference at output ``s_axi_bvalid``                           bvalid_gate_inverted
flow-check    placed database, a spare NAND input moved to scan_en  ``spare_05_nand2_1/A is not tied to its group's tie cell``        spare_untied
equiv         placed netlist, a spare inverter before s_axi_bvalid  ``Found difference for PO: s_axi_bvalid``                        spare_wired_in
scan-enable   netlist, one register gate's test enable tied low     ``not reached from scan_en``                                    gate_enable_tied_low
scan-capture  SS SDF, a clock buffer of 15 flops 3 ns late          ``capture mismatch at SS``                                      capture_clock_late
============  ====================================================  ==============================================================  ======================

The clock line is from the check that reads the block's parasitics from a SPEF. The same fault also raised
the clk_core insertion to 369.2 ps against the limit of 350 ps, where the clean database gave 297.8 ps and
22.2 ps of skew in full mode.

Idle power
----------

The power check is kept here rather than as an entry, because one run takes 6 min 22 s (the gate-level
workload, two activity dumps, extraction and the power analysis), and an entry would run it twice in
every sign-off. The netlist copy was made by ``tests/faults/open_gates.py`` and checked with
``NETLIST`` pointing at it and ``DEF`` at the routed block. The damaged netlist still passed the workload
case, so only the activity of the idle window changed.

==================================  ===========  ===========
figure                              clean        gates open
==================================  ===========  ===========
full load, cells (mW)               22.81        22.81
idle, sequential (mW)               0.26         14.12
idle, clock (mW)                    0.33         6.19
idle, cells (mW)                    0.61         20.34
idle, memories (mW)                 1.42         31.74
idle of full load (cells)           2.69%        89.17%
==================================  ===========  ===========

The clock and idle power figures in this record are those of ``layout_2``.
