top-t4
======

The trial of issue 23's fixes on the top before release 1.2: the top from its global route to GDS with the flow of commit ``490f8c2``, then ``signoff run signoff/macsec_top.toml --release -j 8`` into its own folder, the flat timing check and the clock tree check.
It ran in a worktree of ``490f8c2`` with a build folder of its own, which started as a copy of release-3's (the slice's databases, views and sign-off results, the top's synthesis, floorplan, power grid, placement, scan and tree).
The top's placement, scan and tree stages are release-3's and were not run again (``make -o`` on them), although the changed constraints are inputs of theirs: those stages ran with release-3's constraints, so din's minimum input delay was still 12 ps in the tree stage's hold repair.
Route, ECO, final and GDS ran at the release run's thread counts (4, detailed routing 8).

Readings on release-3 that led to the changes
---------------------------------------------

Slew.
A script that lists every pin over a given slew at the slow corner, with its net's driver, length and load (run on release-3's global-routed and routed tops), read ``pnrsp_pn[42]``'s D pin at 319.0 ps on global-route parasitics after the route stage's repair and 336.4 ps extracted, behind a BUFx8 over a 230 um net: the route stage ran design repair in its first round only, and setup repair had sized this driver later.
Over the 225 cell pins above 220 ps, extraction read a median of 1.05 and at most 1.30 times the global-route figure.
With the design's own limit at 320 ps, release-3's routed top had one cell pin and 141 slice pins over it on 88 nets (``cfgbc_data`` 96 pins, ``pnrsp_pn`` 23 up to 561 ps, ``scan_en`` 6 up to 1.33 ns, ``test_mode`` 6, ``cfgbc_addr`` 5, ``pnreq_credit`` 4, ``pnrsp_exhausted`` 1): the slices' views carry no slew limit, so neither the flow nor sign-off saw them.
The ECO's drive-up kept one net per driving instance, so it listed one net of each slice, and its split found no net whose name holds brackets: release-3's ``pnrsp_pn[42]`` could not have been split even at the strongest drive.

The ECO's slew requirement, given release-3's routed top, stops the stage on 88 nets (first on a bus pin of a slice that its lookup did not find, which is now found).
Given release-3's routed slice before its ECO, the slice's drive-up takes the one step that release-3 took and the requirement passes.

``dout_credit``.
Release-3's flat timing, read path by path for each slice's credit register (hold at fast, setup at slow): slice 0 -0.5 / +3.2 ps, 1 +2.1 / +21.6, 2 +11.3 / +8.4, 3 +14.3 / +3.0, 4 +0.2 / +20.9, 5 -2.8 / +26.1, 6 +5.2 / +13.8, 7 +2.5 / +13.9.
The flow's figures for the same database and paths, with its constraints: hold within 1.6 ps of these at every slice, setup 24.4 to 26.6 ps better.
Slice 0 carried an RVT hold buffer from the ECO (11.6 ps at fast, 28.0 ps at slow) in front of the slice's pin.
A what-if that swapped only the eight input buffers (BUFx6f SLVT in release-3) gave at best, for slice 5, +2.1 / +16.3 ps (BUFx4 SLVT) and for slice 0 0.0 / +1.6 ps (BUFx2 SLVT).
The stage-by-stage reading is in the specification (Clocking).

Slices' offset.
The clock tree check at the specification's 5 ps, given release-3's signed-off netlists and parasitics, fails: the slices sit +1.9 to +32.5 ps (slow), -1.0 to +25.8 ps (typical) and -1.6 to +22.6 ps (fast) from the top's registers' mean, where the flow's report on the slices' views gave -2.0, -1.5 and +0.1 ps for their mean.
On the clock paths at the slow corner the slices' pins are 27.5 ps apart and the first buffer inside slice 0 takes 64.3 ps with its wire, that of slice 3 52.7 ps, behind 61 ps edges.

The trial
---------

Route stage: the first round's design repair found 337 pins over its slew target and 466 wires over 150 um, and inserted 789 buffers on 498 nets; the second 11 buffers on 8 nets.
Each round closed with no pin over the slew limit and no overflow; setup read -74.6 ps on the eight ``dout_credit`` pins only, which the flow's constraints now time 27 ps tighter (release-3 read -44.0 ps there at this stage and +28 ps after routing), and hold +10.0 ps.

The ECO stage stopped twice on its slew requirement before it passed, each time on ``cfgup_data[167]`` from slice 5 (322.1 ps at a cell 75 um from the slice's pin): first because nets that a slice drives were not split, then because the drive-up listed one net of each slice.
With both mended (``490f8c2``), it took 20 drive steps, left 8 nets over 260 ps at the strongest drive (6 of them driven by a slice), split 7 single-load nets, put 173 hold buffers and routed 10 clock nets again, and no net was over 320 ps after the repair.

Flow's final report (routed, extracted, on the routed slice's views): no pin over the slew limit at the slow, typical or fast corner; hold +6.1 ps (fast); setup -121.6 ps at slow on the TAP's paths from ``tap_state[7]`` to ``dr_shift``, which the flow's constraints time with ``test_mode`` free and both clocks on the TAP's registers (release-3 read -76.2 ps there, and sign-off, which times each mode apart, passed them); the slices -15.3 / -13.3 / -10.6 ps off the top's registers (slow / typical / fast, on the views), with their clock pins 346.5 to 359.8 ps at slow.
Design area 122,607 um2 (release-3 122,358), 9,568 timing repair buffers (8,326).

Sign-off
--------

``signoff run signoff/macsec_top.toml --release -j 8`` on the trial's top was cut off when the session ended, after these checks: lock, design, bench, size, structure, coverage, equiv, rtl, gatesim, lvs, mutants, parasitics, electrical (31 of 31), corners, grid, crossings, placement and macros passed.
Slack failed one item of 90:

.. code-block:: text

   fail setup/capture/SS: -4.9 ps, u_test_access.tap_state[7]/QN to u_test_access.dr_shift[31]/D

The later checks (drc, exceptions, record and the rest), the flat timing check and the clock tree check did not run, and their results are unknown.

The miss comes from the TAP's hold buffers.
``eco_tap.tcl`` lists the TAP's endpoints under the hold margin in the tck modes and the ECO puts their buffers in front of the register's D pin.
``tdi``'s path into ``dr_shift[31]`` took nine there, and in capture mode, where the TAP runs on ``clk``, the same buffers lie on ``tap_state[7]``'s path of one core period.
Sign-off read +20.6 ps of hold at fast on the tck-mode path with the nine in place.

Mend (not yet run): where an endpoint's worst hold path starts at ``tms`` or ``tdi``, ``eco_tap.tcl`` now places the buffers in front of the port's one load, where they delay only that port's paths (bounded by a TCK period in capture mode), and a second session in capture mode takes down any count left at a D pin to what that pin's setup slack holds at the slow buffer delay.
On the trial's routed top before its ECO, that capture-mode session read 55.1 ps of setup at ``dr_shift[31]`` and -63.0 ps at ``dr_shift[0]``, and cut their counts to 1 of 9 and 0 of 2; those readings were not compared with sign-off's and the session is not the measure of the mend.

Not run on the trial: the clock tree check, the flat timing check, the netlist simulations and the hand-off.
