top-eco-ocv-1
=============

A trial of the top's ECO stage against the flat-timing misses of checks-pass3, in a scratch folder (``FLOW_TOP_BUILD``) from the main build's routed top (``route.odb`` and its extracted ``route.spef`` of top-eco-1), on the routed slice's views, flow of commit ``dcebca8``.

Cause read from the paths of the flat run.
The slice's Liberty views come from OpenSTA's ``write_timing_model``, which leaves ``set_timing_derate`` out of the model, so the setup and hold checks at a slice's input pins carry no OCV on the slice's own clock tree and input path.
Flat timing derates them by the constraints' 5%.
The worst flat hold path, from the top's ``pnrsp_pn[393]`` into slice 6's ``u_rob.land_pn[9]``, has 172.5 ps of capture clock from the slice's clock pin to the register and 57 ps of input path inside the slice at fast, so about 11.5 ps of the 13.1 ps by which flat timing reads it worse than the view.
At slow the port register of ``dout_credit`` sits 247 ps behind the slice's clock pin.

Change tried: the ECO reads the flow's constraints with the clock uncertainty at the slices' clock pins raised by 20 ps for setup and 13 ps for hold (47 and 21 ps in place of the clock's 27 and 8), which is 5% of the slice's insertion and input path at slow and at fast.
Sign-off's constraints are not changed.

=================================  ====================================  ====================================
Figure                             ECO as built (top-eco-1)              trial
=================================  ====================================  ====================================
hold buffers                       889                                   2,467
endpoints left by the hold pass    16                                    19 (the eight ``dout_credit`` pins,
                                                                         whose setup room allows 0 or 1 buffer,
                                                                         and the TAP's 11)
router violations after the ECO    0                                     0 (detailed routing 24 min at 8 threads)
flat hold, fast, every mode        -10.7 ps (TNS -263.0 ps)              +2.1 ps
flat setup, slow                   -21.4 ps (TNS -116.3 ps)              -5.4 ps (TNS -8.7 ps) in func, bist and
                                                                         tap; -2.9 ps in capture
``dout_credit`` in, slow setup /   -21.4 / +10.7 ps                      -5.4 / +2.9 ps
fast hold
=================================  ====================================  ====================================

Both columns are the project's flat check (``scripts/check_flat_timing.py``) with the top's parasitics from the flow's own extraction (``final.spef``) and the slice's from sign-off; the as-built column read with the flow's extraction gives the same figures as with sign-off's (checks-pass3).

What is left is the window at ``dout_credit``: hold at fast and setup at slow together are 2.5 ps short in flat timing, since the slice's hold buffers on that input, needed for its own minimum input delay, cost about twice as much at slow as they give at fast.

Sign-off's timing on the trial's top, on the slice's views (``signoff run`` with a scratch copy of the top's configuration naming the trial's database and GDS, ``--only parasitics,slack,electrical,clocks,corners -j 4``): parasitics, electrical (31 of 31), clocks and corners pass, and slack fails hold at FF in every mode by up to 6.4 ps, 4 or 5 endpoints, on ``dout6_credit`` into ``u_slice_6/dout_credit``.
With 20 ps more setup uncertainty at the slices' clock pins, the hold pass left those pins fewer buffers (0 or 1 SLVT buffer a pin) than the views' hold needs.
So the trial moves ``dout_credit``'s miss from flat setup into sign-off's hold, and was not taken into the flow: the main build and the release run are built without it.
A next trial keeps ``dout_credit``'s pins at the views' margins, or widens that window in the slice, whose own hold buffers on that input cost about twice as much at slow as they give at fast.
