relayout-2
==========

Both levels laid out again after the mends of relayout-1's misses: ECO slew judged on the extracted route after each reroute, clock drivers moved off row ends beside a memory's halo, the slice's port reference taken at the slow corner, a buffer at each slice clock pin of the top (``d38f2e5``), the top's scan cuts shared among the chains left (``08022ab``) and the uplink's registers left ungated in the slice (``d96c5e1``).
It ran as one uninterrupted ``make signoff`` with its default thread counts in a clean clone of ``d96c5e1`` (``/work/rel7``), with ``build/`` linked to an empty cache folder, from 04:48 UTC on 2026-12-30, for 3 h 53 min 51 s.
It ended with 18 steps passed and 3 failed (``signoff_top``, ``clock_tree``, ``flat_timing``), so it is not a release, and no release is tagged on it.

Runs before it
--------------

1. A ``make signoff`` on ``d38f2e5`` stopped in the top's scan stage: its cuts balanced the chains to 780 to 797 flops (2.13%, against 2%), since a cut that a synchronizer or a start exclusion moved off its mark was not made up later.
   ``08022ab`` shares the registers left among the chains left at each cut; the same stage on the same database then read 783 to 796 (1.63%).
   That run's slice final report read setup -8.3 ps at slow from ``cfgup_ready`` into the clock gate ``_31443_``.
2. A ``make signoff`` on ``08022ab`` was stopped by hand for that miss.
   Its top tree showed what the pin buffers do before routing: they raised the slices' offset before balancing from 138.6 to 165.1 ps at slow, and the tree balanced it to -1.8 and +0.5 ps with six delay buffers.
   The miss's cause: ``_31443_`` gates the uplink's registers ``cfgup_data[20..31]`` on ``cfgup_ready``, and its clock arrives about 140 ps before the registers' mean, so that input has that much less of the cycle at the gate than at a register.
   ``d96c5e1`` leaves the uplink's registers ungated (``dffunmap -ce-only`` on ``cfgup_*`` before ``clockgate``): 124 clock gates where there were 125, 20,540 cells at synthesis.
