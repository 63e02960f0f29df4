Proof of the fixed netlist
==========================

In run ``metal_1`` the project's own proof of the 2.3 routed netlist against the whole RTL
(``make equiv-fix``) ended without an answer after 504 s, where the same script proves the 2.2 routed
netlist against the RTL with ``CWB_BASE_2_2`` in 16 s. Run ``proof_3`` traced the cause to the names of the
two spare flops that the fix uses, and the proof now decides on both netlists. It ran on copies of the
``metal_1`` netlists and syntheses, at 4 threads.

Cause
-----

The two syntheses are alike. ``synth`` and ``synth_fix`` ran the same synthesis script with the same register
policy (every register kept under its RTL name and polarity), and wrote the same 28 stages and the same hints.
Their register ladders differ by two lines only, the registers that 2.3 adds::

    u_mbist.record_valid_late   kept   u_mbist.record_valid_late$_DFF_P_   QN   inverted
    u_mbist.shared_hold         kept   u_mbist.shared_hold$_DFFE_PP_       QN   inverted

The names in the checker's message (``_11037_`` and so on) are the numbers of the word-level registers in the
reference, whose outputs carry the RTL names (``_11037_`` drives ``u_qm.st_head_sof``). The reference of the base
proof numbers its registers the same way, so these names are not the fault.

Of the 11,698 registers that the ladder keeps, the fixed netlist holds a cell of the same name for all but
those two. The spares that build them keep their names from the spare map, ``spare_42_flop_2``
(``valid_late`` in ``flow/metal_fix_2_3.csv``) and ``spare_42_flop_1`` (``hold``). The checker's hints pair
registers by name, so they left the read data bit 25 of the register file undecided, and the checker fell back
to a search for a relation between all registers, which did not finish. With the two flops renamed to the
ladder's names in a copy of the netlist, the same job passed in 16 s. The budget was not the cause, since the
hints need 16 s of its 600 once the flops are paired, and the search without them ended without an answer
again at 4 threads (455 s). ``tools/README.rst`` quotes the checker's report.

Fix
---

``tools/equiv_spares.py`` renames the netlist copy of the main job before the proof. Each spare flop of the
connection tables takes the name of the register that it builds, found by the table's ``gate`` column among the
registers that the ladder keeps and the netlist lacks. The gate must be the end of the register's name and fit
exactly one of them, and every register that the netlist lacks must be claimed, or the script fails. A later
fix adds its own table, so each proof takes the tables of every fix that its netlist holds: ``make equiv-fix-2-3``
proves the 2.3 netlist against the RTL with ``CWB_BASE_2_3`` and the 2.3 table, ``make equiv-fix`` the 2.4
netlist against the whole RTL with both tables. ``make equiv-base`` proves the base routed netlist, which holds
no fix. The jobs now run on ``THREADS`` threads.

The pairing also needs the spare flop to hold the register in the polarity that synthesis gives it. The first
2.4 table built ``start_delayed`` from ``mbist_start``'s QN, so its flop held the complement of the register's
value, and the proof of that netlist ended without an answer after 517 s with 49,219 points undecided. With the
flop's D taken through a spare inverter, so that it holds ``start`` as the register does, the 2.4 netlist proved
in 15 s.

::

    spares: spare_42_flop_2 (valid_late) is u_mbist.record_valid_late$_DFF_P_
    spares: spare_42_flop_1 (hold) is u_mbist.shared_hold$_DFFE_PP_
    equiv: mux job exit 0 after 1 s
    equiv: divider job exit 0 after 0 s
    equiv: main job exit 0 after 16 s
    equiv: PASS build/cwb/final/cwb.v

The main job compared all 1,078 points (104 outputs, 921 macro pins and 53 register inputs) with no difference.

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 30

   * - netlist
     - RTL
     - main job
     - result
   * - 2.3 routed, ``metal_1`` (8 threads)
     - whole
     - 504 s
     - no answer, budget spent
   * - 2.3 routed, no tables
     - whole
     - 455 s
     - no answer, budget spent
   * - 2.3 routed, with the 2.3 table
     - whole
     - 16 s
     - equal (``make equiv-fix``, 36 s)
   * - 2.2 routed (base)
     - ``CWB_BASE_2_2``
     - 16 s
     - equal (``make equiv-base``, 34 s)
   * - 2.3 routed, spare AOI22 inputs swapped
     - whole
     - 502 s
     - no answer, budget spent: FAIL
   * - 2.3 routed, with the 2.3 table (``metal_2``, 6 threads)
     - ``CWB_BASE_2_3``
     - 18 s
     - equal (``make equiv-fix-2-3``)
   * - 2.4 routed, first table (start inverted)
     - whole
     - 517 s
     - no answer, budget spent: FAIL
   * - 2.4 routed, with both tables (``metal_2``, 8 threads)
     - whole
     - 15 s
     - equal (``make equiv-fix``)

Bad input
---------

A copy of the fixed netlist with the inputs ``A1`` and ``B1`` of ``spare_39_aoi22_1`` swapped (``eco_load``
and ``eco_load_n``, so ``shared_hold`` loads in every cycle but the one after the record) failed::

    equiv: main job exit 2 after 502 s
    equiv: FAIL build/cwb/bad_swap/cwb.v: job main

It ended as no answer, not as a difference, so a fault in a fix costs the whole budget of the main job before
the script fails. The script's own checks were seen to stop a table whose gate name fits no register, a table
without one of the flops, and the 2.3 table given with the base netlist.

Not checked
-----------

A table whose gate names swap the two flops was not run through the proof. The spare gates are compared as
logic only, with the limits of ``runs/proof_2.rst`` (pin order within a cell, ``scan_en`` held low). The rule
for a later fix rests on its gate names, which were tried on the 2.3 and 2.4 tables.
