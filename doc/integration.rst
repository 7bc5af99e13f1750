Integration
===========

Comino-MACsec is delivered as one hard block, ``macsec_top``, built in ASAP7 for 1.125 GHz at the slow corner.
It holds eight placements of the hardened slice ``macsec_slice`` in two rows of four, with the crossbar, configuration hub, TAP and BIST control on a spine between the rows.
The block takes one descriptor per cycle on each of its eight input links from the egress pipeline and gives one per cycle on each of its eight output links to the crypto engines.
Ports and transfers are specified in Interface, and test access in Test access.

The block is not signed off.
The figures on this page come from the runs named beside them; some are from earlier passes or from stages before routing, where the third pass's routed data were not measured again.
Each such figure stands once on this page, in the table that names its run.

Placement
---------

Outline and layers
~~~~~~~~~~~~~~~~~~

=========================  ==========================================================================
Item                       Value
=========================  ==========================================================================
die                        524.16 x 315.36 um, fixed at RTL freeze (Specification, RTL freeze)
orientation                slices 0 to 3 in the north row, slices 4 to 7 mirrored in the south row
signal routing             M1 to M6 inside the slices, M2 to M7 in the top, over the slices on M7 only
supply                     M8 and M9 mesh over the whole die, M7 straps down to the slices and the
                           spine
supply nets                ``VDD`` and ``VSS``, 0.7 V nominal, pins on the M9 straps
=========================  ==========================================================================

The block uses every layer from M1 to M9 over its whole outline, so the chip routes no signal across it.

Pins
~~~~

