relayout-4
==========

Both levels laid out again after relayout-3 (``runs/relayout-3.rst``), with two mends: the top's ECO begins with a clock trim on the routed top's own extraction (``flow/top/clock_trim.tcl``, ``b9c36f7`` and ``f8abf57``), and both levels' scan stitches end no clock branch on a synchronizer's first stage, whose traces check every lockup latch's feeding register (``b9c36f7``).
It ran as one ``make signoff`` with its default thread counts in a clean clone (``/work/rel9``), with ``build/`` linked to an empty cache folder, from 06:35:59 UTC on 2026-12-31.

The clone was of ``b9c36f7``.
At 08:16:32, before the top's detailed routing had written ``route.odb`` and so before the ECO stage began, the clone was moved on to ``f8abf57`` by a fast-forward; that commit changes ``flow/top/clock_trim.tcl``, which only the top's ECO stage reads, and adds ``runs/scan-latch-probe.sh``, which no stage reads.
The make run was not stopped, and every stage that had run before had inputs of the same content at both commits, so the figures below are those of ``f8abf57``.
The change came from two trials of the trim on this run's own tree-stage and global-route databases, with placement's estimate standing in for the extraction (a scratch harness, not committed): ``b9c36f7``'s trim timed its elements without estimating the new nets' wires (the wire pair read -29.7 ps at slow against the tree stage's -68.2 ps), and its buffers alone were steps of 24 to 68 ps.

Scan stitch
-----------

The top's stitch and trace passed (327 lockup latches, 263 at changes of branch, segments 783 to 795 flops).
``runs/scan-latch-probe.sh top``, run on this layout's placed top, put a synchronizer's first stage last in each branch that holds one; the scan stage then stopped at its trace with ``chain 0: u_test_access.u_status_sync.meta[0]$_DFF_P_, a synchronizer's first stage, feeds the lockup latch scan_lockup_0_1``, the same kind of fault as relayout-3's crossings miss.
The slice holds no synchronizer, so the probe could make no bad input there (it says so, exit code 3).
relayout-3's placement was not kept, so the trace was not run on it.
Sign-off's crossings check passed at the top (17 of 17 items).

Clock trim
----------

``reports/clock_trim.rpt`` of the top, on the flow's extraction, each slice's mean register arrival against the top's registers' mean (ps, slow/fast):

.. code-block:: text

   slice   routed, before   after round 1   after round 2 (left)   final (after the ECO)
   0         +4.3/-0.5        +0.4/-0.4        +0.4/-0.4             -8.5/-8.4
   1        +13.0/+6.8        -0.6/+3.4        -0.6/+3.4             -9.8/-4.9
   2         -8.6/-7.3        +2.4/+3.8        -1.4/+1.7            -10.8/-6.6
   3        -11.0/-9.3        -2.0/+0.6        -2.0/+0.6            -11.4/-7.7
   4         +3.5/-1.0        +1.0/+0.5        +1.0/+0.5             -7.9/-7.4
   5        +12.8/+6.8        -1.9/+1.9        -1.9/+1.9            -11.0/-6.2
   6         -8.3/-7.1        +4.1/+5.2        -0.3/+2.9             -9.6/-5.4
   7        -11.6/-9.6        +2.1/+3.4        -1.1/+1.7            -10.5/-6.6

Round 1 put one register-side buffer, six pin buffers (one at slices 0, 1, 4 and 5, two at 2, 3, 6 and 7) and changed the eight pin buffers' masters; round 2 changed three masters.
Its worst figure fell from 13.0 to 3.4 ps, against the tolerance of 2.5 ps.
The final column was measured afterwards with the trim's own measurement on ``eco.odb`` and ``final.odb`` with their extractions (a scratch run, not committed).
Between the trim and the end of the ECO the slices' pins kept their arrivals within 0.3 ps, and the top's registers' mean rose by 9.2 ps at slow (670.4 to 679.6 ps) and 8.1 ps at fast (426.5 to 434.6 ps).
The ECO had routed four clock nets again for their slew over its 60 ps limit: the trim's register-side net ``clock_trim_1_1_net`` (65.6 ps), the registers' tree's first level ``clknet_1_0_0__19495_`` and ``clknet_1_1_0__19495_`` (69.6 and 67.8 ps) and ``slice_clock_delay_0_out_net`` (61.0 ps).
So the trim was not the last change to the clock nets: its BUFx12 on the registers' side left the slew over the ECO's limit, and the ECO's reroute of those nets moved every top register later.

Results
-------

Slice: SIGNOFF PASS, 29 checks; setup +23.0 ps (SS), hold +4.3 ps (FF), IR 0.257% in sign-off; coverage 99.65% of lines and 99.61% of branches, mutants 30 of 30 and 19 of 20 (the control survivor 108, as before).

Top sign-off: SIGNOFF FAIL, 28 checks passed; failed:

* ``slack``: hold -5.5 ps at FF in every mode, 24 endpoints, all of them paths from a slice's output pin into the top's registers (worst ``u_slice_0/bist_fail[1]`` into ``u_test_access.fail_core[1]``, then ``u_slice_5`` into ``u_xbar.arrival_entry[88]`` at -4.3 ps), which the ECO's clock reroute moved 8 ps later at fast after its hold repair; the flow's final report read the same -5.5 ps; setup -57.5 ps at SS in capture mode, one endpoint, ``u_test_access.dr_shift[48]`` into ``scan_lockup_7_319``, chain 7's crossing latch at slice 0's ``scan_in`` pin, reached through eleven buffers (418 ps) from the TAP, with the latch at its borrowing limit. The slices' ``dout_credit`` pins met setup and hold in every mode.
* ``record``: cell area 5,164.1 um2 (recorded 5,322.9, within 106) and setup slack -57.5 ps (recorded 0). The record is left as it is.

Coverage 99.77% of lines and 99.08% of branches; mutants 30 of 30 and 20 of 20; IR 0.353% in sign-off; crossings and DRC passed.
The clock tree check reads the slices -5.0 to -8.6 ps off the top's registers at slow, -4.8 to -7.4 ps at typical and -4.3 to -8.2 ps at fast (bound 5 ps; release-3 read +1.9 to +32.5 and -1.6 to +22.6 ps, relayout-2 +25.7 to +35.1 and +17.2 to +27.5 ps, relayout-3 -21.7 to -55.1 and -12.6 to -34.7 ps).
The netlist simulations (scan shift and BIST through the TAP on both levels, four-state), IR (worst rail 2.14% with both levels, limit 3%), SLVT share (6.6% for the whole top), scan chains, utilization and the hand-off passed.
The flat timing check failed: hold -10.2 ps at fast in every mode (371 ps in all in func) and setup -60.0 ps at slow in capture; setup at slow in func, bist and tap is met (0.0 ps, the latches at their borrowing limit). The slices' ``dout_credit`` pins read +2.2 ps of setup at slow and +8.4 ps of hold at fast in flat timing (relayout-2: hold -1.7 ps); the path of the -10.2 ps hold miss was not read in this session, and with sign-off's misses it is likely among the slices' outputs into the top's registers, which flat timing reads 4 to 6 ps worse than the views.
The run took 5 h 9 min 24 s and ended with 18 steps passed and 3 failed (``signoff_top``, ``clock_tree``, ``flat_timing``).

Outcome
-------

The trim brought the slices within 3.4 ps of the top's registers on the flow's extraction, and the routed, extracted top reads them within 8.6 ps in the clock tree check, against 32.5 ps for release-3 at either end; the bound of 5 ps is missed because the ECO changed the registers' tree after the trim.
Next mend, not made: the trim's register-side element keeps the clock slew under the ECO's limit (a stronger buffer, or its nets judged for slew before the ECO), and the trim runs again after the ECO's last clock-net reroute, so that it is the last change to the clock nets; the TAP's hold from the slices' BIST status and the capture path into chain 7's crossing latch then need repair on the final clock.
