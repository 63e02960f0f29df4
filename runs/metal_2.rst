Metal-only fix of 2.4
=====================

Run ``metal_2`` built release 2.4 into the routed database of release 2.3 by the integration notes' metal-only
procedure: the self-test request rule, the credit counters' load hold after a clock reset and the REVISION
register. The build folder held the 2.2 stages. Synthesis of the RTL with ``CWB_BASE_2_2`` and ``CWB_BASE_2_3``
gave 2.2's netlist byte for byte (``a8ed9cfa...``), and with ``CWB_BASE_2_3`` alone 2.3's (``bbe4da81...``), so no
layout stage before the fixes was redone. The new stage ``metal_fix_2_3`` rebuilt the 2.3 database from the
committed table (DEF ``d794dc68...``, as in ``release_11``), and ``metal_fix`` applied the 2.4 table to it in 4 s
at 8 threads::

    metal_fix: spare_40_tiehi_1/H on spare_40_high
    metal_fix: spare_41_tiehi_1/H on spare_41_high
    [INFO DRT-0199]   Number of violations = 0.
    metal_fix: 75 pins connected, 52 nets routed again

The fixed DEF has the checksum ``5aa51f1f565823dc2c50d9eb6857e9d7``. Only the 52 changed nets differ from the
2.3 DEF, and none of them has wire above M4.

Routing on M2 to M4
-------------------

The first route held the detailed router's top layer to M4. The router then took every net with wire above M4
for one to route again and started from 62,077 violations, which it had brought down to 10,464 after eight
rounds. The stage now holds only the changed nets' global route to M2 to M4 and keeps the block's range in the
detailed route. With timing-driven layer choice the router still lifted 14 of the 39 nets of that table to M5 to
M7, so the changed nets now go first and without timing, and keep to the layers of their guides
(``tools/hooks/fix_route.tcl``).

The limit cost little. The same table routed without it (run in a scratch folder) used 707.6 um of wire on the
52 nets, and 21 of them had wire on M5 to M7. Held to M2 to M4 they take 736.1 um, 28.5 um (4.0%) more. The
largest detour is 21.0 um, on the clock leaf that the request's spare flop joins, and no other net grew by more
than 1.5 um. The worst setup slack into the fix's registers and through its moved pins is 319.9 ps against
322.8 ps without the limit (full mode, SS), and the worst hold is 27.7 ps in both (FF).

Layers
------

``make layer-diff`` compares the GDS with 2.3's and with 2.2's. Against 2.3 six layers differ: M2, M3 and M4
and the vias V1, V2 and V3. Against 2.2 the layers are those of 2.3, M2 to M7 and V1 to V6, since the 2.3 wires
stay. Front end, V0 and M1 are unchanged against both. Sign-off's ``frozen`` check against the 2.3 DEF holds
V4 to V9 and M5 to M9, and the base layers, pins, pin order and outline. It does not hold M1, since it counts each
new VIA12 on a cell pin as an M1 change (37 of them in a first try), while the via's M1 shape lies inside the pin
and the M1 mask is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - layer
     - XOR against 2.3 (um2)
     - XOR against 2.2 (um2)
     - shapes in 2.4
   * - M2
     - 24.22
     - 51.93
     - 289,594
   * - V1
     - 1.09
     - 2.01
     - 2,559,010
   * - V2
     - 1.27
     - 2.37
     - 369,680
   * - M3
     - 87.25
     - 151.40
     - 179,690
   * - V3
     - 2.00
     - 3.35
     - 157,793
   * - M4
     - 128.95
     - 233.64
     - 99,962
   * - V4 to V6, M5 to M7
     - 0
     - as in 2.3
     - as in 2.3

Spares
------

