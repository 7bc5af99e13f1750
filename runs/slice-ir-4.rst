slice-ir-4
==========

The project's IR check read the slice's VSS at 3.88 mV (0.55%) and its VDD at 2.85 mV (0.41%) at 1.25 times sign-off's power (release-2).
The difference between the rails lies in where the top's M7 straps cross the slice over each memory, and not in the slice's grid, which holds the same straps and vias on both rails.
The north and south memories now stand with their middles under the middle of an M7 pair, and the built slice reads 3.17 mV (0.45%) on VDD and 3.01 mV (0.43%) on VSS with SIGNOFF PASS.

Cause
-----

The grid was read rail by rail on the main build's ``pdn.odb`` and ``final.odb`` of ``c3bcb4c`` (the flow of release-2).
Both rails have 23 M6 pins of 0.288 um across the whole slice, and the check places 19 crossings on each, 437 a rail.
Over ``g_rob_word[2]`` each rail has five M6 straps, four memory M5 straps, 20 V5 and one V4 on each M4 bar at every M5 strap (72 VDD and 76 VSS, for 18 VDD and 19 VSS bars in the kit's LEF).
No strap or via is missing, and the core straps end at the same halo on both rails.

The difference is in the x position of the crossings.
The check feeds each rail over a 0.544 um square at its M7 strap, VDD 0.32 um west and VSS 0.32 um east of the slice's middle, repeated every 6.144 um.
The memories' current comes up to M6 at the two middle pairs of their own M5 straps, which stand VSS, VDD, VSS, VDD at 0.288 um from 0.432 um west of the memory's middle.
The memories stood at round positions (18 um apart for the reorder buffer), so each met the M7 pairs at another offset, and the rail whose crossing fell off its middle straps carried the memory's current along the M6 straps to it.
The solver keeps its M6 nodes about 0.64 um apart and feeds each crossing at the nodes inside its square, so a via outside the square is fed along the strap.

=========================  ==============  ==========================  ==========================
Memory                     Middle (um)     VDD crossing, to its strap  VSS crossing, to its strap
=========================  ==============  ==========================  ==========================
``g_rob_word[0]``          66.720          66.304, 0.272 um            66.944, 0.080 um
``g_rob_word[1]``          84.720          84.736, 0.160 um            85.376, 0.512 um
``g_rob_word[2]``          102.720         103.168, 0.016 um           103.808, 0.944 um
``u_pn_bank``              79.720          78.592, 0.984 um            79.232, 0.056 um
``u_secy_map``             35.720          35.584, 0.008 um            36.224, 0.360 um
=========================  ==============  ==========================  ==========================

Each memory's own drop follows this table.
With sign-off's power of the main build (``power/instances.tsv`` with the limits' ``macro_mw``, 61.3 mW at 1.25 times) a scratch copy of the check's analysis gives the check's figures, 2.85 mV at ``u_pn_bank`` on VDD and 3.88 mV at ``g_rob_word[2]`` on VSS.

==================  ==================  ==================
Memory              VDD (mV)            VSS (mV)
==================  ==================  ==================
``g_rob_word[0]``   2.19                1.83
``g_rob_word[1]``   2.20                3.16
``g_rob_word[2]``   2.58                3.88
``u_pn_bank``       2.85                1.49
``u_secy_map``      0.54                0.52
``u_sc_table``      0.95                0.96
==================  ==================  ==================

Two runs on the placed slice, with each memory at 6.70 mW and the rest of 49.05 mW spread over the cells by area, confirm the cause.
With the check's pair order reversed (VSS west of VDD) the fault moved to VDD, 3.41 mV against 2.75 mV at ``g_rob_word[2]``.
Fed over whole M6 pins, as sign-off feeds the slice, the three reorder-buffer memories read alike, 1.67 mV on VDD and 1.38 mV on VSS each.
That smaller difference, VDD above VSS, belongs to the regfile's own pins and was the same at both positions tried.
With the kit's memories at 1.5 mW and the rest spread, both rails read 0.19% and 0.18%, because the memories then draw too little for the difference to show.

Change
------

