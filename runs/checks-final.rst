checks-final
============

The project's own checks and netlist simulations on the final databases and netlists of slice-route-2 (with slice-eco-1) and top-route-1.

=========================  ======================================================================================
Check                      Result
=========================  ======================================================================================
``sim-shift-slice``        pass: 8 chains of 898 to 899 flops, 995 cycles at 10 ns
``sim-bist-slice``         pass: 6 macros, fail bits 000000, done 5,383 edges after ``bist_run``
``sim-bist-top``           pass: 48 macros read through the TAP, none failing, done after 7,320 edges
``sim-four-state``         pass at both levels: no control output unknown for 400 edges after reset
``sim-shift-top``          fail: chain 1 shifts 7,931 cycles for its 7,930 flops, the other seven pass
scan chains                pass: slice 898 to 899 flops (0.11%), top 7,929 to 7,942 (0.16%), 1,318 lockup latches
SLVT share                 pass: slice 5.3%, top's own cells 2.3%, whole top 4.7%
slice utilization          pass: 51.0% against 52 +- 2 points
flat timing                fail: setup -248.8 ps at slow (``u_slice_3/pnreq_valid`` into a top clock-gate enable),
                           hold -47.7 ps at fast, and 44,486 SPEF names not found in every run
=========================  ======================================================================================

The flat timing read the top's netlist with all eight slice netlists and the flow's own extracted parasitics of both levels (``final.spef`` of the slice for each copy and the top's ``final_<corner>.spef``), since the flat run was started before sign-off had written its own.
Every mode ran at both corners, but 44,486 SPEF names were not found in each run, so many nets were timed without parasitics and these figures are not a complete flat timing.

=======  ================  ================
Mode     Slow: setup/hold  Fast: setup/hold
=======  ================  ================
func     -248.8 / -23.8    115.4 / -47.7
shift    603.8 / -23.8     695.8 / -47.7
capture  -248.8 / -23.8    31.3 / -47.7
bist     -248.8 / -23.8    115.4 / -47.7
tap      -248.8 / -23.8    115.4 / -47.7
=======  ================  ================

The clock-tree and IR checks were not run on the final data: the IR check needs the top's drop from ``make top-ir`` on the routed top, and the clock-tree check the netlists and parasitics that sign-off writes.
