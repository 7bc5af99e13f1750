Specification
=============

Comino-MACsec gives each egress frame of an 800 Gb/s port group its MACsec secure channel and packet number (PN).
It sits between the egress pipeline and the crypto engines of one slice group of a 51.2 Tb/s switch, and is built in ASAP7 for 1.125 GHz at the slow corner (SS, 0.63 V, 100 C).
The top ``macsec_top`` holds eight placements of one hardened slice, ``macsec_slice``.
A slice accepts one 160-bit descriptor per cycle, maps its logical interface to one of 256 virtual SecYs, reads that SecY's secure channel, draws a PN for the channel's current SA and releases a 288-bit descriptor to its crypto engine, in the order in which it accepted the descriptors.
The PN table of 1,024 SAs is split into eight banks, one in each slice, and each slice reaches all banks through a crossbar in the top.
All members of a port-channel therefore draw from one counter, and the PNs of an SA stay monotonic across links.
Configuration arrives in band on any slice's stream and is broadcast to all slices.

Ports, field maps, tables, registers, reset lengths and the TAP are specified in Interface, which this page does not repeat.

.. list-table::
   :header-rows: 1
   :widths: 12 18 22 48

   * - Level
     - Module
     - Instances
     - Contents and size (estimates)
   * - partition
     - ``macsec_slice``
     - ``u_slice_0`` to ``u_slice_7``
     - lookup pipeline, reorder buffer, PN bank, configuration and BIST logic of one slice, about 20,000 cells and 6 SRAMs
   * - top
     - ``macsec_top``
     - one
     - crossbar, configuration distribution, reset synchronizer, TAP and BIST control, about 15,700 cells at synthesis and about 22,000 placed (3,616 port buffers and about 2,560 repeaters on the response buses)

Each SRAM sits behind a wrapper that holds its BIST multiplexer, so the functional logic never names a kit macro.
The kit's fakeram models OR each write into the stored word and its fakeregfile models have the wrong ports, so all simulations use the project's behavioural model of the four macros.

=================================  ========================  ==================  =========
Use                                Macro                     Wrapper             Per slice
=================================  ========================  ==================  =========
SecY map                           ``fakeram7_256x32``       ``sram_secy_map``   1
secure channel table               ``fakeram_256x128``       ``sram_sc_table``   1
PN bank, 128 of the 1,024 SAs      ``fakeregfile_128x64``    ``sram_pn_bank``    1
reorder-buffer word, 64 bits       ``fakeregfile_64x64``     ``sram_rob``        3
=================================  ========================  ==================  =========

Slice pipeline
--------------

Edges are numbered from the edge that accepts a descriptor (edge 1).
A descriptor is presented on ``dout_*`` after edge 14 when nothing contends for its bank, its PN response or its link, and the testbench measures exactly that (``test=workload``).
The goal is at most 15.

====  ===========  ===========================================================================================
Edge  Where        Stage
====  ===========  ===========================================================================================
1     slice        port registers (Input stage), reorder-buffer entry allocated (its number is the tag)
2     slice        SecY map read at ``lif``
3     slice        secure channel table read, address straight from the map's output, map word registered
4     slice        secure channel word registered, SCI taken from ``src_mac`` where ``sci_from_mac`` is set,
                   allocation-time fields written to the reorder buffer, issue choice registered (one-hot)
5     slice        request register ``pnreq_*`` loaded from the chosen entry
6     top          input register on the spine, one push flag for each queue and the request's 15 bits
7     top          first pass of the match, entry written into its crosspoint queue (source, bank), match and
                   credit registers
8     top          second pass of the same match, head read, request register toward the bank
9     bank slice   ``bankreq_*`` register
10    bank slice   PN memory read, lookup register
11    bank slice   forwarding, increment, threshold and exhaustion, write-back, result and ``bankrsp_*`` registers
12    top          response register beside the requester
13    requester    ``pnrsp_*`` register
14    requester    PN written into the entry's registers and, for the head entry, bypassed into the ``dout_*``
                   registers, when the slice holds a link credit
====  ===========  ===========================================================================================

The issue choice is registered one cycle ahead of ``pnreq_*`` to keep the 64-entry oldest-first search out of the credit loop.
Its rule is given under Reorder buffer (Issue choice).

The lookup pipeline does not stall between edges 1 and 4, because an SRAM's output cannot be held.
Stalls are taken at ``din_ready``, and the reasons for a low ``din_ready`` are listed in Interface.
After edge 4 a descriptor waits in the reorder buffer with its SA index in registers, not in the pipeline.

A miss and a read of a lookup table or a register need no PN, so their entries are complete at edge 4.
A write's entry is complete once the slice has applied the write (Configuration).
All of them still leave in arrival order.

Input stage
~~~~~~~~~~~

Each input of the two descriptor links meets only a port register, with nothing between the pin and its D pin but the input buffer that the layout adds.
The port registers have no reset and no enable, and they are clocked at the slice's mean clock arrival, so the top sees the same setup and hold window at each of these pins.
``din_ready``, ``dout_valid`` and ``dout_data`` are driven from registers as well.

=============================  ===============  ==========================================================
Register                       Pin              Read by
=============================  ===============  ==========================================================
``u_lookup.din_valid_port``    ``din_valid``    ``taken``, with ``offered``
``u_lookup.din_data_port``     ``din_data``     configuration decode, SecY map address, edge-2 registers
``u_egress.dout_credit_port``  ``dout_credit``  link credit counter, with ``credit_live``
=============================  ===============  ==========================================================

A descriptor transferred at edge 1 is in ``din_data_port`` during the next cycle.
It is taken in that cycle when ``din_valid_port`` is high and ``offered``, a copy of ``din_ready`` one edge late, is high.
Its SecY map read is issued from the port register in the same cycle, so the port registers add no edge of latency.

The port register loads at every edge, so a descriptor that has to wait cannot stay there.
This happens only to a descriptor taken in the first cycle of a configuration hold.
It is copied into ``held_data`` and ``held_tag`` and issues from that copy when the hold ends.
``din_ready`` is never high while a descriptor waits, so a waiting descriptor and a newly taken one never meet.

The reorder buffer counts a descriptor from the edge after it is taken.
``din_ready`` is computed from that count plus the descriptor taken in the current cycle plus the one that ``din_ready`` may admit in the current cycle.
All ``ROB_DEPTH`` entries can therefore be used.
The idle condition that BIST waits for includes the taken descriptor.

A core reset leaves the port registers holding whatever they sampled.
``offered`` is cleared in reset, so a ``din_valid`` sampled during a reset is never taken.
``credit_live`` is cleared in reset and gates ``dout_credit_port``, so a credit sampled in the last cycle of the slice's reset is not counted and the slice starts with its 8 credits.
A descriptor transferred in the cycle in which the reset reaches the slice's pin is taken during the reset and lost with the other descriptors in flight.

Crossbar
--------

