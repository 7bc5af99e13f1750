slice-ir-2
==========

Sign-off's ir check failed on the second pass's slice with 5.49 mV (0.78%) on VSS and 4.62 mV (0.66%) on VDD against the slice's 0.4% (slice-signoff-2).
The grid of the routed database (``build/slice_noeco/final.odb``) was read with odb, and grid options were compared on scratch copies with ``analyze_power_grid``, fed over the M6 pins and loaded with the instance powers of sign-off's power run (``power/instances.tsv``) plus the 1.5 mW that the specification's limits add to each memory's Liberty power.
This estimate gives 4.62 mV and 5.49 mV on the current grid, the figures of sign-off's own run, and serves only to choose the grid. It is no check, and it stands in no script of the repository.

Cause
-----

Sign-off's load is 48.1 mW, of which the six memories draw 40.2 mW.
Each reorder-buffer regfile (``fakeregfile_64x64``, 8.36 by 28 um) draws 7.7 mW, which is 11 mA on each rail, through 18 VDD and 19 VSS M4 bars of 0.096 um.
Its own grid had three 0.12 um M5 straps a net at a 2.7 um pitch, each tied to a bar by two 24 nm V4 cuts of 11.8 ohm, so 108 VDD and 114 VSS cuts carried the whole current.
The solver draws a memory's current from the middle of each bar, and the nearest VDD strap stood 0.21 um from it.
With one layer's resistance removed at a time, the regfile's 4.20 mV on VSS fell to 1.67 mV without V4, 2.78 mV without M4, 2.84 mV without M5 and 3.57 mV without V5.

The worst point is a rail end.
``memory_clock_buffer_2`` (BUFx12, 34 uW) stands at the end of a row that stops at the halo of ``g_rob_word[2]``, 3.4 um from the nearest VSS strap, because the strap at 97.9 um lies in the halo and was removed.
The 18 nm M1 and M2 rails have about 28 ohm per um together, and the drop rises along that row from 1.74 mV at the strap to 5.49 mV at the buffer.
The memory clock buffers are the largest standard-cell loads and all stand at such row ends.
The rows next to the north and south halos lost their ties as well, because the core straps ended inside the halo short of the last rail and M6 strap (seven PDN-0110 and four PDN-0195 warnings in the pdn stage).

The project's own IR check read 0.34% because it loads each memory with 1.5 mW and spreads the remaining planned power over the cells by area, 23.8 mW in all at 1.25 times.
With that load and the pins as sources the same database gives 0.16%, and with sign-off's load 0.78%.
Its point sources are harsher than sign-off's, and its load is four times lower at the memories and flat over the cells.

Fix
---

The memories' straps are 0.216 um wide, the one width at which the kit's slotted V4 applies, and each slot counts as eight cuts.
Two pairs of them stand over the middle of the 8.36 um memories, and one more pair lies on each side at a 5.4 um pitch.
The core's M5 pitch is 1.8 um, so every rail end at a halo lies within 1.8 um of a strap of its net.
The memory grid's halo is 1 um at the north and south edges, where the memories have no pins, so the core straps reach the last rail and M6 strap there.
The M6 pins, their pitch and their positions are unchanged.

.. code-block:: text

   current grid   VSS  Worstcase IR drop: 5.49e-03 V  Percentage drop : 0.78 %
   new grid       VSS  Worstcase IR drop: 1.62e-03 V  Percentage drop : 0.23 %
   new grid       VDD  Worstcase IR drop: 1.54e-03 V  Percentage drop : 0.22 %

===========================================  ===============  ===============
Figure                                       Current grid     New grid
===========================================  ===============  ===============
drop VDD, VSS at sign-off's load (48.1 mW)   0.66%, 0.78%     0.22%, 0.23%
drop VDD, VSS at 1.25 times (60.1 mW)        0.83%, 0.98%     0.27%, 0.29%
regfile VDD, VSS (48.1 mW)                   4.47, 4.20 mV    1.54, 1.27 mV
V4 cuts a regfile, VDD and VSS               108, 114         1,152, 1,216
V5 cuts a regfile and net                    240              640
M5 tracks taken over a regfile               13.3%            26.6%
M5 tracks taken over the core                7.9%             19.5%
M6 tracks taken over the core                16.2%            16.2%
M3 tracks crossed by stack pads              5.5%             16.0%
pdngen warnings (floorplan)                  11               0
===========================================  ===============  ===============

``check_supplies`` and ``check_power_grid`` pass on both nets of the new grid.

The cost is in the core's pitch.
Global routing of the second pass's ``cts.odb`` with each grid (route-stage layer adjustments, no overflow in any run) gave these figures.

=====================================  ==============  ==========  ==========  ==========
Grid                                   Wire (mm)       M3 usage    M5 usage    M6 usage
=====================================  ==============  ==========  ==========  ==========
current                                330.5           52.3%       31.1%       14.6%
new memory grid, core pitch 5.4 um     326.3           51.1%       31.9%       14.2%
new memory grid, core pitch 2.16 um    350.3           56.3%       35.0%       18.3%
new memory grid, core pitch 1.8 um     357.9           57.3%       36.7%       20.9%
=====================================  ==============  ==========  ==========  ==========

A core pitch of 2.16 um gives 0.35% and 0.37% at sign-off's load and 2.7 um gives 0.43% and 0.53%, both at the memory clock buffers' row ends, so 1.8 um was kept.
Without the two outer pairs the memory grid leaves 1.90 mV at the regfiles, 0.34% at 1.25 times.

Not checked
-----------

The figures are on the routed database of the second pass with its grid replaced, so signal wires overlap the new straps, and the next placement will move the cells at the row ends.
DRC of the slotted V4 waits for the next sign-off run, since the memories have no layout.
The added M5 straps and stack pads take routing from M3 and M5, and the next route will show the cost.
Sign-off's ir check itself was not run on the new grid.
