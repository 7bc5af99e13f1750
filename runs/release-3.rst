release-3
=========

The release run of release 1.1: one ``make signoff`` with its default thread counts, from a clean clone of ``c366949`` into ``/work/rel3``, beside the project's folder so that ``lock`` is compared, with ``build/`` linked to an empty cache folder.
It started at 19:56 UTC on 2026-12-28 and ran to its end without a stop.
Its schedule is that of signoff-schedule-1 (``scripts/signoff.sh``): 12 threads at most while the layouts are built, then 15.
Beside it ran only the probes of top-flat-5 (three threads while the layouts were built), the register-to-register report below (one thread, after the simulations of the first phase had ended) and, from 22:28 to 22:59, the trial top-eco-slew-1 (six threads, beside the top's sign-off, so up to 14 threads at once).


Steps
-----

The closing lines of ``make signoff`` (``build/checks/steps.tsv``, sorted by start; wall times in h:mm:ss):

.. code-block:: text

   step               threads     start       end      wall  result
   top_synth                4   0:00:00   0:00:25   0:00:25  PASS
   slice_tree               4   0:00:00   0:06:05   0:06:05  PASS
   slice_layout             8   0:06:05   0:37:33   0:31:28  PASS
   top_route_global         4   0:06:06   0:43:31   0:37:25  PASS
   signoff_slice            4   0:37:33   1:03:55   0:26:22  PASS
   top_layout               8   0:43:31   1:51:27   1:07:56  PASS
   slice_utilization        4   1:03:55   1:03:58   0:00:03  PASS
   sim-shift-slice          1   1:03:58   1:04:32   0:00:34  PASS
   sim-bist-slice           1   1:04:32   1:05:01   0:00:29  PASS
   sim-four-state           1   1:51:27   1:54:15   0:02:48  PASS
   top_ir                   4   1:51:27   1:57:03   0:05:36  PASS
   sim-bist-top             1   1:51:27   2:06:34   0:15:07  PASS
   sim-shift-top            1   1:51:27   2:18:45   0:27:18  PASS
   signoff_top              8   1:51:27   3:03:58   1:12:31  FAIL
   ir_drop                  4   1:57:03   1:58:43   0:01:40  PASS
   slvt_share               4   1:58:43   1:58:54   0:00:11  PASS
   scan_chains              4   1:58:54   1:59:10   0:00:16  PASS
   handoff                  4   1:59:10   2:10:14   0:11:04  PASS
   handoff_compare          4   2:10:14   2:22:53   0:12:39  PASS
   flat_timing              8   3:03:58   3:21:13   0:17:15  FAIL
   clock_tree               4   3:03:59   3:11:35   0:07:36  PASS
   run                          0:00:00   3:21:13   3:21:13  
   19 passed, 2 failed

Each step's last line:

.. code-block:: text

   signoff: started 2026-12-28 19:56 UTC, 12 threads at most, then 15
   PASS  top_synth
         FLOW_DESIGN_JSON=design.json env TMPDIR=/tmp yosys -q -l build/macsec_top/logs/synth.log -c flow/top/synth.tcl
   PASS  slice_tree
         [INFO PSM-0040] All shapes on net VSS are connected.
   PASS  slice_layout
         build/macsec_slice/final.gds: 143 cells
   PASS  top_route_global
         [INFO ANT-0001] Found 0 pin violations.
   PASS  signoff_slice
         SIGNOFF PASS macsec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  slice_utilization
         PASS slice utilization: 51.8% (cells, taps and macros over the core), target 52 +- 2 points
   PASS  sim-shift-slice
         sim-shift-slice PASS: 8 chains of 919 to 920 flops, 1016 cycles at 10.0 ns (34 s, log build/netsim/shift-slice/run.log)
   PASS  sim-bist-slice
         sim-bist-slice PASS: slice, 6 macros, fail bits 000000 as expected, done after 5383 edges (28 s, log build/netsim/bist-slice/run.log)
   PASS  top_layout
         build/macsec_top/final.gds: 180 cells
   PASS  sim-four-state
         sim-four-state PASS: slice pass, top pass (168 s, log build/netsim/four-state/run.log)
   PASS  top_ir
         ######################################
   PASS  ir_drop
         PASS ir drop: worst rail 2.28% with both levels added, limit 3.0% (slice 0.5%, top 2.5%)
   PASS  slvt_share
         PASS slvt share: slice 6.1%, top's own 2.2%, top with 8 slices 5.6%, limit 28%
   PASS  scan_chains
         PASS scan chains: slice 919 to 920 flops (0.11%), 124 lockup latches; top 8135 to 8149 flops (0.17%), 1318 lockup latches, limit 2%
   PASS  sim-bist-top
         sim-bist-top PASS: 48 macros read through the TAP, 0 failing as expected, done after 7320 edges (907 s, log build/netsim/bist-top/run.log)
   PASS  handoff
         mv build/handoff/reports/macsec_top.rpt.part build/handoff/reports/macsec_top.rpt
   PASS  sim-shift-top
         sim-shift-top PASS: 8 chains of 8135 to 8149 flops, 8245 cycles at 10.0 ns (1638 s, log build/netsim/shift-top/run.log)
   PASS  handoff_compare
         mv build/handoff/reports/model_flat.rpt.part build/handoff/reports/model_flat.rpt
   FAIL  signoff_top (build/checks/logs/signoff_top.log)
         SIGNOFF FAIL macsec_top (not signed off): 27 passed; failed: electrical, exceptions, record; not applicable: frozen, antenna, rebuilt, faults
   PASS  clock_tree
         PASS clock tree: slice slow 296.1 ps mean, 61.9 ps skew, slice fast 174.6 ps mean, 33.6 ps skew, top slow 647.8 ps mean, 298.0 ps skew, top fast 410.0 ps mean, 176.4 ps skew; every register cloc
   FAIL  flat_timing (build/checks/logs/flat_timing.log)
         FAIL flat timing: func fast hold -5.1 ps; shift fast hold -5.3 ps; capture fast hold -5.3 ps; bist fast hold -5.1 ps; tap fast hold -5.1 ps

Slice
-----

``signoff run signoff/macsec_slice.toml --release -j 4`` (26 min 22 s):

.. code-block:: text

   SIGNOFF PASS macsec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +16.1 ps at SS and hold +2.5 ps at FF (func and capture), utilization 51.8%, IR drop 0.34% at the workload's 49.01 mW, 4,625.2 um2 of cells, 275.2 mm of wire, clock slew 37.5 ps at TT, skew 61.9 ps, no DRC marker on the sampled windows, 0 router violations.
The slice is that of slice-ir-4 (the memories under the top's M7 pairs); its figures equal slice-ir-4's.

Top
---

The tree stage put 5 delay elements in the slices' balance (one wire pair and three SLVT buffers on the registers' side) and left the slices -7.9 ps (slow) and -1.4 ps (fast) off the top's registers on the placement estimate.
Global routing read setup -44.0 ps at slow on the slices' ``dout_credit`` pins after its three repair rounds; the routed top read 0.0 ps before its ECO.
The ECO took 124 drive steps, put 93 hold buffers, left the TAP's 16 endpoints that sign-off's tck modes time apart, and routed with 0 violations in one attempt.
On the routed top the slices sit -2.0 ps (slow), -1.5 ps (typical) and +0.1 ps (fast) off the top's registers, within the specification's 5 ps.
Scan: chain 0 starts on a crossbar register, as the scan stage now asks; chain 7 ends on the TAP's ``dr_shift[47]``.

``signoff run signoff/macsec_top.toml --release -j 8``:

.. code-block:: text

   PASS  crossings    17 of 17 items passed, 1185 s
   PASS  lvs          7 of 7 items passed, 1682 s
   FAIL  electrical   21 of 31 items passed, 1812 s
   PASS  slack        90 of 90 items passed, 1814 s
   PASS  drc          3 of 3 items passed, 2402 s
   PASS  ir           2 of 2 items passed, 3340 s
   FAIL  exceptions   2 of 3 items passed, 3887 s
   FAIL  record       21 of 22 items passed, 0 s
   SIGNOFF FAIL macsec_top (not signed off): 27 passed; failed: electrical, exceptions, record; not applicable: frozen, antenna, rebuilt, faults
           fail slew/func/SS: 1 pins over; worst pnrsp_pn[42]$_DFF_P_/D 0.3364 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst pnrsp_pn[42]$_DFF_P_/D 0.3237 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst pnrsp_pn[42]$_DFF_P_/D 0.3364 ns (at most 0.32)

The flow's own final report shows the same pin: ``pnrsp_pn[42]$_DFF_P_/D``, 336.43 ps against 320 ps at slow.
Its net runs 230 um from the crossbar's response multiplexer (``place13043`` at x = 326.9 um) to the register at x = 123.8 um.
The ECO's drive-up takes one step a pass over three passes: it took the driver from BUFx3 to BUFx8, which is not the strongest drive, so the net was neither listed as left over nor split half way.

Project's checks
----------------

.. code-block:: text

   PASS  ir_drop      VDD slice 0.45%, top 1.83%, sum 2.28%; VSS slice 0.43%, top 1.80%, sum 2.23%; limit 3.0% (slice 0.5%, top 2.5%)
   PASS  slvt_share   slice 6.1%, top's own 2.2%, top with 8 slices 5.6%, limit 28%
   PASS  scan_chains  slice 919 to 920 flops (0.11%), 124 lockup latches; top 8135 to 8149 flops (0.17%), 1318 lockup latches
   PASS  slice_utilization  51.8%
   PASS  clock_tree   slice slow 296.1 ps mean, 61.9 ps skew; top slow 647.8 ps mean, 298.0 ps skew; slices at the top's mean
   FAIL  flat_timing  mode     corner  setup WNS   TNS    hold WNS    TNS
                      func     slow       0.0      0.0       9.3      0.0
                      func     fast      66.4      0.0      -5.1    -83.1
                      shift    fast     484.9      0.0      -5.3    -89.2
                      capture  fast       0.0      0.0      -5.3    -89.3
                      (bist and tap as func)

``dout_credit`` window
----------------------

The flat check's interface table gives the link from the ``dout_credit`` pins to the slices' registers against the 283.9 ps that the crypto-engine link leaves:

.. code-block:: text

   mode     corner interface           setup     hold   budget     used
   func     slow   dout credit in        3.0     32.5    283.9    280.9
   func     fast   dout credit in      128.0     -2.8    283.9    155.9
   capture  slow   dout credit in        5.2     34.7    283.9    278.7

It meets setup with 3.0 ps and misses hold at fast by 2.8 ps; the worst flat hold (-5.1 ps) is on ``din0_data[157]`` into slice 0's ``u_lookup.din_data_port[157]``.

Register-to-register setup
--------------------------

``scripts/report_reg2reg.tcl`` (``make report-reg2reg``, run on this run's databases from the commit that records it) times the routed top at slow in each mode with the slice's final views and the top's extracted parasitics, and leaves out paths from or to a port or a lockup latch, since the latches' borrowing gives those 0.0 ps by design:

.. code-block:: text

   REG2REG func     slow  worst    22.3 ps of 14585 endpoints; every path     0.0 ps at scan_lockup_2_73/D
   REG2REG      22.3  u_xbar.u_match.source_open[4]$_SDFF_PN0_/QN -> bankreq_valid[7]$_SDFF_PN0_/D (register to register)
   REG2REG      25.4  u_slice_0/bankrsp_pn[17] -> pnrsp_pn[17]$_DFF_P_/D (slice to register)
   REG2REG shift    slow  worst  4618.4 ps of 14523 endpoints; every path   286.9 ps at u_test_access.instruction[3]$_DFFE_NN0P_/D
   REG2REG capture  slow  worst    22.3 ps of 14546 endpoints; every path     0.0 ps at scan_lockup_7_318/D
   REG2REG bist     slow  worst    22.3 ps of 14585 endpoints; every path     0.0 ps at scan_lockup_2_73/D
   REG2REG tap      slow  worst    22.3 ps of 14585 endpoints; every path     0.0 ps at scan_lockup_2_73/D

Hand-off
--------

``make handoff`` (11 min 4 s):

.. code-block:: text

   slice  PASS  files        14 views, 266.9 MB
          PASS  netlists     853 port bits, 25606 cells, 204999 physical-only cells added
          PASS  abstract     size 120.96 x 120.96 um, 853 signal pins, VDD M6 23; VSS M6 23, obstructions M1 to M6
          PASS  liberty      mean clock-to-output slow 440.1 ps, typical 315.5 ps, fast 244.9 ps, 3 compared with the views that the top reads
          PASS  constraints  4 modes
          PASS  parasitics   26379, 26379, 26379 nets
          PASS  layout       62.2 MB
   top    PASS  files        15 views, 577.5 MB
          PASS  netlists     3641 port bits, 31017 cells, 1336338 physical-only cells added
          PASS  abstract     size 524.16 x 315.36 um, 3641 signal pins, VDD M8 63 M9 105 bumps 297; VSS M8 63 M9 105 bumps 297, obstructions M1 to M7
          PASS  liberty      mean clock-to-output slow 809.4 ps, typical 605.5 ps, fast 490.4 ps
          PASS  constraints  5 modes
          PASS  parasitics   35777, 35777, 35777 nets
          PASS  layout       214.4 MB

``make handoff-compare`` timed the top in functional mode on the hand-off's netlists and parasitics, with the slice's models and flat (slack in ps):

.. code-block:: text

   corner   check  paths                 model     flat model-flat
   slow     setup  every path              0.0      0.0        0.0
   slow     setup  into the slices        28.3      3.0       25.3
   slow     hold   into the slices        54.3     32.5       21.8
   fast     setup  into the slices       145.0    128.0       17.0
   fast     hold   every path              6.0     -5.1       11.1
   fast     hold   into the slices         7.1     -5.1       12.2
   fast     hold   out of the slices       6.2      6.0        0.2
     slow max into: model {dout0_credit u_slice_0/dout_credit}, flat {dout3_credit u_slice_3/u_egress.dout_credit_port$_DFF_P_/D}
     fast min all: model {pnrsp_pn[412]$_DFF_P_/QN pnrsp_pn[234]$_DFF_P_/SI}, flat {din0_data[157] u_slice_0/u_lookup.din_data_port[157]$_DFF_P_/D}

Release 1.0 against release 1.1
-------------------------------

==========================================  ==============================  ==============================
figure                                      v1.0 (release-2)                v1.1 (release-3)
==========================================  ==============================  ==============================
``make signoff``                            steps run one at a time         one run, 21 steps, 3 h 21 min
slice sign-off                              PASS, 29                        PASS, 29
slice setup SS / hold FF                    +20.7 / +5.2 ps                 +16.1 / +2.5 ps
slice IR drop (sign-off), power             0.28%, 49.05 mW                 0.34%, 49.01 mW
slice utilization                           51.7%                           51.8%
top sign-off                                PASS, 30                        FAIL, 27 (electrical, exceptions, record)
top setup SS / hold FF (sign-off)           0.0 / +6.0 ps                   0.0 / +6.0 ps (slack 90 of 90)
top's worst register-to-register, func SS   not read                        +22.3 ps
IR check at 1.25x, worst rail               slice 0.55% (miss), sum 2.35%   slice 0.45%, sum 2.28% (pass)
flat timing setup / hold                    -10.7 / -3.4 ps                 0.0 / -5.1 ps
slices against top registers, slow / fast   -2.9 / +18.2 ps                 -2.0 / +0.1 ps
SLVT share (whole top)                      5.6%                            5.6%
netlist simulations                         5 pass                          5 pass
hand-off and comparison                     pass                            pass
==========================================  ==============================  ==============================

Failures
--------

.. code-block:: text

   FAIL  signoff_top  SIGNOFF FAIL macsec_top (not signed off): 27 passed; failed: electrical, exceptions, record
         fail slew/func/SS: 1 pins over; worst pnrsp_pn[42]$_DFF_P_/D 0.3364 ns (at most 0.32)   (and the same pin in every mode at SS and TT)
         fail paths: 1 of 21 exceptions match no path in any mode: set_false_path at constraints/macsec_top_common.sdc:100
         fail exceptions: 21, recorded as 20 (within 0.02)
   FAIL  flat_timing  func fast hold -5.1 ps; shift fast hold -5.3 ps; capture fast hold -5.3 ps; bist fast hold -5.1 ps; tap fast hold -5.1 ps

Causes: the slew is the ECO's three drive-up passes (above); the unused false path is the one that top-flat-4 added for a chain head on a TAP register, which the scan stage no longer allows (``5fa4b3a``), and ``record`` counts that exception; flat hold misses on the descriptor ports' paths, whose minimum input delay of 12 ps in the flow's constraints takes back the slices' hold OCV on ``din`` as well as on ``dout_credit``.

A trial, top-eco-slew-1 (``runs/top-eco-slew-1.diff``, not in the flow), ran the ECO and the final stages again from this run's routed top with twelve drive passes and the ``din`` ports' minimum input delay set back to 0: it put 311 hold buffers and split 3 long nets, and the flow's final report then read one pin over the limit, ``pnrsp_tag[5]$_DFF_P_/D`` at 326.7 ps, and hold +5.6 ps at fast. Neither sign-off nor flat timing was run on it. The trial also drops the unused false path.

Release
-------

The run closed ``19 passed, 2 failed`` in 3 h 21 min, under the 4 h 30 min asked for.
Release 1.1 is tagged ``v1.1`` on ``c366949``, the commit that this run checked out. The design is not signed off: the top reads SIGNOFF FAIL (electrical, exceptions, record) and the project's flat timing check misses hold by 5.1 ps; both stand in ``signoff/pending``.
