top-cts-7
=========

The third pass's top on the rebuilt tree of top-cts-6 (commit ``9b80eca``), taken through the route stage's global route and repair in a scratch copy of the stage that stops before detailed routing (4 threads), and then a new tree stage for the TAP's clock, tried on the same scan database in a scratch folder.

Global route on the rebuilt tree
--------------------------------

No overflow before or after repair.
Setup repair took 3.4 minutes and the hold passes 12.4 minutes, with 1,419 hold buffers.

.. code-block:: text

   corner   setup WNS   setup TNS    hold WNS    hold TNS (ps)      before repair
   slow         -20.3       -21.2         7.5         0.0
   fast           0.0         0.0       -16.6      -900.6
   corner   setup WNS   setup TNS    hold WNS    hold TNS (ps)      after repair
   slow          -4.2       -17.2         4.5         0.0
   fast           0.0         0.0        -4.7        -8.1

   after repair, setup under 0 at slow (scan_en left out): dout_credit of slices 1, 7, 0, 2 and 5
   (-4.2 to -2.0 ps), u_test_access.dr_shift[48] -> scan_lockup_7_317/D (-1.2 ps)
   hold under 0 at fast: dout_credit of slices 4 and 3 (-4.7, -3.4 ps)
   crossbar, least setup slack at slow: pnrsp_pn +23.4 ps, bankreq_row +32.4 ps, bankreq_tag +35.2 ps
   din_valid: setup +118.8 ps at slow, hold +14.1 ps at fast
   slices' registers against the top's: -3.8 ps at slow, +28.3 ps at fast
   clock pins over 60 ps at slow: 10, worst 125.6 ps at the TAP multiplexer's input _32900_/B

==================================================  ====================  ====================
Figure after the route stage's repair at global route   top-cts-6 (old tree)  rebuilt tree
==================================================  ====================  ====================
setup WNS at slow                                   -304.5 ps (TAP)       -4.2 ps (dout_credit)
hold WNS at fast                                    -92.8 ps (TAP)        -4.7 ps (dout_credit)
dout_credit, setup slow / hold fast                 -19.4 / -12.2 ps      -4.2 / -4.7 ps
pnrsp_pn, least setup slack                         -13.7 ps              +23.4 ps
==================================================  ====================  ====================

Every functional path closes except ``dout_credit``, whose window is 8.9 ps short at global route.
Its cause is the difference between the slices' offset at the two corners (31.1 ps here).
The top's registers reach the slices' arrival through six delay buffers and the balance buffers, pure cell delay that shrinks to 0.54 of its slow value at the fast corner, while the slices' arrival is mostly trunk wire and the slice's own tree, which keep 0.65.
A path into a slice therefore loses that difference between its setup at slow and its hold at fast, and ``dout_credit``, with the crypto engine's 578 ps budget and hold buffers at both levels, has no more to give.
The TAP's latest flops still arrive at 969 ps at slow on global-route parasitics.

The TAP's clock
---------------

The TAP's registers on ``clk`` sat behind a multiplexer built from three gates: an ``AND2`` that the placer put at the west port, an ``AOI21`` that the tree builder moved to the middle of the TAP's registers at x = 204 um (it moves the gate that drives a tree to the middle of that tree's sinks, and the TAP's data-register bits lie along the spine from x = 160 to 348 um), and the inverter at the TAP.
The wire from the ``AND2`` reached the ``AOI21`` at 403 ps with 173 ps of slew, and the TAP's latest register on ``clk`` arrived at 970 ps against the top's mean of 623 ps (top-cts-6).
The tree stage now:

* puts the three gates at the median of the TAP's registers (168.8, 176.0 um) and keeps them firm while the tree is built,
* buffers the multiplexer's two select inputs beside it (the inverter of ``test_mode`` at the west edge gave the ``AOI21`` 532 ps of input slew and its clock output 103 ps),
* connects the ``clk`` input, once the trees are built and balanced, to the net of the registers' tree whose arrival brings the mean of the TAP's rising-edge registers to that of the top's own registers, through a buffer at that net and delay buffers for the rest,
* gives a clock net with one load its slew buffer half way along a long wire, not at its driver, and leaves alone a net whose driver's own input is over the limit until the net before it is mended, and never splits the net at which the slices' tree branches off.

.. code-block:: text

   TAP registers 371.4 ps off the top's at slow, multiplexer behind clknet_leaf_49_clk_regs
   TAP registers -131.3 ps off the top's at slow, multiplexer behind net16725
   TAP registers -9.8 ps off the top's at slow after 7 delay buffers
   slices -7.5 ps (slow) and 22.8 ps (fast) off the top's registers, 6 delay buffers
   clock network input pins: 8249, worst slew 67.7 ps at slice_clock_latch_u_slice_3/A, 8 over 60 ps

=============================================  ====================  ====================
Figure (tree stage, placement parasitics)      top-cts-6 rebuilt     TAP multiplexer placed
=============================================  ====================  ====================
setup WNS at slow after repair                 -71.3 ps              met
hold WNS at fast after repair                  -2.7 ps               -3.5 ps
TAP's latest register on clk at slow           970 ps                769 ps
clock pins over 60 ps at slow                  10 (173 ps)           8 (67.7 ps)
route stage, global route before repair,       -20.3 / -16.6 ps      -3.0 / -5.6 ps
setup slow / hold fast
=============================================  ====================  ====================

The TAP's mean on ``clk`` now meets the top's, but its registers still spread from about 400 to 770 ps, since the data-register bits that capture the slices' BIST status are placed along the spine, 180 um from the TAP's gates.
Route stage on the new tree
---------------------------

The main build's route stage ran on this tree (``make -o build/macsec_top/stamps/slice -o build/macsec_slice/cts.odb ROUTE_THREADS=4 build/macsec_top/route.odb``), because the slice views written again from the slice's rebuilt tree differ from those that placed the top by 0.05 ps in 16 arcs and would have sent the top back to its floorplan.
Detailed routing ran at 4 threads, not the pinned 8, beside the slice's detailed routing.

.. code-block:: text

   corner   setup WNS   setup TNS    hold WNS    hold TNS (ps)      global route, before repair
   slow          -3.0        -8.9       -11.7       -21.0
   fast           0.0         0.0        -5.6       -16.6
   corner   setup WNS   setup TNS    hold WNS    hold TNS (ps)      after repair
   slow           0.0         0.0        10.1         0.0
   fast           0.0         0.0       -15.3       -58.9
   repair: 52 buffers for slew and capacitance, 40 for setup, 313 for hold
   hold left at fast: 8 endpoints, the slices' dout_credit pins (-10.2 ps at the repair's last pass)

Every setup path now closes at global route, and what is left is the ``dout_credit`` window, which the hold repair can no longer open without taking setup below zero.
Its size rests on the slices' offset at the two corners (-2.2 ps at slow, +25.8 ps at fast here), and that offset in turn on the routed growth of the slice's insertion that the tree-stage views carry as an estimate (92.1 ps at slow, 73.4 ps at fast, from the first pass), so it is judged again on the routed slice's views.
Detailed routing was stopped in its first iteration (6,056 violations at half of it, 16 minutes), because with the slice's routing (18.8 GB) and the top's (14.3 GB) the machine had 13 GB left, and a trial for the slice's routing time needed it (slice-route-5).
