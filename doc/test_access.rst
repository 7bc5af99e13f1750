Test access
===========

Comino-MACsec is tested through full scan and through an at-speed march BIST of its 48 SRAMs.
Every register of both levels is on one of eight scan chains, and each top chain passes through the chain of the same number in every slice.
The SRAMs are not on the chains. Each has its own march engine in its wrapper, and the eight slices march their six SRAMs together when an IEEE 1149.1 TAP in the top requests it.
The TAP also reads the result as one status bit for each SRAM.

This page is the reference for the test engineer.
Ports, field maps and the functional behaviour are in Interface, and the design of the test logic in Specification, Test access.

Test ports
----------

All test ports are on the west edge of the die, at the spine (Integration, Placement).

==============  =====  =====  ==================================================================
Port            Dir    Width  Use
==============  =====  =====  ==================================================================
``clk``         in     1      core clock, 888.889 ps at speed, 10 ns in scan shift
``rst_n``       in     1      core reset, low for at least 8 ``clk`` cycles
``test_mode``   in     1      1 in shift and capture, 0 in every other mode
``scan_en``     in     1      1 in shift, 0 in capture
``scan_in``     in     8      chain inputs, bit ``k`` feeds chain ``k``
``scan_out``    out    8      chain outputs
``tck``         in     1      TAP clock, 20 ns, asynchronous to ``clk``
``trst_n``      in     1      TAP reset, asynchronous, low for at least one ``tck`` period
``tms``         in     1      TAP mode select, sampled on the rising edge of ``tck``
``tdi``         in     1      TAP data in, sampled on the rising edge of ``tck``
``tdo``         out    1      TAP data out, changes on the falling edge of ``tck``
==============  =====  =====  ==================================================================

The pins are held as follows in each mode, and every mode is timed at sign-off with these settings.

=======  ==============  ==============  ===========  =============  ====================
Mode     ``clk``         ``tck``         ``scan_en``  ``test_mode``  ``rst_n``
=======  ==============  ==============  ===========  =============  ====================
shift    10 ns           held            1            1              1
capture  888.889 ps      held            0            1              held by the tester
bist     888.889 ps      20 ns           0            0              1
tap      888.889 ps      20 ns           0            0              1
func     888.889 ps      20 ns           0            0              1
=======  ==============  ==============  ===========  =============  ====================

``test_mode`` changes the design in three places:

* The TAP's registers take ``clk`` through the clock multiplexer ``u_test_access.u_tap_clock`` instead of ``tck``, so they shift on the chains.
* ``trst_n`` is blocked, and the 24 flops with an asynchronous reset (the TAP's and the reset synchronizer's) take their scan data through an ``AO22x1`` multiplexer on D, selected by ``scan_en``.
* The reset synchronizer is bypassed, so ``rst_n`` reaches the core's reset registers directly. Those registers are scan flops, so the reset that the core sees in capture is loaded by the chains.

Nothing else reads ``test_mode``. The slice has a ``test_mode`` port but no logic behind it, because its clock gates take ``scan_en``.

Scan
----

Chains at each level
~~~~~~~~~~~~~~~~~~~~

Each slice has eight chains from ``scan_in[k]`` to ``scan_out[k]``, ordered by placement.
The registers behind one clock gate stay together on a chain, and a lockup latch (``DLLx1``) stands wherever a chain changes clock branch.
The slice holds 7,190 scan flops, 124 lockup latches and 124 clock gates.

Top chain ``k`` starts at ``scan_in[k]`` and runs through the top's own segment ``k``, then through chain ``k`` of slices 0, 1, 2, 3, 7, 6, 5 and 4, and leaves from slice 4 at ``scan_out[k]``.
That order follows the outline, along the north row from west to east and back along the south row.
The top's own segments hold 5,966 flops in all, of which 24 have a scan multiplexer on D.