``flow/slice/floorplan.tcl`` moves each north and south memory along its edge to the nearest spot where its middle lies a multiple of ``floorplan_memory_feed_pitch`` (6.144 um, the top's ``pdn_m7_pitch``) from the slice's middle.
Both crossings then lie 0.176 um from a via of their own net on the memory's middle straps, inside the source squares.
The moves are -0.096, +0.336 and +0.768 um for the reorder buffer, -0.808 um for ``u_pn_bank`` and +0.184 um for ``u_secy_map``.
The table on the west edge stays.
The grid and its settings are unchanged, and the project's IR check fails if the slice's feed pitch differs from the top's M7 pitch.

The result holds for memory middles within 0.096 um of a pair's middle, where both vias lie inside the source squares.
On the placed slice, memories 0.05 um off gave the same figures, and at 0.1 um ``g_rob_word[0]`` read 2.74 mV on VDD.

A what-if on the main build's routed slice (memories moved, ``pdngen -ripup`` and the grid built again, the check's analysis at sign-off's load) gave 2.21 and 1.82 mV at the memories.
Its rows were not cut again, so two memory clock buffers left at moved halos read 4.56 mV, and the figure was taken from the built slice.

Built slice
-----------

``make slice-final THREADS=4 ROUTE_THREADS=4`` with ``build`` linked to a scratch folder took 56 min 44 s.
The Makefile's ``BUILD`` moves only make's targets, because the stage scripts take their folder from ``FLOW_SLICE_BUILD`` or the settings, so the link stood in for it.
Routing ran on 4 threads, not 8, to keep to the run's share of the machine.
``signoff run signoff/macsec_slice.toml -j 4`` wrote its results to a scratch folder (30 min).

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1239 s
   PASS  slack        72 of 72 items passed, 931 s
   SIGNOFF PASS macsec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's IR check on this slice and its sign-off folder:

.. code-block:: text

   rail     slice (mV, %)      top (mV, %)      sum (mV, %)    limit
   VDD        3.17  0.45%                -                -     3.0%
   VSS        3.01  0.43%                -                -     3.0%
   slice load 61.30 mW, 1.25 times sign-off's 49.01 mW (memories 40.19 mW); 437 and 437 source points; supply 0.70 V
   FAIL ir drop: .../macsec_top/reports/ir_VDD.rpt does not exist; .../macsec_top/reports/ir_VSS.rpt does not exist

Both rails are within the slice's 0.5% share.
The step fails because no top was built on this slice, so the top's share and the sum were not read.
The memories read 2.21 mV (VDD) and 1.82 mV (VSS) for each regfile, 1.27 and 1.25 mV for ``u_pn_bank``.
The worst points are now memory clock buffers at row ends beside the moved halos, ``memory_clock_buffer_3`` (59.89, 110.43 um) on VDD and ``memory_clock_buffer_2`` (72.14, 40.50 um) on VSS.
Their rows end 1.80 um and 1.68 um from the nearest core M5 strap of that net, where the rows on the pin sides of the reorder buffer and ``u_pn_bank`` ended 0.10 to 0.69 um from one before the move.

==========================================  ====================  ====================
Figure                                      release-2             this change
==========================================  ====================  ====================
project's IR check, VDD and VSS, 1.25x      0.41%, 0.55% (FAIL)   0.45%, 0.43%
worst point VDD                             ``u_pn_bank``         row end, ``g_rob_word[0]``
worst point VSS                             ``g_rob_word[2]``     row end, ``u_pn_bank``
sign-off ``ir`` at the workload             0.28%                 0.34% VDD, 0.33% VSS
sign-off power                              49.05 mW              49.01 mW
utilization                                 51.7%                 51.8%
global route, M6 usage, overflow            15.62%, 0             15.65%, 0
global route wire                           330.7 mm              330.6 mm
routed wire (sign-off)                      275.0 mm              275.1 mm
hold buffers (ECO), router violations       25, 0                 21, 0
setup, hold in sign-off                     +20.7 ps SS,          +17.3 ps SS,
                                            +5.2 ps FF            +4.5 ps FF
clock insertion SS, skew                    276.0, 58.4 ps        295.2, 60.0 ps
clock insertion FF, skew                    164.2, 35.7 ps        173.9, 32.2 ps
clock slew at TT                            44.0 ps               35.8 ps
sign-off                                    SIGNOFF PASS, 29      SIGNOFF PASS, 29
==========================================  ====================  ====================

Setup's worst path is ``dout_credit`` into ``u_egress.dout_credit_port`` at SS.
Clock figures are from the project's clock-tree check on sign-off's netlist and parasitics (slice level only), the rest from sign-off and the flow's reports.
The tree is 19.2 ps longer at slow, 14.1 ps of it at the tree stage already (270.7 against 284.8 ps mean in ``cts_clock.rpt`` of the main build and of this one), so it comes from the placement around the moved memories and not from routing.
In slice-ir-3 a tree 11.5 ps longer left the top 1.3 ps short on ``dout5_credit``, so this slice needs the top built on it before it is released.

Row ends
--------

On the built slice a what-if moved the core M5 straps (``pdn_m5_offset``) with the cells in place, at sign-off's load.

==================  ==========  ==========
M5 offset (um)      VDD (mV)    VSS (mV)
==================  ==========  ==========
0.252 (as built)    3.17        3.01
0.552               2.83        2.79
0.852               2.68        2.79
1.152               3.46        2.49
1.452               2.74        2.58
1.752               3.15        2.32
==================  ==========  ==========

An offset of 0.852 um would give 0.38% and 0.40%, but it moves every core strap against the memories' pin edges (the reason for 0.252 um in the flow's notes), and it was not built.

Not run
-------

The top was not built on this slice, so its share, the sum of both levels, flat timing and the top's ``dout_credit`` window are unknown.
``make signoff-checks`` was not run as a whole; ``ir_drop``, ``slice_utilization`` (51.8%, PASS) and the slice half of ``clock_tree`` (PASS) ran by hand on the scratch folders.
The netlist simulations and the hand-off were not run on this slice.
The core M5 offsets above are what-ifs on a routed slice with its cells in place.
The what-if scripts stay in the scratch folder.
