slice-signoff-2
===============

A full ``signoff run`` of the second pass's slice, routed (slice-route-3) and taken through the final stage and GDS without its ECO, from a copy of ``signoff/macsec_slice.toml`` whose ``odb`` and ``gds`` point at ``build/slice_noeco`` (``--out build/slice_noeco/signoff``, 4 jobs, 26 minutes beside other runs).
The ECO's routing on the same database had not converged when the session's time ran short, so this run shows what the second pass fixed before any ECO.

.. code-block:: text

   SIGNOFF FAIL macsec_slice (not signed off): 21 passed; failed: gatesim, power, clocks,
   electrical, record; open: ir, slack

=============================  ====================================  ======================================
Check                          slice-signoff-1                       slice-signoff-2
=============================  ====================================  ======================================
gatesim, power                 can't bind the split ports            pass; fail only on their pending rows
ir                             can't bind the split ports            0.78% VSS, 0.66% VDD (limit 0.4%) at
                                                                     memory_clock_buffer_2
electrical, port buffers       18 inputs without a buffer            pass; fails only on its pending row
electrical, slew at SS         60 scan-enable pins, worst 0.375 ns   42 pins, flop outputs, worst 0.407 ns
clocks, slew at TT             4 pins, worst 106 ps                  23 pins, worst 191.2 ps
clocks, port skew              pass                                  55.2 ps at u_rob.land_pn[44] (44.4)
setup at SS                    -43.4 ps, 42 endpoints                -99.8 ps, 153 endpoints
hold at FF                     -44.2 ps, 29 endpoints                -30.1 ps, 3 endpoints
DRC, LVS, routing, equiv, rtl  pass                                  pass
record                         recorded                              not recorded (run without --record)
=============================  ====================================  ======================================

The pending rows of gatesim, power and the port buffers were removed, since nothing fails under them now.
The clock slew and port skew misses sit behind ``clknet_7_58__leaf_clk_regs`` (196 ps of slew), one of the eight clock nets that the ECO stage routes again.
The setup miss has the two causes in slice-eco-3, tree balance between gated and free branches and an SDFHx1 on 30.5 fF, which flavour swaps don't mend.
The IR drop peaks at a memory clock buffer near the north edge. It was not analysed further.
The ``record`` check fails because this scratch run was not recorded into ``runs/signoff.csv``, which keeps the first pass's figures.
