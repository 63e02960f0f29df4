Metal-only fix of 2.3
=====================

Run ``metal_1`` built MBIST_FAIL[25] (shared) into the routed database of release 2.2 by the integration
notes' metal-only procedure, the first time that the procedure ran on a routed database. It started from a
build folder holding the 2.2 stages. Synthesis of the RTL with ``CWB_BASE_2_2`` gave a netlist byte-equal to
2.2's, so no layout stage before the fix was redone, and the base database is 2.2's (DEF checksum
``498d6096...``). The fix stage (``make build/cwb/final/cwb.def``, 8 threads) took 5 s::

    metal_fix: spare_42_tiehi_1/H on spare_42_high
    metal_fix: spare_45_tiehi_1/H on spare_45_high
    [INFO DRT-0199]   Number of violations = 0.
    metal_fix: 103 pins connected, 55 nets routed again

The first two attempts stopped at the database's dont_touch guard, first on a spare's tie net and then on a
tie-high cell. The stage now lifts the mark for each connection and sets it again, which the procedure in the
integration notes now says.

The fixed routed DEF has the checksum ``d794dc6861c268971f839c3235f7ad7b``, which a rebuild from a clean clone
gave again (``release_10``).

Spares
------

The connection table (``flow/metal_fix_2_3.csv``, from ``make spare-pick``) put the 29 gates and 2 flops in
six groups around the self-test's fail flags and the register file's read data bit. Each gate is 2.6 to 22.4 um
from the pins that it connects. Groups 42 and 45 also give their tie-high cell to an OAI21 that stands in for
a NOR2.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 70

   * - group
     - used
     - left
     - cells used
   * - 05
     - 2
     - 12
     - NAND2, NOR2
   * - 06
     - 8
     - 6
     - AOI21 (as NAND2), AOI22 (as NAND2), INV, 2 NAND2, 2 NOR2, OAI21
   * - 39
     - 4
     - 10
     - AOI22, NAND2, 2 NOR2
   * - 40
     - 3
     - 11
     - NAND2, 2 NOR2
   * - 42
     - 11
     - 3
     - AOI21 (as NAND2), AOI22 (as NAND2), 2 flops, INV, 2 NAND2, 2 NOR2, OAI21 (as NOR2), tie-high
   * - 45
     - 5
     - 9
     - NAND2, 2 NOR2, OAI21 (as NOR2), tie-high
   * - all 48
     - 33
     - 639
     -

Sign-off of the fixed database
------------------------------

Three partial sign-offs ran on it (``signoff run --only``, each with its own folder). All passed::

    PASS  frozen       4 of 4 items passed        base_layers, pins, pin_order, outline: 0 changes
    PASS  equiv        6 of 6 items passed        against the whole RTL's synthesis (53,365 cells)
    PASS  rtl          6 of 6 items passed
    PASS  crossings    14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  slack        108 of 108 items passed
    PASS  electrical   25 of 25 items passed
    PASS  routing      5 of 5 items passed
    PASS  clocks       26 of 26 items passed
    PASS  placement    4 of 4 items passed
    PASS  size, power, ir

The frozen check gave ``cells_added`` 2, ``cells_removed``, ``cells_resized`` and ``cells_moved`` 0, and
``nets_rerouted`` 55. The instance lists and places of its start and final databases are equal line for line.
The two cells that it counts as added are the tie-high cells of groups 42 and 45, which had no connection in
2.2 and drive a net now. No cell was added to the database.