The connection table (``flow/metal_fix_2_4.csv``, from ``make spare-pick``) takes 21 gates, 2 flops and 2
tie-high cells from nine groups, none of them a spare of 2.3, and leaves 614 of 672.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 70

   * - group
     - used
     - left
     - cells used
   * - 01
     - 6
     - 8
     - AOI21 (REVISION bit 3), INV, NAND2 and 2 NOR2 (REVISION select), OAI21 (``ctl_wait`` next state)
   * - 05
     - 1
     - 11
     - flop (``start_delayed``)
   * - 06
     - 1
     - 5
     - INV (request)
   * - 24
     - 1
     - 13
     - INV of the control synchronizer's second stage
   * - 39
     - 3
     - 7
     - flop (``ctl_wait``), INV and OAI21 (``load_pending``)
   * - 40
     - 6
     - 5
     - AOI21 and AOI22 (REVISION bits 0 and 1), 2 INV, NAND2 (select), tie-high (bit 0 and the AOI22)
   * - 41
     - 5
     - 9
     - AOI21 (REVISION bit 2), AOI22 (request, as AOI21), 2 INV, tie-high
   * - 42
     - 1
     - 2
     - INV (``mbist_start`` into ``start_delayed``)
   * - 43
     - 1
     - 13
     - NOR2 (request)

Proofs and timing
-----------------

``make equiv-fix`` proved the 2.4 routed netlist against the whole RTL in 15 s (main job), and ``make
equiv-fix-2-3`` the 2.3 netlist against the RTL with ``CWB_BASE_2_3`` in 18 s. The first 2.4 table built
``start_delayed`` from ``mbist_start``'s QN, so that the spare flop held the complement of the register, and
that proof ended without an answer after 517 s (``runs/proof_3.rst``). Sign-off's ``frozen``, ``equiv``,
``crossings``, ``structure`` and ``size`` passed on the final netlist. The REVISION select of the first table
lacked the read load enable, which the review found (design review R-2) before any proof ran.

``make fix-paths`` times every path into the fix's registers and through its moved pins, one mode and corner a
session.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - mode
     - setup SS (ps)
     - hold SS (ps)
     - setup FF (ps)
     - hold FF (ps)
   * - full
     - +319.9
     - +81.3
     - +619.3
     - +27.7
   * - reduced
     - +931.9
     - +81.3
     - +1,231.3
     - +27.7
   * - shift
     - +8,707.3
     - +81.3
     - +9,233.6
     - +28.4
   * - capture
     - +8,707.3
     - +81.3
     - +9,233.6
     - +28.4

Power-up
--------

``make powerup-netlist`` on the 2.4 netlist, the three resets released together: 74 of 432 runs failed, every
one on a port gate. 74 runs had the AXI ready or valid outputs up before the control reset ended (all with the
control synchronizer's second stage at 1 and no clk_ctl edge before the release) and 8 had ``cw_valid`` or
``ncp_valid`` raised early. No run took a self-test request, although 85 started with ``mbist_start`` at 1 and
no clk_ctl edge, and every CREDIT read 4. On 2.3 the same runs failed 106 times, 32 of them on a self-test
request that was refused (run ``powerup_1``)::

    powerup: of those, mbist_start at 1 at the release: 85, 0 with a self-test request
    powerup: of those, ctl_second at 1 at the release: 58, 58 with AXI outputs before the control reset ended
    powerup: of those, core_second at 1 at the release: 60, 8 with in_ready, cw_valid or ncp_valid before the core reset ended
    powerup_netlist: FAIL (74 of 432 runs)

``make powerup-x`` (four states, the three released together) still leaves the core reset and the register
reads unknown on 2.4. The unknown enters as on 2.3 through the port gates before the first edges and through
``request``, whose three inputs (``start``, ``start_delayed`` and the control synchronizer's output) are
unknown together until the first clk_ctl edge, although in silicon ``start_delayed`` equals ``start`` there.
Both checks are listed misses. A trial that gated the ports with the synchronizers' first stages
(``move,_071563_,B,_002980_`` and ``move,_069116_,A,_015572_``) failed sign-off's crossing check::

    fail reset/clk_rst_n: core_rst_n to u_clk.u_core_reset.first_stage: stage 1 of 2 (u_clk.u_core_reset.first_stage)
    must feed one flip-flop of its own clock and nothing else, and feeds in_ready, u_clk.u_core_reset.second_stage, ...

so the port gates cannot be fixed from spare cells, and every release needs the 16-cycle order of the
integration notes.