A lockup latch stands beside every slice's ``scan_in`` pin, so each top chain has eight partition latches.
Scan insertion clocks each of them from the branch that launches into it, the last register of the top's segment or the slice before.
At the clock-tree stage each one is moved onto the clock of the slice that it feeds, through a buffer of its own placed half way between the driver of that slice's clock net and the slice's eight latches.
A ``DLLx1`` is transparent while its clock is low.
The latch therefore holds its bit while the slice's clock is high and passes the next bit from the falling edge, half a period after the clock reaches the slice's pin, and the slice's first register captures it at the next rising edge, a slice's insertion delay after the pin.
Within the top's segment a latch stands at each change of clock branch, except from a rising-edge register into a falling-edge one, because that link already has half a period of hold margin and a latch there adds a shift cycle.

Every flop drives the chain from ``QN``, and the latches and buffers do not invert.
A chain of odd length therefore returns its input inverted at ``scan_out``.

Chain lengths
~~~~~~~~~~~~~

The lengths below are those of the second pass's scan stage, in the slice of slice-signoff-3 and in the top's scan database of top-route-2.
The top has no final database from that pass yet, and the lengths will be rebuilt with it.

=====  ===========  ===========  ===========  ==========
Chain  Slice flops  Top segment  Top chain    Output
=====  ===========  ===========  ===========  ==========
0      898          745          7,929        inverted
1      899          744          7,936        true
2      899          753          7,945        inverted
3      899          741          7,933        inverted
4      898          745          7,929        inverted
5      899          742          7,934        true
6      899          754          7,946        true
7      899          742          7,934        true
=====  ===========  ===========  ===========  ==========

A top chain holds its own segment and eight slice chains of the same number.
The slice's chains are balanced within 0.11% and the top's within 0.21%, against the specification's 2%.
The top holds 325 lockup latches of its own, 261 at changes of clock branch and 64 in front of the slices.
A slice chain of 898 flops passes its input through, and one of 899 inverts it.

Shift
~~~~~

Shift runs with ``test_mode`` and ``scan_en`` at 1, ``rst_n`` at 1 and ``tck`` held, at 100 MHz on the ``clk`` pin.
``rst_n`` must stay high, because it still clears the reset synchronizer's two flops asynchronously, and they are on a chain.
A load of the top's chains takes as many ``clk`` cycles as the longest chain has flops (7,946, or 79.5 us at 10 ns), since the latches add no cycle.
``scan_en`` is buffered from its port through a tree of trunk, branch and leaf buffers, each leaf driving at most 24 SE pins.
It also drives the SE pin of every clock gate (264 in the top and 124 in each slice), so that every gated register receives the shift clock.

Scan ports are timed at 40% of the 10 ns period outside the block (Integration, Timing budgets).

Capture
~~~~~~~

Capture runs with ``test_mode`` at 1 and ``scan_en`` at 0, with ``clk`` at the functional period of 888.889 ps.
Sign-off holds ``scan_en`` constant in capture mode and at the scan flops in shift mode, so its change between shift and capture is not timed at speed.
The launch and capture edges must therefore both come after ``scan_en`` has fallen and settled, and a launch from the last shift edge is not timed.
``rst_n`` must stay steady through the capture edges, because the synchronizer is bypassed and the pin reaches the reset registers within one ``clk`` period.
``tms`` and ``tdi`` must also be steady, since the TAP's registers capture on ``clk`` in this mode.

The SRAMs are not scanned, and their outputs are unknown to a capture that follows no BIST or traffic.
No ATPG patterns are made by the project.

TAP
---

The TAP follows IEEE 1149.1.
Its instruction register is 4 bits long and captures ``0001``.
Every scan shifts the least significant bit first on ``tdi`` and ``tdo``.
``tdo`` is driven from a register on the falling edge of ``tck`` and is 0 outside the Shift-IR and Shift-DR states.
It never goes to high impedance, so a chip that joins several TAPs on one pin must multiplex it.
The chip's pads own the boundary register and EXTEST.