The crossbar is a buffered crossbar with 64 crosspoint queues, one for each pair of source slice and bank.
A queue holds four requests of 15 bits (row, ``xpn``, ``read`` and tag), and a slice sends at most one request per cycle.
Each slice holds four credits for each bank after reset, spends one with each request to that bank and regains one when a request leaves that queue.
The credit loop is four cycles long (request register, input register, credit register, the slice's credit capture), so four entries let one slice draw one PN per cycle from one bank.
A request is pushed into its queue from the input register on the spine, and the first pass sees it there in the same cycle as the stored entries.

A match of queues to banks takes two cycles, and a new match starts in every cycle.
In its first cycle, the first pass, a round-robin grant arbiter for each bank picks one of the sources whose queue for that bank holds an entry, and a round-robin accept arbiter for each source picks one of the banks that granted it.
In its second cycle the second pass runs the same arbiters over the sources and banks that the first pass left unmatched, for queues whose entry is already stored.
It runs beside the first pass of the next match, and the requests of both passes go to the banks together at edge 8.
Both pointers move past the matched partner only on first-pass matches, as in iSLIP, so no queue waits without bound.
A bank serves at most one request per match and a slice receives at most one response per match.

Every arbiter has a pointer and picks the first requester at or after it, counting upward from the pointer and from 7 on to 0.
An arbiter with at least one requester always picks exactly one.
All pointers are 0 after reset.
A first-pass match moves the bank's grant pointer to one past the matched source and the source's accept pointer to one past the matched bank.
The second pass uses the same pointers, so a source that two banks grant in the second pass takes the first of them at or after its accept pointer.
For example, after source 3's last first-pass match took bank 3, its pointer stands on bank 4, and it takes bank 4 when banks 3 and 4 both grant it.

The passes take part as follows, for the queue of source ``s`` and bank ``b``.

=============  ==========================================================================================
Pass           The queue requests its bank when
=============  ==========================================================================================
first          it holds an entry that no earlier pass took, or its request is in the input register,
               and ``b`` is not blocked for a PN write
second         it holds an entry that no earlier pass took, not counting the input register, and in the
               first pass of the same match no bank granted ``s``, and ``b`` was neither matched nor
               blocked
=============  ==========================================================================================

A queue gives its oldest entry to a match, which is the entry in the input register when nothing else is stored.
The top's request register toward the bank is loaded with it at the edge that ends the second pass, whichever pass took it.
The pop raises ``pnreq_credit[b]`` of source ``s`` for the one cycle after the pass.

The two passes that run in one cycle never take the same queue.
A bank that the first pass left unmatched had granted an earlier source that accepted another bank, and that source still requests the bank from the same pointer in the next first pass.
So a queue pops at most once per cycle, its credit is a single pulse, and the entries of one queue reach the bank in queue order.

An entry taken by the first pass is read from its queue in the next cycle, where the pop has not yet moved the read pointer.
An entry taken by the second pass is read in the same cycle, past a pop that is still pending.

For a PN write the top blocks the owning bank for one first pass, and the second pass of that match leaves the bank unmatched too.
The broadcast comes two cycles after the block, so the bank captures the write in the request slot that the block emptied.
Each pass holds one grant arbiter and one accept arbiter, and both sit at the centre of the spine.

A bank's response register is loaded a fixed three edges after the top's request register toward it.
The responses carry the tag but no source, so the top selects each requester's response with the match result delayed by those three edges.

Contended throughput follows the reorder buffer's depth.
The figures by depth, with all slices loaded and banks drawn at random, come from the project's cycle model and are given in Protocol models.
The bench's ``test=contended`` load also sends about one descriptor in 32 to two fixed interfaces, so the figure that it measures (Integration) is not this load's.
Without contention (the banks requested by the eight slices form a permutation in each cycle) each slice sustains one descriptor per cycle.

.. list-table:: Order of PN requests
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Order
   * - one slice, one SA
     - age order, because they share a queue, issue oldest first and the bank is in order
   * - one slice, one bank, different SAs
     - age order
   * - one slice, different banks
     - free, responses return out of age order and the reorder buffer restores it
   * - different slices, one SA
     - grant order, which is free
   * - PN write and requests of other slices to its SA
     - free
   * - PN write and older requests of its own stream
     - the write is applied after all of them (Configuration)

Whatever the order, the bank gives each draw of an SA a distinct PN, increasing in the order in which it serves them, until the SA is exhausted.

PN banks
--------

Bank ``b`` lives in slice ``b`` and holds the SAs whose index has ``b`` in bits 2:0, at row ``sa[9:3]``.
A request is read from the memory at edge 10.
At edge 11 the bank selects the stored value, adds one, checks the value against the threshold and the exhaustion rules of Interface, writes the sum back and registers the response.
A draw returns the value that was stored and stores that value plus one.
A read returns the stored value and stores nothing, and so does a draw on an exhausted SA.
The incrementer cannot wrap, because an XPN SA at all ones and a 32-bit SA above 32 bits are exhausted and store nothing.

The result register holds the last value written to the memory and its row.
The memory read at edge 10 of a request that follows a write to its row by one cycle returns the old word, so that request takes the result register's value instead.
A request two cycles behind reads the memory after the write and needs no forwarding.
The forwarding multiplexer and the 64-bit incrementer form a one-cycle loop, so the result register and the incrementer are placed beside the PN memory.
A BIST march or the table clear invalidates the result register, because they rewrite the memory behind it.

A PN write from configuration is applied by the owning bank in a request slot that the top keeps free of grants.
It writes the memory and loads the result register like a draw, so a request to the same SA one cycle behind it is forwarded the written value.
Writing 0, or all ones, marks an SA exhausted.

Reorder buffer
--------------

The reorder buffer holds ``ROB_DEPTH`` entries, a parameter of ``macsec_slice``.
64 are planned and any depth from 32 to 64 is accepted, set after the first cell count.
The identity register reports the built depth.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Held in
     - Contents
     - Bits
   * - three 64x64 SRAMs, written at edge 4
     - a frame's kind, miss, SCI, AN, ES, SC, SCB, E, C, offset code, length, SecY and handle, or a configuration response's write, table, address, tag, error and data
     - up to 186 of 192
   * - registers, written at allocation
     - SA index (bank and row), ``xpn``, PN read, waiting to issue
     - 13
   * - registers, written by the response out of order by tag
     - PN, rekey, exhausted, landed
     - 67

Fields that can be derived at release are not stored: the TCI from the flags and AN, the short length and the secure length from the length and the SC bit, and ``seq`` from the link's own counter.
The entry registers, their write decode and the 64-to-1 multiplexer that reads them at the head are most of the area that the depth moves.

An entry that needs a PN waits to issue, and its request is sent by the issue choice below, so a busy bank does not stop the stream.

Issue choice
~~~~~~~~~~~~

The slice counts credits for each bank.
In a cycle, the credits available for bank ``b`` are 4, less the requests to ``b`` loaded into ``pnreq_*`` at earlier edges, plus the cycles before this one in which ``pnreq_credit[b]`` was high.
A pulse of ``pnreq_credit`` therefore counts from the cycle after it.

One entry at a time is the chosen entry, held in a register.
It is sent in a cycle in which its bank has a credit available, and ``pnreq_*`` is loaded with it at the edge that ends the cycle.
A bank keeps a spare credit in a cycle when at least two of its credits are left after the cycle's request, that is, when its available credits less one for a request sent to it in this cycle are 2 or more.
The rule is the same for every bank, bank 0 included.
An entry is sure in a cycle when, in the cycle before, it was waiting and not chosen, or was being allocated, and its bank kept a spare credit.

At each edge the choice for the next cycle is loaded by the first of these rules that applies.

1. The chosen entry found no credit and no entry other than it is sure: it stays chosen.
2. Some entry other than the chosen one is sure: the oldest such entry.
3. Some entry other than the chosen one waits: the oldest such entry.
4. The entry being allocated needs a PN: that entry.
5. Otherwise no entry is chosen.

A sure entry always finds a credit, because its bank held two after the request that was chosen before it.
A slice therefore loses a request slot only when no entry was sure, and a chosen entry that finds no credit is kept until a credit arrives or another entry is sure.
Entries of one bank leave in age order, and one slice can send one request per cycle to one bank.

Entries are released in allocation order.
The head entry leaves when it is complete and the slice holds a link credit.
The SRAM words of the head and of the entry behind it are read ahead, so a descriptor leaves in the cycle after its PN lands and consecutive entries leave in consecutive cycles.
An SRAM row is not read at the edge that writes it, since the model returns an unknown word for that case.

An entry that needs no PN (a miss, a read of a lookup table or a register, or an erroneous access) is loaded into the ``dout_*`` registers at edge 6 (Slice pipeline) when the entry ahead of it was loaded at an earlier edge and the slice holds a link credit in the cycle before edge 6, and otherwise at the first later edge at which both hold.

For an entry that draws or reads a PN, the release follows from the edge ``q`` at which the top's request register toward the bank is loaded with its request.
The ``dout_*`` registers are loaded with it at edge ``q`` + 6 when the entry ahead of it was loaded at an earlier edge and the slice holds a link credit in the cycle before edge ``q`` + 6.
Otherwise they are loaded at the first later edge at which both hold.
The slice holds a link credit in a cycle when the descriptors loaded into ``dout_*`` since the reset are fewer than 8 plus the cycles before this one in which ``dout_credit`` was high.
Together with the issue choice and the match (Crossbar), this fixes the edge at which every such descriptor leaves, and the testbench compares each release with it in every run.
A configuration write in flight together with draws can block a bank or hold a taken descriptor, which the comparison does not follow, so it stops there until the next core reset.
``test=schedule`` loads two slices with repeated bank patterns that share one bank, for each bank in turn, and then puts each slice in turn on its own bank and the next while the others draw banks at random.
``test=reset`` ends with a core reset taken with slice 1's accept pointer on bank 4, after which slice 1's first offer is of banks 2 and 5 in one first pass, so an accept pointer that the reset does not return to 0 moves a release.

Configuration
-------------

A configuration descriptor takes a reorder-buffer entry and produces one response in its place in the stream.

Reads are served by the receiving slice.
A SecY map read uses the map's stage of the pipeline, a secure channel read the table's stage, and a register read the slice's copy of the registers.
A PN read travels to the bank as an ordinary request with ``read`` set and returns the stored value without drawing.

A write goes to the top over the slice's uplink in five beats and is broadcast to all slices in one cycle.
The top takes one uplink at a time, round robin among the slices with a write waiting.
It registers each beat before it assembles the word and loads ``cfgbc_*`` with the last beat, so they hold until the next write's last beat.
The broadcast leaves four cycles after the top takes the last beat, and for a PN write the owning bank is blocked two cycles before it (Crossbar).
Broadcasts are at least six cycles apart.

==========  =================================================================
Cycle       Hub, for a write whose last beat is taken in cycle T
==========  =================================================================
T           last beat taken, ``cfgup_ready`` falls, the next uplink may be picked in T+1
T+1         last beat in the beat register, ``cfgbc_*`` loaded at its end
T+2         ``bank_block`` of the owning bank for a PN write
T+4         ``cfgbc_valid``
==========  =================================================================

A write with an error is answered at once and not sent.

``din_ready`` of each slice is low in the second cycle after ``cfgbc_valid``, and the slice writes each lookup table when that empty slot reaches the table, because the tables have one port.
A broadcast write therefore costs one input cycle in each slice, whatever table it addresses.
All eight copies of a table change at the same offset from the broadcast.
The owning bank applies a PN write in the slot that the top kept free of grants in the broadcast cycle, and all slices update their copies of a written register.

The slice that accepted a write holds its input until it has applied its own write from the broadcast, and the write's response leaves after that.
A SecY map or secure channel write goes to the uplink at once, since all older descriptors have read both tables before the broadcast can arrive.
A PN write or a register write is sent only when all older entries of the reorder buffer have their PN responses.
Without that wait a congested bank could serve an older draw after the write, and an older frame would draw a PN of the new sequence or be checked against the new threshold.

.. list-table:: Outcome of configuration that meets traffic
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Outcome
   * - write, then any descriptor on the same stream
     - the descriptor sees the write
   * - any descriptor, then a write on the same stream
     - the descriptor does not see the write
   * - write on one stream, descriptor on another
     - free, the descriptor sees the old or the new value
   * - two writes to one entry from different streams
     - the value broadcast last stays, and which one that is, is free
   * - two writes from one stream
     - applied in stream order

.. list-table:: Cost of configuration
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Cost
   * - broadcast write, in each slice
     - one input cycle
   * - write, in the stream that carries it
     - input held until its broadcast is applied, three cycles after ``cfgbc_valid``, and for a PN or register write until all older entries have their PNs
   * - highest write rate
     - one broadcast every six cycles
   * - read
     - its own input cycle
   * - rewrite of all 256 secure channel entries
     - 256 input cycles in each slice

The lost cycles are to be measured by the testbench run ``test=config``.

Events
------

Events travel as flags on the output frame.
There is no separate event channel.

=========  =====================================================  =============================================
Event      Condition                                              Frame
=========  =====================================================  =============================================
miss       SecY map entry or secure channel entry invalid         ``miss`` set, no PN drawn, table fields 0
rekey      drawn PN equals the threshold of the SA's kind         ``rekey`` set, the frame is sent as usual
exhausted  the SA has no PN left (rules in Interface)             ``exhausted`` set, ``pn`` is the bank's value
=========  =====================================================  =============================================

A rekey is made by writing the new SA's PN before the secure channel entry is switched to the new SA and AN, because frames that read the switched entry draw from the new SA at once.
After a core reset all frames are misses until the tables are written, and all SAs are exhausted until their PNs are written.

Test access
-----------

All core flip-flops are scan flops with a synchronous reset, since no ASAP7 scan flop has an asynchronous one.
The TAP's registers join the chains as well.
In ``test_mode`` a clock multiplexer in a wrapper gives them ``clk``, ``trst_n`` is blocked, and their asynchronously reset flops get a scan multiplexer on D.
The reset synchronizer is bypassed in ``test_mode``, so ``rst_n`` reaches the core directly.

Each slice has eight chains balanced within 2%.
Top chain ``k`` runs from ``scan_in[k]`` through the top's own segment ``k``, then through chain ``k`` of slices 0, 1, 2, 3, 7, 6, 5 and 4, to ``scan_out[k]`` on the west edge.
The eight top chains are balanced within 2% as well.
Chains are ordered by placement, and the registers behind one clock gate stay together.
A lockup latch (``DLLx1``, transparent while its clock is low) stands wherever a chain changes clock branch and at every partition crossing.
A latch at a change of branch is clocked by the launching branch.
A latch at a partition crossing stands beside the slice's ``scan_in`` pin and is clocked by the slice that it feeds, on which the top's clock-tree stage places it.
That takes about 80 latches a slice (estimate).
Chain lengths are to be measured by scan insertion, and the flow's scan shift simulation shifts through all chains on the final netlists.

Clock gates are ``ICGx1`` cells inferred by synthesis, with SE driven by ``scan_en``.
The slice's uplink registers (``cfgup_*``) are not gated, since their enable follows ``cfgup_ready`` in the same cycle and a gate's early clock leaves that input too little of its budget.
OpenSTA passes no clock edge through an ICG whose SE is held at 1.
The flow therefore repairs with one SDC that leaves ``scan_en`` and ``test_mode`` free, and only sign-off sets them.
In shift-mode sign-off ``scan_en`` stays free at the clock gates' SE pins and is set to 1 only at the SE pins of scan flops, and the run fails if any register has no clock.
The flow's SDC gives the paths from ``scan_en`` and the scan inputs seven core periods (a multicycle path), because these ports switch only in shift mode, which sign-off times without that exception at the 10 ns shift period.
Seven periods leave 5.87 ns after the port's input delay, under the 6.0 ns of the shift budget, so the flow stays the stricter of the two.
The scan shift simulation fails if ``clk`` rises sooner than seven core periods after a change of ``scan_en`` or a scan input.

=======  ==========  =======  ===========  =============  ================
Mode     ``clk``     ``tck``  ``scan_en``  ``test_mode``  Activity
=======  ==========  =======  ===========  =============  ================
func     full rate   running  0            0              traffic
shift    shift rate  held     1            1              scan shift
capture  full rate   held     0            1              at-speed capture
bist     full rate   running  0            0              march
tap      full rate   running  0            0              TAP access
=======  ==========  =======  ===========  =============  ================

The slice has no ``tck`` and no tap mode.

BIST
~~~~

BIST is started through the TAP with a four-phase level handshake between the request (``tck`` domain) and ``done`` (core domain).
Only a rising request starts a run.
The core synchronizes the request in two stages and keeps a copy of the last value it has seen, which follows the request through a core reset, so a request that is high when the core leaves reset is taken as already seen.

A run goes through these steps:

1. The top raises ``bist_hold``, and each slice drops ``din_ready`` and finishes the traffic in flight.
2. When all slices report ``bist_idle``, the top raises ``bist_run``.
3. Each slice marches its six SRAMs at full clock rate, writing through the write port and reading through the read port of the two-port macros.
4. Each SRAM is left holding the cleared background of a reset: invalid SecY map and secure channel entries (all zeros) and exhausted PNs (all ones). The reorder-buffer SRAMs are left at zeros.
5. Each slice raises ``bist_done`` with its fail bits, and the top raises ``done`` for the TAP.
6. The TAP withdraws the request, ``done`` falls, and the slices return to traffic.

The march is March C-, run once with a solid and once with a checkerboard background, and followed by the pass that writes the cleared background.
At 21 operations a word on the 256-word tables a run takes about 5,400 cycles (4.8 us), to be measured by ``test=bist``.

A withdrawal before the march has started cancels the run.
A march that has started runs to its end, so a table is never left with march data, and a withdrawal during the march returns the slices to traffic at its end without raising ``done``.
A slice reports ``bist_idle`` only while its BIST control is idle, so a request raised again during such a march starts its own march after that one has ended.
The status register's ``busy`` bit is high from the core's taking of a request until ``done`` rises or the request is withdrawn.
The fail bits read 0 from the start of a run until its ``done``, and after a core reset.
The status crosses into ``tck`` as a run flag and a valid flag, each through a two-stage synchronizer.
The pair is coded so that every change of status changes one bit (idle 00, busy 01, done 11, and from done back to busy for a new run), so a capture reads the status from before or after a change and never a mix of the two.
The valid flag rises one ``clk`` cycle after the fail bits are loaded and stays set after the withdrawal.
It gates the fail bits in the status register, and ``done`` reads 1 only while the request stands and the TAP has seen the core busy with it.
The fail bits cross without a synchronizer, because they change only while the valid flag is clear.

TAP
~~~

The TAP follows IEEE 1149.1 with BYPASS, IDCODE and the two private BIST instructions, whose codes and data registers are in Interface.
The boundary register and EXTEST belong to the chip's pads.
``tdo`` is driven from a register on the falling edge of ``tck`` and is 0 outside the Shift-IR and Shift-DR states.

Clocking
--------

==========  ===========================================  ==================================================
Clock       Period                                       Registers
==========  ===========================================  ==================================================
``clk``     0.888889 ns (1.125 GHz), 10 ns in shift      slices, crossbar, configuration, BIST control,
                                                         and the TAP in ``test_mode``
``tck``     20 ns, asynchronous to ``clk``               TAP controller, instruction and data registers,
                                                         BIST request
==========  ===========================================  ==================================================

Uncertainty is 27 ps for setup and 8 ps for hold on both clocks.
Scan shift runs at 100 MHz on the ``clk`` pin.
There is no generated or divided clock.

``clk`` enters at the west end of the spine and runs to its centre, where a balanced tree splits it to the eight slice clock pins (at the centre of each slice's spine edge) and to the spine's registers.
Port budgets count from one reference at each corner, the mean clock arrival at the registers of the level that owns the port.
At the top that is the mean over the top's own registers, which the flow, sign-off and the hand-off use through the slices' timing views.
Flat timing of both levels counts from the mean over every register it sees, most of which are the slices'.
The two references agree only when the slices' registers sit on the top's, so the top's tree must bring the slices' mean arrival within 5 ps of the top's registers' mean at the slow and at the fast corner on the routed top.
Each picosecond of difference moves the flat budget of every top port by about the same amount, against setup at the slow corner or against hold at the fast one.
The project's clock tree check reads each slice's mean against the top's registers' mean on the routed top, with the signed-off netlists and extracted parasitics of both levels, at the slow, typical and fast corners, and fails where one is more than 5 ps off.
The tree balances the slices' mean on placement's estimate, within 12 ps at the slow and the fast corner.
Routing then moves the offset by an amount that depends on the tree built and differs from slice to slice, so the top's ECO trims the clock on the routed top's own extraction (``flow/top/clock_trim.tcl``), after its setup repair and the repair of the clock's slew and before its hold repair, and no later step of the ECO changes a clock net.
Each round of the trim first gives a stronger driver to, or routes again, every clock net whose sinks see an edge slower than the ECO's clock slew limit of 60 ps, the trim's own nets among them, and then measures each slice's mean, its clock pin's arrival plus the routed slice's mean register latency, against the top's registers' mean at the slow and the fast corner.
Where a slice is more than 2.5 ps off it chooses, from effects timed by trial on placement's estimate, delay buffers on the registers' side of the branch (every slice earlier), ahead of the slices' head (every slice later) or ahead of one slice's pin buffer, and another master for a slice's pin buffer among the tree's sizes and flavours, whose steps are finer than a buffer's delay and keep their own shares of it at the two corners.
The edits are routed and extracted, and the next round measures again; after two rounds of edits the trim reports what is left.
Hold repair then reads the clock as the trim's last round measured it.
The ECO's last step compares every clock net of the result, its driver, loads, places and wire, with the records that the trim's last measurement and hold repair wrote; where one differs, the trim and hold repair run again on the result, and the stage stops after three passes.
The routed figure and whether the bound is met are in the README's table, and a miss is listed as ``slice_offset_drift``.

The slices' timing views leave out the slice's own OCV on its paths from a pin to its registers.
Measured on the slice's tree, that is up to 21 ps of setup at the slow corner and up to 12 ps of hold at the fast corner, and it grows by about 0.05 times the slice tree's later growth.
Flat timing counts it and sign-off on the views does not.
Clock gates are leaves of the tree inside each level.

Each level's tree is built to a skew target among its flops at the slow corner on placement parasitics, with the lockup latches counted apart because they pass data on the other phase.
The slice's target is 40 ps: the tree stage delays every clock gate whose flops all lead the latest flop by more than that, with buffers at the gate's clock input.
In slice-cts-2 the slice's flops see 253.2 to 289.5 ps of insertion at the slow corner (36.3 ps of skew, mean 270.7 ps) and 147.6 to 169.7 ps at the fast corner (22.1 ps), and its memories 251.9 to 269.7 ps.
The top's own flops are balanced to a skew of at most 50 ps at the slow corner on the tree's placement parasitics, gated and free branches alike.
The TAP's flops, which hang behind its clock multiplexer, and the lockup latches, which pass data on the other phase, are not counted.
Clock slew is at most 60 ps at the typical corner on every clock pin of both levels.
On a long clock wire the slow corner reads only 1.05 times the typical slew, so a clock pin under 63 ps at the slow corner meets the limit.

The top's tree was measured at global route in top-cts-4, on the scan database of the crossbar before its pipelining.

==============================================================  =============  =============  =============
Figure (ps)                                                     slow           typical        fast
==============================================================  =============  =============  =============
insertion at the top's flops, earliest                          634.9          478.2          388.4
insertion at the top's flops, mean                              659.8          498.8          406.7
insertion at the top's flops, latest                            695.3          533.5          447.1
skew among the top's flops                                      60.4           55.3           58.6
gated branches against free ones, mean                          -4.7           -12.7          -17.8
arrival at the slices' clock pins                               348 to 369     274 to 294     230 to 250
slices' flops against the top's, mean                           -35.8          -7.9           +6.5
unshared latency of the worst crossbar path, launch + capture   237 + 199      not measured   138 + 122
==============================================================  =============  =============  =============

The worst crossbar paths run from ``bank_block`` into ``bankreq_*``, and their clocks part at the register tree's third level.
The 5% derate on the unshared latency costs such a path about 22 ps of setup at the slow corner.

On the routed top with its ECO (top-eco-1), extracted and timed on the routed slice's views, the flow's final report gives:

==================================================  ================  ================  ================
Figure (ps)                                         slow              typical           fast
==================================================  ================  ================  ================
mean insertion at the top's flops                   604.0             453.5             367.8
arrival at the slices' clock pins                   355.8 to 375.1    278.0 to 294.0    234.2 to 248.5
slices' registers against the top's, mean           +7.7              +20.3             +30.1
==================================================  ================  ================  ================

The slices' offset grows from slow to fast by 22.4 ps, because the top's side of the balance is buffer delay and the slices' side carries long wires.
That is the window that the slices' ``dout_credit`` pins, fed straight from the top's ports, have to fit between setup at slow and hold at fast.

Release-3's flat timing, read path by path at each slice's ``dout_credit`` register, gives hold at fast and setup at slow of -0.5 and +3.2 ps (slice 0), +2.1 and +21.6, +11.3 and +8.4, +14.3 and +3.0, +0.2 and +20.9, -2.8 and +26.1, +5.2 and +13.8, +2.5 and +13.9 ps (slices 1 to 7).
On slice 5 at fast the path is the port's driver (1.1 ps), the top's input buffer (BUFx6f SLVT, 8.1 ps), 0.3 ps of wire and 72.8 ps inside the slice from its pin to the register, through eight buffers that the slice's own hold repair added; on slice 3 at slow the same stages take 3.2, 16.6, 0.2 and 154.0 ps.
The slice's part is frozen with the slice, and the top's part is one buffer whose delay doubles from fast to slow (2.05 times); a wire would grow 1.1 times.
So the window is narrow only on slice 0 (2.7 ps), where the top's ECO had put an RVT hold buffer (11.6 ps at fast, 28.0 ps at slow, 2.4 times) before the input buffer, and elsewhere it is 11 to 26 ps wide but not centred: slice 5 misses hold with 26.1 ps of setup left.
The flow read hold at fast within 1.6 ps of flat timing at every slice, and setup at slow 24.4 to 26.6 ps better, so its repairs centred the window on a setup figure that flat timing does not give.
The flow's constraints now model flat timing on ``dout_credit`` (27 ps more maximum input delay, 12 ps minimum input delay), so that the ECO's hold buffers at these pins are SLVT window buffers where setup is short and fill the window from the hold side without overrunning flat setup.
Inside the slice, the tree pads ``dout_credit``'s path with SLVT ``BUFx2`` ahead of hold repair, to the tree's hold margin and 3 ps more; their delay at fast is 0.61 of that at slow in Liberty, against 0.53 for the RVT buffers that hold repair puts, so the slice's part of the window costs less at slow.
A what-if on release-3's flat timing that swaps only the input buffers reads slice 5 at +2.1 ps hold and +16.3 ps setup with a BUFx4 SLVT, and slice 0 at best at 0.0 and +1.6 ps (BUFx2 SLVT): slice 0 needs its RVT hold buffer replaced as well.
The flop skew of that report (318.4 ps at slow) counts the TAP's registers on ``clk`` behind its multiplexer, which the 50 ps target leaves out; the skew among the top's own flops on the routed top was not measured apart.

``tck`` stays at the west end of the spine.
The crossings between ``clk`` and ``tck`` are the BIST request into ``clk`` and the BIST status into ``tck`` (BIST).
Each crossing is bounded by a maximum delay of one ``clk`` period with its clock latency ignored, and has no hold check.

Resets
------

The two resets are independent.
No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 12 38 14 36

   * - Reset
     - Effect
     - Minimum length
     - Ports that refuse transfers
   * - ``rst_n``
     - resets the slices, the crossbar's queues and credits, the configuration path and the BIST control, and drops the descriptors in flight, after which the slices clear their tables (Clear after a core reset)
     - 8 ``clk`` cycles
     - ``din<s>`` (ready low until the clear ends), ``dout<s>`` (valid low, returned credits ignored, 8 credits held after reset)
   * - ``trst_n``
     - sets the TAP controller to Test-Logic-Reset, its instruction to IDCODE and its BIST request to 0
     - one ``tck`` period
     - ``tms`` and ``tdi`` are not sampled, ``tdo`` is 0

A core reset is asserted asynchronously into a two-stage synchronizer at the west end of the spine, and its end is synchronized, so each core register sees the reset on at least two edges even for a short pulse.
All core registers are cleared by the first edge at which they see it, and registers without a reset hold only data behind a cleared valid bit, or are the link's port registers, which count only through a register that is cleared in reset (Input stage).
The minimum length is therefore a margin over what the core needs, and it leaves room for distribution registers that timing closure may add between the synchronizer and the slices.
The clock must run during the reset.

After each core reset the slices write all SecY map and secure channel entries invalid and all PN entries exhausted before ``din_ready`` can rise, so a reset in mid-march does not leave march data in a table that traffic reads.
A core reset alone leaves the TAP as it was.
The BIST fail bits, ``done`` and ``busy`` read 0 after it.
A descriptor in flight at a core reset is lost, so the egress pipeline and the crypto engine must be reset with the core.
The engine must return no credit for a descriptor that it received before the reset.

A TAP reset alone leaves the core's traffic as it was.
The core takes the cleared request as a withdrawal, with the usual effect (BIST).
A run that is waiting to start is cancelled, a march in progress runs to its end, and a finished run that holds the inputs releases them.
The reset needs no ``tck`` edge, since the TAP's flops are reset asynchronously, and the core sees the request fall two ``clk`` cycles later.

With both resets together each domain behaves as it would alone.
The core leaves reset with the request low, or takes a high request as seen, so no BIST starts until the TAP raises the request again, whichever reset ends first.
A request that rises within two ``clk`` cycles before edge 0 of the clear (Clear after a core reset) may be taken as new or as seen, and the outcome is free.
A ``done`` or ``busy`` that falls at a core reset reaches the TAP two ``tck`` cycles later, and a capture in between may show the old value, or ``busy`` in place of an old ``done``.

Clear after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~

The clear has a fixed length.
Edges are counted from the first rising edge of ``clk`` that samples ``rst_n`` high at the top's pin (edge 0), for a release that meets the synchronizer's setup time.
``din<s>_ready`` of every slice is low up to edge 266 and rises at that edge, so the first descriptor can be transferred at edge 267.
The reset reaches the slices through the synchronizer's two stages and the distribution register, so the slice's own ``rst_n`` pin is first sampled high at edge 3.

===============================================================  =====
Interval                                                         Edges
===============================================================  =====
``rst_n`` at the top's pin to the first transfer on ``din<s>``   267
``rst_n`` at the slice's pin to the first transfer on ``din``    264
writes of the 256-entry tables, within the slice's 264           256
===============================================================  =====

The clear holds only the input link.
A slice's ``bist_idle`` stays low during the clear and rises at edge 265, once the table writes have ended, and it stays high only while ``din_ready`` is low.
A BIST request that the TAP raises at Update-DR between edge 0 and edge 261 starts the march after the clear, and ``din<s>_ready`` stays low for the run.
A later request may let ``din<s>_ready`` rise for a few cycles first, and the descriptors taken in them are drained before the march.
Without such a request, ``din<s>_ready`` rises exactly at edge 266, and the testbench checks that after every core reset.

Floorplan
---------

Slice
~~~~~

The slice is a square sized for 52% utilization (cells, taps and macros over the core), from the synthesized netlist at ``ROB_DEPTH`` 59 and the allowances below.
The figures are the flow's own (``flow/slice/settings.tcl``), and the outline is fixed from them at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Item
     - Area (um2)
   * - synthesized cells, 19,946 at ``ROB_DEPTH`` 59
     - 3,393.6
   * - scan swap of 7,190 flops (SDFH is 0.0729 um2 larger) and 80 lockup latches
     - 541.7
   * - repair growth, 12% of the scan netlist (the kit's range is 8 to 24%)
     - 472.2
   * - hold buffers, five on each of 494 driven SRAM inputs
     - 180.1
   * - well taps and end caps
     - 82.0
   * - macros: 351.1 + 1,404.5 + 280.9 + 3 x 234.1
     - 2,738.7
   * - total
     - 7,408.3
   * - core at 52%
     - 14,247

That gives a side of 119.36 um, rounded up to the 0.54 um row grid as a 119.88 um core, and a 120.96 um die with a margin of 0.54 um.
A repair growth of 12% is at the low end of the kit's range because a trial timing repair at placement grew the area by 0.7%.

The macros' pins are all on their left edge in M4, so each macro stands with that edge vertical and facing the logic.
The secure channel table (84 um tall) stands on the west edge.
The SecY map stands near the input registers and the three reorder-buffer SRAMs near the output registers, both at the outer edge.
The PN bank stands at the spine edge beside the bank's port registers, with the result register and the incrementer next to its pins.
Slices route M1 to M6 and have their power pins on M6.

==================  ====================================================  =====
Edge                Ports                                                 Pins
==================  ====================================================  =====
outer (die side)    ``din_*``, ``dout_*``                                 452
spine               ``clk``, ``rst_n``, ``slice_id``, ``pnreq_*``,        401
                    ``pnrsp_*``, ``bankreq_*``, ``bankrsp_*``,
                    ``cfgup_*``, ``cfgbc_*``, ``bist_*``, scan ports
==================  ====================================================  =====

At four M5 tracks (0.192 um) a pin, the outer edge's 452 pins take 87 um of the 120.96 um.
``clk`` is at the centre of the spine edge.

Top
~~~

The slices stand in two rows of four, slices 0 to 3 from west to east in the north row and slices 4 to 7 below them in the south row.
The south row is mirrored (MX), so both rows face the spine with their spine edge and the die edge with their outer edge.
Descriptor ports are on the north die edge for slices 0 to 3 and on the south die edge for slices 4 to 7, each over its slice.
Test ports, ``clk`` and ``rst_n`` are on the west edge, at the spine.
The top routes to M7, and over the slices only on M7.

The spine between the rows holds the top's cells: the crosspoint queues and the match at its centre, the response multiplexers beside each requester, and the TAP, BIST control and reset synchronizer at its west end.
The spine is sized by its wiring.
The busiest cut is beside the match at the centre.

The signals that cross the middle of the spine are the crossbar pins of the four slices on the west half (4 x 224), the configuration broadcast (144), the BIST signals of the four slices on the east half (4 x 10) and the scan chains (2 x 8), 1,096 in all.
East-west wires use M4 and M6 at half their tracks, 18.23 an um, so the signals need 60.1 um and the spine is 60.48 um high, a whole number of rows.
The west half's crossbar pins (requests, grants, credits, responses, uplinks) are counted because the match sits at the centre.

==========================  ==============  ==============
Item                        Width (um)      Height (um)
==========================  ==============  ==============
slices                      4 x 120.96      2 x 120.96
channels between slices     3 x 8.064
spine                                       60.48
slice to die edge           2 x 8.064       2 x 6.48
die                         524.16          315.36
==========================  ==============  ==============

All channels are 10 um or less.
A channel between slices holds one M5 strap pair and a 1.08 um keep-out on each side, and the slices' positions are snapped to 0.576 um so that their M5 pins land on the top's tracks.
The north and south gaps hold only the port buffers and the short wires to the descriptor pins.

Long wires
^^^^^^^^^^

Sign-off's slew limit is 320 ps at the slow corner.
A wire's own share of a slew grows with the square of its length: a distributed RC line's 10-to-90% rise is about r c L^2, with r and c the layer's resistance and capacitance an um.
The kit's figures for global routing give r c = 0.0085 ps/um^2 on M2, 0.0056 on M3, 0.0038 on M4 and 0.0056 for the average signal wire.
On the release-3 top, extraction read slews at sign-off's slow corner up to 1.30 times (median 1.05) what global-route parasitics predicted on the same nets, so global-route repair may aim at no more than 320 / 1.3 = 246 ps.
Leaving about 40 ps for the driver's own edge, a wire may take 206 ps, and on M2, where a short route of a long net can still run, that is sqrt(206 / 0.0085) = 155 um.
The route stage's design repair therefore splits every signal wire longer than 150 um and aims 20% below the slew limit (256 ps) in every round of its repair.
The slices' timing views carry no slew limit at their pins, so the top's constraints of every mode, which the flow and sign-off share, give the whole design 320 ps, and sign-off's electrical check judges the slices' input pins against it.
The timing ECO's drive-up is then a last step: it takes a driver over 260 ps one step up a pass until no pin is over or no driver can go up, splits a long wire to one load at the strongest drive, and the stage stops if a pin other than on a split net is still over 320 ps.

RTL freeze
~~~~~~~~~~

The RTL is frozen as it stands in ``rtl/`` since the change that set ``ROB_DEPTH`` to 59, and the outlines below are fixed from here on.

=========  ======================================  ==================================
Level      Die (um)                                Core (um)
=========  ======================================  ==================================
slice      120.96 x 120.96, sized for 52%          119.88 x 119.88, 0.54 um margin
top        524.16 x 315.36                         two rows of four slices and the spine
=========  ======================================  ==================================

A later change to the RTL needs a written reason from a failing test, a sign-off report or a review row, and it must keep these outlines and the slice's pins.
The crossbar's match, its input register and the hub's beat register were changed after the freeze, because the top's match and uplink paths missed setup at global route in top-route-3 (Design review, rows X1 to X11).
The change keeps both outlines and the slice's pins.

The slice's input stage was changed after the freeze, because ``din_valid`` and ``dout_credit`` left no window between the top's hold and the slice's setup (``slice_input_window``).
After the top's route-stage repair ``din_valid`` read -10.0 ps of setup slack at the slow corner and -2.1 ps of hold slack at the fast corner, and ``dout_credit`` -15.6 ps and +2.6 ps (top-route-3).
Inside the slice ``din_valid`` fed the reorder buffer's count through two majority stages with 10.6 ps of setup slack, and ``dout_credit`` passed three hold buffers of 85 ps at the slow corner that the slice's own hold repair had added (top-cts-3, top-route-3).
The change adds the port registers of the Input stage and keeps the outlines, the slice's pins, the latency and the behaviour at the pins.
At synthesis the slice grows by 163 flops and 442 cells to 20,388 cells, 80.7 um2 more than the 19,946 cells of the floorplan's table (slice-synth-2).

Power grid
----------

Supply enters from bumps on a 50 um grid over the whole block, VDD and VSS alternating, so each net has a bump on every second site.
The grid is centred on the die, where 66 sites (11 by 6) fit.
Each bump feeds the mesh at the crossings of its own net's M9 and M8 straps under its 16 um footprint, and these feed points are sign-off's power sources.
M8 (horizontal) and M9 (vertical) carry the mesh, 1.44 um straps of each net every 5 um, with VDD a quarter pitch below and left of each bump's centre.
M7 takes it down to the slices' M6 power pins and to the spine's M5 and M6 straps, in VDD and VSS pairs of 0.544 um straps 0.096 um apart every 6.144 um.
One pair stands astride the middle of every slice.

The specification's limit is a static drop of 3% per rail at 1.25 times full-rate power.
Static drop scales with current, so the limit is 2.4% at the workload's power, which is full-rate power.
The drops of the two levels add, and the limit is split between them.

=======  ==================  ========  ========================================================
Level    Workload's power    1.25x     Where the current flows
=======  ==================  ========  ========================================================
top      2.0%                2.5%      from each bump up to 40 um through M9 and M8, then down
                                       M7 to the middle of each slice's M6 pins
slice    0.4%                0.5%      from the M7 crossings along the M6 pins to the cells and
                                       SRAM pins
total    2.4%                3.0%
=======  ==================  ========  ========================================================

The flow sizes the top's grid for 2.0% at 1.25 times (14 mV), which keeps half a point of the top's share for the difference between its analysis and sign-off's.

Mesh
~~~~

The load is sign-off's power of the slice at the workload, 48.1 mW (40.2 mW of it in the six memories), in each of the eight slices, and about 12 mW in the top's own cells at the timer's default activity.
At 1.25 times that is 496 mW, or 0.71 A on each net at the typical corner's 0.7 V.
A slice draws 3.3 W/mm2, so a bump over a slice feeds about 5,000 um2 at 29 mA.

A bump that feeds a uniformly loaded sheet of resistance R over a cell of equal area (radius d = 40 um) from its footprint (radius r = 9 um) drops about I R (ln(d/r) - 1/2) / 2 pi, or 0.16 I R.
M8 and M9 have 0.4 ohm per square in sign-off, so a net that takes a share f of each layer has R = 0.4 / f, and the sheet estimate is 1.9 mV / f at 29 mA.
The drop analysis of OpenROAD, which sign-off also uses, draws a hardened block's current from the middle of each of its supply pins.
The slice's M6 pins cross its whole width, so each slice's current is drawn along a line down its middle, and the mesh must carry it there.
The flow's analysis (top-ir-2) gives 2.6 mV / f for the mesh, 1.4 times the sheet estimate, and 2.9 mV in M7 and the via stacks.
For 14 mV each net needs f of at least 24% on M8 and M9.

The deck spaces long M8 and M9 straps 1 um apart (M8.S.8 and M9.S.8), so at a pitch p a net's strap is at most p / 2 - 1 um wide.
At a pitch of 3.125 um that allows 0.56 um (f = 18%), which the analysis put at 18.3 mV.
A pitch of 5 um, a tenth of the bump pitch, allows 1.44 um (f = 28.8%), and a bump then covers three straps of its net on each layer, nine feed points.
The mesh takes 57.6% of M8 and M9, which carry no signals.

The M7 pair at each slice's middle carries the slice's current straight to the middle of its M6 pins.
Without it the nearest M7 strap stood up to 6.25 um away, and the current ran along the 0.288 um pins (1.3 ohm per um) to the middle.
A pitch of 6.144 um (a 21st of the slices' pitch of 129.024 um) places a pair at every slice's middle.
The pairs take 21.6% of the M7 tracks, against 11.0% before, and the top's signals over the slices keep the rest.
M6 to M7 and M7 to M8 vias use a cut pitch of 0.078 um and M8 to M9 vias 0.114 um, so that pdngen's arrays keep the deck's cut spacing.

Slice grid
~~~~~~~~~~

The slice's cells are fed by M1 and M2 followpin rails of 18 nm, which have about 28 ohm per um together.
M5 straps of 0.12 um stand in VDD and VSS pairs at a 1.8 um pitch, so that a row that ends at a memory halo is tied to a strap within one pitch of its end.
M6 straps of 0.288 um at a 5.4 um pitch cross the whole slice and are its power pins, where the top's M7 stubs land.

Each memory has M5 straps of its own, 0.216 um wide, the width at which the kit's slotted V4 applies, and each slot counts as eight cuts of 11.8 ohm.
Two pairs stand over the middle of each 8.36 um memory, where the IR solver draws the memory's current from each M4 bar, and one pair stands on each side.
Every memory on the north or south edge has its middle under the middle of one of the top's M7 pairs, so that both rails' M7 crossings over it lie 0.176 um from a via on its middle straps.
A memory off that spot sends one rail's current along the M6 straps to that rail's crossing, which cost 2 mV on VSS at ``g_rob_word[2]`` (slice-ir-4).
The memory grid's halo is 2 um on the pin sides and 1 um on the north and south sides, so that the core straps reach the last rail and M6 strap beside a memory.

=============================  ==============  ================  ===================
Memory                         Power (mW)      Bars a rail       V4 cuts, VDD / VSS
=============================  ==============  ================  ===================
``fakeregfile_64x64`` (3)      7.7             18 / 19           1,152 / 1,216
``fakeregfile_128x64``         7.7             44                2,816 / 2,816
``fakeram7_256x32``            4.7             55                3,520 / 3,520
``fakeram_256x128``            4.7             109 / 110         8,720 / 8,800
=============================  ==============  ================  ===================

The power is sign-off's at the workload, the memory's Liberty power with 1.5 mW added.

Sizes and margins
-----------------

Port budgets
~~~~~~~~~~~~

The top's port budgets follow from the specification's external delays, counted from the mean clock arrival at the registers, with the period rounded to 889 ps.

=====================================  =============  ========================================
Ports                                  External       Budget inside the top
=====================================  =============  ========================================
``din<s>_data``, ``din<s>_valid``      400 ps         889 - 400 - 27 = 462 ps, pin to register
``din<s>_ready``                       400 ps         462 ps, register to pin
``dout<s>_data``, ``dout<s>_valid``    578 ps         889 - 578 - 27 = 284 ps, register to pin
``dout<s>_credit``                     578 ps         284 ps, pin to register
``tms``, ``tdi``                       8 ns (40%)     20 - 8 - 0.027 = 11.97 ns
``tdo``                                8 ns (40%)     10 - 8 - 0.027 = 1.97 ns from the falling edge
scan ports in shift                    4 ns (40%)     10 - 4 - 0.027 = 5.97 ns
=====================================  =============  ========================================

``tdo`` is launched on the falling edge of ``tck``, so its register is placed beside its pin.
The crypto-engine link's budget holds a register's clock-to-output, one port buffer in each level and the wire from the slice's outer edge to the die edge, so the output and credit registers stand within 10 um of the outer edge.

Partition budgets
~~~~~~~~~~~~~~~~~

The slice's constraints count its port delays from the mean clock arrival at its registers, as the top's do.
On each descriptor port the slice's external delay is the top's plus 50 ps, which the top keeps for its port buffer and the wire between its own pin and the slice's pin.
The first estimate of that share was 40 ps, so the slice's descriptor budgets are 10 ps tighter than it.
Each crossbar, configuration and BIST port is a register in the slice with at most a port buffer between it and its pin.
The constraints give the top 60% of that cycle (533 ps) for the wire across the spine, its multiplexers and its own register, and the slice keeps the remaining 329 ps after uncertainty.
``rst_n`` comes from a register of the top's reset synchronizer beside the slice's pin and ``slice_id`` from tie cells, so their external delays are 20% and 10% of the period.
There is no combinational path through a partition.
A descriptor-link input spends its budget in the slice on an input buffer and the wire to its port register (Input stage).

=================================================  ======================  =====================
Slice ports                                        External delay          Budget in the slice
=================================================  ======================  =====================
``din_*`` in, ``din_ready`` out                    450 ps                  412 ps
``dout_*`` out, ``dout_credit`` in                 628 ps                  234 ps
``pnreq_*``, ``pnrsp_*``, ``bankreq_*``,           533 ps (60%)            329 ps
``bankrsp_*``, ``cfgup_*``, ``cfgbc_*``,
``bist_*``
``rst_n``                                          178 ps (20%)            684 ps
``slice_id``                                       89 ps (10%)             773 ps
scan ports                                         40% of the period       as the top's
=================================================  ======================  =====================

The longest top path carries a bank response along most of the spine's length and 60 um across it, through the 8-to-1 select, into a requester's response register.
At about 0.5 ps an um with repeaters and 60 ps for the select (estimates) it takes about 300 ps of its 533 ps.

SRAM paths
~~~~~~~~~~

The SRAM models are typical-only, so sign-off derates them by 10%.
Their clock-to-output of 218 ps becomes 240 ps, and their input setup is 50 ps.
A cycle leaves 862 ps after uncertainty, and each SRAM input passes the BIST multiplexer in its wrapper, beside the pins.

=================================================================  ==========  ====================
Path                                                               Edges       Left for logic and
                                                                               wire
=================================================================  ==========  ====================
input register to SecY map address                                 1 to 2      about 710 ps
SecY map output to secure channel table address                    2 to 3      572 ps
secure channel output to word, request and reorder-buffer write    3 to 4      572 ps
bank request register to PN memory read address                    9 to 10     about 710 ps
PN memory output through forwarding and increment to write-back    10 to 11     572 ps
reorder-buffer output to release register                          read-ahead  about 590 ps
=================================================================  ==========  ====================

The register-launched rows take about 100 ps for the register's clock-to-output (RVT at the slow corner, estimate).

PN loop
~~~~~~~

The loop runs from the result register through the forwarding multiplexer, the 64-bit prefix incrementer (six AND levels and an XOR) and the write-back multiplexer into the result register.
At about 100 ps for the register, 30 ps for each multiplexer, 175 ps for the incrementer and 30 ps of setup it needs about 365 ps of 862 ps (estimates).
The PN memory path through the same logic, above, is the longer one.
The forwarding select compares two registered rows and is not in the loop.

Latency
~~~~~~~

The pipeline's latency is 14 edges against the goal of 15.
The second pass of the match took one of the two spare edges (top-route-3), and one is left for a register that timing closure may add on the spine.
Registers added at the slice's descriptor inputs must spend no edge.
A stage added between the request register toward the bank and the response register lengthens the response select's delay by the same count, while the stages ahead of the request register leave it unchanged.
``test=workload`` measures 14 edges without contention and 1,000 descriptors per 1,000 cycles on every slice.
