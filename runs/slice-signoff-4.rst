slice-signoff-4
===============

The third pass's slice through its ECO, final stage and GDS (``make slice-final`` from the route of slice-route-5, flow of commit ``903e7bc``), and a full ``signoff run signoff/macsec_slice.toml`` on it.

ECO and final stage
-------------------

.. code-block:: text

   routed and extracted, before the ECO    setup +7.3 ps (slow)   hold -4.4 ps (fast)
   ECO: 27 hold buffers, 6 cells sized, clock nets routed again: clk (71.1 ps of slew), clknet_4_3_0_clk_regs (68.4 ps)
   final, flow's own extraction            setup +18.1 ps (slow)  hold +2.5 ps (fast), typical +104.6 / +13.5 ps
   utilization 52% (7,433 um2 with the memories), router violations 0
   clock, slow: insertion 250.4 to 301.5 ps (51.1 ps of skew, lockup latches apart), 17 clock pins over 60 ps, worst 73.3 ps

The ECO's detailed route needed a second attempt for one pin without an access point (``u_rob.pn_entry[8][55]``).

Sign-off
--------

``SIGNOFF FAIL``, 24 checks passed, 5 failed, and not applicable: frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults.

=============  ====================================================================================
Check          Result
=============  ====================================================================================
slack          every path of every mode and corner meets, setup +18.1 ps and hold +2.5 ps; fails only because the pending row ``macsec_slice:slack:*`` must go
ir             0.28% (1.97 mV) and 0.24% (1.67 mV) at 49.1 mW, under 0.4%; fails only on its pending row
clocks         clock slew within 60 ps at TT on every pin; fails only on the pending row ``macsec_slice:clocks:slew/*``
gatesim        0 of 24: every test of the synthesized netlist from the ``ones`` power-up state stops at time 0 on the RTL assertion in ``cfg_hub`` (a write's last beat while a broadcast is pending), which the crossbar change of top-xbar-1 added and which reads the registers before reset has been applied
record         the figures differ from those recorded for the second pass (setup -21.9 to +18.1 ps, cell area 5,165.2 to 4,612.9 um2, wire 295.0 to 275.0 mm, 19,940 to 20,382 cells at synthesis, latency 13 to 14 cycles)
drc, lvs       pass
mutants        pass, survivors 8, 19 and 108 as in mutant-survivors-1
bench          pass, 1,000 per 1,000 without contention, 933 contended, latency 14 cycles
=============  ====================================================================================

Figures of the run: power 49.056 mW, cell area 4,612.9 um2, wire 275.0 mm, 63,644 timed endpoints.

The routed layout picture is ``runs/macsec_slice_final.png`` (``make slice-final-picture`` on this run's final database).

Netlist simulations on the final netlist, run beside it: ``sim-shift-slice`` passes with 8 chains of 919 to 920 flops (1,016 cycles at 10 ns), and ``sim-bist-slice`` finds fail bits 000000 and done after 5,383 edges.

Follow-up
---------

The three pending rows are removed, and the assertion in ``cfg_hub`` checks only once reset has been applied (a register that reset sets, with an initial value of 0).
A second full run with ``--record`` is needed before the slice can read SIGNOFF PASS.
