slice-eco-3
===========

The ECO stage on slice-route-3 (``make slice-final``), with routing at a pinned 8 threads.

Before the ECO
--------------

.. code-block:: text

   corner   setup WNS   setup TNS    hold WNS    hold TNS (ps)      (extracted, routed)
   slow         -99.8     -6456.2        11.5         0.0
   fast         120.3         0.0       -33.1       -62.1

Setup lost 143 ps between global route (+43.1 ps) and extraction, against 43 ps in the first pass.
The worst paths start at ``u_rob.u_issue.waiting_sure[*]`` and end at the clock gate ``_30448_`` and at ``u_rob.u_issue.chosen[*]`` below it.
Two causes add up on them:

.. code-block:: text

   u_rob.u_issue.waiting_sure[1]/CLK                          280.4    on clk_regs, behind delaybuf_12 to 14
   u_rob.u_issue.waiting_sure[1]/QN   30.5 fF  393 ps slew    486.3    an SDFHx1 on a routed load of 30.5 fF
   _30448_/CLK (clock gate)                                   161.9    one period earlier: 1050.8
   slack (VIOLATED)                                           -99.8

* The registers behind the tree's delay buffers (``clk_regs``) are clocked about 120 ps after the clock gates and 95 ps after the gated registers that they feed, so the tree's balance between gated and free branches costs these paths that much.
* ``waiting_sure[1]`` drives four loads over 30.5 fF of routed wire with an SDFHx1, a slew of 393 ps, which also breaks the 320 ps slew limit. Flavour swaps can't mend that; it needs a larger flop or a buffer.

Changes
-------

.. code-block:: text

   flavour swaps for setup: 731
   hold buffers: 8
   hold endpoints left, no setup room: 0
   clock trunks routed again: 8 (worst clknet_7_58__leaf_clk_regs, 196.2 ps of slew)

Detailed routing stopped on ``u_rob.u_issue.entry_xpn[1][7]/D`` without an access point in the first attempt (DRT-1231). The second attempt ran with the 80 nets around that cell unrouted.

The second attempt stopped on two more pins (``u_rob.pn_entry[58][13]`` and ``[27][11]``), so the make rule now lists every such pin of an attempt, not only the first.
The third attempt, with the wires around all three cells removed, passed the first iteration with 2,755 violations, about 25 minutes in. It was stopped there, because the session's time would not have covered the remaining iterations, the final stage and sign-off.
The slice without its ECO went to sign-off instead (slice-signoff-2).
The ECO's extracted timing is therefore not known.