3. A trial of the new ECO stage on relayout-1's routed slice found ``_11093_`` over 320 ps in its first round, split it with one BUFx8, and found no net over in its second.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - relayout-1
     - relayout-2
     - Limit
   * - slice sign-off
     - FAIL (electrical, slack, ir, record)
     - **PASS**, 29 checks
     -
   * - slice setup, hold (sign-off)
     - -2.2 ps (SS), +4.9 ps (FF)
     - +14.4 ps (SS), +4.9 ps (FF)
     - 0
   * - slice pins over 320 ps
     - 35 (SS), 37 (FF) on ``_11093_``
     - none
     - 320 ps
   * - slice IR in sign-off
     - 0.434% (VSS)
     - 0.256%
     - 0.4%
   * - slice IR at 1.25 times (project's check)
     - VDD 0.52%, VSS 0.56%
     - VDD 0.32%, VSS 0.34%
     - 0.5%
   * - top sign-off
     - FAIL on ``levels`` only
     - FAIL: slack (hold -10.2 ps at FF, ``dout6_credit`` to ``u_slice_6/dout_credit``, 8 endpoints, in every mode) and record
     -
   * - slices against the top's registers (clock tree check)
     - +17.3 to +43.6 ps slow, +4.7 to +26.0 ps fast
     - +25.7 to +35.1 ps slow, +17.2 to +27.5 ps fast
     - 5 ps
   * - flat timing
     - setup -1.4 ps (slow), hold -3.8 ps (fast)
     - setup met (slow), hold -1.7 ps (fast, ``dout_credit``)
     - 0
   * - coverage (slice; top)
     - 99.65%, 99.61%; not given
     - 99.65%, 99.61%; 99.77%, 99.08%
     - 90%
   * - mutants, all and control (slice; top)
     - 30 of 30, 19 of 20; not given
     - 30 of 30, 19 of 20 (survivor 108); 30 of 30, 20 of 20
     - 26 of 30, 14 of 20

The top's record check failed on its cell area (5,322.9 um2, recorded 5,047.2) and its excepted endpoints (648, recorded 666): the run moved them, and it was not run with ``--record``.
The slice's ECO found no net over 320 ps in its first round; it took 4 drive steps and 7 hold buffers, and routed 6 clock nets again.
The slice's tree moved 81 clock drivers off row ends beside a memory's halo and left 1.
The top's ECO took 8 drive steps, sized or swapped 89 cells, put 78 hold buffers and left 12 hold endpoints, 8 of them the slices' ``dout_credit`` pins (``u_slice_6`` at -7.4 ps on the flow's model), which had no setup room on the flow's model of flat timing.
The project's other checks, the netlist simulations (scan shift and BIST through the TAP on both levels, four-state) and the hand-off passed; the IR check read 2.14% with both levels added, against 3.0%.

Causes of the misses
--------------------

The top's hold miss and the offset are one cause.
Sign-off times the top with the slices' views, whose ports count from the top's own registers, so a slice clocked late reads its input pins' hold short by the offset.
The tree balanced the slices to -2.1 ps (slow) and +3.0 ps (fast) on placement's estimate, and the routed top read them 25.7 to 35.1 ps and 17.2 to 27.5 ps late.
``runs/relayout-2-trunk.tcl`` times the slow corner's clock at each buffer of the slices' tree on the tree stage's estimate and on the routed extraction (both runs of it on this run's build):

.. code-block:: text

   buffer output              estimate   routed   change (ps)
   slice_clock_trunk_1           166.7    156.2    -10.5
   slice_clock_middle            208.0    215.6     +7.6
   slice_clock_east_arm_1        251.5    265.8    +14.3
   slice_clock_east              298.0    318.4    +20.4
   clkbuf_0_clk (registers)      306.3    296.3    -10.0
   slice_clock_pin_u_slice_6     377.1    399.7    +22.6
   slice_clock_pin_u_slice_0     377.9    390.2    +12.3

The stage from the trunk's repeater to the middle buffer grows most (41.3 to 59.4 ps), and the slices' side gains 12 to 23 ps at the pin buffers while the root and the registers' side lose 10 to 16 ps.
So the tree balances an estimate that routing moves by about 32 ps at slow and 19 ps at fast, and the pin buffers of ``d38f2e5`` did not change that.

``dout_credit`` is the one port whose path is a window.
A probe of flat timing (the flat timing check's own scripts for func at slow and fast, with ``report_checks -from dout*_credit``) read slice 6's path with six pad buffers inside the slice, five of them RVT ``BUFx2`` at about 28 ps each at slow and 12.8 ps at fast.
Flat timing counts from the mean of all registers, most of them the slices', so moving the slices against the top's registers moves it little, and its window stays +0.2 ps (setup) and -1.7 ps (hold) whatever the offset; hold buffers at the top would move the flat setup below zero.

Mends for the next run
----------------------

* ``44b39f5``: the top's tree balances the estimate plus routing's growth measured here (32.5 ps slow, 19.4 ps fast, from -2.1 and +3.0 to the middles of the check's figures), and aims within the specification's 5 ps (the flow stops beyond 12).
  A trial of the tree stage on this run's scan database balanced to -3.4 ps (slow) and -1.6 ps (fast) with 9 delay buffers, routing's growth included, and ended the stage at +2.7 and +2.2 ps on that basis.
* ``6910c8b``: the slice's tree pads ``dout_credit``'s hold with SLVT ``BUFx2`` ahead of hold repair, since the SLVT flavour keeps 0.61 of its slow delay at fast against 0.53 for RVT in Liberty; the window then costs less at slow.
  A trial on this run's scan database read -34.8 ps at fast before the pad.
* The record: ``signoff`` refuses ``--record`` in a release run ("CI and releases compare figures with the record; write it in a run of your own"), so the top's figures that this run moved were recorded from its layout by ``signoff run signoff/macsec_top.toml --record --only placement,exceptions``, which renews the cell area and the excepted endpoints alone.

Steps
-----

.. code-block:: text

   step               threads  start    end      wall     result
   top_synth          4        0:00:00  0:00:25  0:00:25  PASS
   slice_tree         4        0:00:00  0:05:36  0:05:36  PASS
   slice_layout       8        0:05:36  0:32:26  0:26:50  PASS
   signoff_slice      4        0:32:26  1:00:14  0:27:48  PASS
   top_route_global   4        0:05:36  1:04:07  0:58:31  PASS
   top_layout         8        1:04:07  2:10:13  1:06:06  PASS
   signoff_top        8        2:10:13  3:32:40  1:22:27  FAIL
   clock_tree         4        3:32:41  3:46:58  0:14:17  FAIL
   flat_timing        8        3:32:40  3:53:51  0:21:11  FAIL

The other steps (utilization, simulations, IR, SLVT share, scan chains, hand-off and its comparison) passed within the same schedule.
