top-route-1
===========

The top's first pass through scan insertion, its clock tree, routing, its final stage and GDS, ``make top-scan top-cts top-route top-final top-gds`` on a placement from the slice views of the slice's ``cts.odb``.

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
It converged in 3 h 10 min at four threads (17,177, 3,407, 2,846, 155, 7, 2, 2 and 0 violations), to 606 mm of wire and 465,812 vias with no antenna violation.
The final stage placed fill, renamed the 597 nets that scan insertion named as their cells and extracted the top, and its timing reads the routed slice's own views.

=========  ==============  ==============  =============  =============  ==========
Corner     Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)  Hold TNS (ps)  Power (mW)
=========  ==============  ==============  =============  =============  ==========
slow       -338.7          -204,340        -23.3          -118           30.0
typical    -166.6          -10,954         -6.4           -26.9          36.5
fast       -146.5          -2,651          -13.9          -227           47.8
=========  ==============  ==============  =============  =============  ==========

The routed slice's mean clock insertion at the slow corner is 267 ps, against the 175 ps estimated at its clock tree, so the slices' registers now sit 114 ps (slow), 99 ps (typical) and 89 ps (fast) after the top's own, and the top's tree needs rebuilding against the routed slice.
Most of the setup miss is on paths that the flow's constraints time at full rate and sign-off never does: ``scan_en`` into SE pins and clock-gate enables (-339 ps), ``rst_n`` into the slices' reset registers (-198 ps, since the input counts from the mean clock arrival of about 540 ps), the TAP's falling-edge instruction register into its clock gates (-311 ps) and shift paths through lockup latches into the slices' ``scan_in`` (-168 ps).
With those paths left out in a probe, slow setup was -131 ps on a crossbar queue register fed from a slice, and fast +85.8 ps.
Hold repair added 12,354 buffers, about 4,700 of them on the 2,288 ``dout`` port bits, and repair cloned 17 clock gates.
At the slow corner 167 clock pins are over 60 ps of slew (worst 136 ps).

The GDS holds 191 cells, with the eight slices from the slice's own GDS, four of them mirrored, and a check that every slice lies inside the die.
A relative LEF path had made KLayout draw a sizeless stand-in for the slice and put the mirrored row one slice too low, which that check caught.
