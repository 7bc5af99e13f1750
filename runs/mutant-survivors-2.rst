mutant-survivors-2
==================

The three survivors that mutant-survivors-1 left standing changed behaviour that the specification did not fix to the cycle.
Slice 8 starts the table clear one edge late, and the specification gave the clear as about 300 cycles.
Slice 19 lets bank 0 count as spare with one credit left, and the specification named a spare credit without its count.
Top 4 makes source 3's second-pass accept arbiter take nothing when banks 3 and 4 both grant it with its pointer on bank 4, and the specification gave no figure that such a lost match would change.
The RTL is unchanged.
The specification now states the three rules, and the testbench checks them.

Stated figures
--------------

=========================================  ======================================================================
Item                                       Statement (Specification)
=========================================  ======================================================================
clear after a core reset                   first transfer on ``din<s>`` at edge 267 after the first edge that
                                           samples ``rst_n`` high at the top's pin, 264 after the slice's own pin
                                           (Resets, Clear after a core reset)
spare credit                               a bank is spare when at least two of its credits are left after the
                                           cycle's request, the same for every bank; an entry is sure when its
                                           bank was spare in the cycle before (Reorder buffer, Issue choice)
second-pass accept                         every arbiter takes the first requester at or after its pointer, and
                                           the second pass uses the first pass's pointers, so source 3 takes
                                           bank 4 in the mutant's case (Crossbar)
release                                    ``dout_*`` loaded at edge ``q`` + 6 after the top's request register
                                           toward the bank, once the entry ahead has left and a link credit is
                                           held (Reorder buffer)
=========================================  ======================================================================

The 267 edges were measured on the RTL after every core reset of ``test=workload``, ``test=reset,reset_credits``, ``test=reset_bist`` and ``test=bist,bist_drain`` (the same on all eight slices), and they match the 267 cycles of netsim-bringup.
The slice's pin is first sampled high at edge 3 in every core reset of ``test=reset``.
The second-pass rule is the arbiter's own contract and the iSLIP pointers that the specification already named, so it is the design's intent and not a figure read off the RTL.

Checks in the testbench
-----------------------

The bench's lower bound of 256 edges on the clear became an exact check.
``din_ready`` must first be high exactly 267 edges after the reset's release on every slice, or later only when a BIST request was raised across the reset.

A reference of the issue choice of every slice, both passes of the match and the release runs beside the design in every run.
It is driven by the descriptors that the bench sees taken and by the credits that it returns on ``dout_credit``, and it gives the edge at which each entry that draws a PN must leave.
Every cycle in which the head of a reorder buffer draws a PN is compared with it, and the first difference is an error.
A configuration write that is in flight together with draws can block a bank or hold a taken descriptor, which the reference leaves out, so the comparison stops there until the next core reset.

``test=schedule`` is new and runs after ``test=contended`` in the same run.
It loads two slices with repeated bank patterns that share one bank (0, 0, 0, 1, 5, 5 against 0, 2, 6, and 0, 0, 5, 5 against 0, 0, 6, 6, counted from the shared bank), for every bank in turn.
Then each slice in turn draws from its own bank and the next for 1,500 descriptors while the others draw at random.
In that part the second pass offered the slice in turn the banks on both sides of its accept pointer 6, 7, 3, 1, 6, 13, 11 and 9 times, and it chose among several banks 4,067 times in all.

Failing lines on the mutants
----------------------------

Each mutant was first built by hand in a scratch copy of ``rtl/`` with the bench, as in mutant-survivors-1, and every line below is the first error of the mutants check's own run.

.. code-block:: text

   slice 8, test=config_held
   ERROR config_held at 269.508 ns, edge 304: slice 0: din_ready first high 268 edges after the core reset's release, the clear takes 267

   slice 19, test=reset,reset_credits
   ERROR reset_credits at 8289.924 ns, edge 9336: slice 0 output 1472 (accepted at edge 9279, bank request at edge 9332): released, due later by the issue and match rules

   top 4, test=contended,schedule
   ERROR schedule at 24649.548 ns, edge 27759: slice 3 output 10066 (accepted at edge 27551, bank request at edge 27752): not released, due now by the issue and match rules

Slice 8 fails in every run at the first reset.
Slice 19 also fails ``test=contended``, ``test=bist,bist_drain`` and the directed part of ``test=schedule`` in the scratch build.
Top 4 passes every other run and fails only in ``test=schedule``.
On the unchanged RTL every run passes.

Results
-------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 33 s
   PASS  mutants      2 of 2 items passed, 234 s
           pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
           pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
           note: survivor 108 (control): rtl/slice_lookup.sv:184: u_lookup.in_data[158] stuck at 0 in '!in_write', in the logic of u_lookup.s1_map_read
   PASS  mutants      2 of 2 items passed, 600 s
           pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
           pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

=====  =======  ============  ============  ============  ============
Level  Draw     Before        After         Bar           Survivors
=====  =======  ============  ============  ============  ============
top    all      29 of 30      30 of 30      26 of 30      none
top    control  20 of 20      20 of 20      14 of 20      none
slice  all      28 of 30      30 of 30      26 of 30      none
slice  control  19 of 20      19 of 20      14 of 20      108
=====  =======  ============  ============  ============  ============

Slice 108 stays, and mutant-survivors-1 showed it equivalent at the ports.
The bench's figures are unchanged (throughput 1,000, latency 14, contended 933 per 1,000), and the runs' simulation time grew from 7.2 s to 10.0 s.
Coverage reads 99.77% of lines and 99.08% of branches at the top (99.07% in coverage-1) and 99.64% and 99.61% at the slice, and the slice's own bench check passes its 15 items.

The shortfall from full rate where two slices load bank 0 exactly fully (469 and 445 of 500 in mutant-survivors-1) is what the stated issue choice gives, and ``test=schedule`` now holds the RTL to it.
Only the first draw was run, so survivors of other seeds are unknown.
The gate-level runs of the bench were not made, because they need the built netlists, so the reference has been compared with the RTL only.
