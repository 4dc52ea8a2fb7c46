.. =============================================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. =============================================================================

=====================
PCL Design Review
=====================

1. Scope
========

The architecture plan was reviewed against the requirements before design
work started, in three parts: ordinary operation, limits and errors with mode
changes, and the area, pin and timing budgets. A second reading of the plan
followed. Each fault of the two reviews was shown with a concrete failing
case, and each has a fix in the specification and a named test or run.
Closure of the block on its layout, sign-off and power runs found the faults
of section 4, each with the run or check that showed it, and the gating of
the SRAM clocks in release 1.1 found those of section 5. The tests are the
runs of the top-level testbench (``+test=NAME``), and the runs are those of
PCL Runs, section 1.

A fault is serious when it breaks the function, misses a target of the
specification or fails sign-off, moderate when a target is held only under a
reading or tolerance that the specification does not give, and minor when it
affects only a check or a record of the project.

2. First review
===============

The faults of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Write B held on ``cfg_req`` after write A's acknowledge is never taken, or is acknowledged with A's data. A request held during ``rst_cfg_n`` crossed from the pin.
     - serious
     - Request flop on the ``clk_cfg`` side captures only while the synchronized acknowledge is low. It crosses, not the pin.
     - ``regs``, ``reset``
   * - R2
     - The cell-size shift changes in mid-frame, so one grid mixes two cell scales.
     - serious
     - Every frame setting is copied at the opening beat and travels with the frame.
     - ``midframe``
   * - R3
     - Frame N is cut by the start of frame N+1 and its points join N+1's clusters.
     - serious
     - A start of frame ends an open frame as truncated. Lines end on TLAST, and beats outside a frame are dropped.
     - ``errors``
   * - R4
     - With the output stalled, the next pass overwrites records that are not yet sent.
     - serious
     - A pass starts only once the previous trailer has been accepted.
     - ``stall``
   * - R5
     - One-cell bars in every even column need two record updates per 1 x 4 group, about 4,220 cycles of drain against 2,600.
     - serious
     - The labeler scans 2 x 2 blocks, one root and one record update per group.
     - ``merge``
   * - R6
     - Both lanes miss one word and allocate it twice, and the fill overwrites later hits.
     - serious
     - Lane tags are compared, entries are allocated zeroed, fills merge, and same-cell updates add 2.
     - ``wbuf``
   * - R7
     - After reset the banks hold random counts, and a reused label adds to an old record.
     - serious
     - The grid is zeroed after a core reset, and a written-in-this-pass vector makes a label's first update a write.
     - ``reset``, gate-level runs from random starts
   * - R8
     - A 1 x 4 group joined two objects that do not touch.
     - serious
     - The 2 x 2 block scan joins a neighbour only where occupied cells are adjacent.
     - ``merge``
   * - R9
     - Buses across the bank field were planned on layers that run the wrong way.
     - serious
     - Crossings use M6 and the strip south of the banks. Each bank keeps its own request path, since the write-back buffer can use both banks of a pair in one cycle. Global route then had no overflow.
     - global-route congestion map of the bank field, run R1
   * - R10
     - Holding ``m_axis_tvalid`` low in the cycle of reset left -37 ps, and ``cfg_ack`` learned of a core reset only 13 cycles later.
     - serious
     - The ready and valid outputs fall one cycle after reset is sampled, and the core reset is reported to the ``clk_cfg`` side.
     - ``reset``

3. Second review
================

