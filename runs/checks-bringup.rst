checks-bringup
==============

The project's own sign-off checks were brought up before either level was routed, on the slice's ``cts.odb``, the top's ``scan.odb`` and ``cts.odb``, and netlists written from them with estimated parasitics.
None of these figures is a sign-off figure, and none of the checks has yet run on final data.

Results on the bring-up data
----------------------------

=================  ==========================================================================================
Check              Result
=================  ==========================================================================================
scan chains        pass: slice 898 to 899 flops (0.11%, 124 latches), top 7,929 to 7,942 (0.16%, 1,318 latches)
SLVT share         pass: slice 5.2%, top's own cells 2.5%, top with its slices 4.8%
slice utilization  pass: 50.6% on ``cts.odb`` against 52 +- 2 points
slice clock tree   mean insertion 288 ps with 79 ps skew (slow), 181 ps with 55 ps (fast)
top clock tree     fail: the slices' registers arrive 181 ps (slow) and 141 ps (fast) after the top's own
flat timing        fail: capture setup -606 ps (``u_slice_4/pnreq_valid`` into a top clock-gate enable),
                   hold -129 ps at fast (``cfgbc_data[89]`` into ``u_slice_6``), the tree imbalance above
=================  ==========================================================================================

Three faults came out of the bring-up.
The top's ``func``, ``bist`` and ``tap`` constraints stop on the top with its clock tree (``at_mean_arrival: tck reaches every register inverted``), because the generated TAP clock at the multiplexer's inverting gate takes over the rising-edge TAP registers.
Scan insertion names 306 nets in the slice and 597 in the top exactly as their cells, which Verilog and SPEF can't tell apart (30,116 SPEF names went unresolved on the slice), so the final stage now renames those nets.
The flow's static IR analysis of the slice gives the same worst drop (201 to 225 mV) for 0.24 mW, 24 mW and 243 mW, so that figure is not physical and the slice's IR share is not known from it.

Bad inputs
----------

==================  ===============================================================  ================================================================================
Check               Bad input                                                        Output
==================  ===============================================================  ================================================================================
scan chains         ``cts.odb`` copy with 30 flops of chain 3 bypassed               ``the chains hold 7161 of the 7190 registers of slice; slice: lengths differ
                                                                                     by 3.23%``
SLVT share          ``cts.odb`` copy with every LVT cell swapped to SLVT             ``FAIL slvt share: ...; slice 47.1% over 28%``
slice utilization   settings copy at 45%                                             ``FAIL slice utilization: 50.6% ..., target 45 +- 2 points``
flat timing         slice netlist of ``cts.odb`` with the placement-stage SPEF       ``276 SPEF names not found; 3478 loaded drivers without parasitics``
clock tree          top ``scan.odb``, which has no tree, with the slice's tree       ``u_slice_0 slow: mean arrival -5953.7 ps from the top's registers, bound 44.4 ps``
IR drop             ``cts.odb`` with a top report at 13 mV                           ``VDD 33.43% over 3.0% with both levels; slice VDD 31.57% over its share``
all six             ``make signoff-checks`` with no final data                       each fails as missing, then ``0 passed, 6 failed``, exit 2
==================  ===============================================================  ================================================================================

The flat-timing output above was saved before its wording changed to name drivers without parasitics.
``make signoff`` itself was not run, because it builds both levels.
