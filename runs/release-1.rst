release-1
=========

The release run: a clean clone of commit ``9128ca4`` into an empty folder, with an empty ``build/``, and one ``make signoff CHECK_THREADS=8`` (thread count of the flow left at its default, 4, and 8 for detailed routing), started at 20:57 UTC.
Before its first sign-off step the clone was advanced to ``dcebca8``, whose changes from ``9128ca4`` are the pending list (the two rows of the top's M4.W.3 item, which the new slice GDS closed, taken out) and records; no input of a flow stage changed.
The clone lies outside the project's parent folder, so the ``lock`` check of its sign-off steps reads N/A (no specification lock beside it).

Layout
------

============================  ===========================================================================
Step                          Result
============================  ===========================================================================
``slice_layout``              PASS, 38 minutes (synthesis to GDS, beside other runs)
``top_layout``                PASS, 2 h 12 min (synthesis to GDS); the top's ECO put 225 hold buffers
                              (889 on the main build, whose slice came out of a stage-by-stage build and
                              differs in its ECO: 25 hold buffers against 27)
``signoff_slice``             SIGNOFF PASS macsec_slice: 28 passed; not applicable: lock, frozen, antenna,
                              rebuilt, levels, faults
``signoff_top``               SIGNOFF PASS macsec_top: 29 passed; not applicable: lock, frozen, antenna,
                              rebuilt, faults
============================  ===========================================================================

=============================  ======================  ======================
Figure (sign-off)              slice                   top
=============================  ======================  ======================
setup slack                    +20.7 ps (SS)           0.0 ps (SS, lockup
                                                       latches at their
                                                       borrowing limit)
hold slack                     +5.2 ps (FF)            +6.0 ps (FF)
IR drop at the workload        0.28%                   0.49%
power at the workload          49.05 mW                403.9 mW
cell area                      4,612.8 um2             4,996.9 um2
wire                           275.0 mm                588.0 mm
clock slew at TT               44.0 ps                 45.4 ps
utilization                    51.7%
DRC markers (sampled windows)  0                       0
cells, both levels                                     178,070
=============================  ======================  ======================

After sign-off
--------------

``top_ir`` (the top's static drop at 1.25 times, flow stage) passed.
The project's checks, as far as they had run when this record was written:

.. code-block:: text

   PASS  slvt_share         slice 6.2%, top's own 2.0%, top with 8 slices 5.6%, limit 28%
   PASS  scan_chains        slice 919 to 920 flops (0.11%), 124 lockup latches; top 8138 to 8147 flops (0.11%),
                            1317 lockup latches, limit 2%
   PASS  slice_utilization  51.7%, target 52 +- 2 points
   PASS  clock_tree         slice slow 276.0 ps mean, 58.4 ps skew; slice fast 164.2 ps mean, 35.7 ps skew;
                            top slow 623.2 ps mean, 269.1 ps skew; top fast 396.8 ps mean, 156.9 ps skew
   FAIL  ir_drop            slice VSS 0.55% over its share of 0.5%

``signoff run signoff/macsec_slice.toml --release -j 4`` on the release build, run from a clone of ``dcebca8`` inside the project's folder whose ``build`` links to the release build (so that ``lock`` is compared):

.. code-block:: text

   SIGNOFF PASS macsec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

When the session stopped, the project's ``flat_timing`` check, the five netlist simulations, ``make handoff`` and ``signoff run signoff/macsec_top.toml --release`` had not finished.

Resumed steps
-------------

The next session ran the steps that had not finished on the same build, each as the command that ``make signoff`` gives it (its log in ``build/checks/logs``), and not as one uninterrupted ``make signoff``:

.. code-block:: text

   FAIL  flat_timing       func: setup -10.7 ps at slow (dout4_credit into slice 4's dout_credit port register,
                           TNS -46.0 ps), hold -3.4 ps at fast (pnrsp_pn[423] into slice 6's u_rob.land_pn[39],
                           TNS -12.2 ps); bist and tap the same; capture setup -10.5 ps; shift hold -3.4 ps
   PASS  sim-shift-slice   8 chains of 919 to 920 flops, 1,016 cycles (37 s)
   PASS  sim-shift-top     8 chains of 8,138 to 8,147 flops, 8,243 cycles at 10 ns (1,677 s)
   PASS  sim-bist-slice    6 macros, fail bits 000000, done after 5,383 edges (39 s)
   PASS  sim-bist-top      48 macros through the TAP, none failing, done after 7,320 edges (913 s)
   PASS  sim-four-state    slice and top

The release build's flat figures are about half those of the main build (setup -21.4 ps, hold -10.7 ps, checks-pass4), whose slice came out of a stage-by-stage build with a different ECO.

``make handoff`` passed in about 11.5 minutes:

.. code-block:: text

   slice  14 views, 267.0 MB; 853 port bits; abstract 120.96 um square, VDD and VSS on M6, 23 pins each;
          Liberty mean clock-to-output slow 416.4 ps, typical 299.3 ps, fast 233.0 ps, all 3 equal to the
          views that the top reads
   top    15 views, 577.4 MB; 3,641 port bits, 31,971 cells; abstract 524.16 x 315.36 um, VDD and VSS on
          M8 (63) and M9 (105), 297 bump feed points, obstructions M1 to M7; Liberty mean clock-to-output
          slow 777.6 ps, typical 585.0 ps, fast 475.7 ps; 5 modes; 36,731 nets

``signoff run signoff/macsec_top.toml --release -j 8`` had passed ``lock``, ``design``, ``bench``, ``size``, ``structure``, ``coverage``, ``mutants`` (survivor 4, as listed), ``drc`` (340 windows, 2,945 s) and ``ir`` when the machine was shut down, and ``make handoff-compare`` was running; neither has a result.
The machine was replaced, and the release build went with it.
Release 1.0 was not made from this run; release-2 builds the same flow again from a clean checkout.
