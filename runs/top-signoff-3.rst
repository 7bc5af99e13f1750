top-signoff-3
=============

``signoff run signoff/macsec_top.toml -j 8 --record --out build/signoff/macsec_top_rec`` on the same top as top-signoff-2 (the ECO'd top of top-eco-1, flow of commit ``b03d9b6``), with the configuration and pending list of commit ``25dbf1b``, all five modes, the slices as the routed slice's views and GDS of slice-signoff-5.

.. code-block:: text

   SIGNOFF OPEN macsec_top (not signed off): 28 passed; open: drc;
   not applicable: frozen, antenna, rebuilt, faults, record

Every check passes but drc, whose M4.W.3 markers on the slices' memory via arrays (3,600 in the 340 sampled windows, read in top-signoff-2) are on the pending list as ``macsec_top:drc:rule/M4.W.3``.
Record wrote its 20 figures into ``runs/signoff.csv`` in place of the first pass's (top-signoff-1).

=====================  =====================================================================================
Figure                 Value
=====================  =====================================================================================
setup slack            0.0 ns at SS (lockup latches into the slices' scan inputs, within their borrowing limit)
hold slack             +2.1 ps (FF)
cells                  21,543 synthesized; cell area 5,047.2 um2
wire                   588.8 mm
power                  404.0 mW at the workload, eight slices at 49.06 mW each
timed endpoints        94,537, 666 of them under the 20 exceptions
=====================  =====================================================================================

Lock, design, bench (throughput 1,000 per 1,000, latency 14 cycles, contended 933), coverage, mutants, size, structure, placement, grid, macros, equiv, rtl, gatesim, LVS, crossings, power, parasitics, electrical, slack, corners, IR, clocks, exceptions, constrained, sdc, routing, levels and goals pass.
