slice-ir-1
==========

The project's IR check gave the slice the same worst drop, 201 to 225 mV, at 0.24 mW, 24 mW and 243 mW, which no resistive grid can do.
The check read the Liberty files, and with Liberty loaded ``analyze_power_grid`` adds the timer's own power estimate for every cell to the power set with ``set_pdnsim_inst_power``, while its "Total power" line prints only the set figure.
With no activity defined, that hidden load is 1.39 W for the slice (408 mW of it in the memories), about 58 times the planned 23.8 mW at 1.25 times full-rate power.
The check now reads no Liberty and writes the kit's layer and via resistances into the technology, as the sign-off command's own ir check does.

All runs are on the slice's ``cts.odb`` with the check's point sources where the top's M7 straps cross the slice's M6 pins.

==================================  ==============  ==========
Run (VDD unless named)              Power reported  Worst drop
==================================  ==============  ==========
Liberty read, 0.0125x               0.24 mW         220 mV
Liberty read, 1.25x                 23.8 mW         221 mV
Liberty read, 12.5x                 237 mW          228 mV
no Liberty, 0.0125x                 0.24 mW         0.0443 mV
no Liberty, 1.25x                   23.8 mW         4.43 mV
no Liberty, 12.5x                   237 mW          44.3 mV
no Liberty, 1.25x, VSS              23.8 mW         4.32 mV
==================================  ==============  ==========

Without Liberty the drop scales exactly with the load, and node by node the Liberty runs equal these plus a fixed field, so the grid is the same in both and the difference is the extra load alone.
``check_power_grid`` finds every shape of both nets connected.

.. code-block:: text

   rail     slice (mV, %)      top (mV, %)      sum (mV, %)    limit
   VDD        4.43  0.63%                -                -     3.0%
   VSS        4.32  0.62%                -                -     3.0%
   slice load 23.80 mW, 1.25 times the planned 19.0 mW; 230 and 230 source points; supply 0.70 V

The slice's real drop, 0.63%, is over its share of 0.5% at 1.25 times full-rate power.
The worst nodes are the supply pins of the reorder-buffer regfiles (``g_rob_word[0]`` at 66.72, 98.30 um), and standard cells see 1.1 mV at most.
Each regfile is 8.36 um wide, so one 0.12 um VDD M5 strap crosses it, and all 18 of its M4 bars feed through that strap and its five V5 vias.
On a scratch copy of the grid, M5 straps of the memories' own at a 2.7 um pitch, tied to M6, brought the drop to 2.40 mV (0.34%) VDD and 2.33 mV (0.33%) VSS, with seven PDN-0110 warnings where cut core straps end at the halo.
That change reruns the slice from its power grid, and it has not been made.
The drop under the sign-off command's own feed (whole M6 pins as sources) was estimated at 0.40% for 1.25 times the planned power, which is not a sign-off figure.
