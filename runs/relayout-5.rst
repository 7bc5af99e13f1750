relayout-5
==========

Both levels laid out again after relayout-4 (``runs/relayout-4.rst``), with two mends at the causes of relayout-4's top misses (``32300c6``):

* The ECO keeps the clock fixed from its last measurement (``flow/common/eco.sh``): setup repair first, then the clock's slew repair (a stronger driver, else one reroute, for each clock net whose sinks see more than 60 ps), then at the top the clock trim, each round of it after a slew repair of its own, then hold repair on that clock, slew splits on signal nets, and last a clock check that compares every clock net of the result with the records written at the trim's last measurement and at hold repair, running trim and hold again where one differs and stopping after three passes. The trim's register-side buffer is a BUFx16f (relayout-4's BUFx12 left 65.6 ps).
* The top's scan order moves the TAP's registers at its end to the first chain's start, so that chain 7's top segment ends on a core register (``scan_segment_end_exclusions``).

It ran as one ``make signoff`` with its default thread counts in a clean clone of ``32300c6`` (``/work/rel10``), with ``build/`` linked to an empty cache folder, from 22:25:42 UTC on 2026-12-31; the clone stayed at that commit.
The run did not finish within the session: the slice was laid out and signed off, and at 05:20 UTC, 6 h 54 min in, when this record was last written, the top's ECO was routing its trim's first round, with hold repair, the clock check, the final stage and the top's sign-off still to come, so the top has no final layout, sign-off, clock tree check or flat timing from this run.


Clock check, seen to fail on a bad input
----------------------------------------

``flow/common/eco_clock_check.tcl`` was run, outside the flow, on a copy of this run's routed slice after its ECO (``eco.odb``) with the ECO's own record of the clock at hold repair (``reports/clock_hold.sig``, 1,266 clock nets): it passed (0 changed).
On a copy of the same database with the wire of ``clknet_0_clk`` destroyed it failed, naming that net (``FAIL: a clock net changed after the clock was measured or hold repaired``).
Before the run the same check passed and failed in the same way on the kit's gcd example (one clock wire removed, or one register moved by a site), and a dry run of ``flow/common/eco.sh`` with stand-in sessions took a changed clock into a second pass and stopped with an error after the third.
relayout-4's ECO databases were not kept, so the check was not run on them.

Slice
-----

Scan, tree and routing as before (chains 919 to 920 flops).
The ECO (``reports/eco_*.rpt``): setup repair made 6 drive steps and sized or swapped 8 cells (6 to another width); the clock's slew repair found one clock net over 60 ps, the ``clk`` port's own net (69.4 ps at slow), routed it again, found it at 70.0 ps and left it (a port's net has no driver to size; sign-off's clock slew check, at typical, passed); hold repair put 8 buffers; the slew round found no signal net over 320 ps; the clock check passed in the first pass, every one of the 1,266 clock nets as hold repair had read it.
Flow's final report: setup +20.9 ps (slow), hold +5.3 ps (fast).

Slice sign-off: SIGNOFF FAIL, 28 checks passed, failed ``gatesim`` (12 of 24 items).
Slack passed (72 of 72 items; setup +20.9 ps, hold +5.3 ps), as did the record (cell area 4,642.2 um2), equivalence, LVS, DRC, IR, crossings, bench (15 of 15), coverage and mutants (survivor 108, the control, as before).
The failed items are the final netlist's runs with the first random seed (``+verilator+seed+1 +verilator+rand+reset+2``), one in each of the twelve plusarg sets: ``cfg_hub.sv:178: Assertion failed in macsec_tb.dut.u_cfg_hub: cfg_hub: a write's last beat arrived while the previous broadcast was pending`` at 6 ns. The same runs with the other seeds and with ones, and the synthesis netlist's runs, passed.