Sign-off's figures moved as follows: setup +57.55 to +57.58 ps (full, SS), hold +12.03 ps unchanged (FF),
wire length 461,245 to 461,830 um, synthesized cells 53,130 to 53,365 (the whole RTL against the base's),
power 66.877 mW unchanged.

The project's own proof of the fixed routed netlist against the whole RTL (``make equiv-fix``) did not
decide. Its main job used up its budget without finding a relation between the registers::

    equiv: main job exit 2 after 504 s: Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 502 s; no-proof no relation between the registers was found
    equiv: FAIL build/cwb/final/cwb.v: job main

The same script proved the 2.2 routed netlist (the base) against the RTL with ``CWB_BASE_2_2`` in 16 s, so the
fixed netlist's spare flops or gates stop its register pairing. That was not traced. Sign-off's own ``equiv``
(against the whole RTL's synthesis) and ``rtl`` (against the RTL) proved the fixed netlist, and the netlist
simulations of ``bist_2`` pass, so the fix stands on those. ``make equiv-fix`` stays in as a listed miss.

Paths of the fix
----------------

``make fix-paths`` timed the registers that the fix feeds in every mode and corner, one session each. The
worst of them::

    fix_paths: full SS setup spare_42_flop_1/D slack 422.8 ps from u_mbist.bank_fail[2]$_SDFF_PP0_/QN
    fix_paths: full FF hold spare_42_flop_2/D slack 33.0 ps from u_mbist.record_valid$_SDFFE_PP0P_/QN
    fix_paths: full SS setup u_ctl.u_registers.access_rdata[25]$_SDFFE_PP0P_/D slack 503.2 ps from u_pk.codewords[89]$_SDFFE_PP0P_/QN

``spare_42_flop_1`` is ``shared_hold`` and ``spare_42_flop_2`` is ``record_valid_late``. The eight gate levels
from the fail flags leave 422.8 ps of a 976.6 ps cycle at SS, and the read data bit's worst path is still one of
the old ones.

Masks
-----

``make layer-diff`` compared the fixed GDS with the base GDS layer by layer. The front end, V0 and M1 are
equal. The shapes differ on M2 to M7 and V1 to V6, which are the twelve masks to remake:

======  ==========  ===========  ==============
layer   base        fixed        XOR area (um2)
======  ==========  ===========  ==============
M2      289,407     289,517      30.80
V1      2,558,955   2,558,987    1.06
V2      369,462     369,589      1.34
M3      179,409     179,511      64.69
V3      157,419     157,515      1.34
M4      99,752      99,826       104.69
V4      124,909     124,968      0.76
M5      22,247      22,289       71.88
V5      28,508      28,535       0.33
M6      10,127      10,145       75.05
V6      7,096       7,106        0.16
M7      3,236       3,241        12.98
======  ==========  ===========  ==============

The counts are merged shapes. The fix stage routes on the flow's signal layers, M2 to M7. Of the 55 changed
nets, 39 reach M4, 26 M5, 12 M6 and 5 M7 (among them the shared flag's own nets and ``net673``, the
``test_mode`` repeater output). A fix that remakes fewer masks would hold the changed nets to the lower layers
in the fix stage, at some cost in detours in the dense region around the self-test's flags. This run did not try
it, because no limit asks for fewer masks.

Own checks
----------

``make -k own-checks`` on the fixed database (32 minutes at 4 threads) passed every check. Against 2.2
(``release_9``):

======================================  ==========================  ==========================
figure                                  2.2                         2.3
======================================  ==========================  ==========================
clk_core insertion, full/reduced/shift  321.2 / 322.4 / 310.2 ps    321.1 / 322.7 / 309.8 ps
clk_core skew                           26.7 ps                     26.7 ps
clk_ctl insertion, full/reduced/shift   290.9 / 292.2 / 306.3 ps    290.9 / 292.5 / 306.7 ps
flops behind clock gates                98.66% of 11,697            98.66% of 11,699
idle standard-cell power                5.34% (0.625 of 11.71 mW)   5.34% (0.625 of 11.71 mW)
SLVT share                              3.74%                       3.74%
scan chains                             8 of 8, 1,455 (1,453)       8 of 8, 1,455 (1,453)
scan_en fan-out                         12,804 of 12,804            12,804 of 12,804
scan capture, SS and FF                 0 of 93,104 bits differ     0 of 93,104 bits differ, 0 unknown
======================================  ==========================  ==========================

The spare flops that the fix uses are now counted with the design's flops (94 unused ones apart). The clock
figures move by up to 0.4 ps, because the two flops load the flag clock gate's output and the extraction of the
neighbouring wires changed.
