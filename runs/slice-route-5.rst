slice-route-5
=============

The third pass's slice routed again from its floorplan with the flow of commit ``f4eee3c`` (the scan inputs' multicycle path in the flow's constraints, a router violation report after every iteration), detailed routing at the pinned 8 threads; then two trials on the causes of its slow routing, and the restart with the fix.

First run
---------

The tree stage gave the figures of slice-cts-2 again (36.3 ps of skew at slow, 52% utilization).
Global route took 13.8 minutes with extra iterations and took the non-default rule off 13 gated clock nets to remove overflow.

.. code-block:: text

   global route: 0 overflow, 352.0 mm; M2 43.6%, M3 57.3%, M4 38.5%, M5 36.4%, M6 20.1%
   setup repair: 340 endpoints, 184 buffers, 330 cells resized, WNS +40.5 ps (margin 45 ps)
   hold repair: 20 buffers (325 in slice-route-4, before the scan inputs' multicycle path)

=========  ==========  ==========  ===========================
Iteration  violations  time        CPU time
=========  ==========  ==========  ===========================
0          21,888      32:18       3:49:48
1          6,661       48:37       5:54:15
2          6,099       45:04       5:27:12
3          1,601       45:54       4:54:04
=========  ==========  ==========  ===========================

This is the pace of slice-route-4, which had 227 violations left after 8 iterations and 5 h 20 min, so the run would have ended past the session.
It was stopped in its fifth iteration.

Where the violations lie
------------------------

In the report after iteration 2, 3,555 of the 6,099 violations lie in x = 90 to 120 um and y = 20 to 70 um, the reorder buffer's register array on the east side of the core, and 1,640 of those involve a clock net.
The tree builder gives the root net of every clock tree a non-default rule of double spacing, and every clock gate starts a tree of its own, so 258 nets carried the rule, most of them gated branches over that array.

Trials
------

Both trials start from this run's databases in scratch folders, at 4 threads, and end after the router's first iteration.

* Padding for the scan twins. Placement sees ``DFFHQNx1`` (1.08 um), and the scan stage puts ``SDFHx1`` (1.35 um) in its place, so 3,329 of 7,353 flops had less than the difference free on their right. With 5 sites of padding on the right of every flop in global and detailed placement, every flop kept its room, but global route grew to 367.0 mm and the router's first iteration had 10,985 violations at 60%, against 10,172 in the run above. It was stopped there and not kept.
* No non-default rules. The rule was taken off all 258 nets of the run's tree database.

.. code-block:: text

   global route: 0 overflow, no extra iterations, 330.7 mm; M2 40.6%, M3 52.8%, M4 36.6%, M5 35.6%, M6 15.6%
   detailed route, iteration 0: 13,673 violations in 14:09 at 4 threads, 54.5 CPU minutes

==============================================  ==================  ==================
Figure                                          rule on (run)       rule off (trial)
==============================================  ==================  ==================
global route wire                               352.0 mm            330.7 mm
M3 usage at global route                        57.3%               52.8%
violations after the first iteration            21,888              13,673
CPU time of the first iteration                 229.8 min           54.5 min
==============================================  ==================  ==================

Fix
---

The slice's tree is built with ``-apply_ndr none`` (commit ``f87bf60``), and the slice was started again from its tree stage with that flow.
The clock nets lose their double spacing, so their coupling and slew are judged again at extraction and sign-off.

Restart with the fix
--------------------

From the tree stage of commit ``f87bf60`` (``make slice-final``), detailed routing at the pinned 8 threads.
The tree's figures are those of slice-cts-2 (36.3 ps of skew at slow).
Global route took 26 seconds without extra iterations (13.8 minutes in the first run), and the route stage's repair started from -49.5 ps of setup instead of -292.4 ps.

.. code-block:: text

   global route: 0 overflow, 330.7 mm
   before repair: setup -49.5 ps (slow), hold -3.6 ps (fast)
   setup repair: 286 endpoints, 106 buffers, 239 cells resized, WNS +34.1 ps (margin 45 ps)
   hold repair: 134 buffers
   detailed route: 0 violations, 275.0 mm of wire, 354,017 vias, no antenna violation

=========  ==========  ==========  ==========
Iteration  violations  time        CPU time
=========  ==========  ==========  ==========
0          13,651      4:40        33:59
1          3,018       4:16        30:57
2          2,498       3:25        24:41
3          72          1:42        11:36
4          2           0:11        0:32
5, 6       1, 1        0:02        0:02
7          0           0:18        2:02
=========  ==========  ==========  ==========

Detailed routing took 14.6 minutes in all (1 h 44 min of CPU), against 3 h 57 min for the second pass's slice (slice-route-3) and more than 5 h 20 min in slice-route-4.
The ECO stage that followed stopped on the clock port's net, which it had marked to be routed again for slew but which has no driving cell to reconnect. It now reconnects one of the net's loads in that case, and the chain was started again from the ECO.
