release-2
=========

The release run, built again after the machine that held release-1's build was replaced: a clean clone of commit ``f4fbe70`` into a folder of its own inside the project's folder so that ``lock`` is compared, with ``build/`` linked to an empty cache folder.
The flow's inputs are those of ``9128ca4``, from which release-1 was built; ``f4fbe70`` differs from it only in the pending list, the records and the README.
To fit the session, the steps of ``make signoff`` were run as their own make targets and ``signoff`` commands, side by side where their inputs allowed, and not by one ``make signoff``; each used the thread counts that ``make signoff THREADS=4 CHECK_THREADS=8`` gives it (4 for the flow's stages, 8 for detailed routing and the ECO).
The sign-off step of each level was the ``--release`` run itself, written to the folder that ``make signoff`` uses, so the project's checks read its results.

Slice
-----

``make slice-final THREADS=4`` took 38 min 31 s, beside another slice build.
Its ECO put 25 hold buffers and left 0 router violations, as in release-1.

``signoff run signoff/macsec_slice.toml --release -j 4 --out build/signoff/macsec_slice`` (35 min):

.. code-block:: text

   SIGNOFF PASS macsec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal release-1's: setup +20.7 ps at SS, hold +5.2 ps at FF, IR drop 0.28% at the workload's 49.05 mW, 4,612.8 um2 of cells, 275.0 mm of wire, clock slew 44.0 ps at TT, utilization 51.7%, no DRC marker on the sampled windows.

.. code-block:: text

   PASS  sim-shift-slice  8 chains of 919 to 920 flops, 1016 cycles at 10.0 ns (43 s)
   PASS  sim-bist-slice   slice, 6 macros, fail bits 000000 as expected, done after 5383 edges (44 s)

Top
---

``make top-synth`` ran first and ``make top-final top-gds THREADS=4`` started once the slice's tree was built, since the top's stages up to its ECO read only the slice's tree and its scan chains; it took 2 h 8 min, beside the slice's routing, another slice build and a second top build.
Its tree stage put 6 delay buffers on the registers' side and left the slices -7.3 ps (slow) and +16.5 ps (fast) off the top's registers.
Its ECO put 225 hold buffers, left the TAP's 11 endpoints, which sign-off's tck modes time apart, and 0 router violations, as in release-1.

``signoff run signoff/macsec_top.toml --release -j 8 --out build/signoff/macsec_top`` (85 min, beside other runs):

.. code-block:: text

   PASS  slack        90 of 90 items passed, 1821 s
   PASS  drc          3 of 3 items passed, 2926 s
           note: the deck ran on 340 of the die's 1696 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 3211 s
   PASS  routing      6 of 6 items passed, 5094 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS macsec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal release-1's: setup 0.0 ps at SS (lockup latches at their borrowing limit), +338.5 ps in shift, hold +6.0 ps at FF, IR drop 0.49% at 403.9 mW, 4,996.9 um2 of the top's own cells, 588.0 mm of wire, clock slew 45.4 ps at TT, 178,070 cells at both levels.
``mutants`` notes survivor 4, as listed.

``make top-ir THREADS=4`` (the top's static drop at 1.25 times, flow stage) passed.

.. code-block:: text

   PASS  sim-four-state  slice pass, top pass (146 s)
   PASS  sim-bist-top    48 macros read through the TAP, 0 failing as expected, done after 7320 edges (1108 s)
   PASS  sim-shift-top   8 chains of 8138 to 8147 flops, 8243 cycles at 10.0 ns (1913 s)

The layout pictures ``runs/macsec_slice_final.png`` and ``runs/macsec_top_final.png`` show this run's final databases (``make runs/macsec_slice_final.png top-final-picture``).

Project's checks
----------------

``make signoff-checks CHECK_THREADS=4`` on the release's databases and sign-off folders (the same steps as in ``make signoff``):

.. code-block:: text

   PASS  slvt_share         slice 6.2%, top's own 2.0%, top with 8 slices 5.6%, limit 28%
   PASS  scan_chains        slice 919 to 920 flops (0.11%), 124 lockup latches; top 8138 to 8147 flops (0.11%),
                            1317 lockup latches, limit 2%
   PASS  slice_utilization  51.7% (cells, taps and macros over the core), target 52 +- 2 points
   PASS  clock_tree         slice slow 276.0 ps mean, 58.4 ps skew, slice fast 164.2 ps mean, 35.7 ps skew,
                            top slow 623.2 ps mean, 269.1 ps skew, top fast 396.8 ps mean, 156.9 ps skew
   FAIL  ir_drop            rail  slice (mV, %)   top (mV, %)    sum (mV, %)   limit
                            VDD   2.85  0.41%     12.80  1.83%   15.65  2.24%  3.0%
                            VSS   3.88  0.55%     12.60  1.80%   16.48  2.35%  3.0%
                            slice VSS 0.55% over its share of 0.5%
   FAIL  flat_timing        mode     corner  setup WNS   TNS     hold WNS   TNS
                            func     slow    -10.7       -46.0   15.6       0.0
                            func     fast     75.0        0.0    -3.4      -12.2
                            capture  slow    -10.5       -44.6   15.6       0.0
                            shift    fast    541.2        0.0    -3.4      -12.2
                            (bist and tap as func; no SPEF name missed, no driver without parasitics)
   4 passed, 2 failed

Both failures are those of release-1 and stand in ``signoff/pending`` (``ir_drop_levels``, ``flat_timing``), with three attempts each (slice-ir-2, slice-ir-3; top-eco-ocv-1, top-eco-ocv-2, top-cts-9).

Hand-off
--------

``make handoff THREADS=4`` passed in 11 min 10 s:

.. code-block:: text

   slice  PASS  files        14 views, 267.0 MB
          PASS  netlists     853 port bits, 25432 cells, 205589 physical-only cells added
          PASS  abstract     size 120.96 x 120.96 um, 853 signal pins, VDD M6 23; VSS M6 23, obstructions M1 to M6
          PASS  liberty      mean clock-to-output slow 416.4 ps, typical 299.3 ps, fast 233.0 ps, 3 compared with the views that the top reads
          PASS  constraints  4 modes
   top    PASS  files        15 views, 577.4 MB
          PASS  netlists     3641 port bits, 31971 cells, 1334851 physical-only cells added
          PASS  abstract     size 524.16 x 315.36 um, 3641 signal pins, VDD M8 63 M9 105 bumps 297; VSS M8 63 M9 105 bumps 297, obstructions M1 to M7
          PASS  liberty      mean clock-to-output slow 777.6 ps, typical 585.0 ps, fast 475.7 ps
          PASS  constraints  5 modes

``make handoff-compare THREADS=4`` (15 min 42 s) timed the top in functional mode on the hand-off netlists and parasitics with the slice's models and flat, and each worst path of the model run flat through the same slice pin:

.. code-block:: text

   corner   check  paths                 model     flat model-flat
   slow     setup  into the slices         8.7    -10.7       19.4
   slow     setup  out of the slices       0.0      0.0        0.0
   slow     hold   into the slices        78.9     50.1       28.8
   fast     setup  into the slices       160.2    132.2       28.0
   fast     hold   every path              6.0     -3.4        9.4
   fast     hold   same path in            6.1      8.5       -2.4
   mean clk arrival at the registers, which the port budgets count from:
     slow model: 612.7 ps     slow flat: 623.2 ps
     fast model: 376.1 ps     fast flat: 396.8 ps

The model reads the slices' inputs 19.4 ps better than flat timing at slow on ``dout4_credit`` and 9.5 ps better at fast on hold, where flat timing's worst path is ``pnrsp_pn[423]`` into slice 6's ``u_rob.land_pn[39]`` and the model's own worst path through the same pin reads 2.4 ps worse than flat.
The two runs' port budgets count from different mean arrivals, 10.5 ps apart at slow and 20.7 ps at fast, since the model run sees only the top's registers.

Release
-------

Both levels read SIGNOFF PASS in their ``--release`` runs, ``lock`` included, so this run is release 1.0, tagged ``v1.0`` on the commit that records it.
Its flow and configuration are those of ``f4fbe70``; the commits between it and the tag change records and documents only.
Two of the project's own checks fail on it, as listed above, and the README says so.

A fresh clone of ``458de2f`` ran ``.ci/run`` with an empty ``HOME`` and only ``PATH`` and ``FLOW_HOME`` set: ``6 passed, 0 failed`` in 9 min 31 s.
The steps of the README's "Rebuilding from a fresh clone", as they stood then (history, Building and testing at release 1.0), were otherwise followed by this run, except that ``make signoff`` was run as its steps, as described at the top.