===========  ============  ======  ==============================================  ==============================
Code         Instruction   Length  Capture-DR                                      Update-DR
===========  ============  ======  ==============================================  ==============================
``0010``     IDCODE        32      ``32'h0C05E001``                                nothing
``1000``     BIST_CTRL     1       the BIST request                                sets the BIST request
``1001``     BIST_STATUS   50      ``done``, ``busy`` and the 48 fail bits         nothing
``1111``     BYPASS        1       0                                               nothing
===========  ============  ======  ==============================================  ==============================

Every other code selects BYPASS.
IDCODE is the instruction after ``trst_n`` and after Test-Logic-Reset.
The BIST request is a register of its own, loaded at Update-DR on the falling edge of ``tck``, and cleared by ``trst_n`` and by Test-Logic-Reset.

BIST_STATUS
~~~~~~~~~~~

===========  ============  =========================================================================
Bit          Name          Meaning
===========  ============  =========================================================================
0            ``done``      the march has ended and the fail bits are valid, until the request falls
1            ``busy``      the core has taken a request that still stands, and its march has not
                           ended
2 + m        fail ``m``    SRAM ``m`` failed the last completed march
===========  ============  =========================================================================

``done`` and ``busy`` come from a two-bit status that the core changes one bit at a time, and the fail bits are loaded a ``clk`` cycle before the status can read done.
A capture therefore reads the status from before or from after each transition, never a mix of the two.

==========================  ============================================================
Transition                  A capture reads
==========================  ============================================================
request taken by the core   the status before it (``done`` 0, ``busy`` 0, and the fail
                            bits of the last run or 0), then ``done`` 0, ``busy`` 1 and
                            fail bits 0
end of the march            ``done`` 0, ``busy`` 1 and fail bits 0, then ``done`` 1,
                            ``busy`` 0 and the fail bits of the march
withdrawal after ``done``   ``done`` 0, ``busy`` 0 and the fail bits kept, from the
                            first capture after the Update-DR
withdrawal before ``done``  ``done`` 0, ``busy`` 1 and fail bits 0, then all 0
core reset                  the old status, or ``busy`` 1 in place of an old ``done``,
                            then all 0
==========================  ============================================================

SRAM ``m`` is ``6 * s + k`` in slice ``s``, so slice ``s`` holds bits ``6 * s + 2`` to ``6 * s + 7`` of the register.

===  =========================  ======================  ====================================  =========  ======
k    Use                        Macro                   Instance in ``u_slice_<s>``           Words      March
===  =========================  ======================  ====================================  =========  ======
0    SecY map                   ``fakeram7_256x32``     ``u_secy_map.u_macro``                256 x 32   5,382
1    secure channel table       ``fakeram_256x128``     ``u_sc_table.u_macro``                256 x 128  5,382
2    PN bank                    ``fakeregfile_128x64``  ``u_pn_bank.u_sram.u_macro``          128 x 64   2,694
3    reorder buffer, word 0     ``fakeregfile_64x64``   ``g_rob_word[0].u_rob_word.u_macro``  64 x 64    1,350
4    reorder buffer, word 1     ``fakeregfile_64x64``   ``g_rob_word[1].u_rob_word.u_macro``  64 x 64    1,350
5    reorder buffer, word 2     ``fakeregfile_64x64``   ``g_rob_word[2].u_rob_word.u_macro``  64 x 64    1,350
===  =========================  ======================  ====================================  =========  ======

The march column gives the ``clk`` cycles from the top's ``bist_run`` to the macro's own end (bist-sequence-1).
Each macro runs March C- with a solid background and again with a checkerboard that also alternates by address, then writes the cleared background, which makes 21 operations a word and 6 cycles of pipeline.
The slice reports its result when the last of its six macros has ended.
The two-port macros are written through their write port and read through their read port.

BIST
----

Procedure
~~~~~~~~~

The sequence below starts the BIST of all 48 SRAMs, waits for it and reads the result.
It needs ``clk`` running at its functional period, ``test_mode`` and ``scan_en`` at 0, and the core out of reset with its tables cleared (every ``din<s>_ready`` high, Integration, Resets).
Each TAP operation starts and ends in Run-Test/Idle, and the ``tck`` count is that of ``tb/netlist/bist_top_tb.sv``.

