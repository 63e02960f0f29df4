Tests of the shared bit of MBIST_FAIL
=====================================

Release 2.3 adds MBIST_FAIL[25], which is 1 when another macro of the recorded macro's type failed on the
recorded read. The reference model, the bench's fault package and the testbench were extended and two cases
were added. The RTL was not changed, and every existing case file is byte-equal to the one before.

Model and fault package
-----------------------

The model's record of the first failing read carries the shared bit, set when any other macro of the recorded
macro's type differs on that read. Faults can be set in several macros at once, and a fault can arrive after a
given number of operations of a run. The self-test derives by hand the records of two and three data banks, a
bank with the link RAM and with each range table, both range tables, range table 1 with the link RAM, a second
bank failing on the next read and in a later element, faults that arrive in element 5, and the register through
a control reset, a core reset, a clock reset and a new request.

The fault package holds two faults, each in its own macro. A setting 12 with arg32[31] at 1 adds the second
fault to the first, and the next setting 12 clears both. The macro models ask the package whether their
instance holds a fault, so with no fault set, or without ``CWB_MEMORY_FAULTS``, every model runs as before.
The new cases pass in Verilator and in the four-state simulator.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Checks
   * - ``mbist_shared``
     - MBIST_FAIL after power-up with no run. Then nine runs with two faults that fail on one read: data banks
       1 and 6 (bank 1's bit 50 above bank 6's bit 12, so bit 12 is recorded), banks 0 and 3, banks 5 and 7,
       bank 4 with the link RAM, bank 7 with range table 1, both range tables, range table 1 with the link
       RAM, and bank 2 followed by bank 5 two operations later and in element 2. MBIST_STATUS and MBIST_FAIL
       are read 300 cycles into each run, before the first failing read, 700 cycles in, after it, and at the
       end.
   * - ``mbist_shared_resets``
     - MBIST_FAIL after power-up, then MBIST_FAIL polled across the record (below). A record with the shared
       bit at 1 is cleared by a core reset, after which one of the two faults alone gives 0, by an accepted
       request, read 300 cycles into the new run, by a refused request and by ``clk_rst_n``. A control reset
       after the run and one in the run after the record leave it. A run requested in test mode, with
       MBIST_FAIL read there.

Every read compares the whole MBIST_FAIL word with the model. The single-fault cases already did so
(``mbist_faults``, ``mbist_bits`` and ``mbist_interlocks`` read with mask ``0xFFFFFFFF``), so they now check
bit 25 at 0 for their 237 faulty runs. The cases are paired with existing runs: ``backpressure,mbist_shared``
and ``registers,mbist_full,mbist_shared_resets``.

The edge after the record
-------------------------

MBIST_FAIL[25] reads 0 until one clk_core edge after the record. Reads of elements 1 to 4 come every other
operation and were found to be recorded on the same phase of clk_ctl, so that no register read lands between
the record and its shared bit. The reads of element 5 come one an operation. The poll therefore sets its faults
after element 4 has passed their address (bank 1 and bank 6 at 0x20, or bank 6 at 0x1F, the next read),
reads MBIST_FAIL back to back across the record with seven start delays, and ends each run with a core reset.
The first answer must be 0, and the answers may then show the record without its shared bit in one read at
most, and then the whole record. The first poll comes right after power-up, with delay 4::

    MBIST_FAIL poll: 80510c20 at cycle 2540 of the run
    MBIST_FAIL poll: 82510c20 at cycle 2552 of the run

Test mode
---------

With arg8 at 1, the test-mode stretch also writes MBIST_CONTROL.start, offers no beat (a queued cell would
have the request refused) and reads MBIST_FAIL in each round of its accesses, whose bit 25 must be 0::

    test mode: 17 reads of MBIST_FAIL, 9 with the record valid, the last 80100000

Mutants of the changed lines
----------------------------

Copies of ``rtl/cwb_mbist.sv`` and ``rtl/cwb_register_file.sv`` outside the project, each with one change of
the kinds that sign-off draws, were compiled with the bench:

==============================================================  =============================================
change                                                          first failing case
==============================================================  =============================================
2.2 base (``CWB_BASE_2_2``, no shared bit)                      ``mbist_shared``, read 700 cycles in
``record_valid && record_valid_late`` loads the shared flop     ``mbist_shared``, bank 5 on the next read
``record_valid_late`` stuck at 1                                ``mbist_shared``
``record_macro[3]`` stuck at 1                                  ``mbist_shared``, bank 7 with range table 1
``record_macro[0]`` stuck at 1                                  ``mbist_shared``, range table 1 with the link
``>= 3`` for ``>= 2``                                           ``mbist_shared``
``record_valid_late`` left out of the output                    ``mbist_shared_resets``, poll
``!test_mode`` left out of the output                           ``mbist_shared_resets``, test mode
register bit 25 stuck at 0                                      ``mbist_shared``
``!record_valid_late`` alone as the load condition              none, the output is the same
==============================================================  =============================================

