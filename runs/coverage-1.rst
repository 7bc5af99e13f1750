coverage-1
==========

Sign-off's coverage check on the RTL after the crossbar change and the slice's port registers, run at commit ``9bdc059`` (the RTL of top-xbar-1 and slice-synth-2, unchanged since), one level at a time into its own folder (``signoff run signoff/macsec_top.toml --only coverage``, then the slice's).
Both pass against the limit of 90%.

=======  ==============================  ==============================
Level    Lines                           Branches
=======  ==============================  ==============================
top      99.77% (872 of 874)             99.07% (427 of 431)
slice    99.64% (561 of 563)             99.61% (255 of 256)
=======  ==============================  ==============================

.. code-block:: text

   top    lines     not rtl/sram_bist.sv:154, rtl/sram_bist.sv:155
   top    branches  not rtl/cfg_hub.sv:84 (else), rtl/sram_bist.sv:154 (case),
                    rtl/test_access.sv:86 (cond_then), rtl/test_access.sv:93 (cond_then)
   slice  lines     not rtl/sram_bist.sv:154, rtl/sram_bist.sv:155
   slice  branches  not rtl/sram_bist.sv:154 (case)

No place in the RTL switches coverage off.
The uncovered lines of ``sram_bist`` are its default case, which the state encoding never reaches.
The two TAP branches and the configuration hub's ``else`` were not read further in this run.
