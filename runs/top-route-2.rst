top-route-2
===========

The top's second pass, from synthesis with vector ports through routing, on views of the second pass's slice tree (slice-route-3), at a pinned 4 threads.
Detailed routing started at 14:39 and ended about twenty minutes later, in its first iteration, with no error in its log. The slice's detailed routing (18 GB) and a scratch ECO run were running beside it on the 47 GB machine, and the cause, most likely the memory limit, was not confirmed. A restart of the stage would have repeated 100 minutes of repair at global route before detailed routing, so it was stopped, and the top has no routed database from this pass.

Changes from top-route-1
------------------------

* Synthesis keeps the ports as vectors.
* Scan: no lockup latch where a rising-edge register feeds a falling-edge one (chain 1 shifted one cycle long in the first pass); scan-enable leaves of at most 24 loads (the crossbar's queues had tiles of up to 88 flops).
* Slice views from the tree carry the slice's own clock tree and the growth of its insertion measured between the first pass's tree and routed views (92.1 ps slow, 80.5 typical, 73.4 fast). The stages before the tree read ideal-clock views.
* Clock tree: the TAP's delay chains (56 buffers) that made capture fail by 222.7 ps are gone, and the 64 crossing lockup latches hang on the receiving slice's clock net, so that the latch and the slice's registers share their clock.
* Route: per-layer global-route adjustments (M2 0.6, M3 0.45, M4 0.2, M5 to M7 0.15), repair with 45 ps setup and 20 ps hold margins, no gate cloning.
* The flow's constraints leave out scan_en's paths into tck captures, which every tck mode holds at 0 and which led the first pass's setup repair by 420 ps.

Figures
-------

==========================  ================================  =========================  ========  ==========
Stage                       Setup WNS / TNS (ps)              Hold WNS (ps)              Overflow  Wire (um)
==========================  ================================  =========================  ========  ==========
place (ideal clocks)        -50.3 / -454                      -50.2, not repaired        0         593,059
scan (ideal clocks)         -435.7 / -511,599                 -41.9
clock tree                  slow -646.0, fast -413.4          slow +6.4, fast -18.8
global route, repaired      slow -683.1 / -275,527            slow +22.4, fast -58.2     0         711,476
==========================  ================================  =========================  ========  ==========

The large setup figures are scan_en through the scan multiplexers into the TAP's falling-edge registers at the core period, which sign-off times only in shift mode.
Without scan_en startpoints the worst paths at the tree were the rst_n budget (-204 ps) and the TAP's tap_state to dr_shift (-57 ps).
Global-route demand moved up as intended: M2 from 304k to 185k, M3 from 204k to 177k, M4 from 283k to 346k, M5 from 111k to 143k, M6 from 129k to 183k.

Scan: 5,966 flops and 325 lockup latches in the top (261 at changes of clock branch, 64 at partition crossings), segments of 741 to 754, chains of 7,929 to 7,946 (0.21%).
The chain check was seen to fail on a copy with the falling-to-rising latch scan_lockup_1_82 bypassed.

Misses and open points
----------------------

* Hold at the fast corner is -58.2 ps after the route stage's repair, which took 83 minutes for 76 buffers.
* The slices sat -1.4 ps off the top's registers at the balancing step, but +40.9 ps (slow) and +55.4 ps (fast) in the tree's final report, because slew buffers are added after the balancing loop.
* 131 clock pins exceed 60 ps of slew at the slow and fast corners, worst 120.6 ps at the TAP's clock multiplexer input.
* The rst_n budget counts from the mean register arrival, now about 614 ps at the slow corner, which leaves about 270 ps of the period.
* Not run yet: shift simulation of the new chains on the routed netlist, flat timing.