The faults of the second reading are listed below. Each held for the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A short core reset clears the acknowledge while the request flop is still high. The core performs access A again, and every later access is acknowledged one step early with the previous data.
     - serious
     - The core reset is reported to the ``clk_cfg`` side by a level held until that side answers. An unacknowledged access is abandoned and taken afresh, and no request is captured until both synchronized levels are low.
     - ``reset``
   * - S2
     - At 3 px of disparity a point 64 m to the side wraps to -1,536 mm in 16 bits and appears straight ahead. Saturated Z piles distant points into row 127.
     - serious
     - X, Y, Z and height are computed at full width, and a point outside any 16-bit range is dropped.
     - ``numerics``
   * - S3
     - The camera was chosen by a sequencer inside the block, so a reset or a lost frame shifts every later frame onto another camera's constants.
     - serious
     - ``s_axis_tid``, sampled on the opening beat, selects the camera set, and the descriptors carry it.
     - ``cameras``
   * - S4
     - A frame opens after f·B is written and before the rest of the camera set, or on reset values after a core reset.
     - serious
     - Settings are written to staged registers and copied to the active set by a commit. No frame is accepted after a core reset until the first commit.
     - ``midframe``, ``reset``
   * - S5
     - Supply via stacks from M6 to M8 need M7 pads that cut the tracks reserved for the top level.
     - serious
     - M7 supply shapes are single minimum-width wires on the tracks between reserved ones, and the reserved tracks are checked clear in the layout and the LEF.
     - floorplan check of the placed layout, and the abstract's own check in ``make views``

4. Closure
==========

The faults found in closure are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - A start of frame that met an open frame pulled ``s_axis_tready`` low in the same cycle, a path from input port to output port with about 200 ps left between the two 470 ps budgets. Setup missed by 8.7 ps at SS after placement (run P1).
     - serious
     - The cutting start of frame is taken and held, and ``s_axis_tready`` comes from a register alone.
     - ``errors``, setup at SS in runs R1 to R3
   * - C2
     - A trial global route stopped because 1,484 macro pins had no access point. The banks stood on the row grid but off the M4 tracks.
     - serious
     - The macro script steps each macro down a row at a time until its pins sit on M4 tracks, and the core height of 424 rows keeps the grid banks 0.24 um under the north edge.
     - floorplan check of every macro pin against the M4 tracks, routing in runs R1 to R3
   * - C3
     - Each scan input drove a flop's scan pin straight from its port, and hold at the slow corner failed by 6.0 ps on a scan input after placement. The 18 scan port buffers added for it had no supply nets.
     - serious
     - A buffer at each scan port, connected to the supplies.
     - supply check of the placed report, hold in runs R1 to R3
   * - C4
     - The SRAMs need 50 ps of input hold at the fast corner. On a clock tree of their own, clocked well before the registers, the tree step needed 6,999 hold buffers, and with the macros clocked three buffer levels ahead of the registers their inputs still failed hold by up to 36 ps.
     - serious
     - The SRAM clock pins are taken off before the tree and hung on a copy of the nearest register leaf buffer, fed four levels above it.
     - hold at FF in runs R1 to R3, macro lines of the clock report
   * - C5
     - Chains ordered by place alone joined flops under different clock gates at almost every step, and 371 shift paths missed hold at FF after the tree, by up to 16 ps.
     - serious
     - The chains are stitched in bands of 40 rows with the flops of one clock gate together, which left 38 misses for hold repair.
     - hold in the ``shift`` mode at FF in runs R1 to R3, scan shift check
   * - C6
     - Idle power was 37.8% and quarter-rate power 51.7% of full load, against 15% and 40% (run W1). In the idle window the tree buffers between the root and the 435 fine clock gates took 1.52 mW.
     - serious
     - A clock gate at the root of each unit, enabled by every event that can change a flop of the unit. The quarter-rate workload is specified as full-rate lines each followed by three line times of idle input.
     - power ratios of runs W2 and R2, and of run R3 (idle 12.4%, quarter rate 30.4%)
   * - C7
     - The power check stopped on six full adders whose unused output had no net, so the simulation recorded no activity on those pins.
     - minor
     - The simulated copy of the netlist ties every open output to a wire of its own, and the check still fails on any pin without activity.
     - the check's own bad case of one full adder
   * - C8
     - The utilization check compared the floorplan database, with its scan flops and taps, to the starting utilization and failed at 56.9% against 53%.
     - minor
     - The check takes the synthesized cell area and the macro area over the core, and reports the placed and final utilization beside it.
     - utilization check and its sparse bad case
   * - C9
     - Sign-off found 1,651 crossings from ``clk_core`` to ``clk_cfg`` and back with no listed scheme (run R1).
     - serious
     - The four handshake and reset-report levels through ``pcl_sync`` and the held request and read data are listed in the sign-off configuration, each with its reason.
     - crossings check of runs R2 and R3
   * - C10
     - Hold in the ``shift`` mode failed by 0.1 ps at FF from ``u_cfg_port.held_addr[8]`` into the enable of a clock gate of the register file, because the shift-mode crossing bounds ended at the other clock's registers and left its gate enables out (run R1).
     - serious
     - The shift-mode crossings are bounded up to the other clock, as in the ``func`` mode.
     - slack check of runs R2 and R3
   * - C11
     - DRC found 50 markers of V7.M7.EN.1 on the grid, where a column of cuts between M7 and M8 filled the M8 strap and its end cut had no M7 beyond the end of a minimum-width M7 strap (run R1).
     - serious
     - Each column of cuts between M7 and M8 is held one cut short of filling the M8 strap.
     - DRC of runs R2 and R3
   * - C12
     - The sign-off record check failed because no table of figures had been written (run R1).
     - minor
     - ``make signoff`` passes options to the sign-off command, and a full run writes its figures with ``--record``.
     - run R2, which wrote the run table's figures
   * - C13
     - The sign-off command adds ``power.macro_mw`` to the power of the macro's own Liberty view, and both SRAM views put 1.345 pJ on every clock edge, 2.29 mW for each clock pin at 850 MHz. Runs R1 and R2 therefore counted each grid bank at about 6.4 mW and each record macro at about 6.7 mW, where the specification states 4 and 2 mW.
     - serious
     - A grid bank gets 1.72 mW on top of its Liberty power, and a record macro its Liberty power alone, about 4.7 mW with leakage. That is more than the 2 mW stated and cannot be lowered.
     - the instance power table of run R3's sign-off, 4.14 mW for each grid bank and 4.70 mW for each record macro
   * - C14
     - The block chose its own feed points and moved the VSS points of one row toward its hot spot, and every VSS point lay 2.7 um off the nearest VSS M8 strap, so its current ran along the thin M9 first. VSS dropped 3.84% at a record macro in run R1 and 3.16% in run R2, against 2.06% on VDD.
     - serious
     - One stated staggered bump array feeds both rails (PCL Integration Notes, section 4.2). The M6 and M8 straps are offset so that every feed row lies midway between a VDD and a VSS strap, and M8 is 1.7 um wide. A drop analysis of run R2's layout with the corrected SRAM power gave VSS 2.55% and VDD 2.27% on the old grid and 1.64% and 1.72% on this one.
     - static drop of run R3, 1.72% on VDD and 1.64% on VSS
   * - C15
     - The reference model opens the frame of a held start of frame at once, while the block opens it after the cut frame's pass with the settings active then. A commit between the two gives different descriptors.
     - minor
     - None in the block, whose behaviour is specified in the PCL Interface Specification, section 2.2. The case generator refuses a case that commits in that span.
     - none, the span is never exercised
   * - C16
     - The write-back buffer's flush waits for reads in flight and takes 24 to 29 cycles, against 16 in the latency budget.
     - minor
     - None, since the drain stays within its limit with 369 cycles to spare.
     - ``workload``, 2,231 cycles of drain against 2,600