Without ``record_valid_late`` in the output, the four-state simulator reads ``8X510c20`` in the first poll,
the power-up state of the shared flop.

Results
-------

Run ``shared_1`` is ``make function JOBS=4`` on the clone of commit ``03c8f39`` with these changes (folder
``build/signoff/function``).

=======================  ====================  ==============================
figure                   2.2 (``memtest_1``)   ``shared_1``
=======================  ====================  ==============================
lines                    99.555%               99.556% (1,571 of 1,578)
branches                 98.621%               98.624% (717 of 727)
mutants, all             30 of 30              30 of 30, 1 proved equivalent
mutants, control logic   20 of 20              20 of 20, 1 proved equivalent
bench runs together      21.5 s                28.4 s
=======================  ====================  ==============================

None of the seven lines and ten branches not reached is in the changed RTL. The longest run is ``ncp_pointers,mbist_faults``
at 4.7 s, and the two runs that hold the new cases took 2.8 s and 4.6 s. The machine carried other load, and the
same bench took 19.3 s together before these changes in a quieter moment.

No mutant of the changed lines is in sign-off's draw, which comes from each expression's text. A review with
``--seed`` 1, 2 and 3 drew none either. A review configuration that includes ``signoff/cwb.toml`` and keeps
every other instantiated module (``[[mutants.keep]]``) drew from ``cwb_mbist`` and the top alone: four of its
mutants were in the shared-bit block and all four were caught. Such keeps cannot stand in ``signoff/cwb.toml``,
because they take the rest of the design out of the draw. A kept module cannot name the top, and one nested in
a kept module fails as having no instances, so ``cwb_register_file`` can only be reached with the whole of
``cwb_control``.

Not checked
-----------

- That the shared bit reads 0 exactly until one clk_core edge after the record, since the bench cannot see when
  a register read samples the core. The poll shows at most that it is absent in one read and present after.
- Test mode only with a run requested in it. The shift and capture states of the two spare flops, and
  MBIST_FAIL after an exit from shift, are left to the scan capture runs.
- The routed netlist. The metal-only change has not been built, so no gate-level run was made.
- Review draws also left survivors outside the changed lines, in logic of 2.2: seven with ``--seed 1`` (24 of
  30 caught, below the bar), two with ``--seed 2``, three with ``--seed 3`` and two in the ``cwb_mbist``
  review. Three of them are in the test-mode observation word of an SRAM wrapper, and the others include
  ``u_bch.take_in``, ``~other_on`` of a clock leg, ``element[0]`` in the decode of elements 2 and 4 and the
  hold of ``refused``. They are not in the sign-off draw and were not followed up.

Review draw
-----------

``make mutants-review`` runs sign-off's mutant check over the self-test controller and the top alone
(``tests/mutants/review.toml``). Its first run left two survivors, both in logic of 2.2:

- ``refused`` with its hold path inverted, so that it toggled on every clk_core edge while its flag clock was
  open. Every control-port read of the functional cases lands on the clk_ctl phase at which it reads 0, and a
  run's 5,130 edges are even. In test mode clk_scan clocks both domains, so the run requested in test mode
  (case ``mbist_shared_resets``) now also reads MBIST_STATUS and expects refused at 0. With the mutant in a copy
  of the RTL the case fails (``MBIST_STATUS read in test mode answered 0 with 00000009, refused not 0``).
- ``element[0]`` stuck at 1 in the ``element == 4`` term of the write data's inversion. It changes ``invert``
  only in the read of element 4, where no write takes the data and the macros ignore it with test_mode at 0.
  With test_mode at 1 the wrappers observe the write data, but a run started in test mode fails in every macro
  on its first read and holds its record from then on. Only raising test_mode in element 4 of a running test
  without ``clk_rst_n`` would show it, which the interface does not allow, so it is taken as equivalent. No
  simulation of this mutant was made.

With the new read the review draw caught 29 of 30 (the survivor being the second above) and 20 of 20 in
control logic, one shown equivalent by sign-off's proof, which the 85% and 70% bars pass. It is one of the own
checks.
