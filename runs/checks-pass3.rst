checks-pass3
============

The project's own checks (``make signoff-checks``), the netlist simulations, the hand-off views and the comparison of the slice's models with flat timing, on the third pass's final data: the slice of slice-signoff-5 and the top of top-eco-1 (commit ``b03d9b6``), with the netlists and parasitics that top-signoff-2 wrote.

Netlist simulations
-------------------

.. code-block:: text

   sim-shift-top   PASS: 8 chains of 8138 to 8147 flops, 8243 cycles at 10.0 ns (1698 s)
   sim-bist-top    PASS: 48 macros read through the TAP, 0 failing as expected, done after 7320 edges (810 s)
   sim-four-state  PASS: slice pass, top pass (121 s)

The slice's shift and BIST simulations passed on the same slice netlist in slice-signoff-4 and were not run again.

Hand-off
--------

``make handoff`` wrote and checked both levels' views (GDS, LEF, Liberty for three corners, netlists, SPEF, one SDC a mode): ``PASS hand-off views: 7 groups`` at each level.
``make handoff-compare`` timed the top in func mode on the slice's models and flat on the same netlists and parasitics:

.. code-block:: text

   corner   check  paths                 model     flat model-flat (ps)
   slow     setup  every path              0.0    -21.4       21.4
   slow     setup  into the slices        12.5    -21.4       33.9
   slow     hold   every path             14.0     14.2       -0.2
   fast     setup  every path             76.8     68.1        8.7
   fast     hold   every path              2.4    -10.7       13.1
   fast     hold   out of the slices       6.9      6.1        0.8
   mean clk arrival at the registers: slow model 603.9 ps, flat 623.9 ps; fast model 368.0 ps, flat 398.3 ps

Project checks
--------------

.. code-block:: text

   PASS  slvt_share         slice 6.2%, top's own 2.1%, top with 8 slices 5.6%, limit 28%
   PASS  scan_chains        slice 919 to 920 flops (0.11%), 124 lockup latches; top 8138 to 8147 flops (0.11%),
                            1317 lockup latches, limit 2%   (after the check's fix below)
   PASS  slice_utilization  51.7% (cells, taps and macros over the core), target 52 +- 2 points
   PASS  clock_tree         slice slow 276.2 ps mean, 58.9 ps skew, fast 164.3 ps mean, 38.7 ps skew; top slow
                            623.9 ps mean, 260.9 ps skew, fast 398.3 ps mean, 157.2 ps skew; every register clocked;
                            slices at the top's mean and descriptor registers at the whole's, within the bound
   FAIL  flat_timing        func slow setup -21.4 ps; func fast hold -10.7 ps; shift fast hold -10.7 ps; capture slow
                            setup -20.3 ps; capture fast hold -10.7 ps; bist and tap as func
                            (setup TNS -116.3 ps, hold TNS -263.0 ps; shift setup +321.0 ps)
   FAIL  ir_drop            rail  slice (mV, %)   top (mV, %)    sum (mV, %)   limit
                            VDD   2.85  0.41%     12.80  1.83%   15.65  2.24%  3.0%
                            VSS   3.88  0.55%     12.60  1.80%   16.48  2.35%  3.0%
                            slice VSS 0.55% over its share of 0.5% (slice at 61.30 mW, 1.25 times sign-off's 49.06 mW)

The IR check first failed also for want of the top's own analysis, which ``make top-ir`` then wrote on the placed top; the figures above are from the check run again after it.

The scan chain check stopped twice on the top before it was mended: at ``scan_mux_6``, whose A pair (the chain and ``scan_en``) the route stage's timing repair had swapped, and at ``scan_mux_21``, whose register the ECO's hold buffers now stand in front of, while the shift simulation passes.
It now takes the chain on either pin of the pair when the other is on a ``scan_en`` net, and follows buffers to the register.
Run on a copy of the top with ``scan_mux_6``'s ``scan_en`` input moved to another net, it fails: ``chain 1 stops at net _05531_ after u_xbar.g_source[2].g_bank[4].u_queue.entry[2][1]$_DFF_P_, 322 flops in``.

Flat timing
-----------

The setup miss is ``dout_credit`` from the top's ports into each slice's port register.
Its budget counts from the register nearest the mean clock arrival, which flat timing takes over both levels' registers (623.9 ps at slow) and the top's sign-off over the top's own (603.9 ps), so the same path reads 20 ps tighter flat; the remaining 13.9 ps of the 33.9 ps difference was not traced.
The hold miss runs from the top's ``pnrsp_pn[393]`` into ``u_slice_6/u_rob.land_pn[9]``, whose clock arrives 42 ps after the slice's mean at fast; the slice's view reads that pin 13.1 ps better than flat timing does, more than the 4 to 6 ps that the ECO's margin allows for.
Neither is repaired: the first needs the port budget's reference settled between the levels, the second more hold margin at the top's pins into the slices or the slice's pin-to-register hold in its own repair.

