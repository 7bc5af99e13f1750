history
=======

Up to release 1.0 the project's front page carried the state of the design, the history of its three passes and the commits behind every figure.
It was the README up to release 1.0 (release-2) and the records just after it, up to mutant-survivors-2, and it is kept here with its headings adjusted.
The README now gives the targets against the latest figures, and Flow describes the targets of the make files and the project's checks, which were tables of the README up to then.

Design
------

Comino-MACsec assigns MACsec secure channels and packet numbers to egress descriptors for one 800 Gb/s slice group of a 51.2 Tb/s switch.
Eight identical hardened slices each take one 160-bit descriptor per cycle, look up its SecY and secure channel, draw a packet number from one of eight PN banks through a buffered crossbar in the top, and release 288-bit descriptors in arrival order to the crypto engines.
It is built in ASAP7 for 1.125 GHz at the slow corner (SS, 0.63 V, 100 C), with 48 SRAMs, full scan, at-speed march BIST and an IEEE 1149.1 TAP.

Release 1.0
-----------

Release 1.0 is the release run release-2: a clean clone of commit ``f4fbe70`` with an empty ``build/``, both levels built through GDS and signed off with ``signoff run --release``.
Both levels read **SIGNOFF PASS** in every mode, the slice with 29 checks and the top with 30, ``lock`` included.
Its figures equal those of release-1, one ``make signoff`` from a clean checkout of ``9128ca4`` with the same flow, whose build was lost with its machine before the top's ``--release`` run had finished.

Two of the project's own checks fail on the release, and the design is not closed on them (``signoff/pending``):

* Flat timing of both levels' netlists and parasitics reads setup -10.7 ps at slow on ``dout4_credit`` into slice 4's port register and hold -3.4 ps at fast from the top's ``pnrsp_pn`` registers into slice 6's reorder buffer, paths that the slice's timing views, which sign-off uses, read as met. Three attempts are recorded: an ECO with the slices' OCV as uncertainty at their clock pins (top-eco-ocv-1), an ECO with that uncertainty for hold alone, which meets flat hold at +0.6 ps and sign-off, and leaves setup at -10.7 ps (top-eco-ocv-2), and a clock tree that balances the slices to the top's registers at each corner, -4.3 and +1.4 ps at the tree stage against -7.7 and +15.8 ps, not yet routed (top-cts-9). None of them is in the release.
* The IR check at 1.25 times sign-off's power reads the slice's VSS share at 0.55% against 0.5% (VDD 0.41%), where sign-off reads the slice at 0.28% at the workload. A core M6 pitch of 2.7 um takes the slice to 0.32% and 0.30% with SIGNOFF PASS at the slice, but the top built on that slice misses sign-off by 1.3 ps of setup on ``dout5_credit`` and one slew (slice-ir-3), so the release keeps the 5.4 um pitch.

State of the release at 1.0:

* Slice: synthesis to GDS in 38 minutes; **SIGNOFF PASS**, 29 checks: setup +20.7 ps at SS, hold +5.2 ps at FF, IR drop 0.28% at the workload's 49.05 mW, clock slew 44.0 ps at TT, utilization 51.7%, DRC clean on the sampled windows, LVS (release-2).
* Top: synthesis to GDS in 2 h 8 min on the routed slice's views; the ECO stage put 225 hold buffers and left 0 router violations. **SIGNOFF PASS**, 30 checks: setup 0.0 ps at SS (lockup latches at their borrowing limit), hold +6.0 ps at FF, IR drop 0.49% at 403.9 mW, clock slew 45.4 ps at TT, DRC clean on 340 sampled windows; gate-level simulation, equivalence, LVS, crossings, power and levels pass (release-2).
* The netlist simulations pass on the release's final netlists: scan shift through the top's 8 chains of 8,138 to 8,147 flops, BIST of all 48 memories through the TAP, and the four-state reset run at both levels (release-2).
* The project's own checks: SLVT share, scan chains, slice utilization and clock tree pass; flat timing and the IR check fail as above (release-2).
* ``make handoff`` writes the views of both levels from the release's databases (release-2).

Passes
------

======================================  ==================================================  ==================================================
First-pass miss                         Fix                                                 State in the third pass
======================================  ==================================================  ==================================================
gatesim, power and ir can't bind the    synthesis keeps vector ports                        pass at both levels (slice-signoff-5, top-
split ports                                                                                 signoff-2)
top LVS, 24 shorts                      the slice keeps buffers between two ports           passes (top-signoff-2)
top crossings, equiv and rtl            crossing entries, slice scan inputs held            pass (top-signoff-2)
slice hold -44.2 ps at FF               ECO stage: delay buffers, clock nets with slow      +2.5 ps (slice-signoff-5)
                                        edges routed again
