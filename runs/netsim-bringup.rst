netsim-bringup
==============

The netlist simulations were brought up before the final netlists existed, on the synthesized netlists of both levels, on a slice netlist written from ``cts.odb`` and on a top netlist written from the top's ``scan.odb`` (``make netsim-netlist``).
The cell models are the kit's Verilog files in three flavours, with 50 ps on flop and latch outputs, and every state starts unknown.

=============================  ===========================  =====================  ===================================================  ==========
Target                         Slice netlist                Top netlist            Result                                               Run (s)
=============================  ===========================  =====================  ===================================================  ==========
``sim-bist-slice``             ``synth.v``                  none                   pass, done 5,383 edges after ``bist_run``            12
``sim-bist-slice``             ``cts.odb``                  none                   pass, done 5,383 edges after ``bist_run``            26
``sim-four-state``             ``synth.v``                  ``synth.v``            pass, ``din_ready`` from edge 264 (slice), 267 (top) 57
``sim-four-state``             ``cts.odb``                  ``scan.odb``           pass at both levels                                  96
``sim-shift-slice``            ``cts.odb``                  none                   pass, 8 chains of 898 to 899 flops, 995 cycles        23
``sim-shift-top``              ``cts.odb``                  ``synth.v``            pass, 8 chains of 7,184 to 7,192 (slices only)       1,332
``sim-shift-top``              ``cts.odb``                  ``scan.odb``           FAIL, chain 1 shifts 7,931 cycles for 7,930 flops    1,587
``sim-bist-top``               ``synth.v``                  ``synth.v``            pass, 48 macros, done 7,320 edges after the request  537
``sim-bist-top``               ``cts.odb``                  ``scan.odb``           pass, 48 macros, done 7,320 edges after the request  795
=============================  ===========================  =====================  ===================================================  ==========

Top chain 1
-----------

The shift through the top's chains fails on chain 1 alone, which shifts one cycle longer than its report and with the polarity of its even flop count.

.. code-block:: text

   expected chain lengths 7935 7930 7940 7938 7929 7936 7942 7936
   chain 1: FAIL, expected 7930 flops, not inverting; pattern out after 7931 cycles, not inverting

Chain 1 carries the TAP's six falling-edge registers (``request``, ``instruction[3:0]``, ``tdo``), clocked by ``_05987_``, the inverted output of the TAP clock multiplexer.
They stand between ``scan_lockup_1_91``, clocked by ``clk``, and ``scan_lockup_1_92``, clocked by ``_05987_``.
The first latch opens at the falling edge at which ``request`` captures, and the second opens at the rising edge at which ``u_test_access.tap_state[14]`` captures, so each holds the data for half a cycle more.
A tester that loads 7,930 bits would therefore be one bit off on this chain.
Either the top's scan stitching leaves out the lockup latch at a change of clock edge, where the half-cycle path needs none, or the report gives the shift length.
The top's scan belongs to the top's back end, so the bench was left as it is and the run stays a listed miss.

Bad inputs
----------

Each run was seen to fail on a bad input, in ``build/netsim/bad``.

=====================================================================  ===========================================================================
Command and bad input                                                  Output
=====================================================================  ===========================================================================
``make sim-shift-slice SLICE_NETLIST=build/netsim/bad/                 ``chain 0: FAIL, expected 898 flops, not inverting; its pattern never came
slice_cts_chain_broken.v NETSIM=build/netsim/bad``, one ``SI`` of      out in 995 cycles``, ``sim-shift-slice FAIL: 1 of 8 chains``, exit 2
``u_rob.pn_entry[22][53]`` tied to 0
``SLICE_SCAN_REPORT=build/netsim/bad/scan_chains_chain3_900.rpt``,     ``chain 3: FAIL, expected 900 flops, not inverting; pattern out after 899
chain 3 reported as 900 flops                                          cycles, inverting``
``NETSIM_PLUSARGS="+fakeram7_256x32_addr_stuck0=3" make sim-bist-top``  ``macro 0 (slice 0, SecY map) reads 1, expected 0`` and the same for the
(synthesized netlists)                                                 other seven slices, ``sim-bist-top FAIL: 9 errors, 8 of 48 macros failing``
``NETSIM_PLUSARGS="+fakeram7_256x32_addr_stuck0=3                      ``sim-bist-slice FAIL: slice, 5 errors, fail bits 111001``, and with
+fakeregfile_64x64_addr_stuck0=1" make sim-bist-slice`` (``cts.odb``)   ``+expect_fail=111001`` added, ``PASS ... fail bits 111001 as expected``
``make sim-four-state SLICE_NETLIST=build/netsim/bad/                  ``ERROR bist_done is x at edge 1 after reset``,
slice_synth_floating_d.v``, D of the ``bist_done`` register floating   ``sim-four-state FAIL: slice FAIL, top pass``
``make sim-four-state TOP_NETLIST=build/netsim/bad/                    ``ERROR tdo is x at edge 15 after reset``,
top_synth_floating_tdo.v``, D of the ``tdo`` register floating         ``sim-four-state FAIL: slice pass, top FAIL``
``make sim-shift-top`` and ``make sim-bist-top`` with no final         ``FAIL: no slice netlist (build/macsec_slice/final.v)``
netlists
=====================================================================  ===========================================================================

Unchecked
---------

No run has seen a final netlist yet, nor a top with its clock tree.
The simulations have no SDF and no timing checks.
A floating D inside a slice is not seen at the top's outputs in the four-state run, which samples only the top's control ports.
