slice-eco-4
===========

The ECO stage on the second pass's routed slice (slice-route-3), rewritten after slice-eco-3 (``make slice-eco``, edits at 8 threads, routing at a pinned 8 threads).

Cause
-----

The extracted slice missed setup by 99.8 ps on 153 endpoints (slice-eco-3).
Read again on the same parasitics, only one of them ends at a clock gate (``_30448_/ENA``).
The others are registers (``u_rob.u_issue.chosen[*]``, ``waiting_sure[*]`` and ``dout_data[*]``) behind a chain of nine gates whose first stage is a weak driver on a long routed wire:

.. code-block:: text

   u_rob.u_issue.waiting_sure[1]/QN (SDFHx1_ASAP7_75t_L)   205.9   486.3   30.5 fF, 393 ps
   _18861_/Y (OA33x2_ASAP7_75t_R)                          146.9   633.2   input slew 404 ps
   _27433_/Y (AND5x1_ASAP7_75t_R)                          115.9  1119.4
   slack (VIOLATED)                                                 -94.8

The 42 pins over the 320 ps slew limit sit on the same kind of net, so slew and setup have one cause.
Global-route parasitics had not shown these wires at their routed length.

Fix
---

* Drivers of nets whose sinks pass 260 ps at the slow corner go one drive strength up a pass, up to three passes (scan flops included, from SDFHx1 to SDFHx2 and up). The wires stay as extracted, so the timer's figures hold while only masters change.
* The resizer then sizes and swaps flavours with a 15 ps setup margin. It runs on the routed database once the incremental global route is open; its buffering, buffer removal, cloning and pin swaps stay off, because rebuffering stopped with RSZ-0074 (slice-eco-1) and buffer removal crashed in a trial.
* Hold buffers, clock nets over 60 ps of slew routed again, and the restart of detailed routing past DRT-1231 are kept from slice-eco-3.
* New cells and cells of another width are legalized with every other cell locked, and every net on them is routed again.

Edits
-----

.. code-block:: text

   drive steps for slew over 260 ps: 43
   nets left over 260 ps at the strongest drive: 3
     _09122_ (OR2x6_ASAP7_75t_SL), net3260 (BUFx16f_ASAP7_75t_L), _00076_ (SDFHx4_ASAP7_75t_L)
   resizer: 123 cells resized, 32 up, 91 flavour swaps, setup WNS +15.1 ps on the extracted parasitics
   cells sized or swapped: 121, 55 of them to another width
   hold buffers: 8
   clock trunks routed again: 8 (worst clknet_7_58__leaf_clk_regs, 196.3 ps of slew)
   legalization: 63 cells, largest move 8.3 um

The edits take about six minutes.

Routing
-------

The router stopped on a pin without an access point (DRT-1231) three times: on the three pins already known from slice-eco-3, and in the third attempt's third iteration on ``u_cfg.pend_data[96]/SI``, an hour in.
None of these cells was edited; the nearest edited cell stood 3.6 to 9.7 um away.
A separate pin-access run on the edited database found an access point for every pin (``#stdCellPinNoAp = 0``).
The check that raises DRT-1231 keeps only access points inside the worker's route box, so the error follows the worker's boundaries, which move from one iteration to the next.
The fourth attempt, with the wires around all four cells removed, converged.

=========  =====================  ==========
Iteration  Violations             Time
=========  =====================  ==========
0          6,031                  26:24
1          1,395                  27:51
2          1,222                  21:59
3          134                    20:50
4          9                      9:38
5          9 (guide tiles)        9:02
6          0 (stubborn tiles)     37:14
=========  =====================  ==========

The attempt took 2 h 33 min (17.3 CPU hours), and the four attempts together 4 h 9 min.
The routed slice has 295.0 mm of wire and 408,007 vias.

Final stage
-----------

.. code-block:: text

   corner   setup WNS   setup TNS    hold WNS    hold TNS (ps)      (extracted, final stage)
   slow         -21.9       -21.9        31.9         0.0
   typical       89.8         0.0        24.5         0.0
   fast         123.4         0.0        10.9         0.0

   worst data slew at SS 253.6 ps (limit 320)

Setup went from -99.8 ps over 153 endpoints to one endpoint, and hold from -33.1 ps to +10.9 ps at the fast corner.
The one setup miss is of the ECO's own making:

.. code-block:: text

   pnrsp_pn[44] (in)                                       825.1
   hold7138, hold4895, hold7139, input4002, hold4896      987.4   from the tree and route stages
   eco_hold_0 to eco_hold_3 (BUFx2_ASAP7_75t_R)          1116.1   added by this ECO
   u_rob.land_pn[44]/CLK                                  248.9    clock arrival, slow corner
   slack (VIOLATED)                                        -21.9

The ECO sized its hold buffers for ``land_pn[44]`` while the register sat on ``clknet_7_58__leaf_clk_regs`` with 196 ps of slew, and routed that net again in the same stage.
Once routed again the net clocks the register earlier, so the buffers' hold margin is no longer needed and costs setup.
The ECO now leaves hold misses alone on a register whose clock net it routes again.
