slice-eco-2
===========

The slice's hold misses of slice-signoff-1 read again on its final database and parasitics, and the rewritten ECO stage tried on the routed database of slice-route-2 in a scratch folder (``build/exp_eco``, 2 and 4 threads).

Cause
-----

The 29 hold misses at FF all end in ``u_rob.pn_entry[37]`` and ``u_rob.pn_entry[24]``, on shift paths from one register's QN to the next register's SI.
Launch and capture hang below the same clock gate, but the capture register was clocked 89 ps later.

.. code-block:: text

   clkbuf_3_4_0__17734_/Y (BUFx12_ASAP7_75t_L)   34.8  154.7    launch leaf
   clkbuf_3_1_0__17734_/Y (BUFx12_ASAP7_75t_L)  103.7  243.1    capture leaf
   slack (VIOLATED)                                     -44.2

The 103.7 ps is mostly the wire into ``clkbuf_3_1_0__17734_/A``, whose edge takes 206 ps.
The router took the gate's trunk ``clknet_0__17734_`` 128 um round on M2 and M3, although its global route lay on M4 and M5.
Non-leaf clock nets had 7% of their length on M2 and M3, but seven trunks had more than 20 um there, and 14 clock nets left more than 60 ps of slew at their sinks (worst 206 ps).

Fix
---

The resizer fails on the routed slice (slice-eco-1), so the ECO stage now edits the database itself:

* setup: every cell on a failing path goes one flavour faster a pass (R, L, SL), which keeps its footprint and its wires;
* hold: delay buffers (``BUFx2_ASAP7_75t_R``) in front of each failing endpoint, as many as its miss calls for, where its setup slack leaves room;
* clock nets with more than 60 ps of slew at a sink are routed again;
* the stage runs in two sessions: the edits, legalization and incremental global route, then detailed routing, which make restarts with the wires around a cell removed when the router stops on one of its pins without an access point (DRT-1231).

The timer's own path objects crash after a swap, so the stage reads the failing paths from ``report_checks``.
Cells whose slow and fast views differ in arcs (``HA*``, ``XNOR2*``, ``XOR2*``) keep their flavour.

Trial on the first pass's routed slice
--------------------------------------

.. code-block:: text

   flavour swaps for setup: 397 (the second pass swapped none)
   hold buffers: 84
   hold endpoints left, no setup room: 0
   clock trunks routed again: 14

============================================  =================================================================
Try                                           Result
============================================  =================================================================
find_timing_paths after a swap                segmentation fault in ``sta::Path::vertex``
a second ``detailed_route`` in one session    stopped without a message after track assignment in one trial,
after DRT-1231                                ran on in another
wires removed around every new cell and       2,442 nets unrouted (6,046 with a 1 um halo on M1 to M3), 8,198
hold endpoint before routing                  violations at 70% of the first iteration, and DRT-1231 on the same
                                              untouched pin, so it was dropped
restart in a new session with the wires       passed the point where the first attempt stopped
around ``u_rob.pn_entry[5][11]`` removed
============================================  =================================================================

The router stops on ``u_rob.pn_entry[5][11]/D`` in every trial. That pin's cell and nets were not edited, which matches a known behaviour of detailed routing on a routed block.
The trial's detailed routing was running when this record was written, so its extracted timing is not yet known.
