top-flat-5
==========

A probe of the cause that top-flat-4 left open: the slices sat +0.2 ps (slow) and +5.8 ps (fast) off the top's registers at the tree stage, and -18.9 and -12.4 ps off them on the routed top.
The flow does not take any change from it.
It ran on top-flat-4's databases (the slice of ``c3bcb4c``, the top's flow of ``76b6480``) beside release-3, on three threads that release-3 left free.
The scripts are ``runs/top-flat-5-offsets.tcl`` and ``runs/top-flat-5-whatif.tcl``; the trial change of the tree stage is ``runs/top-flat-5.diff`` and that of the ECO stage ``runs/top-flat-5-eco.diff``, both against ``c366949``.

Where the offset moves
----------------------

``runs/top-flat-5-offsets.tcl`` reads a saved database with the placement estimate (every clock wire on M5, as the tree stage balances it) and then on a fresh global route with the route stage's layers and adjustments:

==========================================  ==================  ==================
top-flat-4's database                       placement estimate  global route
==========================================  ==================  ==================
``cts.odb``                                 +0.2 / +5.8 ps      -17.9 / -8.6 ps
``route_global.odb``, after its repair      -2.2 / +4.7 ps      -3.4 / +5.1 ps
routed and extracted (``final_clock.rpt``)  -18.9 / -12.4 ps
==========================================  ==================  ==================

(slow / fast; the slices' registers' mean arrival less the top's registers' mean)

A global route of the tree stage's database came within 4 ps of the routed offset, so the tree stage was tried with its balance read on global-route parasitics (``runs/top-flat-5.diff``: a fresh global route before the balance, and an incremental one after each trial element).
The tree stage then read -0.2 / +1.8 ps with one wire pair and two register-side buffers (one fewer than top-flat-4).
The same tree read +23.3 / +19.8 ps on the placement estimate at the end of the stage, +10.1 / +9.6 ps on a fresh global route of the saved ``cts.odb``, and +22.0 / +21.1 ps at the route stage's own global route after its repair (setup -1.1 ps there).
Three global routes of one tree thus gave offsets up to 22 ps apart, and the trial was not routed further and was not taken into the flow.
Two likely causes were read in the flow's scripts and not measured apart: the TAP's balance comes after the slices', and the TAP's registers on ``clk`` count in the mean that the slices were balanced to (the TAP's balance moved them from about +404 ps to between -39 and -105 ps off it); and the route stage's repair may resize the clock gates, which it leaves free, before routing.

What a routed top allows
------------------------

``runs/top-flat-5-whatif.tcl`` swapped each element of the balance to another threshold flavour on top-flat-4's routed top with its extracted parasitics, one at a time (a flavour keeps the footprint and pins):

==================================================  ================  ================
swap                                                slow              fast
==================================================  ================  ================
none                                                -18.9 ps          -12.4 ps
``slice_clock_head`` L to R                         -9.4 ps           -9.7 ps
``slice_clock_middle`` L to R                       -8.8 ps           -8.6 ps
``slice_clock_delay_2`` (register side) L to SL     -16.0 ps          -11.7 ps
``slice_clock_delay_3`` L to SL                     -16.1 ps          -11.9 ps
``slice_clock_delay_4`` L to SL                     -14.2 ps          -11.2 ps
``slice_clock_head`` or ``middle`` L to SL          -24.1 to -24.9    -13.6 to -14.4
==================================================  ================  ================

A threshold swap moves the slow corner up to three times as far as the fast one, while the offset to remove was 18.9 and 12.4 ps.
Over every combination of the measured swaps, with their effects added, the best is head and middle to R and ``slice_clock_delay_2`` to SL: +3.6 / -5.2 ps predicted, just outside the specification's 5 ps.
An ECO step that searches these swaps on the routed top before the hold repair (``runs/top-flat-5-eco.diff``) was run once, on a copy of release-3's routed top, up to its reading: -2.3 / -0.2 ps on the route stage's extraction, within its 5 ps tolerance, so it swapped nothing.
It is not in the flow, since it was never seen to swap on a routed top.

Release-3
---------

Release-3, built by the flow of ``c366949`` with the slice of slice-ir-4, read -11.7 / -4.3 ps after the tree stage's balance, -7.9 / -1.4 ps at the end of the tree stage, and -2.0 / -1.5 / +0.1 ps (slow, typical, fast) on its routed top.
So the offset moved by -19 and -18 ps from the tree stage to the routed top in top-flat-4, and by +6 and +1.5 ps in release-3.
The flow holds the specification's 5 ps on release-3, but not by construction: no stage after the tree reads the offset against a tolerance.
