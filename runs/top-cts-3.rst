top-cts-3
=========

Trials of the top's clock tree and route-stage repair on top-route-2's scan database, in a scratch folder (``FLOW_TOP_BUILD``), at a pinned 4 threads. They change the flow for the next pass; the top has not been rebuilt with them.

Changes
-------

* The slices are balanced after the slew buffers, to the mean of the slow and fast offsets. In top-route-2 the slew buffers came after balancing and undid it.
* Repeaters at most 90 um apart on the slice tree's trunk and on both arms to the hubs, where one long wire reached 95 ps of slew.
* Each slice's eight crossing lockup latches hang on a buffer of their own, which kept 110 ps of slew off the column net.
* The slew splitter works to 60 ps at the slow corner, also on gate outputs (the TAP's AND2 and inverter) and on the clock port nets, in up to four passes.
* At the route stage, clock nets stay on M4 to M7, and setup repair keeps the tree's hold buffers.

Results
-------

At the tree (placement parasitics):

====================================================  ========================  =====================
Figure                                                top-route-2               top-cts-3
====================================================  ========================  =====================
slices' offset from the top's registers, slow / fast  +40.9 / +55.4 ps          -8.6 / +18.6 ps
clock pins over 60 ps, slow and fast                  131, worst 120.6 ps       0, worst 59.3 ps
clock pins over 60 ps, typical                        not measured              0, worst 55.2 ps
hold buffers added at the tree                        7,615                     2,945
hold WNS / TNS, fast                                  -18.8 / -268 ps           -4.9 / -23.5 ps
setup WNS, slow                                       -646.0 ps                 -653.6 ps
====================================================  ========================  =====================

At global route, before repair:

====================================  ===================  ====================  ====================
Figure                                top-route-2          clocks on any layer   clocks on M4 to M7
====================================  ===================  ====================  ====================
hold WNS / TNS, fast                  -33.4 / -1,543 ps    -23.4 / -3,859 ps     -16.6 / -418 ps
slices' offset, slow / fast                                -10.3 / +18.1 ps      -2.6 / +25.5 ps
clock pins over 60 ps                                      94, worst 113.9 ps    73, worst 83.2 ps
====================================  ===================  ====================  ====================

Hold misses left
----------------

* ``din_valid`` and ``dout_credit`` into the slices (16 pins) have no window: at ``din_valid`` the slow setup slack is 10 ps while the fast hold slack is -16.6 ps, and each picosecond of delay added at the fast corner costs about 1.6 at the slow one. The slice's input paths or the budgets must change.
* About 90 endpoints at the ``bankreq_*`` registers fail setup at the slow corner too (``bank_block[1]`` to ``bankreq_tag[30]``, -28.7 ps), so hold repair leaves them. The cause is skew between the gated and the free branches of the tree, up to 116 ps at the fast corner.
* With a 20 ps margin at the route stage about 6,300 endpoints lie under it, which is why that repair took 83 minutes in top-route-2. A hold margin of 20 ps at the tree stopped with RSZ-0060 after 8,540 buffers and was dropped.

Not checked
-----------

The full route-stage repair on the new tree passed its 45-minute limit before setup repair finished.
Clock slew after routing, and the mode constraints on the new tree, were not checked.
The rst_n budget counts from the mean register arrival (about 618 ps at the slow corner). Counting it from the port instead would give that back, but it was not measured.
