relayout-1
==========

Both levels laid out once more after the mends of the write response, the BIST re-request and the status crossing (``c60c1c9``), with the slices' input pins held to 320 ps in every sign-off mode and the TAP's hold buffers placed by path.
It ran as ``make signoff`` with its default thread counts in a clean clone beside the project's folder (``/work/rel4``), with ``build/`` linked to an empty cache folder, but not as one uninterrupted run: the first ``make signoff`` stopped at the slice's ECO, and the clone was advanced twice before the sign-off steps.
It is therefore not a release run, and no release is tagged on it.

Course of the run
-----------------

1. ``make signoff`` on ``c60c1c9`` started at 23:32 UTC on 2026-12-29.
   The slice's tree (5 min) and the top's synthesis passed, and the top's global route passed in 31 min 55 s (three rounds of design repair, 59, 13 and 2 long wires; no pin over the slew limit and no overflow after each).
   The slice's layout failed in its ECO after 14 min:

   .. code-block:: text

      Error: eco.tcl, 31 1 nets over the slew limit of 320 ps after the ECO's repair: net2414

   net2414 is a placement buffer (BUFx10 SLVT, 43 ps at its pin) driving 53 loads, of which the far ones read up to 372.9 ps extracted and 96 ps on the placement estimate: the wire, not the driver, is slow, so no drive step mends it.
