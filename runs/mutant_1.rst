Surviving mutant in the queue manager's reader
==============================================

The mutants check of sign-off catches 29 of 30 mutants over all modules and 20 of 20 in control logic. The
survivor (number 31 of the run ``mutant_1``, ``--only lock,design,bench,mutants``) holds the term
``chain_count != 9'd0`` of ``release_valid`` in ``cwb_qm_reader.sv`` at 1::

    assign release_valid = state == FINISH && !finish_block && chain_count != 9'd0;

With the mutant the reader would offer a chain of zero cells to the free list in a FINISH cycle. No case was
written that reaches it, because no input sequence at the block's ports could be found that does.

Why the state is not reached
----------------------------

``chain_count`` is cleared when the reader takes a command and counts every ``cell_done``. The step that ends a
cell enters FINISH with the count already raised, and ``read_cell`` moves only on ``cell_done``. A zero count in
FINISH therefore needs a read that stays inside its first cell and stops before that cell's end.

The packer is the reader's only source of commands, and it asks for two sizes of read. A full codeword read of
1,779 bytes passes at least 27 cells. A frames-only read ends on the last byte of a complete frame, because
``complete_bytes`` is set from the queue's count at an end-of-frame word and only lowered by reads. That frame's
last word closed its cell and wrote the cell's link entry in the same cycle, before ``complete_bytes`` counted
its bytes, so the reader finds the cell closed and its last step is a ``cell_done``. The count cannot wrap, since a
read passes at most 226 cells and the counter reaches 511, and a core reset clears the state and the count
together.

Even where the state was reached, the mutant would rewrite the link entry of the free list's tail cell, which is
never read, add no cells and delay one refill by a cycle, so no port would show it.

What was run
------------

=====================================================  ===========  ==================  ==============
run                                                    reads        reads with no cell  result
=====================================================  ===========  ==================  ==============
12 runs of the bench, with a counter in the reader     167          0                   lowest count 1
7 random cases, frames of up to 3,200 bytes            1,111        0                   every run passes
the mutant, 8 random cases                             n/a          n/a                 every run passes
mutant 107 of the same line (caught), 1 case           n/a          n/a                 fails
=====================================================  ===========  ==================  ==============

The counter was added to a scratch copy of the RTL only. The last row shows that the scratch runs did apply a
mutant. The random cases mixed short frames with long ones and with open frames cut by full codewords. A bounded
proof of the invariant on the reader was tried and ended without an answer within its time,
because the invariant rests on the packer, the queue table and the ingress together. The argument above is
therefore reasoning backed by simulation, not a proof, and the mutant stays listed in the README.