5. Macro clock gating
=====================

Release 1.1 gates the clock pins of the eight SRAM macros (PCL Architecture
Plan, section 11.1). The faults found while making that change are listed
below. Runs R5 and W5 are those of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - Both SRAM Liberty views charge 1.345 pJ on every clock edge whatever the enables do. With free macro clocks the eight macros took 28.48 mW in every window of run W4, so the idle block drew 29.07 mW, 87.5% of its full load of 33.23 mW.
     - serious
     - A ``pcl_clock_gate`` in front of every macro clock pin, enabled by the macro's own chip, read or write enable, which come from registers one stage earlier.
     - ``make check-macro-clock`` on all twelve bench runs, run W5
   * - G2
     - The netlist's ``ICGx1`` drove the 25 fF macro clock pin in 190 ps with a slew of 357 ps at SS. After the tree the grid banks were clocked 80 ps after the register mean, and hold repair strung eight buffers on each address bit.
     - serious
     - Each macro gate is sized up to ``ICGx5`` at its clock pin and fed four buffer levels above the nearest register leaf (section 13.7 of the plan).
     - clock report of runs R5 and R6
   * - G3
     - The record read address followed the label of every update, also of a first update, which writes without reading, so the address pins of the record macros toggled without a read.
     - minor
     - Between reads the address is held at the last read's address by a register that loads on reads.
     - macro switching power in run W5
   * - G4
     - The routed design with the gated macros reached +37.6 ps of setup at SS and +4.9 ps of hold at FF by sign-off, below the +50.2 and +7.3 ps of release 1.0. The worst setup path crosses a reprojection multiplier between two stage gates whose clock branches end 60 ps apart, and touches no macro.
     - serious
     - The ECO stage repairs the routed design to 65 ps of setup and 8 ps of hold on extracted wires.
     - setup and hold of runs R5 and R6
   * - G5
     - With the clock stopped the behavioural models keep the last read data, where the free clock made it unknown on an edge without a read. A later change that used read data more than one edge after its read would no longer fail in simulation.
     - minor
     - None. Every reader takes the data at the edge after its read (plan, section 11.1); the plan states the rule.
     - none
   * - G6
     - The power check of release 1.0 left the macros out, so the idle block power of G1 showed in no check.
     - minor
     - The power check lists each macro's power and the share of clock edges that pass its gate, reports the block's power and ratios, and limits the idle macro power to 1.1 times the macros' leakage.
     - ``make check-power``, run W5

