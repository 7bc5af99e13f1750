top-signoff-1
=============

The first full sign-off of the top, ``signoff run signoff/macsec_top.toml --record`` on the final database and GDS of top-route-1 in all five modes, with the slices as the routed slice's views and GDS, and the TAP constraints that count the ports from the generated TAP clock.

Lock, design, bench, coverage, mutants, size, structure, grid, macros, placement, parasitics, corners, DRC (on 340 of the die's 1,696 windows, as the deck samples them), exceptions, constrained and sdc passed, and every mode's constraints were read after the tree, which the earlier TAP reference had stopped.
Routing and goals passed too, and levels failed because the slice's own run (slice-signoff-1) is not PASS.

.. code-block:: text

   SIGNOFF FAIL macsec_top (not signed off): 18 passed; failed: gatesim, equiv, rtl, crossings, power, ir,
   lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record
   setup_slack_ns=-0.222699 hold_slack_ns=-0.023271 die_area_um2=165299 wire_length_um=606245 synth_cells=20450

The figures were recorded into ``runs/signoff.csv``.

===========  ============================================================================================================
Check        Finding
===========  ============================================================================================================
gatesim      both netlists lack the RTL's vector ports (``din0_data`` and 17 more), because synthesis splits the ports
power, ir    not run, for the same reason
equiv, rtl   64 slice ``scan_in`` pins are driven by the stitched chains and differ from the synthesized netlist and the
             RTL; the next state of ``u_cfg_hub.source[2]`` was left undecided
lvs          24 shorts between pairs of top nets (``net1321`` to ``net1337`` and 23 more)
slack        setup -222.7 ps at worst over the modes, -168 ps at SS in func (363 endpoints, lockup latches into the slices' ``scan_in``), hold -23.3 ps at SS
             (``u_slice_4/pnreq_tag[0]`` into the crossbar), -13.9 ps at FF, output hold -9.9 ps at FF on 100 ``dout`` bits
electrical   41 pins over the 0.32 ns slew limit at SS (worst 0.405 ns), 8 at TT, 12 at FF
clocks       55 of 6,292 clock pins over 60 ps of slew at TT in every mode, worst 92.4 ps in the TAP
crossings    77 crossings with no ``[[crossing]]`` entry in func, bist and tap (the reset synchronizer of ``rst_n``, the
             TAP's ``trst_n``, the BIST handshake synchronizers, lockup latches on ``tck`` into ``u_slice_0``)
===========  ============================================================================================================

The crossings need ``[[crossing]]`` entries for the reset and handshake synchronizers, and the lockup latch on ``tck`` at the end of a top segment points at a chain order that takes a TAP register next to a slice.
Sign-off's setup figure is better than the flow's -338.7 ps because it times ``scan_en`` and the TAP as the modes hold them.
