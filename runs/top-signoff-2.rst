top-signoff-2
=============

``signoff run signoff/macsec_top.toml -j 6`` on the main build's top after its second ECO (top-eco-1, commit ``b03d9b6``; sign-off configuration and pending list of ``737054b``), all five modes, with the routed slice's views and GDS of slice-signoff-5.
Not recorded; the recorded run that follows is top-signoff-3.

.. code-block:: text

   SIGNOFF FAIL macsec_top (not signed off): 24 passed; failed: crossings, drc, slack, electrical, levels, record;
   not applicable: frozen, antenna, rebuilt, faults

Crossings, slack, electrical and levels found nothing and failed only on their pending rows, which are removed.
Record failed because the figures moved from the first pass's (cell area 5,047.2 against 5,780.6 um2, wire 588.8 against 606.2 mm, and the bench's figures after the crossbar change) and ``power_mw`` had none; the recorded run writes them.

=====================  =====================================================================================
Figure                 Value
=====================  =====================================================================================
setup slack            0.0 ns at SS in func, capture, bist and tap (the lockup latches into the slices' scan
                       inputs, within their borrowing limit); shift +341.8 ps
hold slack             +2.1 ps at FF (func, bist, tap), +14.0 ps at SS
clock                  mean arrival 604.2 ps (SS), 368.2 ps (FF); clock slew 40.4 ps at TT; clock skew 349.0 ps
                       over the top's registers, TAP included
IR drop                0.49% (3.42 mV), limit 2.0%
power                  404.0 mW at the workload, 392.4 mW of it in the eight slices (49.06 mW each)
cells                  21,543 synthesized, 32,657 placed; 178,070 over both levels
area                   cells 5,047.2 um2, utilization 74.2%
routing                588.8 mm, 405,550 vias, 0 router violations
DRC                    3,600 markers of M4.W.3 in 340 of the die's 1,696 windows
=====================  =====================================================================================

DRC
---

Every M4.W.3 marker lies on the via cell ``VIA_via4_5_216_96_2_1_250_58`` of the slice's GDS, which the slice's memory grid puts on the memories' M4 supply pins (2,331 in each slice).
Its M4 enclosure is 96 nm tall, an even multiple of the layer's 24 nm minimum width, which the deck's rule forbids.
Read against the memories' LEF on the slice's final database, each of the 2,331 enclosures lies inside a memory's M4 supply pin of the same height, so merged with the pin it adds no edge.
The slice's own runs take the memories as their LEF pins and read no marker (slice-signoff-5, and a second sample of the slice's DRC with ``--seed 7``, 36 other windows); at the top the memories are empty cells in the slice's GDS, and the enclosures stand alone.
On a scratch copy of the slice's power grid stage, ``add_pdn_connect`` with ``-max_rows 1``, with ``-fixed_vias VIA45`` or with both still drew the 96 nm enclosure.
The item is listed in ``signoff/pending``: the slice's GDS can carry the memories' LEF pin shapes in their empty cells, or a script of the flow can replace the vias, and either needs the slice signed off again.
