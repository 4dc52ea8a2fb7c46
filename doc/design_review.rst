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
followed. Each fault below was shown with a concrete failing case. Every one
is taken as serious, and each has a fix in the specification and a named test
or run. The tests are the runs of the top-level testbench (``+test=NAME``).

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
