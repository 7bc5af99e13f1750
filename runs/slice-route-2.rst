slice-route-2
=============

The slice's routing again from slice-cts-1, ``make slice-route`` with detailed routing at a pinned 8 threads.
Every stage before routing repeated exactly, and global routing and its repair gave the figures of slice-route-1.

.. code-block:: text

   corner   setup WNS   setup TNS    hold WNS    hold TNS (ps)      (global-route parasitics)
   slow         -98.7     -4685.4       -99.7      -561.3              before repair
   repair_timing -setup: WNS 0.143 ps, 91 buffers, 68 cells resized
   repair_timing -hold: two passes, 40 hold buffers, WNS 10.0 ps
   global routing: 0 overflow, 324 mm before repair

Detailed routing converged to no violation in 5 h 30 min (30.7 CPU hours), with iterations of 35 to 45 minutes at first, about 12 minutes from the fifth, and up to 40 minutes in the stubborn-tile iterations that took the last eight violations away.

=========  ==========
Iteration  Violations
=========  ==========
0          19,203
1          4,972
2          4,627
3          1,312
4          755
5          469
6          247
7          185
8          58
9          25
10         8
11         2
12         1
13         0
=========  ==========

The routed slice has 272.4 mm of wire and 361,648 vias, 42% of the length on M3, and no antenna violation.
The violations at iteration 0 were mostly M3 metal spacing (1,940), M2 end-of-line keep-out and spacing, and V3 and V4 cut spacing, in the densest rows.
Eight threads did not route faster than four by much: the first iterations took 29 to 45 minutes against 39 at four threads in slice-route-1, with the machine's other runs beside them.

The first ECO on this database (``make slice-eco``) stopped in setup repair, where the routed and extracted slice read a WNS of -43.4 ps at 42 endpoints.
The resizer could not rebuffer (RSZ-0074, a global route that reached 1 of 5 pins), because the global routes are not kept with the routed database, and the SPEF left scan nets unannotated whose names equal their cells' (STA-1652 on ``scan_en_leaf_20:567`` and the like).
The ECO stage now routes globally again before its incremental repair, and the extraction, the ECO and the final stage rename those nets first.