6. Dense frames
===============

Release 1.2 measures binning on frames whose pixels are mostly kept and on
surfaces that recede in range (``make check-frames``, PCL Runs, record of
the frame runs). The faults found are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - A dense frame (99.7% of its 64,000 pixels binned, objects from 3 to 60 m) ran at 0.7540 pixels per lane per cycle against the 0.9 of the specification. Each cell position of the write-back buffer had one write port for all entries, owned by the lowest lane, so a lane on the same position of another word waited. Range noise spreads one surface over neighbouring range rows, so the lanes were often on one position of two words; 7,973 of the frame's 10,442 lost input cycles were such waits.
     - serious
     - Each lane has its own write port on every cell position (plan, section 4.6). Lanes on different words no longer wait for each other; lanes on one cell of one word still share the lower lane's write.
     - ``make check-frames``: dense 0.9286, drain 2,248 cycles

7. Review of release 1.1
========================

A review of release 1.1 found the faults below. D1 of section 6 is its
first finding.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F2
     - The README quoted a unit test of the write-back buffer (0.78 to 0.84 and 0.21 to 0.24 points per lane per cycle) that is not in the repository and names no run.
     - minor
     - The figures are replaced by those of the frame check, which the repository holds and runs.
     - ``make check-frames``, run F1
   * - F3
     - Release 1.1 regained its setup margin by repairing the routed design to 65 ps, which added 1,560 cells, and named as cause two reprojection stage gates whose clock branches ended 60 ps apart. That figure was the launch register's late arrival against the capture register's early, derated arrival, and 35.7 ps of it is the common path's pessimism that the timer gives back: the path's launch-to-capture skew was -24 ps, of which about 12 ps is the 5% derate on its uncommon clock path, close to release 1.0's -29 ps on the same path. The path had lost its slack in its data path. What had grown was the skew at the registers, from 32.8 to 39.9 ps: each macro clock gate was wired from its macro, 40 to 130 um away, to a net of the register tree, and the 57 registers below the net that fed the four grid gates were clocked 19 ps after the register mean. Of the ECO's 1,560 cells, 1,152 were hold buffers for 12 endpoints, since the hold repair's cost rises steeply with its 10 ps aim.
     - serious
     - Each macro's gates hang on a tap buffer at the driver of their feeding net (plan, section 13.7). The ECO aims at 55 ps of setup and 7 ps of hold, which keep release 1.0's margins at sign-off. The clock check reports the skew on the 100 worst setup paths.
     - ``make check-clock``, runs R7 and R8


8. Review of release 1.2
========================

