slice-ir-3
==========

The project's IR check at 1.25 times sign-off's power reads the slice's VSS at 3.88 mV (0.55%) against its 0.5% share, and VDD at 2.85 mV (0.41%), on the main build and on the release run (checks-pass3, release-1).
Sign-off's own ir check reads the slice at 0.28% at the workload, within its 0.4%.
The check feeds the slice at point sources where the top's M7 straps cross the slice's M6 pins, so the M6 straps carry each memory's current sideways to the nearest crossing.

What-if grids
-------------

Grid options were first compared on the routed slice of the main build: a scratch script read ``final.odb``, removed the grid with ``pdngen -ripup``, built it again with one setting changed and ran the check's own analysis on it.
Signal wires then overlap the new straps, so these figures served only to choose the change.
The script stayed in the scratch folder, and the machine that held it was replaced, so it is not in the repository.
The baseline reproduced the check's figures.

===================================  ==============  ==============
Grid (1.25 times, 61.3 mW)           VDD             VSS
===================================  ==============  ==============
as built (M6 pitch 5.4 um)           0.41%           0.55%
memory M5 pitch 2.7 um               0.48%           0.72%
core M6 pitch 3.6 um                 0.34%           0.43%
core M6 width 0.576 um               0.36%           0.41%
core M6 pitch 2.7 um                 0.33%           0.30%
===================================  ==============  ==============

The worst VSS point lies at the reorder buffer's memory ``g_rob_word[2]`` (102.7, 98.3 um).
VDD and VSS have the same number of vias at every level, and the cause of the difference between the rails was not found.
A core M6 pitch of 2.7 um, which doubles the slice's M6 supply pins and the points where the top's straps meet them, was taken for the trial.

Trial build
-----------

``pdn_m6_pitch`` 2.7 in place of 5.4 in the slice's settings, and ``make slice-final THREADS=4`` from the power grid stage on, in a worktree of its own (flow of ``5e58f17`` otherwise).

The trial slice was built as far as GDS, signed off with ``signoff run signoff/macsec_slice.toml -j 4`` and checked with the project's IR check, read with the top's own analysis of the release run's placed top (release-2).
It is compared with release-2's slice, which is the same flow with the 5.4 um pitch.

.. code-block:: text

   rail     slice (mV, %)      top (mV, %)      sum (mV, %)    limit
   VDD        2.23  0.32%     12.80  1.83%     15.03  2.15%     3.0%
   VSS        2.13  0.30%     12.60  1.80%     14.73  2.10%     3.0%
   slice load 61.20 mW, 1.25 times sign-off's 49.00 mW (memories 40.19 mW); 855 and 855 source points; supply 0.70 V
   PASS ir drop: worst rail 2.15% with both levels added, limit 3.0% (slice 0.5%, top 2.5%)

=======================================  ====================  ====================
Figure                                   M6 pitch 5.4 um       M6 pitch 2.7 um
                                         (release-2)           (trial)
=======================================  ====================  ====================
project's IR check, VDD and VSS, 1.25x   0.41%, 0.55% (FAIL)   0.32%, 0.30% (PASS)
sign-off ``ir`` at the workload          0.28%                 0.24%
M6 supply pins a net                     23                    45
global route, M6 usage, overflow         15.62%, 0             17.57%, 0
global route wire                        330.7 mm              330.7 mm
routed wire (sign-off)                   275.0 mm              275.7 mm
hold buffers (ECO), router violations    25, 0                 25, 0
setup, hold in sign-off                  +20.7 ps SS,          +20.1 ps SS,
                                         +5.2 ps FF            +4.3 ps SS
clock insertion SS, skew, slew at TT     276.0, 58.4, 44.0 ps  289.5, 72.5, 36.9 ps
utilization                              51.7%                 51.7%
sign-off                                 SIGNOFF PASS, 29      SIGNOFF PASS, 29
=======================================  ====================  ====================

The finer pitch takes 2 points more of M6 and moves the routing of the clock tree, whose insertion grows by 13.5 ps and whose skew grows by 14 ps at the slow corner; both stay inside sign-off's limits.
The top balances its registers to the slice's insertion through the slice's views, which the top's clock tree stage reads afresh.

Top on the trial slice
----------------------

The top was then built on the trial slice (``make top-final top-gds THREADS=4`` in the same worktree, with the same one setting changed from the flow of ``5e58f17``) and signed off with ``signoff run signoff/macsec_top.toml -j 8``.
Its grid, LVS, power, ``ir`` (0.40% on VDD and 0.46% on VSS at the workload, against 0.49% and 0.37% in release-2) and the other checks that had run passed, and it fails on timing at the slices' ``dout_credit`` pins and on one slew.
The run was stopped after ``ir``, so ``drc`` and the checks after it did not run.

.. code-block:: text

   FAIL  electrical   16 of 31 items passed, 1974 s
           fail slew/func/SS: 1 pins over; worst pnrsp_pn[11]$_DFF_P_/D 0.3601 ns (at most 0.32)
   FAIL  slack        87 of 90 items passed, 1976 s
           fail setup/func/SS: -0.001329 ns (at least 0), dout5_credit to u_slice_5/dout_credit; 3 of 16510 endpoints miss, by 0.003253 ns in all

==========================================  ====================  ====================
Top, routed with its ECO                    slice of release-2    trial slice
==========================================  ====================  ====================
slice's insertion (view), slow              245.6 ps              257.1 ps
slices off the top's registers, slow        -2.9 ps               +6.5 ps
slices off the top's registers, fast        +18.2 ps              +27.9 ps
hold buffers of the ECO                     225                   383
hold endpoints left by the ECO              11 (the TAP's)        15
sign-off ``slack``                          PASS                  -1.3 ps on
                                                                  ``dout5_credit``
sign-off ``electrical``                     PASS                  one slew of 360 ps
                                                                  on ``pnrsp_pn[11]``
==========================================  ====================  ====================

The trial slice's tree is 11.5 ps longer at slow, and the top's tree stage balanced it within its tolerance on the mean of the two corners, which left the slices later at both corners than in the release.
``dout_credit``'s window, narrow already (``flat_timing`` and ``clock_tree`` in ``signoff/pending``), then lost setup at slow.
The slew is on a net that a slice's output drives, which the ECO leaves to the slice's own view.
Both would need the top's tree balanced at each corner (top-cts-9) or a slice output buffer, and neither was tried on this build.
The grid change is therefore not in the flow, and the slice's share stays in ``signoff/pending``.
