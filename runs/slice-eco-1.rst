slice-eco-1
===========

The slice's ECO stage on slice-route-2: extraction of the routed slice, timing on those parasitics at the slow and fast corners, and repair.

.. code-block:: text

   corner   setup WNS   setup TNS    hold WNS    hold TNS (ps)      (extracted, before repair)
   slow         -43.4      -876.8       -20.9       -68.6
   fast         127.0         0.0       -44.2      -412.6

Setup lost 43 ps and hold 54 ps between the global-route parasitics of slice-route-2 and the extracted ones, with 43 setup endpoints in the reorder buffer's issue logic (``u_rob.u_issue.waiting_sure[10]``) failing.
Three tries at repair on the routed database failed in OpenROAD itself.

===========================================================  ================================================================
Try                                                          Result
===========================================================  ================================================================
``global_route -start_incremental``, full repair              RSZ-0074 in rebuffering: the global route of ``_00016_`` reaches
                                                             1 of its 5 pins
``global_route``, then ``-start_incremental``, full repair    the same RSZ-0074
no global routes, sizing and flavour swaps only              segmentation fault in ``GlobalRouter::addDirtyNet`` from
                                                             ``swapMaster``
===========================================================  ================================================================

The stage now runs with ``eco_repair 0``, which passes the routed slice on unchanged (no cell changed, no net routed again), so that the final stage and sign-off could run.
The extraction, the ECO and the final stage first rename the 306 nets that scan insertion named exactly as their cells, which had left those nets without parasitics (STA-1652).
The slice's timing misses stand in ``signoff/pending``.
The next attempt is repair at global route with margins that cover this loss (about 45 ps of setup and 55 ps of hold), so that the routed slice needs no repair.
