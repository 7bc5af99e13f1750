netsim-vector-1
===============

Synthesis no longer splits the ports, so the slice's netlists and databases carry vector ports (``input [159:0] din_data``) and OpenROAD names their bits ``din_data[0]`` with plain brackets.
The netlist simulations and the project's checks were run on the new slice data (``scan.odb`` and ``cts.odb``), on the new synthesized top and on the top's new ``scan.odb``.

Cause and fix
-------------

The netlist simulations and the odb checks needed no change for vector ports.
The wrapper already reads a vector declaration, and the odb checks compare names with the backslashes removed, which gives ``scan_in[0]`` in both forms.

The flat timing check copied the top's netlist with every slice connection split into bits and escaped the slice pins in the top's SPEF, because the split slice netlist had no bus ports.
With vector ports the top's bus connections bind directly, so that copy was removed.
A slice netlist with split ports under a top that connects buses is now stopped at link, because sta only warns and times on with the pins open.

.. code-block:: text

   Warning 201: build/top_pass1/signoff/layout/final.v line 161658, instance u_slice_0 port bankreq_row not found.
   FAIL flat timing: func slow: sta stopped with code 1 before its slack lines, unbound ports: 168 (build/t3/bad/flat_split_spef/func_slow.log)

The netlist simulations no longer bind a slice connected bit by bit to the renamed slice netlist, since that netlist now has vector ports.

Results
-------

===============================  ====================================================  ==========================================  ========
Run                              Netlists                                              Result                                      Time (s)
===============================  ====================================================  ==========================================  ========
``sim-shift-slice``              slice ``scan.odb`` (11:34)                            pass, 8 chains of 898 to 899 flops          26
``sim-shift-slice``              slice ``cts.odb`` (11:36)                             pass, 8 chains of 898 to 899 flops          33
``sim-shift-slice``              slice ``scan.odb`` (12:08)                            pass, 8 chains of 898 to 899 flops          25
``sim-bist-slice``               slice ``scan.odb``                                    pass, fail bits 000000, done after 5,383    18
``sim-bist-slice``               slice ``cts.odb``                                     pass, fail bits 000000, done after 5,383    22
``sim-four-state``               slice ``scan.odb``, top ``synth.v`` (11:35)           pass at both levels                         74
``sim-four-state``               slice ``cts.odb``, top ``synth.v``                    pass at both levels                         74
``sim-shift-top`` (slices only)  slice ``scan.odb``, top ``synth.v``                   pass, 8 chains of 7,184 to 7,192 flops      1,243
``sim-bist-top``                 slice ``cts.odb``, top ``synth.v``                    pass, 48 macros, done after 7,320 edges     653
``sim-shift-top``                slice ``scan.odb`` (12:08), top ``scan.odb`` (12:28)  pass, 8 chains of 7,929 to 7,946 flops      1,314
``sim-bist-top``                 slice ``scan.odb`` (12:08), top ``scan.odb``          pass, 48 macros, done after 7,320 edges     676
``sim-four-state``               slice ``scan.odb`` (12:08), top ``scan.odb``          pass at both levels                         69
scan chains                      slice ``scan.odb``, ``cts.odb``                       pass, 898 to 899 flops, 124 lockup latches  1
scan chains                      slice ``scan.odb`` (12:08), top ``scan.odb``          pass, top 7,929 to 7,946 flops (0.21%)      1
SLVT share                       slice ``cts.odb``, top of the previous pass           pass, slice 5.1%                            1
floorplan (slice)                slice ``place.odb`` (11:33)                           6 pass, chains not judged before scan       2
floorplan (top)                  top ``pdn.odb`` (11:56)                               40 pass                                     1
IR drop                          slice ``cts.odb``, no top reports                     slice 0.34% VDD, 0.33% VSS, fails on the    36
                                                                                       missing top reports
flat timing, no parasitics       top ``synth.v`` and slice ``cts.odb``                 links, SDC matched, all 4 interfaces timed  135
flat timing, top SPEF only       top of the previous pass, slice ``scan.odb``          0 SPEF names not found (44,486 before)      136
===============================  ====================================================  ==========================================  ========

The SPEF of the previous top names the slice pins ``u_slice_1:cfgbc_data[39]``.
These were the 44,486 names not found with the split slice netlist, and every one is found with the vector slice netlist.

Bad inputs
----------

======================================================================  =============================================================================
Input                                                                   Output
======================================================================  =============================================================================
flat timing, top and slice netlists of the previous pass (split ports)  ``unbound ports: 168``, ``FAIL flat timing``, exit 1
clock tree, the same netlists and SPEFs                                 ``FAIL clock tree: top slow: sta stopped with code 1 before its arrival
                                                                        lines, unbound ports: 168``, exit 1
``sim-shift-slice``, one ``SI`` of ``scan.odb``'s netlist tied to 0     ``chain 5: FAIL, expected 899 flops, inverting; its pattern never came out
                                                                        in 995 cycles``, exit 1
``sim-four-state``, D of ``bist_done`` floating                         ``ERROR bist_done is x at edge 1 after reset``, ``sim-four-state FAIL: slice
                                                                        FAIL, top pass``, exit 1
======================================================================  =============================================================================

Not checked
-----------

The slice SPEF from sign-off extraction of a routed vector database was not available, so the flat timing and clock-tree checks were not run with the slice's own parasitics.
The top's SPEF with vector top ports waits for the routed top.
The slice utilization check fails on ``scan.odb`` (48.1%) because it judges the final database.
