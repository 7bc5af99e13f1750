top-crossings-1
===============

``signoff run`` with ``--only crossings,equiv,rtl`` on the first pass's top (top-signoff-1's layout and netlists), from a copy of ``signoff/macsec_top.toml`` whose files point at that pass, after the crossing entries and the held slice scan inputs were added.

Crossings
---------

top-signoff-1 left 77 crossings unlisted in func, bist and tap, and 32 in capture.
They are now listed by scheme:

==================  =====================================================================  ====================
Scheme              From and to                                                            Modes
==================  =====================================================================  ====================
reset               ``rst_n`` to ``u_reset_sync.meta`` and ``synced``                      func, bist, tap
other               ``rst_n``, with the synchronizer bypassed in test_mode                 capture
other               ``trst_n``                                                             func, bist, tap
synchronizer, 2     ``u_test_access.request`` to ``u_request_sync.meta``                   func, bist, tap
synchronizer, 2     busy, done and fail-valid to ``u_status_sync.meta``                    func, bist, tap
qualified           ``u_test_access.fail_core`` to ``dr_shift``                            func, bist, tap
other               ``scan_lockup_*`` to ``u_slice_*.scan_in``                             func, bist, tap
other               ``tms`` and ``tdi``, and ``tdo`` to itself                             capture
==================  =====================================================================  ====================

All 263 crossings are listed and none is left unlisted. The synchronizer and qualified entries were checked by their structure, and the other entries stand on their reasons.

Equivalence and RTL
-------------------

``[[inserted]]`` accepts the top's ports only, so the slices' ``scan_in`` pins, which the stitched chains feed, are held at 0 in its ``hold`` table.
The slice's own proofs with scan_en and test_mode at 0 show that its outputs and registers don't depend on them.

======  ======================================  ======================================
Check   top-signoff-1                           top-crossings-1
======  ======================================  ======================================
equiv   64 of 3,384 macro inputs differ         3,384 of 3,384 equal, 6,223 registers
rtl     64 differ, ``u_cfg_hub.source[2]``      3,384 of 3,384 equal, 5,948 registers
        undecided
======  ======================================  ======================================

``u_cfg_hub.source[2]`` was undecided only while the scan inputs differed, which lowered the proof's conflict limit.
The run compared the first pass's final netlist with the new synthesized netlist from the same RTL, because the first pass's synthesized netlist had been overwritten.
The register count of the rtl check fell from 5,949 to 5,948, and the cause was not found.

Not checked
-----------

LVS was not run again. Its 24 shorts are three pairs of slice outputs that one net carried (below), and they need the rebuilt slice.

LVS shorts
----------

In the slice, ``dout_data[116]`` to ``[118]`` equal ``dout_data[101]`` to ``[103]``.
Synthesis put a buffer between each pair of ports, and ``remove_buffers`` at the floorplan removed it, which left both ports on one net joined by an M4 jumper at the north edge.
The slice's LVS accepts that. The top has a net for each port, so each jumper is a short in every slice (3 pairs in 8 slices).
The floorplan now keeps buffers that stand between two ports.

Weaknesses found
----------------

* The release of ``trst_n`` rests on IEEE 1149.1's rule that tms is high or the release falls at a falling edge of tck. The interface document doesn't state it.
* ``busy_core`` falls one clk cycle before ``done_core`` rises, so a BIST_STATUS capture can read busy and done both low for one tck cycle. The crossings check doesn't judge such reconvergence.