A review of release 1.2 found the faults below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F4
     - Both receding frames of run F1 binned below 0.9 pixels per lane per cycle, 0.8538 at cell shift 9 and 0.8222 at shift 8, while their busiest bank was used in 6,678 and 8,068 of the frame's cycles. They lost close to one input cycle for each miss, two thirds of them in fill merges, in which the buffer took no allocation, and most of the rest behind reads deferred past a write-back to the same bank. Guard rails, facades and parked cars give such surfaces in most road frames.
     - serious
     - The fill merges through write ports of its own, so allocation and hits go on while a fill merges, and evicted words wait in a two-slot write-back queue that sends to a bank in a cycle without a read to it, so a read goes out in its allocation cycle (plan, section 4.6). A miss waits while its word is queued.
     - ``make check-frames`` holds the workload, dense and both receding frames to 0.9 and 2,600 cycles and reports ``narrow8``, run F2; ``make check-intent``
   * - F5
     - The outline stood on the 7,292 um2 of cells of the first synthesis, and release 1.2's netlist of 7,831 um2 gave a starting utilization of 54.9%, which the project reported as met under a tolerance of 3 points that only its own script stated.
     - moderate
     - The 2:1 outline is sized again from release 1.3's netlist in whole rows and sites (plan, section 13.1), and the floorplan is planned again on it. The utilization check holds 52.5 to 53.5%.
     - ``make check-util``, ``make check-floorplan``, run R9
   * - F6
     - The clock figure of the 100 worst setup paths (-18.8 ps, run R7) compared late arrivals at both ends. The worst path was charged its launch clock late at 347.5 ps against its capture clock early at 284.5 ps, less 11.5 ps of pessimism given back, so 51.5 ps of the period went to the clock on a path whose data took 990 ps.
     - minor
     - The clock check also reports the penalty that the timer charges on those paths (launch late less capture early less the pessimism given back), its largest and mean value, and the insertion delay and depth below the point where the worst path's branches divide. The tree is not changed.
     - ``make check-clock``, run R9
   * - F7
     - The routed design held 5,247 hold buffers, 8.7% of its placed cells, with no breakdown.
     - minor
     - A project check breaks the hold buffers down by the class of path that they repair and by the stage that added them, with their count, area and leakage.
     - ``make check-hold``, run R9

9. Review of the write-back queue
=================================

The change of plan section 4.6 for release 1.3 was reviewed from the
requirements and the plan alone, with the same aim of breaking it by worked
cases. The RTL already behaved as the fixes state, so each fix is to the
plan. The faults and unclear points found are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - Q1
     - Entry E, the oldest, holds word W1 with a count of 3 in cell 2. In cycle t lane 0 misses W2 and allocates E, while lane 1 hits W1 in E. The plan said nothing of that hit, so an implementation could queue the old word without lane 1's point and also write the point into E, which now holds W2.
     - serious
     - The plan states that a hit on the entry being allocated waits and misses in the next cycle, and that the queue takes the old word with the lanes' update of that cycle.
     - Bench cases ``wbuf`` and ``merge``, bit-exact, in which such hits occur 11 and 15 times; ``make check-intent``
   * - Q2
     - The plan claimed 0.56 misses a pixel with misses spread over the banks. Misses that alternate in pairs between banks run at two in three cycles with two slots (0.37 a pixel), and where each victim is the next word missed, every miss waits for its victim's write-back (0.28 a pixel).
     - minor
     - Plan section 14.3 gives 0.56 as the allocation bound, 0.28 as the bank bound, the two patterns between them, and each frame's misses a pixel with its rate.
     - Run F2
   * - Q3
     - The flush line of 16 cycles in the latency budget leaves out the two queued words and the reads in flight, about 21 cycles in all.
     - minor
     - Plan section 14.2 budgets 24 cycles, since the bench case ``wbuf`` flushed in up to 23.
     - ``make check-frames``, drains of run F2
   * - Q4
     - The 64 points that the credits allow after the last beat can all miss in one bank, about 130 cycles against the 60 budgeted for the pipeline and queues.
     - minor
     - Plan section 14.2 gives the worst case, about 2,470 cycles, within 2,600.
     - None; the worst case is reasoned, not simulated
   * - Q5
     - The plan said the read data returns three cycles after the allocation but merges four cycles after it, so a fill port that wrote one cycle early would meet a lane's hit on the same cell.
     - minor
     - The plan states the merge cycle as t + 4.
     - Bench case ``wbuf``
   * - Q6
     - The plan did not say that the flush leaves the entries invalid. Entries kept valid would hit stale counts in the next frame after the labeler clears the grid.
     - minor
     - The plan states that the flush and reset leave every entry invalid.
     - Bench cases ``cameras`` and ``midframe`` (several frames)
   * - Q7
     - Whether a full queue is judged at the start of the cycle or after its write-back was not stated, and a write-back decided from the registered request could meet a read in one cycle on a single-port bank.
     - minor
     - The plan states that the queue is judged full at the start of the cycle and that a write-back waits for a read of the same cycle to its bank.
     - ``make check-intent``

