top-route-4
===========

The third pass's top in the main build, from the tree of top-cts-8 (``build/macsec_top/cts.odb``, commit ``f370118``) through the route stage split at commit ``c1e59ba``: global route and repair at 4 threads saved with their guides (``route_global.odb``), then detailed routing alone at the pinned 8 threads.

Changes from top-cts-8
----------------------

* The tree's non-default rule (double spacing) is taken off its 554 nets before global routing, as in the slice since slice-route-5.
* The route stage's repair goes round again on the legalised, rerouted top while setup or hold misses. In top-cts-8 a repair that had ended at its margin left setup 21.8 ps short at slow once its buffers were legalised and the incremental global route had ended.
* Detailed routing reads the saved database, so a restart of the router no longer repeats global route and repair.

Global route and repair
-----------------------

.. code-block:: text

   global route: 0 overflow, 666.3 mm (estimate); repair_design 65 buffers, 40 cells resized
   round 1: setup 22 buffers, 158 resized; hold 168 buffers, then no further change at +6.4 ps (u_slice_3/dout_credit)
            after legalisation and the incremental route: setup 0.0 ps (slow), hold -3.6 ps
   round 2: setup 12 buffers, 71 resized; hold 135 buffers, +2.1 ps (u_slice_3/dout_credit)
            after legalisation and the incremental route: setup 0.0 ps, hold +2.1 ps; overflow 0

   corner   setup WNS   setup TNS    hold WNS    hold TNS (ps)      after repair
   slow           0.0         0.0        10.7         0.0
   fast          83.9         0.0         2.1         0.0
   design area 122,389 um2, 74% utilization

The 0.0 ps of setup at slow belongs to the lockup latches into the slices' scan inputs, whose data arrives within their borrowing limit; the worst flop endpoint is over 260 ps in the ``path delay`` group and met in ``clk``.
Global route and repair took 6 minutes, against 12 in top-cts-8.

Detailed routing
----------------

.. code-block:: text

   iteration   0       1      2     3    4    5    6
   violations  11,220  1,622  942   9    3    3    0
   26 min 48 s at 8 threads (3 h 12 min CPU), peak 14.6 GB; 588.1 mm of wire, 401,319 vias; no antenna finding

The first pass's top, with the rule, took 3 h 10 min at 4 threads (17,177 violations in the first iteration, top-route-1).

Read on the routed top
----------------------

The slices' clock nets ``slice_clock_east_456`` and ``slice_clock_west_69`` carry about 30 um of M2 and 60 um of M3 in their global-route guides, although the tree's nets are given M4 to M7, and four slice clock nets reach 86 to 96 ps of slew at slow on the extracted wires.
On the extracted top with the routed slice's views the slices' registers sit +8.0 ps (slow) and +30.2 ps (fast) after the top's own, against -5.1 and +18.8 ps at global route in top-cts-8.
The ECO stage that follows (top-eco-1) routes those nets again and repairs the hold that this costs the slices' input links.
