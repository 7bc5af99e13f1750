slice-signoff-6
===============

A full sign-off of the main build's routed slice (the final database of slice-signoff-5) with its GDS streamed again by the stage of commit ``9128ca4``, whose memory cells hold their signal pins and the stretches of their supply pins under the slice's via arrays (slice-gds-1).
It ran as ``signoff run signoff/macsec_slice.toml -j 8``, without ``--record``, into ``build/signoff/macsec_slice``: it was started by ``make -n signoff CHECK_THREADS=8``, whose recipe runs its recursive make lines and so its whole step list; its top step was stopped at once (18 minutes for the slice).

.. code-block:: text

   SIGNOFF PASS macsec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal slice-signoff-5's (the record check passes 21 of 21 against ``runs/signoff.csv``): setup +18.1 ps at SS, hold +2.5 ps at FF, IR 0.28%, DRC 0 markers on the sampled windows, LVS 7 of 7.
