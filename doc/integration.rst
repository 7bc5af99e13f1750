Integration
===========

Comino-MACsec is delivered as one hard block, ``macsec_top``, built in ASAP7 for 1.125 GHz at the slow corner.
It holds eight placements of the hardened slice ``macsec_slice`` in two rows of four, with the crossbar, configuration hub, TAP and BIST control on a spine between the rows.
The block takes one descriptor per cycle on each of its eight input links from the egress pipeline and gives one per cycle on each of its eight output links to the crypto engines.
Ports and transfers are specified in Interface, and test access in Test access.

Both levels pass sign-off in the release run, release-2, the slice in 29 checks and the top in 30, while the items under Open items remain open.
The figures on this page come from the runs named beside them, and those of the clock tree, power and static drop are release-2's.
Some of the others are from earlier passes, where the release's data were not measured again.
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

The table gives the mean clock arrival at the block's registers, counted from the ``clk`` pin, on release-2's routed top and slice.
Sign-off's port budgets count from the mean arrival at the top's own registers, so the chip's tree must deliver ``clk`` to the block's pin earlier than to the neighbouring registers of the egress pipeline and the crypto engines by that much.

=================================================  ========  ========  ========  =================================
Figure (ps)                                        Slow      Typical   Fast      Run
=================================================  ========  ========  ========  =================================
top's own registers, mean                          612.6     461.7     375.8     release-2, the flow's final
                                                                                 timing
slices' registers, mean                            609.8     470.1     393.9     release-2, the flow's final
                                                                                 timing
slices' registers against the top's own, mean      -2.9      +8.4      +18.2     release-2, the flow's final
                                                                                 timing
top's own registers, mean, in sign-off             613.0     462.1     376.2     release-2, the top's sign-off
skew over all registers                            269.1               156.9     release-2, the project's
                                                                                 clock-tree check
slice's own registers from its pin, mean           276.0     204.0     164.2     release-2, the slice's sign-off
``tck`` at the TAP's registers, mean               145.7     106.5     84.5      release-2, the top's sign-off
slices against the top's own, tree stage           -7.3                +16.5     release-2, end of the balance
                                                                                 loop
slices against the top's own, tree stage           -7.7                +15.8     release-2, after the stage's
                                                                                 repair
slices against the top's own, tree stage           -4.3                +1.4      top-cts-9, after the stage's
                                                                                 repair, trial
=================================================  ========  ========  ========  =================================

The flow's final timing reads the routed top with the routed slice's views, which give the slice's insertion as 245.6 ps at slow, and adds that insertion to the arrival at each slice's clock pin.
The slice's own mean in sign-off is 30.4 ps later.
The project's clock-tree check times both levels flat on sign-off's netlists and parasitics, so it puts every slice's registers 0.2 to 19.8 ps (slow) and 13.7 to 29.0 ps (fast) after the top's own, within its bound of 44.4 ps.
It reads the slow and fast corners only.

The tree stage balances the top's registers to the slice's views with delay buffers on the register side, and release-2's balance loop put in six of them.
The offset grows from slow to fast because the stage closes a gap of 136 ps at slow, which keeps 0.74 of its size at fast, with buffers that keep 0.6 of their delay (top-cts-9).
The trial of top-cts-9 balances each corner on its own, but it was not routed and is not in the flow.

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
throughput, all slices on random banks        0.906 a cycle           cycle model at depth 59 (Protocol models),
                                                                      not measured by the testbench
============================================  ======================  ===============================================

The load of ``test=contended`` is not random banks alone, because about one descriptor in 32 goes to one of two fixed interfaces, one of them unmapped, and draws no PN. No target stands for that load, and its figure is kept in the README's status table.

The second pass of the crossbar's match took one of the two spare cycles, and the one left between 14 and 15 is kept for a register that timing closure may add on the spine (Specification, Latency).
A stage added to the crossbar or to the slices' inputs adds its cycles to the latency, and this table must then be read again from the bench.

Power
-----

=====================================  ==============  ==============  ==================================================
Item                                   Workload        1.25 times      Source
=====================================  ==============  ==============  ==================================================
one slice                              49.05 mW        61.3 mW         the slice's sign-off at the typical corner on
                                                                       ``test=workload`` in ``func`` (release-2)
of which its six memories              40.19 mW                        Liberty power and the specification's 1.5 mW
                                                                       each (release-2)
eight slices                           392.4 mW        490.5 mW        the top's sign-off, which counts each slice
                                                                       with the 49.05 mW of the slice's own run
                                                                       (release-2)
top's own cells                        11.5 mW         14.3 mW         the whole block less the eight slices
whole block                            403.9 mW        504.9 mW        the top's sign-off at the typical corner on
                                                                       ``test=workload`` in ``func`` (release-2)
=====================================  ==============  ==============  ==================================================

