Synthesis of 2.0
================

The RTL of release 2.0 holds the clock mux of release 1.1 with the power-up lock, and synthesis infers
register-level clock gates again, with the kit's ICGx1, behind the ten root gates. Both values of the sizing
parameter were synthesized at the slow corner (SS, 976.5625 ps, LVT, RVT and SLVT cells, registers kept),
``make synth`` and ``make synth-circ1``.

===============  ======  =========  ==========  ==================  ===========================
CIRC_PER_CYCLE   cells   registers  area (um2)  clock gates (bits)  worst slack, ideal clocks
===============  ======  =========  ==========  ==================  ===========================
1                43,348  10,859     15,336.5    1,088 (8,955)       -17 ps (estimate)
2                47,411  11,604     16,268.9    1,169 (9,689)       -21 ps (estimate)
===============  ======  =========  ==========  ==================  ===========================

Two circulants a cycle stay: 47,411 cells lie nearer the specification's estimate of about 48,000 than 43,348.
Release 1.1 synthesized to 59,702 cells (11,604 registers, 17,099 um2) without inferred gates, because every
register that a gate would have held took a feedback multiplexer instead.

::

    Note: [SEQ-011] module cwb: 1169 clock gates for 9689 bits, of which 0 keep a multiplexer; no gate for 18
    bits in small sets and 308 with a late or untimed enable; 4 register bits are kept

Each gate holds at most nine register bits: 686 gates hold nine, 480 hold five to eight and 3 hold four or
fewer. The 308 bits whose enable is
late or untimed keep their multiplexers. The scan step after the floorplan ties the gates' test enable to
``scan_en``, so that every flop shifts.
