top-eco-1
=========

The top's new ECO stage on the routed top of top-route-4, final timing on the routed slice's views, and a sign-off run on its result in a scratch copy (``signoff run signoff/macsec_top.toml -j 4`` in a worktree of commit ``b755772`` with the final files copied, not recorded).

First ECO runs, commits ``b755772`` and ``b0938ed``
---------------------------------------------------

The ECO read the extracted top with the routed slice's views and the flow's constraints.
Its port budgets counted from a lockup latch 33 ps before the registers' mean at fast, because the constraints were read before the parasitics and chose their reference register on a tree without wires; the slices' input links then read 20 to 27 ps short of hold (1,245 endpoints).
The run at ``b755772`` with that reading was stopped in its routing. A second run with the parasitics read first and the slices' bus pins found, the code that ``b0938ed`` then committed without its SLVT window buffers, gave:

.. code-block:: text

   before the ECO (reference chosen on the routed tree): hold -17.1 ps at fast, the slices' din_data and dout_credit pins;
                                                         setup 0.0 ps at slow (lockup latches at their borrowing limit)
   ECO: 121 drive steps, 102 cells sized, 858 hold buffers at the slices' pins (2.9 um at most moved),
        7 clock nets routed again (the slices' arms at 86 to 96 ps of slew), router 0 violations
   final timing: setup -4.6 ps at slow (dout_credit of slices 3 and 2), hold +1.2 ps at fast

The two BUFx2_R in front of each ``dout_credit`` pin took 26.7 and 28.9 ps at slow against the 25 ps that the ECO counted.
A third run at ``b0938ed`` put two BUFx2_SL at each of five ``dout_credit`` pins (860 hold buffers) and read setup 0.0 ps at slow and hold +1.8 ps at fast in the final timing; its sign-off run was stopped early and gave no verdict.

Sign-off on the second run's top
--------------------------------

Lock, design, size, structure, bench, coverage, placement, grid, macros, parasitics and corners passed.
equiv, rtl, lvs, gatesim, power and ir found nothing and failed only on their pending rows, which are removed.
Sign-off's IR drop at the top's workload is 0.49% on VDD and 0.39% on VSS (limit 2.0%).

.. code-block:: text

   slack       setup -5.5 ps at SS, dout3_credit into u_slice_3 (3 endpoints, func, capture, bist, tap)
               hold -66.7 ps at SS, -54.9 at TT, -50.2 at FF, tdi into u_test_access.dr_shift[31] (9 endpoints; func, bist, tap)
   electrical  slew 348 ps at pnrsp_pn[2]$_DFF_P_/D and 324.5 ps at pnrsp_pn[21] (limit 320), every mode
   crossings   u_test_access.dr_shift[33] (tck) into scan_lockup_7_317 (clk) unlisted; the entry for the lockup
               latches into the slices' scan inputs matched nothing

The TAP's hold misses are sign-off's tck modes only: there tms and tdi count from the falling edge of the generated TAP clock at its register nearest the mean, which is a falling-edge register at about 130 ps, while the data register's bits on the rising edge sit near 420 ps.
The flow's constraints, with test_mode free, count the ports from tck's own registers and did not see it.
The slew miss is a BUFx16f at the strongest drive over 35.7 fF of wire, 115 ps of wire delay.
The crossing is the chain from the TAP's last data register bit through a lockup latch on slice 0's clock into that slice's ``scan_in``; the entry was written when the latch stood on the TAP clock.

Second ECO, commit ``b03d9b6``
------------------------------

* ``eco_tap.tcl`` reads the routed top in func mode, whose TAP constraints bist and tap share, in a session of its own and lists the endpoints outside the core clock's group under the hold margin, with the buffers each needs at its worse corner (11 endpoints, 1 to 6 buffers, all with over 500 ps of setup).
* A net that the strongest drive leaves over the slew limit and that has one load gets a buffer half way along it.
* A window-limited endpoint (``dout_credit``) gets the SLVT buffer, and the RVT buffer counts 28 ps at slow at a slice's pin.
* The crossing entry names the TAP's data register bits into the lockup latches.

.. code-block:: text

   ECO: 121 drive steps, 102 cells sized, 4 long nets split, 889 hold buffers (11 endpoints of them for the TAP,
        5 dout_credit pins with two BUFx2_SL each), 7 clock nets routed again
   router: 1,132, 15, 3, 0 violations in 18 min 42 s at 8 threads, peak 15.0 GB
   final timing (flow's constraints, routed slice's views):
   corner   setup WNS   setup TNS    hold WNS    hold TNS (ps)
   slow           0.0         0.0        14.0         0.0
   typical        0.0         0.0        10.0         0.0
   fast          76.8         0.0         2.1         0.0
   worst data slew at slow: 289.0 ps at pnrsp_pn[271]'s D pin (limit 320)
   slices' registers against the top's: +7.7 ps (slow), +20.3 (typical), +30.1 (fast)

The ECO's change report lists the TAP's endpoints under the heading of endpoints left, with the reason on each line; they were served.
The 0.0 ps of setup at slow is the lockup latches into the slices' scan inputs, whose data arrives within their borrowing limit.

