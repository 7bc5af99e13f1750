top-flat-4
==========

The fourth attempt at the flat-timing miss (``flat_timing`` in ``signoff/pending``): the top built through its ECO and GDS with two changes, and signed off with ``signoff run signoff/macsec_top.toml --release -j 8`` from a worktree outside the project's folder, so ``lock`` compared nothing.
The slice is the main build of ``c3bcb4c`` (slice SIGNOFF PASS, 29 checks, with ``--release``), and the flow is that of ``c3bcb4c`` otherwise.
The flow takes the change, with the constraint that a second sign-off run added (below), in the commit that adds this record.

Change
------

* The tree stage balances the slices against the top's registers at the slow and at the fast corner each, with the four delay elements of top-cts-9 (its diff is part of this one).
* The slices' own OCV enters the flow as uncertainty at the slices' clock pins in the flow's constraints, read by every stage from placement on: 47 ps for setup (the clock's 27 and 20) and 20 ps for hold (8 and 12).
  The descriptor ports get a minimum input delay of 12 ps, so that paths from the top's ports keep the flow's hold margin and only paths from the top's registers carry the slices' hold OCV, as in top-eco-ocv-2.

The margins were measured on the slice's tree (``cts.odb``, placement parasitics) as the change in each input group's worst slack when the slice's 5% derates are set to 1.

.. code-block:: text

   OCV slow credit   setup 258.3 -> 242.9 (15.4)  hold  -71.7 ->  -86.6 (14.9)
   OCV slow cfgup    setup 235.1 -> 214.0 (21.1)  hold  -89.2 -> -103.8 (14.6)
   OCV fast credit   setup 266.6 -> 258.4 (8.2)   hold  -61.4 ->  -69.8 (8.5)
   OCV fast din      setup 427.4 -> 418.3 (9.1)   hold  -71.1 ->  -79.2 (8.1)

Results
-------

==============================================  =========================  =========================
Figure                                          release-2                  top-flat-4
==============================================  =========================  =========================
slices against the top's registers, tree stage  -7.7 / +15.8 ps            +0.2 / +5.8 ps
(slow / fast)
slices against the top's registers, routed      -2.9 / +18.2 ps            -18.9 / -12.4 ps
(slow / fast)
top's registers, mean arrival, slow             not read                   606.9 ps (tree), 631.9 ps
                                                                           (routed)
flat setup, slow                                -10.7 ps (``dout4_credit``)  -344.0 ps (``scan_in[0]``
                                                                           into the TAP), ``dout_credit``
                                                                           +13.7 ps
flat hold, fast                                 -3.4 ps (into slice 6's    -11.0 ps (``dout_credit``),
                                                reorder buffer)            -11.8 ps in shift and capture
flat ``dout_credit``, used of 283.9 ps, slow    294.6 ps                   270.2 ps
sign-off ``slack``                              PASS, 90 of 90             FAIL, 81 of 90
sign-off electrical, crossings, ir, grid, lvs   PASS                       PASS
==============================================  =========================  =========================

.. code-block:: text

   func     slow       -344.0     -344.0       13.1        0.0
   func     fast          6.5        0.0      -11.0      -94.9
   shift    fast        473.2        0.0      -11.8     -127.1
   capture  fast          0.0        0.0      -11.8     -127.1
   FAIL flat timing: func slow setup -344.0 ps; func fast hold -11.0 ps; shift fast hold -11.8 ps; ...
   FAIL  slack        81 of 90 items passed, 1908 s
           fail setup/func/SS: -0.34905 ns (at least 0), scan_in[0] to u_test_access.dr_shift[6]$_DFF_P_/SI

The flat check above read the top's parasitics from the flow's own extraction (``final_slow.spef``, ``final_fast.spef``) and the slice's from its sign-off.
The ``dout_credit`` setup miss is gone: the 20 ps of setup margin at the slices' pins leaves 13.7 ps in flat timing, and sign-off on the views meets hold on every ``dout_credit`` pin.
The new setup miss is a scan path: the placement, moved by the new constraints, put the TAP's ``dr_shift[6]`` at the head of chain 0, so ``scan_in[0]`` reaches the SI pin of a register that ``tck`` clocks in func, bist and tap.
``scan_en`` is 0 by case analysis in those modes, but the scan flop's SI arc has no condition, and the crossing's one-period maximum delay then applies from the port.
The flow's own constraints have a false path for it, and the modes' constraints do not.