====  ==============================================  ==========  ==========================================================
Step  TAP operation                                   ``tck``     Expected on ``tdo``
====  ==============================================  ==========  ==========================================================
1     ``trst_n`` low, or 5 cycles with ``tms`` at 1,  2 or 6      0
      then one cycle with ``tms`` at 0
2     DR scan of 32 bits (IDCODE is selected)         37          ``32'h0C05E001``
3     IR scan of ``1001`` (BIST_STATUS)               10          ``0001``
4     DR scan of 50 bits                              55          all 0
5     IR scan of ``1000`` (BIST_CTRL)                 10          ``0001``
6     DR scan of 1 bit, ``tdi`` 1                     6           0 (the request before the scan)
7     wait in Run-Test/Idle, or poll steps 3 and 4    see below   at each poll ``done`` 0, ``busy`` 1, fail bits 0
8     IR scan of ``1001``, DR scan of 50 bits         65          ``done`` 1, ``busy`` 0, a fail bit for each failing SRAM
9     IR scan of ``1000``, DR scan of 1 bit, ``tdi``  16          1 (the request before the scan)
      0
10    IR scan of ``1001``, DR scan of 50 bits         65          ``done`` 0, ``busy`` 0, fail bits as read in step 8
====  ==============================================  ==========  ==========================================================

An IR scan takes 4 cycles to reach Shift-IR, 4 to shift and 2 to return, and a DR scan of ``n`` bits takes ``n + 5``.
The request rises at the Update-DR of step 6.
Each SRAM then marches for 21 N + 6 ``clk`` cycles after ``bist_run`` for its N words (the march column of the SRAM table), so the 256-word tables set the length.
A slice raises ``bist_done`` one cycle after its last SRAM ends, 5,383 cycles after ``bist_run``, which ``sim-bist-slice`` prints on the second pass's final slice netlist (netsim-slice-2).
From the request, ``done`` rises in the core after 5,405 ``clk`` cycles and reaches the TAP two ``tck`` edges later.
At 1.125 GHz and 50 MHz that is 242 ``tck`` cycles after Update-DR (bist-sequence-1).
Polling with one IR and one DR scan of BIST_STATUS (65 cycles a read) saw ``done`` on the fifth read in ``sim-bist-top`` (checks-final).
With another ``clk`` period the wait scales with it, whereas polling until ``done`` reads 1 does not depend on the ratio of the clocks.

Sequence in the core
~~~~~~~~~~~~~~~~~~~~

The table counts ``clk`` edges after the request rises, in the RTL run of bist-sequence-1 with idle traffic ports.
That run used the RTL of commit ``b70c3bd``, before the slices' descriptor port registers and the pipelined crossbar match.
The BIST control and the march engines have not changed since, but the figures have not been read again on the current RTL.

==============================================  ===========  ==============================
Event                                           ``clk``      Cause of the delay
==============================================  ===========  ==============================
request taken by the core                       2            two-stage synchronizer
``bist_hold`` to every slice, ``busy`` set      3
every ``din<s>_ready`` low                      5
``bist_run`` to every slice                     19           16 cycles of settling, then
                                                             every slice idle
reorder-buffer macros end                       1,369
PN bank macros end                              2,713
SecY map and secure channel macros end          5,401
every slice's ``bist_done`` registered          5,403
in the top
``busy`` falls and ``done`` rises               5,405
``done`` seen by the TAP                        + 2 ``tck``  two-stage synchronizer
==============================================  ===========  ==============================

``bist_run`` waits until every slice reports ``bist_idle``, which needs the traffic in flight to leave.
A slice whose crypto engine returns no ``dout<s>_credit`` stays busy, and the march never starts while ``busy`` reads 1 and ``done`` 0.
Every ``din<s>_ready`` stays low from cycle 5 until the request is withdrawn, and rises 5 ``clk`` cycles after the Update-DR of step 9.

