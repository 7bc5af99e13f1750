top-eco-ocv-2
=============

The second attempt at the flat-timing miss (``flat_timing`` in ``signoff/pending``), a trial of the top's ECO stage in a scratch folder (``FLOW_TOP_BUILD``) from release-2's routed top (``route.odb``, its extracted ``route.spef`` and the TAP's list ``eco_tap.txt``), on the routed slice's views, flow of ``f4fbe70``.

The first attempt (top-eco-ocv-1) raised the ECO's uncertainty at the slices' clock pins for setup and for hold, which took flat hold to +2.1 ps but left ``dout_credit``'s pins with fewer hold buffers than sign-off's views need.
This one raises only the hold uncertainty at the slices' clock pins, by the 13 ps of the slices' own OCV at fast (21 ps in place of the clock's 8), and gives the descriptor ports (``din*_data``, ``din*_valid``, ``dout*_credit``) a minimum input delay of 13 ps, so that the paths from the top's ports into the slices keep the hold margin of the flow's constraints while the paths from the top's registers into the slices get the slices' OCV.
The ECO read these three lines after the flow's constraints; sign-off's constraints are not changed.

.. code-block:: tcl

   source constraints/macsec_top_flow.sdc
   set_clock_uncertainty -hold 21 [get_pins u_slice_*/clk]
   set_input_delay {*}$outside -min 13 [get_ports {din*_data* din*_valid dout*_credit}]

The ECO and its routing ran at 4 threads, not at the flow's 8, beside the release run.

.. code-block:: text

   mode     corner  setup WNS        TNS   hold WNS        TNS
   func     slow        -10.7      -46.1       15.6        0.0
   func     fast         75.0        0.0        0.6        0.0
   capture  slow        -10.5      -44.7       15.6        0.0
   shift    fast        540.5        0.0        0.6        0.0
   FAIL flat timing: func slow setup -10.7 ps; capture slow setup -10.5 ps; bist slow setup -10.7 ps; tap slow setup -10.7 ps

=================================  ===============================  ===============================
Figure                             ECO as built (release-2)         trial
=================================  ===============================  ===============================
hold buffers                       225                              231
endpoints left by the hold pass    11 (the TAP's)                   11 (the TAP's)
router violations after the ECO    0                                0
flat hold, fast, every mode        -3.4 ps (release-1, the same     +0.6 ps (``pnrsp_pn[421]`` into
                                   flow)                            slice 6's ``u_rob.land_pn[37]``)
flat setup, slow                   -10.7 ps (TNS -46.0 ps) in       -10.7 ps (TNS -46.1 ps) in func,
                                   func, bist and tap; capture      bist and tap; capture -10.5 ps
                                   -10.5 ps
sign-off ``slack`` on the views    PASS, 90 of 90                   PASS, 90 of 90
=================================  ===============================  ===============================

The flat column of the release is release-1's, whose top was built by the same flow and gave the same ECO (225 hold buffers, 11 endpoints left) as release-2's.
The trial's flat check read the top's parasitics from the flow's own extraction (``final_slow.spef``, ``final_fast.spef``) and the slices' from release-2's sign-off, and its sign-off timing ran with a scratch copy of the top's configuration naming the trial's database and GDS (``--only parasitics,slack,electrical,clocks,corners -j 4``): parasitics, electrical (31 of 31), corners, slack (90 of 90) and clocks pass.

Six more hold buffers close the flat hold miss into the reorder buffers, and sign-off on the views still passes, so the hold half of the miss is a matter of the margin that the ECO asks at the slices' clock pins.
The setup miss on ``dout_credit`` does not move, since nothing on its path changed.
Its window, setup at slow and hold at fast together, is too narrow for the hold buffers that the views need at fast, because the slices' registers sit off the top's own by different amounts at the two corners (top-cts-9).
The trial was not taken into the flow, because the release had been built without it.
