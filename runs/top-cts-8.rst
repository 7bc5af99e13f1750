top-cts-8
=========

The top from its floorplan through the tree and a scratch copy of the route stage's global route and repair (4 threads, folder ``build/t14``), on slice views whose insertion follows the routed slice of slice-signoff-4, and a trial of detailed routing without non-default rules on the tree of top-cts-7.

Views
-----

The routed slice's own views give a mean insertion of 246.0 ps at slow, 187.6 ps at typical and 156.3 ps at fast, against 265.9, 208.2 and 174.9 ps in the tree views that placed the top so far.
The tree views carried the first pass's growth from tree to routed slice (92.1, 80.5 and 73.4 ps), and this slice grew by 72.2, 59.9 and 54.7 ps, so the top had been balanced about 19 ps late at every corner.
``slice_tree_growth`` now holds the measured growth, and the tree views written with it match the routed slice's mean insertion (246.0 and 156.2 ps).

Tree and global route
---------------------

.. code-block:: text

   slices -5.2 ps (slow) and 17.4 ps (fast) off the top's registers, 5 delay buffers (6 before)
   TAP registers -5.0 ps off the top's at slow after 6 delay buffers
   tree stage after repair: setup met, hold +2.1 ps (fast)

   corner   setup WNS   setup TNS    hold WNS    hold TNS (ps)      global route, before repair
   slow          -6.9       -16.1        -6.1        -6.1
   fast           0.0         0.0        -8.0       -15.6
   corner   setup WNS   setup TNS    hold WNS    hold TNS (ps)      after repair (279 hold buffers)
   slow           0.0         0.0        11.5         0.0
   fast           8.9         0.0        -9.1       -11.7

   hold under 0 at fast: dout_credit of slices 4, 0 and 5 (-9.1, -1.6, -1.0 ps)
   dout_credit: setup +0.6 ps at slow; din_valid: setup +152.3 ps, hold +8.7 ps
   slices' registers against the top's at global route: -5.1 ps at slow, +18.8 ps at fast

The difference between the corners' offsets falls from 28.0 to 23.9 ps at global route, and the ``dout_credit`` window is 8.5 ps short (15.3 ps in top-cts-7).
Setup closes everywhere after repair, the lockup latches into the slices' scan inputs at exactly their borrowing limit.

Detailed routing without non-default rules
------------------------------------------

The rule was taken off the 557 nets of the tree of top-cts-7 that carried it, and the route stage ran to the end of the router's first iteration (8 threads, ``build/t15``).

.. code-block:: text

   global route and repair: 5 minutes; detailed routing, iteration 0: 10,657 violations in 14:15, 102.5 CPU minutes
   with the rule (top-cts-7, 4 threads, stopped): 7,549 violations at 80% of iteration 0 after 31:42
   without it (8 threads): 6,345 at 90% after 13:00

The first iteration is shorter and leaves fewer violations at each step, but less markedly than in the slice, whose register array carried most of the rule's nets.
The top keeps its rule for now, and its detailed routing has not been run to the end on any third-pass tree.

Main build
----------

A plain ``make -o build/macsec_slice/cts.odb build/macsec_top/route.odb`` at commit ``f370118`` rebuilt the top in the main build from its synthesis (which reran for the assertion change in ``cfg_hub``), with the committed flow of this record.
At the tree the slices sit -7.7 ps (slow) and +15.8 ps (fast) off the top's registers.
The route stage's global route and repair gave:

.. code-block:: text

   corner   setup WNS   setup TNS    hold WNS    hold TNS (ps)      global route, before repair
   slow         -30.9      -314.0        -6.7       -10.6
   fast          72.4         0.0       -12.5      -129.1
   corner   setup WNS   setup TNS    hold WNS    hold TNS (ps)      after repair (30 buffers for setup, 299 for hold)
   slow         -21.8      -120.5        11.0         0.0
   fast          67.1         0.0         0.3         0.0

Hold closes here, ``dout_credit`` included, while setup is 21.8 ps short at slow after the stage's final placement and incremental global route (the repair itself ended at its margin with no endpoint below zero, worst before it ``u_xbar.u_match.accept_mask[62]``).
The endpoints of that miss were not read, and the stage's detailed routing was still running when the session ended, so it has no result.