10. Review of release 1.3
=========================

A review of release 1.3 found that the layout spent area and power on hold
repair and on paths that sign-off does not time. The findings and their
fixes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F8
     - The macro clock gates hung four buffer levels above the nearest register leaf, but the tap buffer and the gate took back the lead, so the grid banks were clocked 2.4 to 13.8 ps after the register mean at SS and 5.7 to 17.9 ps after it at FF (run R7). The SRAM views ask 50 ps of hold on every input, and 3,789 hold buffers (312 um2, 8.9 uW) repaired SRAM inputs in run R10.
     - moderate
     - Each macro's clock is planned from its pins: 80 ps ahead of the mean SS arrival of the registers that drive its inputs, which clears the input hold at FF and leaves setup on the record read address, the read-enable gate and the read-merge-write path (plan, section 13.7). The clock-tree stage hangs each macro's tap on the net of its leaf's chain whose arrival meets that target.
     - ``make check-clock`` (each macro side's arrival and worst slacks at SS and FF), ``make check-hold`` (SRAM hold buffers by macro kind, at most 600)
   * - F9
     - The layout flow timed the functional constraints with ``scan_en`` free, so every stage repaired setup of scan-enable paths at 850 MHz, which sign-off holds constant in both modes. The ECO stage of run R10 spent 209 buffers and 909 resized cells on them.
     - moderate
     - The flow reads merged constraints (``constraints/pcl_layout.sdc``): the functional ones with ``scan_en`` free for hold, no path from ``scan_en``, and paths into scan inputs held to the shift clock. Setup is timed in each mode against its own clock and hold in both. The ECO stage lists the cells that it adds and resizes by path class.
     - ECO stage report (no cell on a scan-enable path), sign-off slack in both modes
   * - F10
     - The chains were stitched by location before the tree existed, and 1,022 hold buffers repaired scan hops between clock branches.
     - minor
     - The chains are ordered again after the tree by clock branch (gate, then leaf), in balanced chains with their ports kept (plan, section 12).
     - ``make check-scan``, ``make check-hold`` (scan hop buffers, at most 300)
   * - F11
     - The register skew was 35.1 ps at SS, above the tree builder's bound of 30 ps, and the timer charged up to 63.6 ps of the period to the clock on the worst paths.
     - minor
     - The skew came from lightly loaded leaves below deep clock gates, which the tree builder's smallest buffer drives early, and from routing. After the macro gates are hung, leaf buffers far from the register median are resized (plan, section 13.7).
     - ``make check-clock``
   * - F12
     - Runs R9 and R10 built one netlist, with only the power grid's via columns changed, and gave 3,944 and 5,848 hold buffers and idle ratios of 10.5% and 13.3%, without a stated cause.
     - minor
     - A variant of the release's layout with run R9's via columns is built and compared, and the cause of the spread is given.
     - Run V1 (``runs/variant-1.rst``)

11. Speed grade at 1 GHz
========================

A review of the plan for a second speed grade, the block at 1 GHz, found the
faults below before the grade's limits were fixed. Each is answered in the
specification (section 16) and shown by the run or check named.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The 850 MHz core holds 52.5 to 53.5% only for 8,198 to 8,479 um2 of cells, and its 30,200 um2 die ceiling stops a larger outline at about 8,600 um2, so a synthesis at 1.000 ns that grows could fit neither.
     - serious
     - The grade's outline follows the 53% rule from its own netlist, within a die of at most 32,000 um2. Its synthesis gives 8,453 um2 of cells, which start at 53.41% on the 850 MHz core, so the grade keeps that outline, its pins, grid and bumps (specification, section 16.2).
     - ``make check-floorplan GRADE=1ghz`` (starting utilization and die), run R15
   * - S2
     - The macro clock lead only moves slack between a record macro's read address and its read-merge-write path, whose sums at 1.000 ns are about -74.6, +12.5, -22.7 and +84.6 ps on release 1.4's layout, and a lead under the hold floor puts the write-side hold buffers back.
     - serious
     - Each record macro is budgeted as one path over two cycles, the lead stays at 80 ps, above the floor, and the missing time comes from sizing and threshold voltage on the lookup and merge paths (specification, section 16.3).
     - Run G1 (first measurement), ``make check-clock GRADE=1ghz`` and ``make report-paths GRADE=1ghz`` on the grade's layout
   * - S3
     - View constraints whose period comes from a variable would time the grade at 1.176 ns in a top level that does not set it, and the grade's views would carry the names of the 850 MHz views.
     - serious
     - The constraint files stop when ``PCL_CORE_PERIOD_PS`` is unset, the hand-off constraints carry the period written in, and the grade's views carry ``1ghz`` in their file and library names (PCL Integration Notes, section 9).
     - ``make check-views`` on each grade, ``make check-views-bad`` (fails on the other grade's files and on constraints read without a period)
   * - S4
     - SLVT was bounded only by its share of cells, while at TT an SLVT cell leaks ten times its LVT twin and the idle ratio binds first.
     - moderate
     - SLVT is budgeted as leakage at TT from the idle ratio's margin, enters only in the layout's timing repair, is kept off the clock tree, hold buffers and spares, and the idle ratio is estimated after each stage (specification, section 16.4).
     - ``make check-vt GRADE=1ghz`` (each stage), run W9 (power windows at 1 GHz)
   * - S5
     - A block timing model carries only port arcs, so views of a grade left open could let a top level close over failing internal paths.
     - serious
     - A grade is handed off only when signed off; a grade that three remedies do not close is marked not signed and its views are not committed.
     - The release run of each configuration that is released (``runs/release-6.rst``)

12. Review of release 1.4
=========================

A review of release 1.4 found the points below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F13
     - The README named releases by tags that a clone of the repository does not hold.
     - minor
     - The README names each release by its commit in a table; a tag is only a local name for that commit.
     - README, section on releases
   * - F14
     - Register-to-register hold buffers rose from 1,021 (release 1.3) to 1,188 (release 1.4) without a stated cause.
     - minor
     - The hold check lists them by unit and register pair, and the largest families are timed at FF. The rise comes from the wire paths from ``u_record`` into the ``hold_`` registers of ``u_desc_out``, whose capture leaves the leaf balance delays toward the median. A balance that limits delaying a leaf to its registers' hold at FF cut them on the 1 GHz layout, but on the 850 MHz layout, built with the grid banks 120 ps ahead as well, the register skew rose to 32.3 ps, over the 30 ps target, so it was not adopted (run G2).
     - ``make check-hold``, ``make report-hold-families``, runs H1 and G2
   * - F15
     - The global route's cells above 90% in the bank field rose from 1,866 to 2,147 with the netlist unchanged.
     - minor
     - The congestion figures and picture are reported for each grade, and the route is kept free of overflow.
     - ``runs/pcl_1ghz_congestion.png``, run R15

13. Review of release 1.5
=========================

A review of release 1.5 found the points below in its leakage, clock and
checks. Release 1.6 answers them with no change to the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F16
     - The 1 GHz grade's SLVT cells leaked 52.3 uW at TT (63% of the cells' 82.8 uW) against the 40 uW that the budget gives them: the timing-driven placement swapped 2,279 cells to SLVT on ideal clocks and the repair after global route 2,272 more, and the router's power recovery with footprint matching changed no cell.
     - moderate
     - The placement of the 1 GHz grade may not use SLVT. A recovery stage on the routed database swaps cells of both grades to a slower threshold voltage of the same size (SLVT to LVT, LVT to RVT) while each path keeps the grade's setup aim at SS on extracted wires and hold at FF, and leaves the clock tree, macro taps and gates, hold buffers, spares and ties as they are. The router's recovery swaps no threshold voltage with or without footprint matching, since the kit's libraries carry no cell footprint (tool notes). The repair that touches failing paths only stopped short of the grade's aim, so both repairs after placement stay full and the recovery stage takes back what they swap (run G3).
     - ``make check-vt`` (each stage, TT and SS), runs G3, R21, R22, W10, W11
   * - F17
     - The 1 GHz grade's register skew was 34.6 ps at SS against the project's 30 ps, and the README placed its late end behind three clock gates, while the RTL gates those registers in two levels.
     - minor
     - The write-back buffer's mark registers sit behind the unit gate and their entry's gate, two levels of the RTL's clock gate and no third. The late end came from the tree stage's leaf balance, which resized two of their leaf buffers on the placement's estimate, whose per-leaf error is several times the skew it corrects. A second balance on the routed database swaps leaf buffers only between the L and R twins of one size, which changes no wire.
     - ``make check-clock`` on both grades, runs G3, R21, R22
   * - F18
     - The register port's reset bench and the X-propagation bench ran the core clock at 1.176 ns in both grades, so the 1 GHz ratio of the two clocks was never simulated.
     - minor
     - Both benches take the grade's core period and fail without it.
     - ``make check-cfg-reset``, ``make check-xcheck`` (both grades)
   * - F19
     - ``make check-vt``'s idle estimate (13.6%) overstated the measured 12.1% by the whole spread that the budget allows between layouts.
     - minor
     - The estimate starts from the grade's own measured windows on the hand-off netlist, uses the power check's record where it is of the checked netlist, and states its error beside each figure.
     - ``make check-vt`` (both grades), runs W10 and W11

14. Narrow-wall binning
=======================

A review of a first plan to bin the ``narrow8`` frame of run F2 at 0.9
pixels per lane per cycle, which changed the write-back buffer, found the
faults below. Release 1.6 measures the limit with a cycle model and leaves
the RTL as it is; run F3 answers each fault.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - N1
     - With both lanes missing in one bank every cycle and one read a cycle, a queued read can leave after its entry is taken again: entry 9 allocated in cycle 4, read in cycle 9, due in 13 and evicted in 12, whose write-back zeroes the bank word's other counts. The flush waited only for reads in flight.
     - serious
     - Every variant of the model keeps the rule that an entry whose read is queued or in flight is never taken, allocation waiting instead, and the flush waits for queued reads. The RTL is unchanged.
     - Run F3, section 3
   * - N2
     - Two allocations to different banks in one cycle return their reads together four cycles later, and the buffer's one fill port fills only one entry.
     - serious
     - Every variant keeps one fill a cycle; a second fill port is priced apart and moves the ``narrow8`` rate by -0.009 to +0.001.
     - Run F3, section 3
   * - N3
     - Each wall stands in one lateral column, so both lanes' misses fall in one single-port bank; lifting the allocation rate alone gains nothing there, and an unlimited queue with the same credits is not the bank bound.
     - moderate
     - Every variant keeps one access a bank a cycle and lifts the allocation rate with queued reads, the write-back queue (up to 64 slots) and the point queues; the bound is each wall run's bank accesses against its input time; the model equals the RTL cause by cause on the five frames of run F2.
     - Run F3, sections 2 to 4
   * - N4
     - With Q write-backs parked across a wall run the walls alone lose several thousand cycles for Q of 2 to 24 against 3,558 allowed, so 0.9 needs 16 to 24 parked words, more storage than a modest area allows.
     - moderate
     - No RTL change in release 1.6. The bound, the smallest variant that reaches 0.9 (two allocations a cycle, a read backlog of 4, 16 slots, 80-point queues) and its synthesized area (2,378 um2 more at 1.176 ns) are given; the die ceiling stays.
     - Run F3, sections 4 and 5
   * - N5
     - ``u_wbuf.g_look[1].tag[6]`` to ``g_slot[0].u_cg_slot`` is the worst gate enable, -93.6 ps at 1.000 ns before the grade's repair (run G1), and a second allocation or deeper queue lengthens this one-cycle loop.
     - moderate
     - Each candidate is synthesized at both periods and its slack on that path and on the worst slot gate reported; the 16-slot candidate's worst slot gate falls to -131.1 ps at 1.176 ns.
     - Run F3, section 5
