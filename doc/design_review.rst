Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who were given only the requirements and the plan.
They worked concrete cases through it step by step, recomputed its budgets, and reported only faults that they could show with a failing case.
Cases R1 to R13 come from the review of the architecture.
Cases S1 to S6 come from a second review of the plan, made in the same way.
Case T1 comes from the top's clock tree and route runs after the RTL freeze (top-cts-3, top-route-3), and its fix changed the slice's RTL.
Case X1 comes from the same route run and changed the crossbar's match, and cases X2 to X11 come from the review of that change's plan by a reviewer who had no part in it.
Every fix is part of the specification.
The last column names the run that covers each case and its result on the RTL of ``ROB_DEPTH`` 59; a run marked not run is still open.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A descriptor that waits for a PN credit after its lookups holds its SecY number and secure channel word only on SRAM outputs. The next map read, or a broadcast write in between, replaces them, and the descriptor leaves with another SecY's SCI and spends another SA's PN.
     - blocker
     - The lookup pipeline does not stall. Stalls are taken at ``din_ready``, a table write is applied in a one-cycle input bubble in every slice, and after edge 4 the descriptor waits in the reorder buffer with its SA index in registers.
     - ``test=config_held`` (frames held behind stopped credits keep the entry in force at acceptance while other slices rewrite it), ``test=shared_sa``: pass
   * - R2
     - A slice whose oldest entry waits for a busy bank stops issuing, and a one-pass match leaves banks idle, so with all slices loaded and random banks the contended throughput is the same at every depth.
     - major
     - The slice issues the oldest waiting entry whose bank has a credit, and the top matches in two passes.
     - crossbar cycle model with the pipelined match (Protocol models): 0.856, 0.890, 0.906 and 0.910 at depths 32, 48, 59 and 64; ``test=contended`` at depth 59 (throughput in the README's status table)
   * - R3
     - A SecY map write is accepted at cycle t, the slice resumes input when the top takes its uplink, and a read of the same entry at t + 8 reads the table before the broadcast lands and returns the old entry.
     - major
     - The slice holds its input until it has applied its own write from the broadcast.
     - ``test=config`` (write then immediate read-back on one slice, for every table): pass
   * - R4
     - The TAP's ``tck`` registers (controller, instruction register, status and synchronizer stages) are in no chain, so scan is not full.
     - blocker
     - In ``test_mode`` they take ``clk`` through a wrapped clock multiplexer, ``trst_n`` is blocked, and their asynchronously reset flops get a scan multiplexer on D.
     - the chain check: every register of the top on a chain, pass (checks-final); ``sim-shift-top`` on the first pass's final netlists: seven chains pass, chain 1, which holds the TAP's falling-edge registers, shifts 7,931 cycles for its 7,930 flops, fail (checks-final, netsim-bringup); on the second pass's scan databases every chain shifts, pass (netsim-vector-1); on the second pass's final netlists not run yet (no final top); ``test=bist`` (IDCODE and BYPASS on ``clk`` in ``test_mode`` with ``trst_n`` blocked): pass
   * - R5
     - BIST started in traffic overwrites live tables (an SA at PN 0x1000 restarts at 1 and reissues PNs), and a core reset alone in mid-march starts BIST again from the ``tck`` request that is still high.
     - major
     - BIST starts only with every slice idle and ``din_ready`` low until it ends, the march ends on the reset background (invalid entries, exhausted PNs), and a request that is high when the core leaves reset is taken as seen.
     - ``test=bist`` (BIST request in traffic), ``test=reset_bist`` (``rst_n`` in each of 61 cycles after the request and in mid-march): pass; ``sim-bist-top`` through the TAP on the first pass's final netlists, all 48 macros: pass (checks-final); ``sim-bist-slice`` on the second pass's final slice netlist: pass (netsim-slice-2); ``sim-bist-top`` on the second pass's scan databases: pass (netsim-vector-1); on the second pass's final top netlist not run yet
   * - R6
     - A PN write takes a slot between two draws of one SA. The second draw is forwarded from the result register, which the write did not load, and stores x + 2 over the written value.
     - major
     - A PN write loads the result register and counts as the previous request.
     - PN bank pipeline model (passes, and fails with the result-register load switched off), ``test=config_pn``: pass
   * - R7
     - With VDD and VSS bumps alternating on the 50 um grid, each bump carries twice the current, and the top's mesh, sized for a share of 1.8%, was estimated at 3.4% at 1.25 times power.
     - major
     - The limit is split 2.0% to the top and 0.4% to the slice at the workload's power, the M8 and M9 straps are sized from the top's share, and each bump feeds the mesh over its footprint on M9.
     - the top's own drop analysis: 1.81% at 1.25 times the slice's signed-off power (top-ir-2, estimate); sign-off ``ir`` on the slice: 0.78%, fail (slice-signoff-3); the project's 1.25 times check: 2.82% summed, fails on the slice's share (top-ir-2); sign-off ``ir`` on the top: not run yet
   * - R8
     - In shift mode ``scan_en`` holds every clock gate's SE at 1 and OpenSTA passes no clock through it, so the flow's hold repair leaves about 38,000 gated flops untimed that sign-off then times. Chains that change gate at every flop would need thousands of lockup latches.
     - major
     - The flow repairs with one SDC that leaves ``scan_en`` and ``test_mode`` free, and chains keep each gate's registers together (about 80 latches a slice).
     - sign-off timing in shift mode at both levels: not run yet
   * - R9
     - The slice's cells take 3,100 to 3,550 um2 rather than 3,000, so a 105 um square runs at 53 to 57% utilization.
     - minor
     - The outline is sized from the scan netlist with allowances for repair growth and hold buffers, about 108 um square, and the die becomes about 478 by 298 um.
     - the slice floorplan check: 52.2% projected at placement (slice-place-5); final slice not built yet
   * - R10
     - The top holds about 15,700 cells at synthesis and about 22,000 placed (3,616 port buffers and about 2,560 repeaters on the response buses), not 15,000.
     - minor
     - The planned size is corrected to that breakdown. Nothing is padded or cut.
     - 20,450 cells at the top's synthesis and 28,224 placed (top-place-5)
   * - R11
     - Every table write takes one input cycle from all eight slices, so rewriting the 256 secure channel entries costs each slice 256 cycles.
     - minor
     - None. The lookup SRAMs have one port, and a second port or copy would cost area for a rare event. The cost is stated in the specification.
     - ``test=config``: 1 lost input cycle per write on every other slice, 16 on the writing slice, pass
   * - R12
     - The latency table released a descriptor at the edge at which its PN landed, one edge early.
     - minor
     - The landing PN is bypassed into the release register, which gave 13 cycles. The pipelined match (X1) adds one.
     - ``test=workload``: 14 cycles, pass
   * - R13
     - The kit's fakeram models OR each write into the stored word, so a march that writes 0 over 1 fails on all 16 lookup macros.
     - minor
     - The project's own behavioural model of all four macros is used in every simulation.
     - ``test=bist`` and ``test=bist_fault`` (an address bit held at 0 in one model of each kind is reported as a fail of exactly those macros): pass on RTL
   * - S1
     - Frames on SA 9 wait behind a congested bank, and a PN write of SA 9 follows them on the same stream. The write is broadcast and applied before the frames reach the bank, so they draw the first PNs of the new sequence.
     - major
     - A slice sends a PN write over its uplink only when every older entry of its reorder buffer has its PN response.
     - message model (fails with the rule switched off), ``test=pn_write_congested``: pass
   * - S2
     - After one BIST run the request toggle stands at 1. Pulsing ``trst_n`` alone clears it to 0, which the core takes as a new toggle, and BIST starts in traffic.
     - major
     - Start uses a four-phase level handshake. Only a rising request starts BIST, ``trst_n`` clears the request to 0 (a fall, which starts nothing), and a request that is high when the core leaves reset is taken as seen.
     - ``test=reset_bist`` (``trst_n`` alone after a completed BIST run starts nothing and the tables stay intact): pass
   * - S3
     - Shift-mode sign-off with ``scan_en`` set to 1 at its port holds every clock gate's SE at 1, so the registers behind clock gates have no clock and their shift hold is not checked.
     - major
     - In shift-mode sign-off ``scan_en`` stays free at the clock gates' SE pins and is set to 1 only at the SE pins of scan flops, and a run fails if any register has no clock.
     - the flow's mode check in shift mode (fails when any register has no clock edge, seen to fail with ``scan_en`` held at the SE pins); sign-off shift timing not run yet
   * - S4
     - A core reset in mid-march leaves march data in the tables (a word of all ones reads as a valid SecY map entry) and opens the inputs, so traffic uses it.
     - major
     - After every core reset each slice writes the SecY map and secure channel table invalid and the PN bank exhausted before ``din_ready`` can rise.
     - ``test=reset_bist`` (``rst_n`` in mid-march, tables read as cleared afterwards), ``test=reset``: pass
   * - S5
     - BIST is requested while the slices take descriptors. If the SRAMs switch to the march as soon as the core takes the request, descriptors already accepted meet march data in the lookup tables, the PN bank or the reorder buffer, and leave with wrong fields or are lost.
     - major
     - The top raises ``bist_hold``, every slice drops ``din_ready`` and finishes the traffic in flight, and ``bist_run`` rises only when every slice reports ``bist_idle``, so the march starts after the last accepted descriptor has left. Descriptors waiting at the inputs are taken after the withdrawal.
     - ``test=bist_drain`` (BIST requested with writes, reads and misses in the traffic and four links without credits, up to 59 descriptors inside a slice when the inputs close, all leave in order before ``done`` is captured, then full rate in and out, fails when a slice reports idle with entries in its reorder buffer): pass
   * - S6
     - The core is reset in traffic while the crypto engine holds some of a link's credits. If the slice kept its count across the reset or counted credits returned during it, the link would carry more or fewer descriptors than the engine can take, because the engine is reset with the core and returns no credit for a descriptor that it received before.
     - major
     - A core reset gives every link 8 credits, and credits returned while the core is in reset are ignored. The engine must be reset with the core.
     - ``test=reset_credits`` (four resets in traffic with the engines holding 1 to 8 credits and returning credits inside the reset, exactly 8 descriptors leave each slice before the first returned credit and one for each credit after it, then full rate in and out, fails with 7 credits after reset): pass
   * - T1
     - The top closes ``din_valid`` and ``dout_credit`` into the slices with no window between its hold and the slice's setup. After the top's route-stage repair ``din_valid`` reads -10.0 ps of setup slack at the slow corner and -2.1 ps of hold slack at the fast corner, and ``dout_credit`` -15.6 ps and +2.6 ps. Inside the slice ``din_valid`` feeds the reorder buffer's count through two majority stages with 10.6 ps of setup slack, and ``dout_credit`` passes three hold buffers of 85 ps.
     - major
     - Each input of the descriptor links meets only a port register without reset or enable, clocked at the slice's mean clock arrival, and all logic starts from that register. A held copy serves a descriptor that waits, and ``din_ready`` counts the descriptor taken but not yet in the reorder buffer's count, so the latency, the depth and the behaviour at the pins stay as they were.
     - all testbench runs of the slice and the top: pass with unchanged figures (1,000 per 1,000, 13 cycles, 926 per 1,000); mutants 28 of 30 and 19 of 20 at the slice, 27 of 30 and 20 of 20 at the top: pass; the synthesized slice, in which each of the 162 input bits drives exactly one flop's D pin (slice-synth-2); the four-state reset run on the synthesized slice: pass; the window at both corners: not run yet
   * - X1
     - At global route in top-route-3, about 480 functional setup paths of the top miss by 72 to 93 ps at the slow corner and ``cfgup_data`` into ``cfgbc_*`` by 108.8 ps. Both passes of the match and the head multiplexer sit in one cycle, from ``bank_block`` and the queues' ``nonempty`` and ``credit`` to ``bankreq_*`` and back to ``nonempty`` and ``credit``. The request and uplink ports end in the push logic of eight queues and in the enables of the whole broadcast word.
     - major
     - The second pass of each match runs a cycle after its first pass, beside the first pass of the next match, and the head read and the request register toward the bank follow it. Requests are registered where they arrive on the spine and the first pass sees that register. The hub registers each uplink beat before it assembles the word. Latency becomes 14 edges.
     - the top's synthesis with static timing at the slow corner without wires (top-xbar-1): worst path into ``bankreq_*`` -119.5 ps before and +160.5 ps after, into the match's own registers -114.6 ps and +180.8 ps; all testbench runs of the top and the slice: pass; placement: not run yet
   * - X2
     - The header of the next write is loaded into ``cfgbc_*`` at the edge at which the slices capture the previous broadcast, with no cycle to spare. One more register on ``cfgbc_valid`` alone makes every slice apply one write's data at the next write's table and address.
     - major
     - ``cfgbc_*`` are loaded with the last beat and hold until the next write's last beat, three cycles after the capture. ``bank_block`` is decoded from the hub's own header registers. An assertion in the hub fails when a last beat arrives while a broadcast is pending.
     - the assertion, seen to fail with the pending window stretched to eight cycles (``test=config``, ``test=config_pn``, ``test=pn_write_congested``); ``test=config``, ``test=config_pn``: pass
   * - X3
     - A bank drops a request that meets a PN write in its request stage without any flag. With the broadcast one cycle after the block, or a second pass that ignores the block, a granted request is lost, its credit is already back, and the slice's reorder buffer never releases again.
     - major
     - The broadcast comes two cycles after the block, and the open flags of the second pass carry the block. An assertion in the top fails when ``bankreq_valid`` of a bank is high in the cycle of a PN write broadcast to it.
     - PN bank pipeline model with the top's slots (fails with a lead of one and with a second pass that fills a blocked slot); the assertion, seen to fail with a lead of one (``test=config``, ``test=pn_write_congested``); ``test=pn_write_congested``: pass
   * - X4
     - The second pass of one match and the first pass of the next can never take the same queue in one cycle, so the rule that drops the second pass's match in that case is dead logic and puts the next match's whole request matrix in front of ``bankreq_valid``.
     - minor
     - The rule is removed and ``pop`` is the OR of both passes. An assertion in the match fails when both passes take one queue, and the crossbar cycle model raises an error in that case.
     - match pipeline model; the crossbar cycle model at four depths; the assertion, seen to fail with a second pass that ignores the open flags (``test=contended``, ``test=shared_sa``); all testbench runs: pass
   * - X5
     - The match now reads the queues in one cycle and pops them in the next beside the next match, and no model checks queue order, one pop a queue a cycle, one request a bank and one response a source a slot, credit conservation or the blocked slot across the two passes.
     - major
     - A Murphi cycle model of the match pipeline with two slices, two banks, two-entry queues, the input register, the open flags, stored pointers and a block in any cycle.
     - ``xbar_pipeline``: pass, 111,561 states; fails with a second pass that reads unstored entries and with one that ignores the open flags
   * - X6
     - The plan quoted a push group at -68.8 ps and a match group at -79.7 ps from a trial report, while the run record of top-route-3 gives about 480 functional misses from -72 to -93 ps and -108.8 ps for the uplink.
     - minor
     - The documents quote the run record, and the change's own timing comparison is recorded with its stage and corner (top-xbar-1).
     - top-xbar-1
   * - X7
     - Latency becomes 14 edges against the goal of 15, and the slice's change to register its descriptor inputs was stated to spend no edge without being shown.
     - major
     - The specification states that 14 edges are used and one is left, and that the descriptor-input registers spend none.
     - ``test=workload`` with both changes merged: 14 cycles, pass
   * - X8
     - The specification gave one broadcast every five cycles, while the hub takes a new uplink only after a write's last beat, so broadcasts are six cycles apart, and the writer now resumes two cycles later than before.
     - minor
     - The specification gives six cycles and the writer's hold in cycles after ``cfgbc_valid``.
     - ``test=config``: 1 lost input cycle on every other slice, 16 on the writer, pass
   * - X9
     - The throughput figures in the plan came from exploratory models that did not follow the plan's rule for the second pass.
     - minor
     - The committed crossbar cycle model follows the rule, and its table is regenerated at depths 32, 48, 59 and 64 with 50,000 cycles.
     - crossbar cycle model: 0.856, 0.890, 0.906 and 0.910 (0.858, 0.891, 0.905 and 0.911 with both passes in one cycle)
   * - X10
     - No testbench run has a stored request for the written bank from a source that the blocked first pass left open in the cycle after the block, so a second pass that ignores the block passes every run.
     - major
     - The assertion of X3 fails at once when such a case occurs, and both models fail with the block ignored. A directed case in which other slices load the written bank through the broadcast, at every phase of the block against the match, belongs to the testbench.
     - PN bank pipeline model and match pipeline model: pass, and fail as expected; ``test=pn_write_contended`` (PN writes into bank 3 with requests of two slices a cycle apart at 24 offsets in both orders, the bank loaded by seven slices at 16 offsets and full-rate traffic at every phase of the rotation): pass, and fails with a second pass that ignores the block, which every other run passes without assertions (bench-bad-inputs)
   * - X11
     - The slice pipeline, crossbar, PN bank and configuration sections, the protocol models, rows R2 and R12 and the README still state the old timing.
     - minor
     - All of them are brought to the new pipeline.
     - this document, the specification, Protocol models and the README
