.. =============================================================================
.. power-5.rst
.. Power with gated SRAM clocks
.. =============================================================================

====================================
Run W5: power with gated SRAM clocks
====================================

1. Run
======

The project's power check ran as part of run R5 (commit ``184dd62``) on the
final netlist (sha256 ``62d0124b06d6``), its DEF (``23fe235ce0de``) and its
extracted parasitics (``6349718ab729``) at the typical corner (``make
check-power``). Each window comes from the testbench's own figures, and a
second simulation of the netlist recorded the activity of that window alone
and repeated it. Every one of the 233,801 cell pins had activity in every
run. Since release 1.1 the check also lists each SRAM macro and the share of
the root clock's edges that reach each macro clock pin, counted from the
window's activity.

2. Result
=========

The power of the three windows is listed below, the standard cells and the
macros apart.

========== ====================== ======== ======== ======== ======== ======== =======
Run        Window (ns)            Cells    Clock    Macros   Block    Unknown  Cells
                                                                               ratio
========== ====================== ======== ======== ======== ======== ======== =======
workload   386.3 to 40,844.8      4.789 mW 2.258 mW 1.371 mW 6.160 mW 19.11%   100%
idle       4,125.4 to 11,181.4    0.581 mW 0.502 mW 1.031 mW 1.612 mW 0.97%    12.1%
quarter    836.1 to 104,632.2     1.440 mW 0.912 mW 1.317 mW 2.757 mW 5.99%    30.1%
========== ====================== ======== ======== ======== ======== ======== =======

The standard-cell ratios stay within their limits (idle 12.1% against 15%,
quarter rate 30.1% against 40%). In the idle window the eight macros draw
1.031 mW, their Liberty leakage alone, against a limit of 1.134 mW, because
no macro clock pin sees an edge there. The block's own ratios, cells and
macros together, are 26.2% idle and 44.8% at quarter rate, without a limit.

Each macro's share of the clock edges is listed below. The four record macros
have the same share on every pin, since they are read and written together.

==================== ============= ============= =============
Clock pin            Workload      Idle          Quarter
==================== ============= ============= =============
``g_grid[0]`` clk    2.91%         0             2.33%
``g_grid[1]`` clk    3.92%         0             2.81%
``g_grid[2]`` clk    4.01%         0             3.03%
``g_grid[3]`` clk    1.49%         0             2.44%
record rclk, wclk    0.31%         0             0.23%
==================== ============= ============= =============

The same shares, pulse for pulse against the requests, were seen in the
RTL by ``make check-macro-clock``, with no extra pulse and no lost access.

3. Against release 1.0
======================

The three windows are compared with run W4 of release 1.0 below.

========== ================ ================= =================
Run        Cells (W4, W5)   Macros (W4, W5)   Block (W4, W5)
========== ================ ================= =================
workload   4.750, 4.789 mW  28.48, 1.371 mW   33.23, 6.160 mW
idle       0.590, 0.581 mW  28.48, 1.031 mW   29.07, 1.612 mW
quarter    1.444, 1.440 mW  28.48, 1.317 mW   29.92, 2.757 mW
========== ================ ================= =================

The block draws 81.5% less at full load, 94.5% less idle and 90.8% less at
quarter rate. The cells move by under 1%, with a new netlist, the macro
gates and the ECO's 1,560 cells; no run separated these.

4. Unknown time
===============

In the workload window 17.63 points of the unknown pin time come from
registers without reset before their first load, mostly in the labeler and
the record unit, and 1.49 points from SRAM read data. The idle window's
unknown time fell from 3.09% in run W4 to 0.97%, because the read data of an
idle macro no longer turns unknown on every edge. Glitch power is not
counted.
