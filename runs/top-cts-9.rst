top-cts-9
=========

A trial of the top's tree stage whose balance of the slices against the top's registers meets the slow and the fast corner each, run on the scan database of release-2's build (commit ``f4fbe70``) at 4 threads in scratch folders of its own (``FLOW_TOP_BUILD``), and the route stage's global route and repair on the result.
It is the third attempt at the flat-timing miss (``flat_timing`` in ``signoff/pending``).
The release build's own tree and global route, from the same scan database and the same flow without this change, are the reference.

Cause
-----

The balance loop of the tree stage adds delay buffers (``BUFx12_ASAP7_75t_L``) at the branch point until the mean of the slow and fast offsets is within 12 ps.
Before any of them the slices' registers sit 136.2 ps (slow) and 100.7 ps (fast) after the top's own, so the register side needs delay that keeps 0.74 of its slow value at the fast corner.
These two figures were read in the trial, whose tree is the release's up to that point, and their mean is the release's first figure of the loop (118.5 ps).
Each of those buffers keeps 0.60 (22.1 and 13.3 ps), and the release's six left the slices at -7.7 ps (slow) and +15.8 ps (fast) after the stage's repair.

The arrival at each register's clock pin was traced back to the driver where the registers' tree and the slices' tree part (``wire16751``, 84.0 and 57.5 ps after the port), summing cell and wire delay by kind.
The figures below are means over the 6,552 register clock pins that reach that driver, and over the eight slices, on placement parasitics.

====================================================  =========  =========  ==========
Part of the path after the branch (ps)                slow       fast       fast/slow
====================================================  =========  =========  ==========
register side, the builder's buffers                  190.7      109.1      0.57
register side, delay buffers of the balance loop      136.4      80.8       0.59
register side, flop balance buffers                   66.0       37.0       0.56
register side, other tree buffers (``BUFx12``)        65.4       37.7       0.58
register side, clock gates                            17.8       8.8        0.49
register side, slew buffers                           3.0        1.8        0.58
register side, lockup latches' branch and the rest    2.5        1.5        0.60
register side, wire                                   32.3       32.4       1.00
register side, total                                  514.2      308.9      0.60
slices' side, trunk, arms and column buffers          210.0      118.0      0.56
slices' side, wire                                    53.2       50.8       0.95
slices' side, the slice's insertion (view)            246.0      156.2      0.64
slices' side, total                                   509.3      325.0      0.64
====================================================  =========  =========  ==========

The trace reads the offsets as -5.0 and +16.1 ps, against the flow's -7.7 and +15.8 ps, because the 85 register pins that see both clocks behind the TAP's clock multiplexer are not traced.
Slew buffers carry 3 ps of the mean path.
The difference between the corners comes from closing a gap of 136 ps at slow, which keeps 0.74 at fast, with buffers that keep 0.6.

