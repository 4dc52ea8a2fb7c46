.. =============================================================================
.. power-8.rst
.. Power of release 1.4
.. =============================================================================

==============================
Run W8: power of release 1.4
==============================

1. Run
======

The project's power check ran as part of run R12 (commit ``2c72b48``) on
the final netlist, its DEF and its extracted parasitics at the typical
corner (``make check-power``). Each window comes from the testbench's own
figures, and a second simulation of the netlist recorded the activity of
that window alone and repeated it. The netlist is that of release 1.3 with
the layout of release 1.4: macro clocks planned ahead of their senders,
scan chains ordered by clock branch, balanced leaves and the merged
constraints of the flow.

2. Result
=========

The power of the three windows is listed below, the standard cells and the
macros apart.

========== ====================== ======== ======== ======== ======== ======== =======
Run        Window (ns)            Cells    Clock    Macros   Block    Unknown  Cells
                                                                               ratio
========== ====================== ======== ======== ======== ======== ======== =======
workload   386.3 to 40,640.2      4.698 mW 2.107 mW 1.372 mW 6.070 mW 16.36%   100%
idle       4,126.6 to 11,182.6    0.603 mW 0.525 mW 1.031 mW 1.634 mW 0.79%    12.8%
quarter    836.1 to 104,578.2     1.436 mW 0.902 mW 1.316 mW 2.751 mW 5.30%    30.6%
========== ====================== ======== ======== ======== ======== ======== =======

The standard-cell ratios stay within their limits (idle 12.8% against 15%,
quarter rate 30.6% against 40%). In the idle window the eight macros draw
1.031 mW, their Liberty leakage alone, against a limit of 1.134 mW. The
block's own ratios, cells and macros together, are 26.9% idle and 45.3% at
quarter rate, without a limit. The windows are those of run W7, since the
RTL and the testbench did not change, and the macros take the same shares
of clock edges (grid banks 1.5% to 4.0% of the workload's edges, record
macros 0.3%).

3. Against release 1.3
======================

The three windows are compared with run W7 of release 1.3 below.

========== ================ ================= =================
Run        Cells (W7, W8)   Macros (W7, W8)   Block (W7, W8)
========== ================ ================= =================
workload   4.703, 4.698 mW  1.372, 1.372 mW   6.075, 6.070 mW
idle       0.627, 0.603 mW  1.031, 1.031 mW   1.658, 1.634 mW
quarter    1.451, 1.436 mW  1.316, 1.316 mW   2.766, 2.751 mW
========== ================ ================= =================

The cells draw 0.1% less at full load, 3.8% less idle and 1.0% less at
quarter rate. The layout holds 1,845 hold buffers against 5,848 (4.3
against 13.4 uW of leakage at SS) and 60,786 placed cells against 65,016,
which is little at the typical corner. The idle window is set by the part
of the clock tree above the first clock gates, which runs in every cycle
(0.525 mW against 0.542 mW). Run V1 laid out the same netlist with
other via columns and gave 0.462 mW there and an idle ratio of 11.3%, so
the ratio moves by about a point and a half between layouts of one netlist
(``runs/variant-1.rst``).

4. Unknown time
===============

In the workload window 14.95 points of the unknown pin time come from
registers without reset before their first load, most of them in the
labeler (8.77) and the record unit (3.71), and 1.41 points from SRAM read
data. Glitch power is not counted.
