First access after each reset
=============================

The testbench of 2.1 waited for STATUS[4] to read 0 before any range access after a core or clock reset, and
for ``in_ready`` before the first beat, so no transfer was offered close to the end of a reset. The cases
``reset_core``, ``reset_ctl`` and ``reset_clk`` now end with rounds that place one transfer at each offset k from
0 to 6 edges of its port's clock after the reset input rises (testbench setting 11), in mid-traffic with the
other resets quiet: the beat that follows the reset, one credit pulse, ``cw_ready`` and ``ncp_ready`` held low
until k, and one AXI access, a register write, a register read, a range write or a range read. Every round ends
with a CREDIT read and a read-back of the register or range entry that the access used, so a write shows
whether it was applied whole or not at all. ``reset_core`` adds eight range rounds with the access offered 1
to 4 clk_ctl edges before the rise, the only ones that can meet the core still in reset, and ``reset_clk`` two
credit pulses at 14 and 15 edges, which pin the edge at which the counters are loaded. The rounds are appended
to the cases, and the diff of ``tests/cases`` against 2.1 holds insertions only (71,043 lines).

A second check watches ``in_ready`` in every run. Outside a core or clock reset and a switch, a cycle with
``in_ready`` at 0 must follow a beat that completed a cell, fall while a codeword can be in progress (a packer
read), or fall while the cells that the bench counts as held come near the free list's limit. Otherwise the run
fails.

Run ``resets_1`` is the bench of commit ``f900a18`` (``make bench``): all twelve runs passed, in 33 s for
the check, with ``bench_codeword_cycles`` 1,013 as before. The gate-level runs of sign-off (``--only gatesim``
on the 2.1 netlists) passed 24 of 24 in 466 s.

Outcomes
--------

Edges are counted from the rise of the reset input, edge 1 being the first edge of the port's clock after it.
The rise lies 1 ps after a clk_ctl edge (a clk_full edge for ``clk_rst_n``), clear of any edge, so each round
checks one outcome exactly.

==============  ===================================  ===================================  ===========================
transfer        ``core_rst_n``                       ``ctl_rst_n``                        ``clk_rst_n``
==============  ===================================  ===================================  ===========================
beat            taken on edge 5 (k 0 to 3), 6 (k 4   taken on edge k + 1                  taken on edge 10
                and 5), 7 (k 6), frame whole
credit pulse    lost at k 0 and 1, counted from 2    counted at every k                   lost at k 0 to 6 and 14,
                                                                                          counted at 15
register        OKAY on clk_ctl edge k + 2, write    OKAY on clk_ctl edge 4 (k up to 2)   as the control reset
access          applied                              or k + 2, reads give reset values
range access    OKAY at every k; offered 4 or 3      OKAY                                 OKAY
                edges before the rise: SLVERR,
                nothing applied, read data 0; 2 or
                1 before: OKAY
records and     first record on edge 50 to 52, its   held record taken on edge k + 1, its first record on edge 260,
codewords       codeword's first word on 71 to 73    codeword's ``cw_start`` on k + 3     ``cw_start`` on 281
                with ``cw_start``
==============  ===================================  ===================================  ===========================

No round failed, and no port hung. The interface's section on the end of a reset now gives these edges, and
states that an asynchronous rise close to a clock edge moves each boundary one edge later.

The ``in_ready`` check counted, per run, the cycles at 0 after a cell (0 to 805), while a codeword could be in
progress (0 to 3,682) and near a full buffer (1,391 in ``credits``, 0 elsewhere)::

    in_ready at 0 outside resets and switches: 805 cycles after a cell, 219 while a codeword can be in progress, 0 near a full buffer

Faults
------

``tests/faults/ready_bubble.patch`` holds ``in_ready`` at 0 for a second cycle after a beat that completes a
cell. The sign-off fault entry ``ready_bubble_after_cell`` runs ``reset_core`` in the four-state simulator on
the patched RTL (``make bench-x``), which fails with::

    BENCH FAIL in_ready at 0 with none of the listed causes (no cell ended on the edge before, no codeword can be in progress, 1 cells held at most) (case reset_core, cycle 221, command 20 op 03, mark 0, time 215.209 ns)

The same patch fails 11 of the 12 runs in Verilator (all but ``registers``), and a trial with a bubble every
64th cycle failed all twelve.

Coverage and mutants
--------------------

With the new rounds: lines 99.491% (1,368 of 1,375) and branches 98.405% (617 of 627), the same as 2.1 with
the same uncovered list. Mutants 30 of 30 (2 proved equivalent) and 20 of 20 in control logic (1 proved
equivalent), as in 2.1.

Not checked
-----------

- Any bubble that falls while a codeword can be in progress passes, because the bank that the packer reads is
  not seen at the ports. That window covers 35 to 94% of the checked cycles of a run. Any bubble also passes
  while the bench's bound on the cells held is near the limit, and the bound stays high after shortened
  codewords until the next drain or reset.
- Bubbles inside a reset or a switch are not judged, and a missing bubble is not checked.
- Each boundary is simulated at one phase of the reset input. The one-edge shift of an asynchronous rise near
  a clock edge is stated, not simulated.
- ``clk_rst_n`` rounds run in full mode only.