The hold miss comes from the slices' drift after the tree stage.
The tree stage left the slices +0.2 ps and +5.8 ps off the top's registers, but the routed top reads -18.9 ps and -12.4 ps, because the top's registers' mean arrival grew by 25.0 ps (slow) and 21.5 ps (fast) while the slices' pins moved by less than 5 ps.
Traced on the slow corner, 10.8 ps of the growth lies in the balance chain, 8.8 ps of it in the return wire of the wire pair (14.3 ps on placement parasitics, 23.1 ps routed), and the rest below the branch point in the registers' own tree, which was not traced.
With the slices 12.4 ps early at the fast corner, the flat check's reference, the mean over both levels' registers, lies about 12 ps before the top's, so the ports' minimum input delay arrives that much sooner in flat timing than in sign-off.

Second run
----------

The modes in which ``tck`` clocks the TAP (func, bist and tap, where ``scan_en`` is 0 by case analysis) were given a false path from ``scan_in*`` to the TAP's clocks, with that reason, in the top's common constraints.
Sign-off's timing checks and the flat check ran again on the same database (``signoff run signoff/macsec_top.toml -j 8 --only parasitics,slack,electrical,clocks,corners,crossings``, since ``--release`` refuses ``--only``).

.. code-block:: text

   PASS  crossings    17 of 17 items passed, 1022 s
   PASS  electrical   31 of 31 items passed, 1113 s
   PASS  slack        90 of 90 items passed, 1114 s
   PASS  corners      20 of 20 items passed, 1114 s
   func     slow          0.0        0.0       13.1        0.0
   func     fast         42.5        0.0      -11.0      -94.9
   shift    fast        473.2        0.0      -11.8     -127.1
   capture  fast          0.0        0.0      -11.8     -127.1
   FAIL flat timing: func fast hold -11.0 ps; shift fast hold -11.8 ps; capture fast hold -11.8 ps; bist fast hold -11.0 ps; tap fast hold -11.0 ps

Flat setup is then met in every mode (0.0 ps at the lockup latches), and the flat miss is hold alone, on the descriptor ports' paths into the slices at the fast corner (``dout_credit`` -11.0 ps, ``din`` -5.8 ps in func).

The second run's ``clocks`` check then failed on the same register, which the scan input makes a port register of the TAP's clock in capture mode:

.. code-block:: text

   FAIL  clocks       48 of 49 items passed, 3182 s
           fail port_skew/capture/SS/tap_clk: 0.0464 ns (at most 0.044444), u_test_access.dr_shift[6]$_DFF_P_/CLK at 0.6445, mean 0.5981; 1 of 1 port registers over

The false path does not reach this check, so the scan stage now starts no chain on a register of the TAP (``scan_chain_start_exclusions``): the first chain starts on the first register of its order outside the TAP, and a cut that would start a chain there moves forward past it.
The scan stage alone, run with the change on this top's placed database, starts chain 0 on ``u_xbar.g_source[2].g_bank[3].u_queue.entry[2][8]`` with one more lockup latch (58) and the same segment lengths (783 to 795 flops); the later stages were not run with it.
The false path stays, since its reason holds in those modes.

Register-to-register setup at the slow corner, on the routed top with the routed slice's views and the flow's extraction, leaving out ports and lockup latches (a scratch script on ``final.odb``):

=========  ============  ====================================================================
Mode       Worst (ps)    Path
=========  ============  ====================================================================
func       +16.6         ``u_slice_0/bankrsp_tag[4]`` to ``pnrsp_tag[4]``
capture    +16.6         the same
bist       +16.6         the same
tap        +16.6         the same
shift      +4,655.0      ``u_test_access.instruction[3]`` to ``dr_shift[31]`` (10 ns period)
=========  ============  ====================================================================

Not run or not checked
----------------------

The first sign-off run was stopped after ``ir``, so ``drc`` and the checks after it did not run on this top, and the second ran only the timing checks named above; its ``clocks`` check failed as shown above.
The hand-off, the netlist simulations and the project's other checks did not run on it.
The flat check used the flow's extraction for the top, not sign-off's.
Register-to-register figures of the release (release-2) were not measured.
The slice of slice-ir-4, whose tree is 19.2 ps longer, was not used; the flow now has both, and no top has been built on the two together.
Next step: move the balance after routing, or allow in the tree stage for the measured growth of the register side, so that the slices sit on the top's registers on the routed top.
