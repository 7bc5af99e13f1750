slice-signoff-5
===============

The full sign-off of the third pass's routed slice of slice-signoff-4 again (the same final database and GDS), after the three pending rows that no longer failed were removed and the assertion in ``cfg_hub`` was made to wait for reset (commit ``48ae8bd``), run with ``--record`` (``signoff run signoff/macsec_slice.toml -j 2 --record``, 73 minutes).

.. code-block:: text

   SIGNOFF PASS macsec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check that failed in slice-signoff-4 passes: gatesim 24 of 24 (the ``ones`` power-up runs included), slack 72 of 72 items in the four modes (setup +18.1 ps at SS, hold +2.5 ps at FF), ir 0.28% and 0.24%, clocks 20 of 20.
Mutants pass with the survivors 8, 19 and 108 of mutant-survivors-1.
The run wrote its figures to ``runs/signoff.csv`` (cell area 4,612.9 um2, 20,382 cells at synthesis, wire 275.0 mm, 49.056 mW, 63,644 timed endpoints, latency 14 cycles).

Not antenna (the kit has no antenna rules), and not the project's own checks, which need the top's final data (flat timing, clock tree, IR at 1.25 times, SLVT share, scan chains), nor ``make handoff``.
The slice was built by commits ``f87bf60`` (tree) and ``903e7bc`` (ECO), not from a clean checkout in one ``make signoff``.
