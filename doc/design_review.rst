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

=== ============================================ ========= ====================================== ==========================
ID  Failing case                                 Severity  Fix                                    Test or run
=== ============================================ ========= ====================================== ==========================
R1  Write B held on ``cfg_req`` after write A's   serious   Request flop on the ``clk_cfg`` side   ``regs``
    acknowledge is never taken, or is                       captures only while the synchronized
    acknowledged with A's data. A request held              acknowledge is low. It crosses, not
    during ``rst_cfg_n`` crossed from the pin.              the pin.
R2  The cell-size shift changes in mid-frame, so  serious   Every frame setting is copied at the   ``midframe``
    one grid mixes two cell scales.                         opening beat and travels with the
                                                            frame.
R3  Frame N is cut by the start of frame N+1 and  serious   A start of frame ends an open frame as ``errors``
    its points join N+1's clusters.                         truncated. Lines end on TLAST, and
                                                            beats outside a frame are dropped.
R4  With the output stalled, the next pass        serious   A pass starts only once the previous   ``stall``
    overwrites records that are not yet sent.               trailer has been accepted.
R5  One-cell bars in every even column need two   serious   The labeler scans 2 x 2 blocks, one    ``merge``
    record updates per 1 x 4 group, about 4,220             root and one record update per group.
    cycles of drain against 2,600.
R6  Both lanes miss one word and allocate it      serious   Lane tags are compared, entries are    ``wbuf``
    twice, and the fill overwrites later hits.              allocated zeroed, fills merge, and
                                                            same-cell updates add 2.
R7  After reset the banks hold random counts,     serious   The grid is zeroed after a core reset, ``reset``, gate-level runs
    and a reused label adds to an old record.               and a written-in-this-pass vector      from random starts
                                                            makes a label's first update a write.
R8  A 1 x 4 group joined two objects that do not  serious   The 2 x 2 block scan joins a           ``merge``
    touch.                                                  neighbour only where occupied cells
                                                            are adjacent.
R9  Buses across the bank field were planned on   serious   Crossings use M6, and each pin         global-route congestion
    layers that run the wrong way.                          channel fans one write bus out to two  map of the bank field
                                                            banks and multiplexes their reads.
R10 Holding ``m_axis_tvalid`` low in the cycle    serious   The ready and valid outputs fall one   ``reset``
    of reset left -37 ps, and ``cfg_ack`` learned           cycle after reset is sampled, and the
    of a core reset only 13 cycles later.                   core reset is reported to the
                                                            ``clk_cfg`` side.
=== ============================================ ========= ====================================== ==========================

3. Second review
================

The faults of the second reading are listed below. Each held for the plan.

=== ============================================ ========= ====================================== ==========================
ID  Failing case                                 Severity  Fix                                    Test or run
=== ============================================ ========= ====================================== ==========================
S1  A short core reset clears the acknowledge     serious   The core reset is reported to the      ``reset``
    while the request flop is still high. The               ``clk_cfg`` side by a level held until
    core performs access A again, and every later           that side answers. An unacknowledged
    access is acknowledged one step early with              access is abandoned and taken afresh,
    the previous data.                                      and no request is captured until both
                                                            synchronized levels are low.
S2  At 3 px of disparity a point 64 m to the      serious   X, Y, Z and height are computed at     ``numerics``
    side wraps to -1,536 mm in 16 bits and                  full width, and a point outside any
    appears straight ahead. Saturated Z piles               16-bit range is dropped.
    distant points into row 127.
S3  The camera was chosen by a sequencer inside   serious   ``s_axis_tid``, sampled on the         ``cameras``
    the block, so a reset or a lost frame shifts            opening beat, selects the camera set,
    every later frame onto another camera's                 and the descriptors carry it.
    constants.
S4  A frame opens after f·B is written and        serious   Settings are written to staged         ``midframe``, ``reset``
    before the rest of the camera set, or on                registers and copied to the active set
    reset values after a core reset.                        by a commit. No frame is accepted
                                                            after a core reset until the first
                                                            commit.
S5  Supply via stacks from M6 to M8 need M7       serious   M7 supply shapes are kept to the       floorplan check on the
    pads that cut the tracks reserved for the               tracks between reserved ones, and the  placed and routed layout
    top level.                                              reserved tracks are checked clear in
                                                            the layout and the LEF.
=== ============================================ ========= ====================================== ==========================