Sign-off leaves glitch power out, because its activity comes from a simulation without cell delays, and counts the memories only with their Liberty power and the specification's 1.5 mW each, so these figures are estimates.
The top's grid is sized for the slice's 48.1 mW of the second pass (top-ir-2), and the flow's analysis of the top draws 486 mW at 1.25 times, about 4% below 1.25 times release-2's whole block.

=========  ===============================  ===========================  ============================================
Level      Static drop                      Limit                        Run
=========  ===============================  ===========================  ============================================
slice      0.28% (VDD), 0.24% (VSS) at      0.4% at the workload's       release-2, sign-off
           the workload's power             power
slice      0.41% (VDD), 0.55% (VSS) at      0.5% at 1.25 times           release-2, the project's IR check, which
           1.25 times                                                    fails on VSS
slice      0.32% (VDD), 0.30% (VSS) at      0.5% at 1.25 times           slice-ir-3, the project's IR check on a
           1.25 times                                                    trial slice with a core M6 pitch of 2.7 um,
                                                                         which passes
top        0.49% (VDD), 0.375% (VSS) at     2.0% at the workload's       release-2, sign-off
           the workload's power             power
top        1.83% (VDD), 1.80% (VSS) at      2.5% at 1.25 times           release-2, the flow's analysis of the placed
           1.25 times                                                    top, which the project's IR check reads
both       2.24% (VDD), 2.35% (VSS) at      3.0% at 1.25 times           release-2, the project's IR check
           1.25 times
=========  ===============================  ===========================  ============================================

The drops of the two levels add, and the specification splits its limit of 3% at 1.25 times full-rate power between them (Specification, Power grid).
A top built on the trial slice of slice-ir-3 fails sign-off by 1.3 ps of setup on ``dout5_credit``, because its tree stage left the slices later against the top's registers at both corners, and on one slew of 360 ps on a net that a slice's output drives.
The release therefore keeps the core M6 pitch of 5.4 um.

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
``flat_timing``                     Flat timing of both levels' final netlists and parasitics reads setup -10.7 ps at slow on
                                    ``dout4_credit`` into slice 4's port register and hold -3.4 ps at fast from the top's
                                    ``pnrsp_pn`` registers into slice 6's reorder buffer (release-1, release-2). Sign-off on
                                    the slice's views meets both. The views carry no OCV derate on the slice's own clock and
                                    input paths, and the slices' registers sit off the top's own by different amounts at the
                                    two corners, so the window of ``dout_credit`` is narrower in flat timing than on the
                                    views. An ECO with 20 ps more setup and 13 ps more hold uncertainty at the slices' clock
                                    pins read flat hold +2.1 ps and setup -5.4 ps, and sign-off then missed hold by 6.4 ps
                                    (top-eco-ocv-1). An ECO that raised only the hold uncertainty, and gave the descriptor
                                    ports the same amount as minimum input delay, read flat hold +0.6 ps with sign-off's slack
                                    passing, and left the setup miss as it was (top-eco-ocv-2). A tree stage that balances
                                    each corner on its own narrowed the difference between the corners (Insertion delay), but
                                    it was not routed (top-cts-9). None of the three is in the release.
``slice_input_window``              ``dout_credit`` comes straight from the top's ports and needs two SLVT buffers at each
                                    slice pin to meet hold at fast and setup at slow (top-eco-1); its window rests on the
                                    slices' cross-corner offset.
==================================  ==========================================================================================

Clocks
~~~~~~

==================================  ==========================================================================================
Item                                Figure
==================================  ==========================================================================================
``clock_tree``                      The project's clock-tree check passes on release-2. On the routed top the slices'
                                    registers sit 21.1 ps later against the top's own at fast than at slow (Insertion delay),
                                    which leaves the slices' ``dout_credit`` pins a narrow window. The TAP's registers on
                                    ``clk`` spread from about 400 to 770 ps at slow, because its data-register bits lie along
                                    the spine.
==================================  ==========================================================================================

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

==================================  ==========================================================================================
Item                                Figure
==================================  ==========================================================================================
``ir_drop_levels``                  The project's check at 1.25 times fails on the slice's VSS share in release-2, while
                                    sign-off passes both levels at the workload (Power). The check feeds the slice where the
                                    top's M7 straps cross its M6 pins, and the slice's M6 pitch leaves the current of the
                                    reorder buffer's memories a long way to the nearest feed. The difference between VDD and
                                    VSS was not explained. The trial of a finer M6 pitch (slice-ir-3) is given under Power.
==================================  ==========================================================================================

Test
~~~~

==================================  ==========================================================================================
Item                                Figure
==================================  ==========================================================================================
``trst_release_rule``               The ``trst_n`` crossing rests on IEEE 1149.1's release rule (Interface, Reset), which
                                    no check decides.
==================================  ==========================================================================================

