top-route-3
===========

Trials of the top's tree and of the route stage up to global route and its repair, on top-route-2's scan database in a scratch folder (``FLOW_TOP_BUILD``), at a pinned 4 threads and one session at a time.
The tree is the committed ``cts.tcl`` of top-cts-3, built once (22 minutes).
The route stage ran from a copy of ``route.tcl`` that stops before detailed routing and writes the figures below.
Detailed routing was not run.

Changes
-------

* ``rst_n`` and ``trst_n`` count from the pin. Their input delays had a reference pin, so the path started at the mean register arrival while the maximum delay ignores the capture latency.
* The route stage repairs hold to the tree's margin of 10 ps instead of 20 ps.
* The tree's buffers and inverters are kept as built while the route stage repairs. Setup repair had swapped nine of the slices' delay buffers and the port's slew buffer to SLVT, because every input's budget counts from a register's clock pin.
* The slice views' stamp hashes only the common and synthesis settings, so that a tree or route setting no longer reruns the top from its views.

Reset budget
------------

=========================================  ============  ============
``rst_n`` slack on the tree (ps)           before        after
=========================================  ============  ============
flow constraints, slow                     -343.1        +315.7
flow constraints, fast                     +130.3        +536.7
capture mode, slow                         -343.8        +315.7
func mode, slow                            +197.9        +857.9
=========================================  ============  ============

The reference pin carried 658.8 ps of clock latency at the slow corner.
``trst_n`` gains the TAP clock's latency (func, slow: 9,563.1 to 9,772.8 ps).

Route-stage repair
------------------

========================================  ====================  ====================  ====================
Figure                                    margin 20 ps          margin 10 ps          margin 10 ps, tree kept
========================================  ====================  ====================  ====================
hold endpoints under the margin (fast)    6,353                 1,466                 1,366
hold buffers added                        stopped               3,009                 1,612
hold repair time                          stopped at 37 min     21 min                12 min
whole repair                              stopped at 43 min     28.5 min              19.5 min
clock buffers swapped to SLVT             not written           23                    0
slices off the top's registers, slow      not written           +53.7 ps              -14.6 ps
slices off the top's registers, fast      not written           +51.7 ps              +16.8 ps
========================================  ====================  ====================  ====================

At global route 6,388 endpoints lay under 20 ps of hold at the fast corner, 4,712 of them scan inputs (SI) between 10 and 20 ps, and 1,280 the slices' ``din_data`` pins.
The run with the 20 ps margin printed no progress line in 37 minutes of hold repair and was stopped.
Each inserted buffer triggers an incremental global route and a full update of required times::

    #4  grt::GlobalRouter::updateDirtyRoutes(bool)
    #6  rsz::RepairHold::makeHoldDelay(...)
    #8  sta::Search::findRequireds(int)
    #9  rsz::Resizer::journalEnd()

Timing
------

==================================  =====================  =====================  =====================
Figure                              tree                   global route           repaired, tree kept
==================================  =====================  =====================  =====================
setup WNS / TNS, slow (ps)          -653.6 / -279,875      -670.8 / -281,283      -695.5 / -230,205
setup WNS / TNS, fast (ps)          -416.7 / -2,452        -429.5 / -2,522        -439.3 / -2,575
hold WNS / TNS, slow (ps)           +7.9 / 0               -7.6 / -21.2           +9.5 / 0
hold WNS / TNS, fast (ps)           -4.9 / -23.5           -16.6 / -418.1         -2.1 / -3.1
setup WNS, slow, scan_en left out   -162.6                 -169.6                 -204.6
setup misses, slow, scan_en out     390                    484                    482
slices' offset, slow / fast (ps)    -8.6 / +18.6           -2.6 / +25.5           -14.6 / +16.8
clock pins over 60 ps               0, worst 59.3          73, worst 83.2         93, worst 81.2
overflow                                                   0                      0
==================================  =====================  =====================  =====================

The setup WNS is led by ``scan_en`` at the core period (about 6,100 endpoints), which sign-off times only in shift mode.
Without it the worst path is the TAP's ``instruction[0]`` through its scan multiplexer, a shift path at half the core period.
The next 480 misses are functional, -72 to -93 ps at the slow corner: ``bank_block`` into ``bankreq_*`` and the queues' ``nonempty`` and ``credit`` (about 880 ps of logic and wire from a free register to a free register), ``pnreq_valid`` into the queues' ``fill``, and ``cfgup_data`` into ``cfgbc_*`` (-108.8 ps).
The gated registers sit 29.7 ps before the free ones on the tree (mean of the slow and fast corners), but the failing setup paths do not cross that boundary.

Slice inputs
------------

==================================  ==========  ============  ==================
Pin (worst of eight)                tree        global route  repaired, tree kept
==================================  ==========  ============  ==================
``din_valid`` setup, slow           +6.2        +10.0         -10.0
``din_valid`` hold, fast            -5.2        -16.6         -2.1
``dout_credit`` setup, slow         +25.0       +31.2         -15.6
``dout_credit`` hold, fast          -1.1        -13.5         +2.6
==================================  ==========  ============  ==================

Hold repair moves these pins' miss from hold to setup, since they have no window.

Misses and open points
----------------------

* The functional setup misses above are left at global route. Setup repair works through the ``scan_en`` endpoints first and resized 250 cells in 1,400 moves.
  A scratch run that left ``scan_en`` out of setup repair (a false path in the trial's copy only) found 638 endpoints and had not finished setup repair after 45 minutes, each move waiting on a full update of arrivals.
* The slices' offset still moves between global route and the repaired route (-2.6 to -14.6 ps slow), and clock pins over 60 ps rose from 73 to 93, worst at the lockup latches' buffer of slice 7.
* Not run: detailed routing, extraction, flat timing, the sign-off modes' check_setup on the new ``rst_n`` form (the flow's check_setup is clean on the tree).