2. ``3f2a1a1`` adds ``eco_split_far_loads`` to the slice's ECO, which moves a net's loads over the repair limit to a buffer at their centre.
   The clone was advanced to it at 00:10, while the first run's top lane was in the top's detailed route (its make went on through the top's ECO, final stage and GDS, on the slice that the next step built); ``make -o build/macsec_slice/cts.odb slice-final`` then built the slice's ECO, final stage and GDS in 10 min.
   Every stage that these commits do not feed was kept, as the content stamps show (``PASS`` with nothing rebuilt in the second run's log).
3. ``bb3c7aa`` renames the status crossing's registers in the top's sign-off configuration (``run_core``, ``fail_valid_core``), which ``c60c1c9`` had left naming registers that no longer exist; the clone was advanced to it before the sign-off steps.
4. A second ``make signoff`` started at 01:10 UTC, found both layouts up to date, and ran the sign-off of both levels, the project's checks, the netlist simulations and the hand-off.

Mends and their tests
---------------------

The bench's new runs, on the RTL before ``c60c1c9`` and after it (Verilator builds of the bench, and sign-off's bench check of both levels):

.. list-table::
   :header-rows: 1

   * - Test
     - Before the mends
     - After
   * - ``test=config_held,write_order``
     - fails: "slice 0 alone, table 0: write response 1 of 1 at edge 1356, before the broadcast that the other slices lose at edge 1366"; the two-stream rekey issues PNs twice in 6 of 12 rekeys
     - passes
   * - ``test=bist_rerequest`` (reorder-buffer fault from 2,400 ns)
     - fails: done read 4,088 edges after the second request, and "done 1 busy 0 fail 000000000000"
     - passes, done 9,448 edges after the second request
   * - ``make status-crossing`` (227 phases of the march's end, each synchronizer bit one ``tck`` edge late in turn)
     - fails: with the valid flag's bit late, "done 1 with fail bits 000" in 24 of 227 runs; with no bit late, busy and done both 0 in 1 run
     - passes, 3 sweeps

``test=contended`` reads 923 per 1,000 where it read 933 before. Its measured window carries frames only, and on the RTL before the mends the figure moved between 918 and 932 when the start of traffic was delayed by 3 to 29 edges, so the change lies within what the load's start alone moves.
A bounded formal proof of the crossing was tried and dropped: it reached step 58 of 120 in five minutes without an answer on either RTL.

Layout
------

Slice: the ECO took 3 drive steps, split net2414 at its far loads (``eco_fanout_0``, 31 loads), put 28 hold buffers and routed 6 clock nets again; the final report read setup +0.1 ps (slow), hold +4.9 ps (fast) and 37 pins over 320 ps, all on ``_11093_``.
That net's driver went from INVx8 to INVx13 in the drive-up, and the reroute of the wider cell's net took it from 124.1 um with 62.3 um on M4 to M6 to 115.0 um with 95.4 um on M2 and M3; the ECO had judged slew before its reroute only, and passed.
Design area 7,483 um2, 52.1% utilization.

Top: the ECO took 7 drive steps, left 2 nets over 260 ps at the strongest drive, split 1 long net, put 321 hold buffers and left 9 hold endpoints (``u_slice_1/dout_credit`` -6.5 ps on the flow's flat model among them); no net was over 320 ps before its reroute.
The TAP's buffers for the tck modes went in front of ``tdi``'s load (12) and ``tms``'s load (3) and one gate on the instruction register's branch into ``request`` (1), none at a D pin.
The final report read setup 0.0 ps (slow), hold +1.0 ps (fast), no pin over the slew limit at any corner, and the slices +15.3 ps (slow) and +9.3 ps (fast) off the top's registers on the slices' views.
Design area 122,507 um2.

Sign-off and checks
-------------------

.. code-block:: text

   FAIL  signoff_slice   SIGNOFF FAIL macsec_slice: 25 passed; failed: ir, slack, electrical, record
         fail slew/func/SS: 35 pins over; worst _21512_/A1 0.4276 ns (at most 0.32)
         fail slew/func/FF: 37 pins over; worst _21512_/A1 0.4721 ns (at most 0.32)
         fail setup/func/SS: -0.002227 ns (at least 0), cfgup_ready to _31443_/ENA; 1 of 15462 endpoints miss
         fail drop/VSS: 0.43371 % (at most 0.4), 3.04 mV at clkbuf_8_149_0_clk_regs (42.66, 81)
         fail setup_slack_ns: -0.002227, recorded as 0.0181 (within 0.0178)
   FAIL  signoff_top     SIGNOFF FAIL macsec_top: 29 passed; failed: levels
         fail macsec_slice: build/signoff/macsec_slice/report.json says FAIL
   PASS  slice_utilization  52.1%
   PASS  sim-shift-slice, sim-bist-slice, sim-four-state, sim-bist-top, sim-shift-top
   PASS  top_ir, slvt_share (slice 6.8%, top's own 2.5%, whole top 6.2%), scan_chains, handoff, handoff_compare
   FAIL  ir_drop         slice VDD 0.52% over its share of 0.5%; slice VSS 0.56% over its share of 0.5%

The top's own checks all pass: slack 90 of 90 (setup 0.0 ps, hold +2.7 ps), electrical 31 of 31 with the slices' input pins judged against 320 ps, crossings 17 of 17, exceptions and record.
runs/signoff.csv keeps release-3's figures, since this run is not signed off.

The clock tree check (each slice's mean clock arrival against the top's registers' mean, signed-off netlists and parasitics) fails at every slice:

.. code-block:: text

   slow     slice_0 +42.0 slice_1 +43.6 slice_2 +28.3 slice_3 +31.6 slice_4 +28.9 slice_5 +37.2 slice_6 +34.2 slice_7 +17.3
   typical  slice_0 +31.4 slice_1 +31.4 slice_2 +17.6 slice_3 +21.9 slice_4 +19.1 slice_5 +25.2 slice_6 +23.2 slice_7 +8.5
   fast     slice_0 +26.0 slice_1 +25.0 slice_2 +12.3 slice_3 +17.4 slice_4 +14.3 slice_5 +19.1 slice_6 +17.7 slice_7 +4.7

Its port registers stay within the 44.4 ps port budget at every corner (worst +26.5 ps at slow).
The flow's final report, on the slices' views, had read +15.3 ps (slow) and +9.3 ps (fast) for the slices' mean.

The flat timing check fails in every mode:

.. code-block:: text

   FAIL flat timing: func slow setup -1.4 ps; func fast hold -3.8 ps; shift fast hold -3.1 ps; capture slow setup -1.4 ps;
        capture fast hold -3.1 ps; bist slow setup -1.4 ps; bist fast hold -3.8 ps; tap slow setup -1.4 ps; tap fast hold -3.8 ps
   func     fast   dout credit in      132.1     -3.8    283.9    151.8

Not run: a release tag, and the sign-off record of runs/signoff.csv, which keeps release-3's figures.