Results and side effects
~~~~~~~~~~~~~~~~~~~~~~~~

A good part reads ``done`` 1, ``busy`` 0 and all 48 fail bits 0 in step 8.
A macro with a fault reads its own fail bit at 1. With an address bit of every SecY map held at 0 (``+fakeram7_256x32_addr_stuck0=3``), ``sim-bist-top`` on the synthesized netlists reads bits 2, 8, 14 and so on up to 44, one in each slice (netsim-bringup).
The fail bits read 0 from the start of a run until its ``done``, then keep their value until the next run or a core reset.

A march leaves every SRAM at the background of a core reset: the SecY map and secure channel entries invalid, every PN exhausted and the reorder-buffer words at 0.
The tables must be written again before traffic.

A withdrawal of the request, a ``trst_n`` or a Test-Logic-Reset before ``bist_run`` cancels the run and leaves the tables as they were.
Once the march has started it runs to its end, the inputs open after it without ``done``, and the tables are cleared.
``busy`` falls at the first ``clk`` edge after the withdrawal reaches the core, so it reads 0 while the slices finish such a march with their inputs still closed.
A core reset stops BIST at once, clears the tables as after any reset, and clears ``done``, ``busy`` and the fail bits.
A request that is high when the core leaves reset is taken as already seen, so BIST starts again only after the request is withdrawn and raised.

Results on the final netlists
-----------------------------

The netlist simulations run the final netlists in Icarus Verilog with the kit's cell models, without SDF, so they show connectivity, polarity and sequence but not timing (Netlist simulations in ``tb/netlist``).

=======================  ==============================================  ==================================================  =================
Simulation               Netlists                                        Result                                              Run
=======================  ==============================================  ==================================================  =================
``sim-shift-slice``      release run's final slice                       pass, 8 chains of 919 to 920 flops, 1,016 cycles    release-1 and 2
``sim-shift-top``        release run's final top and slice               pass, 8 chains of 8,138 to 8,147 flops, 8,243       release-1 and 2
                                                                         cycles at 10 ns
``sim-bist-slice``       release run's final slice                       pass, fail bits 000000, done after 5,383 edges      release-1 and 2
``sim-bist-top``         release run's final top and slice               pass, 48 macros read through the TAP, none          release-1 and 2
                                                                         failing, done after 7,320 edges
``sim-four-state``       release run's final top and slice               pass at both levels                                 release-1 and 2
``sim-shift-slice``      second-pass slice with its ECO                  pass, 8 chains of 898 to 899 flops                  netsim-slice-2
``sim-bist-slice``       second-pass slice with its ECO                  pass, fail bits 000000, ``bist_done`` 5,383 cycles  netsim-slice-2
                                                                         after ``bist_run``
``sim-shift-slice``      first-pass slice                                pass, 8 chains of 898 to 899 flops                  checks-final
``sim-bist-slice``       first-pass slice                                pass, fail bits 000000, 5,383 cycles                checks-final
``sim-bist-top``         first-pass top and slice                        pass, all 48 statuses 0 through the TAP, ``done``   checks-final
                                                                         on the fifth status read, 7,320 cycles after the
                                                                         request
``sim-shift-top``        first-pass top and slice                        fail, chain 1 shifts 7,931 cycles for its 7,930     checks-final
                                                                         flops, the other seven pass
``sim-shift-top``        second-pass top scan database (not final),      pass, 8 chains of 7,929 to 7,946 flops              netsim-vector-1
                         second-pass slice scan database
``sim-bist-top``         the same                                        pass, 48 macros                                     netsim-vector-1
=======================  ==============================================  ==================================================  =================

The first pass's chain 1 held the TAP's falling-edge registers between two lockup latches, each of which held the data half a cycle longer.
The second pass places no latch on a rising-to-falling link, and its scan database shifts every chain through.

Not run
~~~~~~~

* Any simulation with SDF timing, including shift hold across the slices' lockup latches.
* A capture cycle at speed. Capture is checked by sign-off timing in capture mode alone.