Cause, read in a scratch build of the same gate-level bench with a probe of the core reset (not committed): the bench holds ``rst_n`` high for its first edges and asserts the power-on reset only after them.
With this seed the top's reset distribution register ``spine_rst_n`` powered up at 0 while the reset synchronizer's output powered up at 1, so at the first edge ``u_cfg_hub`` saw a reset, its assertion's guard (``checking``) armed, and from the second edge the hub ran out of reset on its power-up state: ``beat_last`` rose at 4.0 ns and again two edges later with the broadcast pipe ``announce`` still at 01, before the bench's first reset.
The assertion thus judges the hub before any real reset; it is a weakness of the assertion's guard in ``rtl/cfg_hub.sv`` (it takes a powered-up 0 of the distribution register for a reset), not a fault of the layout.
The slice's netlist changed in this layout, and with it the order in which the simulator draws the random power-up values of the top's RTL registers, which is why relayout-4's netlist passed with the same seed.
The mend, not made since this issue changes no RTL: arm the guard only on a reset that the bench applied (the reset synchronizer's input low at an edge), or have the bench assert the power-on reset from the first edge. It is listed as ``gatesim_powerup_guard`` in ``signoff/pending``.

Top
---

The top's stages up to routing ran as before; its routed database was written at 01:34, 3 h 9 min into the run.
The scan stage moved 18 registers of the TAP from the order's end to the first chain's start (``scan: 18 registers of the order's end moved to the first chain's start``), and chain 7's top segment now ends on ``u_xbar.g_source[6].g_bank[3].u_queue.entry[2][14]``, a crossbar register, where relayout-4's ended on ``u_test_access.dr_shift[48]``; segments 782 to 795 flops (balance 1.64%), 327 lockup latches.
Whether the path into chain 7's crossing latch now meets setup in capture was not measured: the top did not reach sign-off.

The ECO, as far as it went (times UTC on 2027-01-01):

.. code-block:: text

   01:35  setup repair: 13 drive steps, 5 slice-driven nets split at the pin, 20 cells sized to another width
   01:38  routing, attempt 1 stopped at DRT-1231 after 21 min; attempt 2 routed in 47 min
   02:46  clock slew repair, round 1: 7 clock nets over 60 ps at slow
            u_test_access.tap_clk 62.4 ps       INVx1_R to INVx2_R
            clknet_1_0_0__19495_ 90.6 ps        routed again
            clknet_1_1_0__19495_ 68.6 ps        routed again
            net16743 76.1 ps                    BUFx12f_SL to BUFx16f_SL
            net16751 67.0 ps                    routed again
            net16754 62.2 ps                    BUFx12f_SL to BUFx16f_SL
            net16755 77.8 ps                    BUFx6f_SL to BUFx12f_SL
   02:48  routing, 46 min
   03:37  clock slew repair, round 2: 4 nets over 60 ps
            clknet_1_0_0__19495_ 90.6 ps and clknet_1_1_0__19495_ 68.6 ps, left (routed again in round 1, unchanged)
            net16743 61.6 ps and net16754 60.2 ps at BUFx16f_SL, past the drive steps' last f master, routed again
   03:40  routing, 46 min
   04:27  clock slew repair, round 3: the same 4 nets, each routed again once and left
          (net16743 61.6 ps and net16754 60.2 ps, unchanged by their reroute)
   04:29  trim, pass 1, round 1: its slew repair found the same 4 nets and left them; measured
          on the extraction, each slice's mean against the top's registers' mean (slow/fast, ps):
            u_slice_0 -6.4/+1.1   u_slice_1 -2.0/+5.2   u_slice_2 -4.6/+4.7   u_slice_3 -4.9/+4.3
            u_slice_4 -7.4/+0.6   u_slice_5 -1.8/+5.7   u_slice_6 -5.9/+3.6   u_slice_7 -5.8/+4.0
          worst 7.4 ps against the tolerance of 2.5; chosen 5 register-side buffers, 2 head
          buffers and 2 pin buffers a slice, 2.1 ps worst predicted
   04:42  routing of the trim's edits, still running at 05:20

Each detailed routing of the top's ECO takes 45 to 50 minutes here, 23 of them in the router's first pass over the whole die.
The new order routes the top after setup repair, after each round of the clock's slew repair that edits, after each trim round that edits and after hold repair, against three routings (two trim rounds and the edits) and its slew rounds in relayout-4's ECO, and with the rest of the run it does not fit in a session.

Reading
-------

The slice's ECO ran in the new order and its clock check passed in the first pass, so at the slice no clock net changed after hold repair, and the router's repair of the hold buffers' wires touched no clock wire.
At the top the order has not been seen through: the trim measured once and its first edits were being routed; hold repair and the clock check had not run.
The trim's first measurement, on the clock as the slew repair left it, read the slices -1.8 to -7.4 ps off at slow and +0.6 to +5.7 ps at fast: the slow and fast corners disagree in sign, so no common element serves both, which the trim's choice answers with register-side and head buffers together, whose shares of their slow delay at fast differ.
The top's first-level register nets ``clknet_1_0_0__19495_`` and ``clknet_1_1_0__19495_``, which relayout-4's ECO routed again after hold repair at 69.6 and 67.8 ps, read 90.6 and 68.6 ps after setup repair here, and routing them again left them as they were; their driver is the tree's BUFx24, the strongest master, with two loads (clock split buffers) at the end of a long wire, so neither mend of the clock's slew repair serves them, and a buffer along that wire is the mend they need. The same holds for net16743 and net16754, each driven by a BUFx16f_SL after round 1 took it up, which their reroutes left at 61.6 and 60.2 ps.

Next, not made: fewer routings of the top's ECO (the clock's slew repair edited in the setup session, sharing its routing; a split of a clock net's loads where the driver is at its strongest, in place of a reroute that does not change it), so that one ``make signoff`` fits in a session; then the same layout again.
