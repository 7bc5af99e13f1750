slice-route-1
=============

The first routing of the slice, ``make slice-route`` on slice-cts-1 with detailed routing at 4 threads.
Global routing on placement-repaired cells finished without overflow, and repair on global-route parasitics left setup and hold met.

.. code-block:: text

   corner   setup WNS   setup TNS    hold WNS    hold TNS (ps)
   slow           0.1         0.0        10.0         0.0
   global routing overflow: 0, M3 usage 47%

Detailed routing converged slowly at 4 threads, with each iteration taking 19 to 39 minutes.

=========  ==========
Iteration  Violations
=========  ==========
0          18,927
1          5,121
2          4,422
3          1,110
4          466
5          215
=========  ==========

The violations were mostly M2 and M3 end-of-line keep-out, spacing and shorts in the densest rows, and the count fell at every iteration, so the run was converging.
It was stopped after iteration 5 because the machine was replaced, and no routed database was kept (wire length 272 mm and 367,000 vias at that point).
The stage now runs detailed routing at a pinned 8 threads (slice-route-2), and nothing here has been through sign-off.
