slice-signoff-3
===============

A full ``signoff run signoff/macsec_slice.toml --record`` (8 jobs, 20 minutes) of the second pass's slice with its ECO (slice-eco-4), taken through the final stage and GDS by ``make slice-final`` with the flow of commit ``0588e6b``.
Its figures replace slice-signoff-1's in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL macsec_slice (not signed off): 23 passed; failed: clocks, electrical; open: ir, slack

=============================  ==============================  ==============================
Check                          slice-signoff-2 (no ECO)        slice-signoff-3 (with ECO)
=============================  ==============================  ==============================
setup at SS                    -99.8 ps, 153 endpoints         -21.9 ps, 1 endpoint
hold at FF                     -30.1 ps, 3 endpoints           +10.9 ps
electrical, slew at SS         42 pins, worst 0.407 ns         pass (worst 253.6 ps in the flow)
clocks, port skew              55.2 ps (limit 44.4)            pass
clocks, slew at TT             23 pins, worst 191.2 ps         23 pins, worst 112.5 ps
ir                             0.78% VSS, 0.66% VDD            0.78% VSS, 0.66% VDD
DRC, LVS, routing, equiv, rtl  pass                            pass
gatesim, power, coverage       pass                            pass
record                         not recorded                    recorded
=============================  ==============================  ==============================

The electrical and clocks checks fail only because their pending rows for slew and port skew no longer cover a miss, and those rows were removed.
The one setup miss is ``pnrsp_pn[44]`` into ``u_rob.land_pn[44]``, behind four hold buffers that the ECO sized for the register's late clock (slice-eco-4).
The clock slew misses moved from the leaf that the ECO routed again to other leaves of ``clk_regs``, worst at ``u_rob.u_issue.entry_sa[1][64]/CLK``. They were not analysed further.
The IR drop is that of the unchanged grid; its cause and the grid for the next pass are in slice-ir-2.
Sign-off's power for the slice is 48.1 mW.
The layout picture ``runs/macsec_slice_final.png`` shows this run's final database.

The project's own checks were run on the new final database (the top's is still the first pass's): SLVT share passes (slice 4.6%, top's own 2.3%, whole top 4.3%), scan chains pass (slice 898 to 899 flops, 124 lockup latches), and slice utilization fails at 55.6% against 52% +- 2 points (55.5% before the ECO).
Flat timing, the clock tree check, the IR check and the netlist simulations were not run on it.
