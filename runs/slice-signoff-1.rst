slice-signoff-1
===============

The first full sign-off of the slice, ``signoff run signoff/macsec_slice.toml --record`` on the final database and GDS of slice-route-2 and slice-eco-1, in all four modes.

.. code-block:: text

   SIGNOFF FAIL macsec_slice (not signed off): 20 passed; failed: gatesim, structure, power, ir, slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   setup_slack_ns=-0.043394 hold_slack_ns=-0.044216 die_area_um2=14631 cell_area_um2=4507.6
   wire_length_um=2.7244e+05 synth_cells=19940

Placement, grid, routing, DRC, LVS (metal traced to the cells' pins, since the kit has no LVS deck), parasitics, corners, macros, constraints, exceptions, equivalence, crossings, the bench, coverage and mutants passed.

==========  ===================================================================================================
Check       Finding
==========  ===================================================================================================
gatesim     both netlists lack the RTL's vector ports (``slice_id``, ``din_data`` and 19 more), because
            synthesis splits every port into bits (``splitnets -ports``)
power, ir   not run, for the same reason
structure   124 lockup latches and the unread ``test_mode`` were not listed; both are now listed under
            ``[[allow]]`` with their reasons
slack       setup -43.4 ps in every mode at SS (42 endpoints), hold -44.2 ps at FF (29 endpoints, scan shift
            paths into ``u_rob.pn_entry``)
electrical  60 scan-enable pins over the 0.32 ns slew limit at SS, 18 inputs meet logic with no port buffer
clocks      4 of 7,314 clock pins over 60 ps of slew at TT, worst 106 ps
==========  ===================================================================================================

The slack misses are those of slice-eco-1, which sign-off's own extraction confirms to the picosecond.
The port split is a fault of the synthesis script, found only here because no earlier run simulated the gate netlists in sign-off.
Removing it reruns the slice from synthesis, and it waits for the next pass of the slice together with the memories' M5 straps (slice-ir-1) and repair margins at global route for the routed loss.
The figures were recorded into ``runs/signoff.csv``.
