relayout-3
==========

Both levels laid out again on ``b977b6c``, after relayout-2 (``runs/relayout-2.rst``), with two mends: the top's tree balanced the slices' offset with the growth that routing had added in relayout-2 (32.5 ps slow, 19.4 ps fast) and aimed within 5 ps (``44b39f5``), and the slice's tree padded ``dout_credit``'s hold with SLVT buffers ahead of hold repair (``6910c8b``).
The top's record held relayout-2's cell area and excepted endpoints (``b977b6c``).
It ran as one uninterrupted ``make signoff`` with its default thread counts in a clean clone (``/work/rel8``), with ``build/`` linked to an empty cache folder, from 17:01 UTC on 2026-12-30.

An earlier start on ``6910c8b`` passed ``--record`` to each level's release sign-off, which ``signoff`` refuses ("CI and releases compare figures with the record; write it in a run of your own"); it was stopped after the slice's sign-off step failed so, and the record was written in a run of its own (``runs/relayout-2.rst``).

Results
-------

Slice: SIGNOFF PASS, 29 checks; setup +24.3 ps (SS), hold +5.2 ps (FF), IR 0.256% in sign-off.
Its tree put 6 SLVT ``BUFx2`` on ``dout_credit``'s path (hold at fast -34.8 ps before them, +15.5 ps after, on placement's estimate); its ECO took 5 drive steps and 11 hold buffers.

Top: the tree balanced the slices to -5.9 ps (slow) and +2.5 ps (fast) with routing's allowance counted, with 11 delay buffers (1 wire pair, 4 SLVT and 1 LVT buffer on the registers' side, 4 on the slices'), and the TAP's input took 14 delay buffers.
The top's registers' mean insertion rose from 620.9 ps (relayout-2's tree stage) to 773.8 ps at slow.
Between the tree's report and the final one the slices moved 10.3 ps (slow) and 11.5 ps (fast) earlier against the top's registers, where relayout-2's had moved 17.6 and 12.4 ps later, so the allowance overshot:

.. code-block:: text

   flow report (ps)        tree stage   final     relayout-2 final
   slices' offset, slow       -36.0     -46.3          +22.6
   slices' offset, fast       -14.7     -26.2          +19.8
   slice clock pins, slow     489.7 to 489.9   489.3 to 522.7

The final report read setup -90.3 ps at slow on the slices' ``dout_credit`` pins on the flow's model of flat timing (which adds 27 ps of input delay and 20 ps of uncertainty there), and hold met at every corner.

Top sign-off: SIGNOFF FAIL, 27 checks passed; failed:

* ``slack``: setup -42.5 ps at SS in func, bist and tap (``dout7_credit`` into ``u_slice_7``, 8 endpoints) and in capture (``u_test_access.dr_shift[48]`` into ``scan_lockup_7_319``, 9 endpoints); hold is met (+4.5 ps at FF), where relayout-2 missed it by 10.2 ps.
* ``crossings``: the status synchronizer's first stage ``u_test_access.u_status_sync.meta[1]`` feeds ``scan_lockup_0_1`` besides its second stage, so the top's scan stitch ended a chain segment on it in this layout; relayout-2's stitch of the same RTL passed.
* ``record``: the setup slack (-42.6 ps, recorded 0).

Coverage 99.77% of lines and 99.08% of branches; mutants 30 of 30 and 20 of 20.
The clock tree check reads the slices -21.7 to -55.1 ps off the top's registers at slow and -12.6 to -34.7 ps at fast.
The netlist simulations (scan shift and BIST through the TAP on both levels, four-state), IR (both levels), SLVT share, scan chains, utilization and the hand-off passed.
The flat timing check failed: setup -23.6 ps at slow in func, bist and tap (``dout_credit``; -45.8 ps in capture), hold -15.2 ps at slow and -7.8 ps at fast (``dout_credit`` -7.2 ps, ``din`` -3.2 ps at fast), against relayout-2's setup met and hold -1.7 ps.
So ``dout_credit``'s window in flat timing read -30.8 ps here against -1.5 ps in relayout-2; with the slices 50 ps earlier against the top's registers the SLVT pad's own effect is not separated from the offset's, and the flow's estimate that flat timing moves little with the offset did not hold.
The run took 4 h 0 min 37 s and ended with 18 steps passed and 3 failed (``signoff_top``, ``clock_tree``, ``flat_timing``).

Outcome
-------

The allowance for routing's growth is taken out again (``6c85cc6``), since the growth depends on the tree built and a fixed figure at the tree stage made the offset worse.
The slice's SLVT pad stays.
