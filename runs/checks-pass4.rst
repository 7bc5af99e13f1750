checks-pass4
============

The project's own checks (``make signoff-checks CHECK_THREADS=4``) on the main build after top-signoff-4: the slice of slice-signoff-6 and the top of top-eco-1, whose databases are those of checks-pass3 (only the GDS was streamed again), with the netlists and parasitics that slice-signoff-6 and top-signoff-4 wrote.

.. code-block:: text

   PASS  slvt_share         slice 6.2%, top's own 2.1%, top with 8 slices 5.6%, limit 28%
   PASS  scan_chains        slice 919 to 920 flops (0.11%), 124 lockup latches; top 8138 to 8147 flops (0.11%),
                            1317 lockup latches, limit 2%
   PASS  slice_utilization  51.7% (cells, taps and macros over the core), target 52 +- 2 points
   PASS  clock_tree         slice slow 276.2 ps mean, 58.9 ps skew; slice fast 164.3 ps mean, 38.7 ps skew;
                            top slow 623.9 ps mean, 260.9 ps skew; top fast 398.3 ps mean, 157.2 ps skew
   FAIL  ir_drop            slice VSS 0.55% over its share of 0.5%
   FAIL  flat_timing        func slow setup -21.4 ps; func fast hold -10.7 ps; shift fast hold -10.7 ps;
                            capture slow setup -20.3 ps; capture fast hold -10.7 ps; bist and tap as func
   4 passed, 2 failed

The figures equal checks-pass3's. The netlist simulations and the hand-off were not run again on the main build.
