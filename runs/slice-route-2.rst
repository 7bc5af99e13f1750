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

Detailed routing converged steadily, with iterations of 35 to 45 minutes at first and about 12 minutes from the fifth.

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
=========  ==========

After iteration 1 the wire length was 272 mm with 360,009 vias, 42% of the length on M3.
The violations at iteration 0 were mostly M3 metal spacing (1,940), M2 end-of-line keep-out and spacing, and V3 and V4 cut spacing, in the densest rows.
Eight threads did not route faster than four by much: the first iterations took 29 to 45 minutes against 39 at four threads in slice-route-1, with the machine's other runs beside them.
