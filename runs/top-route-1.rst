top-route-1
===========

The top's first pass through scan insertion, its clock tree and routing, ``make top-scan top-cts top-route`` on a placement from the slice views of the slice's ``cts.odb``.

.. code-block:: text

   top flops: 5966 in 8 segments, clock branches: 267
   lockup latches: 326, 262 at changes of branch, 64 at partition crossings
   chain lengths: 7929 to 7942, balance 0.16% (limit 2.0%)

   clock clk, 6292 register clock pins
   corner   insertion min   mean    max   skew (ps)
   slow             443.3   503.4  683.0  239.7
   fast             253.7   317.0  374.2  120.5
   clock network input pins: 7787, worst slew 162.9 ps at clkbuf_0__18685_/A, 123 over 60 ps
   slices  corner   insertion   registers mean   top registers mean   offset (ps)
           slow         174.8            520.6                503.4      17.2

   corner   setup WNS   setup TNS    hold WNS    hold TNS (ps)      (global-route parasitics, after repair)
   slow        -418.3   -359627.9         3.9         0.0
   fast        -226.1     -8399.2       -11.7       -23.7

Global routing had no overflow, with 14.6% of the resources used and 686 mm of wire after repair.
The slices' registers sit 17 ps after the top's own at the slow corner, within the 44.4 ps bound.

Timing is far from met.
The worst paths run from ``scan_en`` into the TAP's registers and from the TAP's instruction register into the enables of clock gates, and the TAP's registers see the clock 450 ps later than the core registers they talk to.
The flow's constraints leave ``test_mode`` free, so that both clocks reach the TAP through its clock multiplexer, and the clock tree then balanced the TAP's branch against the whole tree with a chain of about 20 delay buffers on ``tck``.
The clock tree also has 123 clock pins over 60 ps of slew and 240 ps of skew at the slow corner.
Detailed routing was started on this database with setup 418 ps short, against the rule of routing only near-met timing, so that the first full sign-off run of the top could be made from a GDS.
It was still in its first iteration at four threads after more than two hours, and nothing here has been through sign-off.
