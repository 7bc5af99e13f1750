top-signoff-4
=============

``signoff run signoff/macsec_top.toml -j 8 --record`` (74 minutes, beside other runs) on the top of top-signoff-3 (the ECO'd top of top-eco-1), streamed again by the top's GDS stage with the slice's GDS of commit ``9128ca4`` (slice-gds-1), whose memory cells hold their signal pins and the stretches of their supply pins under the slice's via arrays, and with the pending row ``macsec_top:drc:rule/M4.W.3`` removed.
The slice's own run on that GDS is slice-signoff-6 (SIGNOFF PASS).

.. code-block:: text

   SIGNOFF PASS macsec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================  =====================================================================================
Figure                 Value
=====================  =====================================================================================
drc                    no marker in the 340 sampled windows (3,600 of M4.W.3 in top-signoff-3)
setup slack            0.0 ns at SS (lockup latches into the slices' scan inputs, within their borrowing limit)
hold slack             +2.1 ps (FF)
IR drop                0.49% at the workload, all slices loaded
power                  404.0 mW at the workload
cells                  21,543 synthesized; 178,070 over both levels; cell area 5,047.2 um2
wire                   588.8 mm
timed endpoints        94,537
=====================  =====================================================================================

The record wrote the same 20 figures into ``runs/signoff.csv``.
With slice-signoff-6 both levels read SIGNOFF PASS on the main build.
They were built stage by stage, not by one ``make signoff`` from a clean checkout; that run is the release run.
