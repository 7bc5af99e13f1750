slice-route-3
=============

The slice's second pass from synthesis to routing (``make build/macsec_slice/route.odb``), detailed routing at a pinned 8 threads.
Detailed routing converged to no violation in 3 h 57 min (24.2 CPU hours), against 5 h 30 min in slice-route-2.

Changes from slice-route-2
--------------------------

* Synthesis keeps the ports as vectors (no ``splitnets -ports``), so that gatesim, power and ir can bind the netlists.
* The floorplan keeps the three buffers that stand between two ports (``dout_data[116]`` to ``[118]`` driven from ``[101]`` to ``[103]``), which ``remove_buffers`` had merged into one net each (the top's 24 LVS shorts).
* Placement puts a buffer on every input port (410 buffers).
* Scan-enable leaf buffers drive at most 24 loads (a tile of ``u_rob.pn_entry`` held about a hundred).
* The memories get M5 straps of their own at a 2.7 um pitch, tied to the M6 straps.
* Route-stage repair has a 45 ps setup and a 30 ps hold margin.
* Global-route adjustments by layer (M2 0.6, M3 0.45, M4 0.2, M5 and M6 0.15) in place of a flat 0.25.

A scratch run of the first pass's tree with the new adjustments moved global-route demand from M2 and M3 to M4 and M5 (M2 98k to 55k, M3 193k to 144k, M4 88k to 117k, M5 66k to 115k) and reached 70% of the first detailed iteration in 9:04 against 11:32. It was stopped there.

Figures
-------

.. code-block:: text

   slice cells 19,946 at synthesis, 27,289 with scan and tree, utilization 51%
   scan: 8 chains of 898 to 899 flops, 124 lockup latches
   tree: setup WNS +2.1 ps (slow), hold WNS +6.0 ps (fast)
   global route: 0 overflow, 326 mm
   global route before repair: setup -279.7 ps (slow), hold -45.6 ps (fast)
   setup repair: 387 endpoints under the margin, 170 buffers, 360 cells resized, WNS +43.1 ps
   hold repair: 147 buffers, two passes

=========  ==========================  ==========================
Iteration  Violations, time (pass 2)   slice-route-2
=========  ==========================  ==========================
0          16,423 in 22:35             19,203 in 28:51
1          4,284 in 36:55              4,972 in 44:34
2          3,688 in 34:24              4,627 in 43:17
3          559 in 26:23                1,312 in 34:15
4          164 in 14:41                755
5          47 in 8:32                  469
6          28 in 16:59                 247
7          22 in 15:08                 185
8          21 in 1:00:30               58
9          0 in 1:00                   25, then 8, 8, 2, 1, 0
=========  ==========================  ==========================

The routed slice has 296.4 mm of wire (272.4 mm before) and 406,915 vias (361,648), no antenna violation.
The added length follows the adjustments, which send more of the demand to M4 and M5.
For part of the last iterations a scratch ECO run and a helper's tree run stood beside the route, with up to 20 threads on the 15 cores, so the times of iterations 6 to 8 are not comparable.