The views that placed the top still match the routed slice of this release.
Views of the routed slice (``final.odb`` and ``final.spef`` of the release's slice, written with ``abstract.tcl``) are byte for byte those that the release wrote into ``slice_final`` later.

=========  ============  =====================  ============  ===============
Corner     slice's tree  ``slice_tree_growth``  routed slice  growth measured
=========  ============  =====================  ============  ===============
slow       173.8         72.2                   245.6         71.8
typical    127.7         59.9                   185.9         58.3
fast       101.5         54.7                   154.6         53.1
=========  ============  =====================  ============  ===============

The views that the tree stage reads are therefore 0.4 ps (slow) and 1.6 ps (fast) late, which moves the difference between the corners by 1.2 ps, and ``slice_tree_growth`` was left as it is.
The stage takes a slice's insertion as the mean of the view's shortest and longest clock path.
The routed slice's own mean arrival at its registers (the comment of its view) is 248.8 ps at slow and 154.0 ps at fast, 3.2 ps later and 0.6 ps earlier than that, which the balance does not see either.

Change
------

The loop now has four delay elements and keeps each corner's offset within ``cts_slice_tolerance``:

* on the register side, ``BUFx12_ASAP7_75t_L`` at the branch point, as before,
* on the register side, ``BUFx12_ASAP7_75t_SL`` at the branch point (``cts_slice_slvt_buffer``),
* on the register side, a wire pair of two ``BUFx16f_ASAP7_75t_SL`` (``cts_slice_wire_buffer``), one a trunk step (90 um) along the spine from the branch point and one back at it, which adds two 90 um clock wires,
* on the slices' side, ``BUFx12_ASAP7_75t_L`` in front of ``slice_clock_head``, as before.

Each element is put in on its own and taken out again, and its effect on the two offsets is read.
The first register-side element also takes the registers' loads off the branch net, which speeds the slices' head, so a second LVT buffer is measured and that step is counted once.
The counts are then chosen from every combination within ``cts_slice_delay_limit`` buffers for the smallest worse-corner offset, where among the combinations within the tolerance each buffer must gain 2 ps.
The loop repeats that choice from the measured offsets for up to three rounds and stops the stage if either corner is still outside the tolerance.

A first trial (trial 1) read the effects with the first step in each of them and without the SLVT buffer.
It put in one wire pair and two LVT buffers and stopped at +9.0 and +12.0 ps, on the tolerance's edge, with its prediction 3.8 ps out.
After the stage's repair the slices sat +11.0 and +13.3 ps, and setup at slow ended 17.0 ps short on ``pnrsp_pn[258]`` from ``u_slice_4``.
Its global route met setup and hold after repair (682 and 58 hold buffers), but the trial was not kept, since the slices sat too late at slow.
The second trial's change is kept as ``runs/top-cts-9.diff`` against ``f4fbe70`` and is not in the flow.

.. code-block:: text

   slices 136.2 ps (slow) and 100.7 ps (fast) off the top's registers before balancing
   register delay: -22.1 ps (slow) and -13.3 ps (fast) on the slices' offset
   wire delay: -68.2 ps (slow) and -56.0 ps (fast) on the slices' offset
   register_slvt delay: -17.4 ps (slow) and -11.9 ps (fast) on the slices' offset
   slice delay: +22.0 ps (slow) and +13.3 ps (fast) on the slices' offset
   first register-side step: -10.6 ps (slow) and -4.4 ps (fast) more
   slices -5.5 ps (slow) and 0.6 ps (fast) off the top's registers after 1 wire, 1 register, 2 register_slvt (3.1 ps predicted)

The wire pair keeps 0.82 of its slow delay at the fast corner and the SLVT buffer 0.68.
In the trace of the trial's tree the register side's balance elements add 139.2 ps at slow and 98.5 ps at fast (0.71), of which 27.7 ps is the pair's two wires at both corners.

Tree stage
----------

Both columns come from the stage's own reports (``cts_clock.rpt``, ``cts_before_repair.rpt``, ``cts_timing.rpt``) after its repair, on placement parasitics.
The tree up to the balance loop is the same in both, with 29 slew buffers, 19 buffers upsized and 44 flop balance buffers.

=================================================  ==========================  ==========================
Figure                                             release                     trial 2
=================================================  ==========================  ==========================
slices against the top's registers, slow / fast    -7.7 / +15.8 ps             -4.3 / +1.4 ps
difference between the corners                     23.5 ps                     5.7 ps
balance elements                                   6 ``BUFx12_L``              1 wire pair (2 ``BUFx16f_SL``),
                                                                               1 ``BUFx12_L``, 2 ``BUFx12_SL``
top's registers, mean, slow / fast                 600.9 / 366.7 ps            607.2 / 385.9 ps
slices' clock pins, slow                           344.8 to 349.9 ps           354.4 to 359.6 ps
slices' clock pins, fast                           224.0 to 228.8 ps           228.8 to 233.6 ps
insertion, slow (min, mean, max)                   417.9, 599.9, 717.6 ps      426.0, 606.5, 727.5 ps
insertion, fast (min, mean, max)                   231.5, 367.1, 416.0 ps      236.2, 386.3, 420.7 ps
skew, slow / fast (TAP's registers counted)        299.7 / 184.5 ps            301.5 / 184.5 ps
worst clock slew, pins over 60 ps                  68.9 ps, 8                  68.9 ps, 8
TAP's registers against the top's, slow            -6.1 ps, 10 delay buffers   -4.5 ps, 10 delay buffers
setup before repair, slow (WNS / TNS)              -87.6 / -744.5 ps           -91.7 / -857.4 ps
hold before repair, fast (WNS / TNS)               -59.3 / -2,251.1 ps         -59.3 / -1,509.2 ps
setup after repair, slow                           0.0 ps                      -2.0 ps (``pnrsp_pn[258]``)
hold after repair, slow / fast                     +7.5 / +6.9 ps              +10.1 / +6.9 ps
hold buffers                                       1,769                       715
=================================================  ==========================  ==========================

The wire pair's outward wire hangs on the branch net, which slows its driver and the slices' head, so the slices' pins arrive 9.6 ps later at slow and 4.8 ps later at fast than in the release (4.1 ps of it at slow before the branch).
The release's hold repair left ``u_slice_4/dout_credit`` at +7.9 ps, short of its 10 ps margin, and the trial's repair reached the margin on every pin.
The trial's one setup miss is the path from ``u_slice_4/bankrsp_pn[2]`` into ``pnrsp_pn[258]``, which loses the 3.4 ps by which the slices moved later at slow.

Global route
------------

The route stage's ``route_global.tcl`` ran on each tree, with the figures of its own reports.

=================================================  ==========================  ==========================
Figure                                             release                     trial 2
=================================================  ==========================  ==========================
setup before repair, slow (WNS / TNS)              -27.7 / -284.2 ps           -31.9 / -362.9 ps
hold before repair, slow (WNS / TNS)               -8.5 / -20.2 ps             -8.9 / -39.9 ps
hold before repair, fast (WNS / TNS)               -12.9 / -50.1 ps            -3.6 / -9.2 ps
setup after repair, slow / fast                    0.0 / +69.9 ps              0.0 / +62.4 ps
hold after repair, slow / fast                     +11.2 / +9.3 ps             +10.9 / +10.0 ps
hold buffers, first and second round               202 and 56                  332 and 434
endpoint left by the hold pass                     ``u_slice_3/dout_credit``   none
                                                   at +9.3 ps
overflow before and after repair                   0, 0                        0, 0
design area                                        122,388 um^2                122,347 um^2
=================================================  ==========================  ==========================

The stage does not report the slices' offset.
Each database written by the stage was read again with the same constraints, once on placement parasitics and once on a new global route of its own with the stage's layers (not the stage's incremental route, so single paths differ by several picoseconds).

========================================================  ============================  ==============================
Figure, read again                                        release                       trial 2
========================================================  ============================  ==============================
slices' offset, slow / fast, placement                    -9.9 / +15.0 ps               -6.7 / +0.3 ps
slices' offset, slow / fast, new global route             -9.5 / +18.2 ps               -8.8 / +1.1 ps
``dout_credit``, setup slow + hold fast, placement        32.0 to 32.7 ps               46.6 to 54.5 ps on five pins,
                                                                                        28.6 to 36.5 ps on three
worst setup from the slices, slow, placement              0.0 ps (lockup latches)       -17.4 ps (``pnrsp_pn[258]``)
worst setup from the slices, slow, new route              -0.3 ps                       -18.6 ps (``pnrsp_pn[267]``)
worst hold into the slices, fast, new route               -5.8 ps (``dout_credit``)     +10.9 ps (``din_data``)
``pnrsp_pn`` into the slices, hold fast, new route        +13.9 ps                      +27.8 ps
========================================================  ============================  ==============================

The window of ``dout_credit`` grows by 14 to 22 ps on five pins, about the 17.8 ps by which the difference between the corners shrank.
On the other three the route stage's hold pass spent it, and ``u_slice_3/dout_credit`` has three cells in front of it (two in the release) and reads -5.9 ps of setup at slow on placement parasitics.
Of the 17.8 ps that ``pnrsp_pn[258]`` lost against the release, 4.0 ps are clock and 13.7 ps data path, most of it one more buffer (``rebuffer17965``) that setup repair put on the path and that the route stage read as met on its own parasitics.

Not run or not checked
----------------------

Detailed routing, extraction, the ECO stage, final timing, the flat timing check (``scripts/check_flat_timing.py``) and sign-off were not run on the trial, so the flat misses of ``dout_credit`` and the hold into slice 6 are not measured with it.
The release's final top, routed and repaired by its ECO on the routed slice's views, reads the slices at -2.9 ps (slow), +8.4 ps (typical) and +18.2 ps (fast) in ``final_clock.rpt``, so its offsets moved by +4.8 and +2.4 ps after the tree (about +15 ps in top-eco-1), and the change does not allow for such a move.
The typical corner was not read for the trial, and its offsets after detailed routing are not known.
The slow setup from the slices (``pnrsp_pn``), tighter by the 3.4 ps that the slices moved and by the repair's buffer, was not mended, and the hold pass's uneven use of the ``dout_credit`` window was not looked into.
The loop's error when both corners cannot be brought within the tolerance was not exercised.
The wire pair's nets are left out of the slew split, as the slices' tree is.
Their worst slew at slow is 52.8 ps on placement parasitics and 59.0 ps on the new global route, at the input of the outward buffer, close to the 60 ps limit, and was not read after detailed routing.
The tree stage with the change ran for 25 minutes on a shared machine, and its measured elements take five more timing updates than the loop it replaces.
