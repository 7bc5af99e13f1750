mutant-survivors-3
==================

One mutant of the crossbar's match passed every testbench run: the reset of the accept pointers removed.

.. code-block:: text

   rtl/xbar_match.sv, in g_accept_pointer, seen at the ports of macsec_top
   old: accept_mask[s] <= '1;
   new: ;

The RTL is unchanged.
The testbench now has the check that was missing.

Why no run saw it
-----------------

An accept arbiter whose mask is all ones and one whose mask is all zeros both take the lowest bank that grants the source, so a pointer on bank 0 is the same as no pointer.
A mask kept across a core reset changes a choice only when the source's first offer after the reset holds two or more banks and the kept pointer lies between them, since the first offer moves the pointer and the match then runs as in the design.
With the mutant the register also starts from a random value at power-on (``--x-initial unique``), which the power-on reset leaves in place.
All twelve runs pass with the mutant, so in none of them did a source's first offer after a reset meet a kept or random pointer that ranks its banks otherwise than bank 0 would.
That is inferred from the passing runs; the first offers of those runs were not counted.

The check
---------

``test=reset`` ends with a directed part (``accept_pointer_reset`` in the bench, Specification, Crossbar and Reorder buffer).
With the core idle and no table written since the last core reset, slice 1 reads one PN of bank 3, which leaves its accept pointer on bank 4.
A core reset follows; since no table was written, the reset queues no reads of written entries, and slice 1's first access after it is a secure channel read that does not reach the banks.
Slices 0 and 1 then read a PN of bank 2 in the same cycle and slice 1 a PN of bank 5 behind it.
Bank 2 grants slice 0 first, and in the next cycle bank 2 and bank 5 both grant slice 1.
With the pointer at 0 slice 1 takes bank 2; with the pointer kept on bank 4 it takes bank 5, and its read of bank 2 reaches the bank a cycle later.
The bench's reference of the issue choice, the match and the release, which runs beside the design in every run, then finds the read of bank 2 not released when due.

The bench counts, in its reference, the first passes in which a source is offered more than one bank, and the part fails when slice 1's count does not rise by exactly one, so a change of the pipeline that spreads the offers shows as a bench error and not as a silent pass.

Runs
----

The mutant was built in a scratch copy of ``rtl/`` with the bench's own Verilator command (``--x-initial unique``) and run with ``+verilator+seed+1`` over all twelve runs of the top.
``test=reset,reset_credits`` fails and the other eleven pass:

.. code-block:: text

   ERROR reset at 7425.012 ns, edge 8362: slice 1 output 1365 (accepted at edge 8347, bank request at edge 8355): not released, due now by the issue and match rules

The count's check was run once on a bad input: a scratch copy of the bench with slice 1's second read moved from bank 5 to bank 2, built and run on the unchanged RTL.

.. code-block:: text

   ERROR reset at 7426.788 ns, edge 8363: bench: slice 1 was offered several banks in 0 first passes after the core reset, 1 planned

With the new bench, on the unchanged RTL, ``signoff run`` with ``--only lock,design,bench,mutants,coverage`` (the checks that CI runs on the function) passed at both levels:

======  =====================  ==========================  ===============================================
Level   Bench runs             Mutants caught (all,        Coverage (lines, branches)
                                control)
======  =====================  ==========================  ===============================================
top     12 of 12 pass          30 of 30, 20 of 20          99.77%, 99.08%
slice   12 of 12 pass          30 of 30, 19 of 20          99.65%, 99.61%
======  =====================  ==========================  ===============================================

The slice's survivor is 108, shown equivalent in mutant-survivors-2.
The mutants check draws its own mutants, and this draw does not hold the accept pointers' reset, so the line above from the scratch build is the only run of this mutant.
The grant pointers' reset (``grant_mask[b] <= '1;``) has the same form, so its removal was built and run the same way on the new bench: ``test=reset,reset_credits`` and ``test=reset_bist`` fail (first error ``ERROR reset at 2086.356 ns, edge 2350: slice 0 output 309 (accepted at edge 2336, bank request at edge 2343): not released, due now by the issue and match rules``), since after a core reset several slices' reads of the written entries reach one bank in the same cycle.

The layout and the timing of both levels are not touched by this change and were not run again.