The descriptor pins of each slice lie on the die edge nearest that slice, within the span of the slice's own column.
The test, clock and reset pins lie on the west edge at the spine.
Spans are those of the placed top (top-route-1's floorplan), which the outline and the slice positions fix.

===========  ==========================================================  =========  =========================  =====
Edge         Ports                                                       Layer      Span (um)                  Pins
===========  ==========================================================  =========  =========================  =====
north        ``din0_*``, ``dout0_*``                                     M5         x 8.064 to 129.024         452
north        ``din1_*``, ``dout1_*``                                     M5         x 137.088 to 258.048       452
north        ``din2_*``, ``dout2_*``                                     M5         x 266.112 to 387.072       452
north        ``din3_*``, ``dout3_*``                                     M5         x 395.136 to 516.096       452
south        ``din4_*`` to ``din7_*``, ``dout4_*`` to ``dout7_*``, each  M5         as slices 0 to 3           4 x 452
             over its column
west         ``clk``, ``rst_n``, ``tck``, ``trst_n``, ``tms``, ``tdi``,  M4         y 127.44 to 187.92         25
             ``tdo``, ``scan_en``, ``test_mode``, ``scan_in``,
             ``scan_out``
===========  ==========================================================  =========  =========================  =====

Slice ``s`` of the south row lies below slice ``s - 4``, so ``din4_*`` shares the span of ``din0_*``.

Bumps and supply
~~~~~~~~~~~~~~~~

Supply enters from bumps of 16 um on a 50 um grid over the whole die, VDD and VSS alternating like a checkerboard.
The grid is centred on the die, and 11 columns and 6 rows fit, so the block has 66 bumps, 33 on each net.
The first bump, a VDD bump, stands at x 12.08 um and y 32.68 um, and the nets alternate along every row and column (``flow/top/pdn.tcl``, which writes the positions to ``build/macsec_top/bumps.txt``).
Each bump feeds the mesh at the crossings of its own net's M9 and M8 straps under its footprint, nine for every bump and 297 on each net (top-ir-2), and these feed points are sign-off's power sources.

=====  ============  ==============================  =================  =================================
Layer  Direction     Straps                          Pitch of a pair    Use
=====  ============  ==============================  =================  =================================
M9     vertical      1.44 um, VDD and VSS            5 um               bump landing, mesh
M8     horizontal    1.44 um, VDD and VSS            5 um               mesh
M7     vertical      0.544 um, VDD and VSS 0.096 um  6.144 um           down to the slices' M6 pins and
                     apart                                              the spine's straps, one pair
                                                                        astride the middle of each slice
=====  ============  ==============================  =================  =================================

A VDD strap of M9 and one of M8 stand a quarter pitch (1.25 um) left of and below every bump's centre.
The straps' widths and pitches are those of ``flow/top/settings.tcl``, chosen in top-ir-2.

Keep-outs
~~~~~~~~~

Inside the block, each slice has a halo of 1.08 um in which the top places no cell, and each channel between two slices is 8.064 um wide.
The memories inside a slice keep a halo of 2 um on their pin sides.
The project specifies no keep-out around the die for the chip, and none was checked.

Clocking
--------

``clk`` enters at the west end of the spine and runs to its centre, where a balanced tree splits it to the eight slices' clock pins and to the spine's registers.
The top's registers are balanced to the slices' internal insertion delay.
``tck`` enters beside ``clk`` and stays at the west end of the spine, where the TAP stands.
The two clocks are asynchronous and meet only in the BIST handshake, through two-stage synchronizers.
Scan shift uses the ``clk`` pin at 100 MHz, and in ``test_mode`` the TAP's registers run on ``clk`` as well.

Every constraint of the block assumes an uncertainty of 27 ps for setup and 8 ps for hold on both clocks, and derates of 5% on cells and nets (Specification, Clocking).
The memory models have only a typical view and are derated by 10%.
The block has no generated or divided clock at its pins.

Insertion delay
~~~~~~~~~~~~~~~

The table gives the mean clock arrival at the block's registers, counted from the ``clk`` pin.
The tree-stage figure of the second pass is approximate and was read at the slow corner only.
The port budgets below count from that arrival, so the chip's tree must deliver ``clk`` to the block's pin earlier than to the neighbouring registers of the egress pipeline and the crypto engines by that much.

=================================================  ========  ========  ========  =================================
Figure (ps)                                        Slow      Typical   Fast      Run
=================================================  ========  ========  ========  =================================
top's own registers, mean                          505.4     390.8     326.6     top-route-1, first pass, routed
slices' registers, mean                            619.5     490.0     415.9     top-route-1, first pass, routed
skew over all registers                            250.7     151.6     123.3     top-route-1, first pass, routed
slice's own registers from its pin, mean           269.3     199.2     159.4     slice-signoff-3, second pass
top's registers, mean, at the tree stage           618                           top-cts-3, second pass, not
                                                                                 routed
=================================================  ========  ========  ========  =================================

In the first pass the slices' registers sat 114, 99 and 89 ps after the top's own, because the top was balanced to the slice's estimated insertion.
The second pass balances to the routed slice, and the offset read -14.6 ps (slow) and +16.8 ps (fast) at global route (top-route-3).
The third pass's tree, measured at global route, is given in Specification, Clocking (top-cts-4).
``tck``'s insertion to the TAP was not reported.

Resets
------

The two resets are independent. Their minimum lengths are the specification's (Specification, Resets).

===========  ====================  ======================================================================
Reset        Minimum length        Use
===========  ====================  ======================================================================
``rst_n``    8 ``clk`` cycles      core reset, asserted asynchronously and released through a two-stage
                                   synchronizer, with ``clk`` running
``trst_n``   one ``tck`` period    TAP reset, asynchronous
===========  ====================  ======================================================================

After ``rst_n`` rises, each slice clears its tables before it raises ``din<s>_ready``, which took 267 ``clk`` cycles at the block's pins in ``sim-four-state`` on the synthesized netlists (netsim-bringup).
A core reset drops every descriptor in flight.
The egress pipeline and every crypto engine must therefore be reset together with the core, and an engine must return no credit for a descriptor that it received before the reset.
After reset each output link holds 8 credits, so each engine must accept 8 descriptors.

``trst_n`` must be released while ``tms`` is high or at a falling edge of ``tck``, as IEEE 1149.1 requires.
Interface does not yet state this rule (``trst_release_rule`` in Open items).
A TAP reset leaves the traffic running and withdraws a BIST request (Test access, BIST).

In ``test_mode`` the synchronizer is bypassed and ``rst_n`` reaches the core's reset registers directly, so the tester drives it.

Timing budgets
--------------

The external delays are the specification's and count from the mean clock arrival at the block's registers (Specification, Port budgets).
Every minimum external delay is 0, so an input must not change before that arrival and an output may change from it on.

====================================  =====  ==============  ======================  ============================
Ports                                 Clock  Outside         Inside the block        Note
====================================  =====  ==============  ======================  ============================
``din<s>_data``, ``din<s>_valid``     clk    400 ps          462 ps to register
``din<s>_ready``                      clk    400 ps          462 ps from register
``dout<s>_data``, ``dout<s>_valid``   clk    578 ps          284 ps from register    the engine decodes the SA
                                                                                     index before its first flop
``dout<s>_credit``                    clk    578 ps          284 ps to register
``tms``, ``tdi``                      tck    8 ns            11.97 ns                sampled on the rising edge
``tdo``                               tck    8 ns            1.97 ns                 launched on the falling edge
``scan_in``, ``scan_out``,            clk    4 ns in shift   5.97 ns
``scan_en``, ``test_mode``
``rst_n``                             none   asynchronous    888.9 ps to the         no hold check
                                                             synchronizer
``trst_n``                            none   asynchronous    10 ns to every TAP      no hold check
                                                             register
====================================  =====  ==============  ======================  ============================

Scan ports keep 40% of the core period outside shift, and the descriptor ports keep their functional budgets in shift (``signoff/macsec_top.toml``).

Of the budgets inside the block, the slice's own constraints take 412 ps of a descriptor input's 462 ps and 234 ps of an output's 284 ps.
The remaining 50 ps are the top's, for its port buffer and the wire from the block's pin to the slice's pin (Specification, Partition budgets).

Latency and throughput
----------------------

============================================  ======================  ===============================================
Figure                                        Value                   Source
============================================  ======================  ===============================================
latency, descriptor in to descriptor out,     14 ``clk`` cycles       ``test=workload`` with the pipelined match,
without contention                                                    ``bench_latency_cycles`` (top-xbar-1)
latency goal                                  at most 15 cycles       the specification's limits
throughput per slice, without contention      1 descriptor a cycle    ``test=workload``, 1,000 per 1,000 cycles
throughput, all slices on random banks        933 per 1,000 cycles    ``test=contended`` (top-xbar-1)
============================================  ======================  ===============================================

The second pass of the crossbar's match took one of the two spare cycles, and the one left between 14 and 15 is kept for a register that timing closure may add on the spine (Specification, Latency).
A stage added to the crossbar or to the slices' inputs adds its cycles to the latency, and this table must then be read again from the bench.

Power
-----

=====================================  ==============  ==============  ==================================================
Item                                   Workload        1.25 times      Source
=====================================  ==============  ==============  ==================================================
one slice                              48.1 mW         60.1 mW         sign-off's power at the typical corner on
                                                                       ``test=workload``, second pass (slice-signoff-3,
                                                                       slice-ir-2)
of which its six memories              40.2 mW                         Liberty power and the specification's 1.5 mW
                                                                       each (slice-signoff-3)
eight slices                           385 mW          481 mW          eight times the slice
top's own cells                        36.5 mW                         the flow's estimate at the typical corner with
                                                                       the timer's default activity, first pass
                                                                       (top-route-1)
whole block                            about 421 mW    about 527 mW    sum of the two rows above, estimate
=====================================  ==============  ==============  ==================================================

The top's own power at the workload has not been measured, because sign-off's power check has not run on the top.
The top's grid is sized for the slice's signed-off 48.1 mW (top-ir-2).

=========  ===============================  ===========================  ============================================
Level      Static drop                      Limit                        Run
=========  ===============================  ===========================  ============================================
slice      0.78% (VSS), 0.66% (VDD) at      0.4% at the workload's       slice-signoff-3 (sign-off)
           the workload's power             power
slice      1.01% (VDD), 1.02% (VSS) at      0.5% at 1.25 times           top-ir-2, the project's check on the second
           1.25 times                                                    pass's slice
slice      0.22% (VDD), 0.23% (VSS) at      0.4% at the workload's       slice-ir-2, the third pass's grid in an
           the workload's power             power                        estimate with OpenROAD's analysis, no check
top        1.81% at 1.25 times the          2.5% at 1.25 times, 2.0%     top-ir-2, OpenROAD's own analysis on scratch
           workload's power, 1.83% with     in the flow's sizing         copies of the second pass's top, estimate
           the placed top's cells
=========  ===============================  ===========================  ============================================

The drops of the two levels add, and the specification's limit for both is 3% at 1.25 times full-rate power (Specification, Power grid).
The project's check adds them to 2.82% on each rail and fails on the slice's share (top-ir-2).

Views
-----

``make handoff`` writes the views of each level to ``build/handoff/<level>/``.

===================================  ============================  ==========================================
View                                 Files                         Corners and modes
===================================  ============================  ==========================================
layout with fill                     ``<design>.gds``              one
LEF abstract                         ``<design>.lef``              one
Liberty timing model                 ``<design>_<corner>.lib``     slow, typical and fast, functional mode
netlist without physical-only cells  ``<design>.v``                one
netlist with fill and taps           ``<design>_physical.v``       one
parasitics                           ``<design>_<corner>.spef``    slow, typical and fast
constraints                          ``<design>_<mode>.sdc``       func, shift, capture and bist at both
                                                                   levels, tap at the top
===================================  ============================  ==========================================

===========  =================================  =======================================================
Corner       Standard cells                     Notes
===========  =================================  =======================================================
slow         SS, 0.63 V, 100 C                  the target corner, setup and hold in every mode
typical      TT, 0.70 V, 25 C                   power, static drop and the clock slew limit of 60 ps
fast         FF, 0.77 V, 0 C                    setup and hold in every mode
===========  =================================  =======================================================

The memories have one typical Liberty view, which every corner reads with a 10% derate.
The kit's extraction rules hold one process corner, so the parasitics of the three corners are the same.
Sign-off's own extraction of the slice also gives 52.5 pF of wire at every corner (slice-signoff-3).
The Liberty models hold the functional mode only. Test modes are timed from the netlist, parasitics and that mode's constraints.

Open items
----------

Every item below stands in ``signoff/pending`` with its figure and is still open.
They are grouped by what they leave uncertain for the chip.

Timing at the block's boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================================  ==========================================================================================
Item                                Figure
==================================  ==========================================================================================
``flat_timing``                     Flat timing of both levels reads setup -21.4 ps at slow on ``dout_credit`` into the
                                    slices' port registers and hold -10.7 ps at fast from the top's ``pnrsp_pn`` registers
                                    into slice 6's reorder buffer, in every at-speed mode; sign-off on the slice's views meets
                                    both (checks-pass3). The slice's Liberty views carry no OCV derate on the slice's own
                                    clock and input paths (``write_timing_model`` leaves it out), so a top that integrates
                                    them should time the checks at the slice's inputs with about 20 ps more setup and 13 ps
                                    more hold uncertainty at the slices' clock pins; a trial ECO that did so read flat hold
                                    +2.1 ps and setup -5.4 ps on ``dout_credit`` alone, and sign-off then missed hold there
                                    by 6.4 ps (top-eco-ocv-1, not taken into the flow).
``slice_input_window``              ``dout_credit`` comes straight from the top's ports and needs two SLVT buffers at each
                                    slice pin to meet hold at fast and setup at slow (top-eco-1); its window rests on the
                                    slices' cross-corner offset.
``top_timing``                      Met in sign-off in every mode (setup 0.0 ps at SS on lockup latches at their borrowing
                                    limit, hold +2.1 ps at FF, top-signoff-2); listed for the flat timing and until a clean-
                                    checkout run.
==================================  ==========================================================================================

Clocks
~~~~~~

==================================  ==========================================================================================
Item                                Figure
==================================  ==========================================================================================
``clock_tree``                      The slices' registers sit +7.7 ps (slow) and +30.1 ps (fast) off the top's own on the
                                    routed top (top-eco-1), within the 44.4 ps bound of the project's check (checks-pass3).
                                    The TAP's registers on ``clk`` spread from about 400 to 770 ps at slow.
==================================  ==========================================================================================

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

==================================  ==========================================================================================
Item                                Figure
==================================  ==========================================================================================
``ir_drop_levels``                  The project's check at 1.25 times reads the slice's VSS share at 0.55% against 0.5% in
                                    OpenROAD's analysis; sign-off reads the slice at 0.28% and 0.24% and the top at 0.49% at
                                    the workload (checks-pass3, slice-signoff-4, top-signoff-2).
==================================  ==========================================================================================

Test
~~~~

==================================  ==========================================================================================
Item                                Figure
==================================  ==========================================================================================
``scan_chains``                     Chains balanced within 0.11% at both levels and every top chain shifts through on the
                                    final netlists (checks-pass3); listed until a clean-checkout run.
``trst_release_rule``               The ``trst_n`` crossing rests on IEEE 1149.1's release rule, which Interface does not
                                    state.
``bist_status_reconvergence``       A BIST_STATUS capture can read busy and done both low for one ``tck`` cycle.
``bist_rerequest``                  Found by reading the RTL, untested: a BIST request raised again during a running march
                                    reports that march's result.
``mutant_survivors``                Slice survivors 8 and 19 and top survivor 4 need a stated figure or a cycle-exact
                                    reference; slice 108 is equivalent.
==================================  ==========================================================================================