slice setup -43.4 ps at SS              45 ps margin at global route; in the ECO stage      +18.1 ps (slice-signoff-5)
                                        drivers one size up, sizing and flavour swaps
slice scan-enable slew, port buffers    24 loads a leaf buffer, a buffer on every input     pass (slice-signoff-5)
slice IR drop 0.63% (slice-ir-1)        core M5 pitch of 1.8 um, slotted V4 straps over     0.28% in sign-off (slice-signoff-4); the project's
                                        the memories                                        check at 1.25 times reads 0.55% on VSS, over the
                                                                                            0.5% share (checks-pass3)
top chain 1 one cycle long              no latch on a rising-to-falling link                every chain shifts through on the final netlists
                                                                                            (checks-pass3)
top clock balance to the slice          views carry the slice's measured routed growth,     slices -2.9 ps (slow) and +18.2 ps (fast) off the
                                        tree kept as built during repair                    top's registers, routed (release-2)
top rst_n budget                        input delay counted from the pin                    passes (top-signoff-2)
top setup -338.7 ps, hold -23.3 ps      crossbar match pipelined, ECO stage at the top      setup 0.0 ps, hold +2.1 ps (top-signoff-2)
======================================  ==================================================  ==================================================

The RTL is frozen, with the slice's die at 120.96 um square and the top's at 524.16 x 315.36 um (the specification's section on RTL freeze).
Two misses of the second pass called for RTL changes after the freeze. The top's paths from ``bank_block`` into ``bankreq_*`` and the queues' flags carried about 880 ps of logic and wire and missed by up to 93 ps at global route (top-route-3), so the crossbar's match now runs its second pass a cycle after its first, which adds one edge of latency (top-xbar-1). ``din_valid`` and ``dout_credit`` left no window between the top's hold and the slice's setup (``slice_input_window`` in ``signoff/pending``), so each now meets one port register in the slice. Both changes are in the third pass, placed and through the clock tree at both levels (slice-cts-2, top-cts-5).
From the freeze on, CI also runs the coverage check at both levels.

Status at release 1.0
---------------------

Figures come from the runs named, whose records stand beside this one. The release run (release-2) built both levels from a clean checkout of commit ``f4fbe70``, whose flow is that of ``9128ca4``, from which release-1 built them in one ``make signoff``. Before it, the slice's second pass was built by the flow of commit ``0588e6b`` (slice-signoff-3), before the power grid of ``7312326``, and the first pass's slice by that of ``e4763cc`` with the final-stage fixes of ``7e9fca0``. The first pass's top was built by the flow of ``9d5fb81`` before its constraints' TAP change, which alters no command that the flow reads. The third pass's figures come from commit ``610d836`` (slice-cts-2, top-cts-5), for the top's tree and global route from ``fdb55c5`` (top-cts-7), for the slice's routing from ``f4eee3c`` and ``f87bf60`` (slice-route-5), for the routed slice and its sign-off from ``903e7bc`` and ``48ae8bd`` (slice-signoff-4, slice-signoff-5), for the top rebuilt on the routed slice's insertion from ``689c551`` (top-cts-8), for the top's tree from ``f370118`` and its routing from ``c1e59ba`` (top-route-4), for its ECO from ``b03d9b6`` (top-eco-1), and for its sign-off, netlist simulations, hand-off and the project's checks from ``b03d9b6`` with the sign-off configuration and checks of the commits that name them (top-signoff-2, top-signoff-3, checks-pass3). The slice's GDS stage of ``9128ca4`` streamed both levels again for slice-signoff-6 and top-signoff-4 (slice-gds-1), with the same databases. The slice's ECO moved into procedures shared with the top at ``b755772``, and the top's ECO scripts were reorganised at ``d525e7b``; each, run again on the same routed database, wrote the same database; the testbench, mutant and coverage figures come from the RTL of those commits, which is the same.
Placed timing is at the slow corner with 5% OCV, 27 ps uncertainty and ideal clocks, and later timing with the built clock trees.

.. list-table::
   :header-rows: 1
   :widths: 26 22 34 18

   * - Target
     - Specification
     - Measured
     - Run
   * - sustained throughput, no contention
     - 1,000 per 1,000 cycles
     - 1,000 (smallest slice)
     - ``test=workload``
   * - latency without contention
     - at most 15 cycles
     - 14
     - ``test=workload``
   * - contended throughput, random banks
     - follows the depth
     - 933 per 1,000 (mean of slices); cycle model 0.906 at depth 59
     - ``test=contended``, protocol models
   * - input cycles lost per table write
     - 1 on every other slice
     - 1
     - ``test=config``
   * - slice cells (planned 20,000)
     - nearest by ``ROB_DEPTH``
     - 20,388 at depth 59 with the port registers (19,946 before them, 21,621 at depth 64 at the first synthesis)
     - slice-synth-2
   * - top's own cells
     - 30,000 at most
     - 20,450 at synthesis, 28,224 placed
     - top-place-5
   * - slice setup
     - no negative slack
     - release: +20.7 ps at SS and hold +5.2 ps at FF in sign-off, every mode (met). Main build: +18.1 ps and +2.5 ps. Second pass: -21.9 ps at SS on one endpoint (miss)
     - release-2, release-1, slice-signoff-6, slice-signoff-3
   * - top setup
     - no negative slack
     - release, in sign-off: setup 0.0 ps at SS in every at-speed mode (lockup latches at their borrowing limit), +338.5 ps in shift, hold +6.0 ps at FF (met). Flat timing of both levels' netlists, the project's check: setup -10.7 ps at slow on ``dout_credit`` and hold -3.4 ps at fast into slice 6 (miss; main build -21.4 and -10.7 ps). Trials, none in the flow: hold uncertainty at the slices' clock pins in the ECO gives flat hold +0.6 ps with setup unchanged and sign-off met; a tree balanced at each corner, not routed. First pass: -338.7 ps
     - release-2, release-1, checks-pass4, top-eco-ocv-1, top-eco-ocv-2, top-cts-9, top-route-1
   * - slice utilization
     - 52%
     - release: 51.7% in the project's check (met); second pass 55.6% (miss), first 51.0%
     - release-2, slice-signoff-3
   * - slice outline
     - fixed at RTL freeze
     - 120.96 um square (core 119.88 um)
     - slice-place-5
   * - die
     - two rows of four, channels at most 10 um
     - 524.16 x 315.36 um, channels 8.064 um
     - top-place-5
   * - SLVT share
     - at most 28%
     - slice 6.2%, top's own cells 2.0%, whole top 5.6% (release, final databases)
     - project check (release-2)
   * - static IR drop, top share
     - 2.0% at the workload's power, 2.5% at 1.25 times
     - release, sign-off at the workload with all slices loaded: 0.49% at 403.9 mW (met); the project's check, OpenROAD's analysis of the placed top at 1.25 times: 1.83% (VDD) and 1.80% (VSS), with the slice's share 2.24% and 2.35% against 3% (met)
     - release-2
   * - static IR drop, slice share
     - 0.4% at the workload's power, 0.5% at 1.25 times
     - release, sign-off: 0.28% at the workload's 49.05 mW (met); the project's check at 1.25 times in OpenROAD's analysis: 0.41% (VDD) and 0.55% (VSS) against the 0.5% share (miss). Trial slice with a 2.7 um M6 pitch: 0.32% and 0.30%, sign-off 0.24%, but its top misses sign-off's setup by 1.3 ps, so it is not in the release. Second pass: 0.78% (miss)
     - release-2, slice-ir-3, slice-signoff-3
   * - scan chains
     - balanced within 2%
     - release, final databases: slice 8 chains of 919 to 920 flops (0.11%), 124 lockup latches; top 8 chains of 8,138 to 8,147 flops with the slices (0.11%), and every chain shifts through in the netlist simulation (8,243 cycles at 10 ns)
     - project check, ``sim-shift-top`` and ``sim-shift-slice`` (release-2)
   * - BIST of the 48 SRAMs
     - passes in simulation
     - passes on RTL, also with planted faults; through the TAP on the release's final netlists (all 48 statuses, done after 7,320 edges) and through the slice's ports on its final netlist; the four-state reset run leaves no control output unknown at either level
     - ``test=bist``, ``test=bist_fault``, ``sim-bist-top``, ``sim-bist-slice``, ``sim-four-state`` (release-2)
   * - coverage of the RTL by the testbench
     - 90% of lines and branches
     - top 99.77% of lines and 99.07% of branches, slice 99.64% and 99.61%
     - ``signoff run --only coverage`` (coverage-1)
   * - mutants
     - 26 of 30 and 14 of 20
     - slice 30 of 30 and 19 of 20 (the survivor is equivalent), top 30 of 30 and 20 of 20
     - ``signoff run --only mutants`` (mutant-survivors-2)
   * - sign-off at every level and mode
     - SIGNOFF PASS
     - release 1.0, ``signoff run --release`` from a clean checkout of ``f4fbe70``: slice SIGNOFF PASS, 29 checks, and top SIGNOFF PASS, 30 checks (met). release-1, ``make signoff`` from a clean checkout of ``9128ca4``: slice 28 and top 29 checks, ``lock`` N/A outside the project's folder. Main build: both SIGNOFF PASS, 29 checks each
     - release-2, release-1, slice-signoff-6, top-signoff-4

Open items are listed with their figures in ``signoff/pending``.
The ``--release`` run of each level is recorded in release-2, and the full runs of the main build in slice-signoff-6 and top-signoff-4, with their figures in ``runs/signoff.csv``.

Building and testing at release 1.0
-----------------------------------

The project needs the sign-off command ``signoff``, which is the project's sign-off, together with Yosys (with ``read_slang``), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, and the ASAP7 platform of OpenROAD-flow-scripts in ``$FLOW_HOME/platforms/asap7``.
The protocol models need the Debian package ``rumur``, which ``make model`` installs when it is missing.
The versions that built the figures above are ``signoff`` 1.6d, OpenROAD 26Q2, OpenSTA 3.1.0, Yosys 0.69, Verilator 5.046, Icarus Verilog 13.0, KLayout 0.30.8, Python 3.11 and GNU make 4.4.1, on Debian 13.
A stage's stamp holds the versions of Yosys and OpenROAD, so that a new version rebuilds from synthesis.

1. Set ``FLOW_HOME`` to the ``flow`` folder of OpenROAD-flow-scripts (the one that holds ``platforms/asap7``) and check that ``signoff``, ``yosys``, ``openroad``, ``sta``, ``verilator``, ``iverilog`` and ``klayout`` are on ``PATH``.
   ``.ci/run`` installs ``make``, ``python3`` and ``rsync`` from Debian's packages where they are missing and stops with a message when one of the tools is not installed.
2. ``build/`` holds every stage's database and is never committed.
   ``make`` creates it as a plain folder; a link to a cache folder with about 15 GB free serves as well (the release run's ``build/`` took 12 GB).
3. ``make ci`` runs the test command (about 10 minutes on 15 cores; it starts two ``signoff`` runs at 5 threads each beside the flow at 4).
4. ``make signoff`` is the release run.
   It builds both levels to GDS, runs ``signoff run --release`` at each level into ``build/signoff/macsec_slice`` and ``build/signoff/macsec_top``, and then the project's checks, the netlist simulations, ``make handoff`` and ``make handoff-compare``, side by side where their inputs allow.
   Each step's thread count is pinned so that at most 15 run at once (``THREADS`` 4 for the flow's stages and the hand-off, 8 for detailed routing and the ECO, ``CHECK_THREADS`` 4 for the checks).
   The schedule and its wall time from release-2's step times, about four and a half hours on this machine, are given in Flow (Release run).
   The closing line counts the steps that passed and failed, each step's log is in ``build/checks/logs``, and ``build/checks/steps.tsv`` gives each step's start, end and wall time.
5. ``make handoff`` and ``make handoff-compare`` can also be run alone, and write into ``build/handoff/``.
6. ``lock`` compares the specification's limits only where the checkout lies in the project's own folder, and reads N/A elsewhere, so a release is run from a checkout there.

Every stage reruns only when the content of its inputs changes, so an interrupted ``make signoff`` resumes at the stage that was cut off.
Never run ``make -n`` on ``signoff`` or another target whose recipe calls ``make``: GNU make runs those lines even in a dry run.

The test command, which CI runs through ``.ci/run``, is ``make ci``.
It runs ``signoff run --only lock,design,bench,mutants,coverage`` at both levels, the slice flow through placement with its floorplan and scan-target check, ``signoff run --early`` on the placed slice and on the top's synthesized netlist, and prints a closing count of passed and failed steps.

Folders
-------

==================  ==================================================================
Folder              Contents
==================  ==================================================================
``doc/``            specification, interface, design review, protocol models, test access,
                    integration
``rtl/``            SystemVerilog, one module per file
``sim/``            behavioural models of the four kit memories
``tb/``             top-level testbench
``model/``          Python reference model, crossbar cycle model, Murphi models
``tests/``          generator of the directed cases and its generated vectors
``constraints/``    SDC by level and mode
``flow/``           Yosys and OpenROAD scripts by stage, make fragments
``signoff/``        sign-off configuration, the specification's limits, open items
``runs/``           run table, run records and layout pictures
==================  ==================================================================
