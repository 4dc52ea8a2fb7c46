.. =============================================================================
.. power-6.rst
.. Power of release 1.2
.. =============================================================================

==============================
Run W6: power of release 1.2
==============================

1. Run
======

The project's power check ran as part of run R7 (commit ``54227ac``) on the
final netlist (sha256 ``c44feb07a554``), its DEF (``98624a2e00eb``) and its
extracted parasitics (``a842df90191d``) at the typical corner (``make
check-power``). Each window comes from the testbench's own figures, and a
second simulation of the netlist recorded the activity of that window alone
and repeated it. Every one of the 256,974 cell pins had activity in every
run. The spare cells and revision ties are in the netlist; their inputs are
tied, so they take no switching power.

2. Result
=========

The power of the three windows is listed below, the standard cells and the
macros apart.

========== ====================== ======== ======== ======== ======== ======== =======
Run        Window (ns)            Cells    Clock    Macros   Block    Unknown  Cells
                                                                               ratio
========== ====================== ======== ======== ======== ======== ======== =======
workload   386.3 to 40,722.5      4.584 mW 2.003 mW 1.372 mW 5.955 mW 17.35%   100%
idle       4,125.4 to 11,181.4    0.553 mW 0.473 mW 1.031 mW 1.584 mW 0.88%    12.1%
quarter    836.1 to 104,605.2     1.363 mW 0.828 mW 1.315 mW 2.678 mW 5.57%    29.7%
========== ====================== ======== ======== ======== ======== ======== =======

The standard-cell ratios stay within their limits (idle 12.1% against 15%,
quarter rate 29.7% against 40%). In the idle window the eight macros draw
1.031 mW, their Liberty leakage alone, against a limit of 1.134 mW. The
block's own ratios, cells and macros together, are 26.6% idle and 45.0% at
quarter rate, without a limit. The workload window ends 122 ns earlier than
in release 1.1, since the frame takes 104 fewer cycles (0.9979 pixels per
lane per cycle against 0.9947).

Each macro's share of the clock edges is listed below.

==================== ============= ============= =============
Clock pin            Workload      Idle          Quarter
==================== ============= ============= =============
``g_grid[0]`` clk    2.92%         0             2.33%
``g_grid[1]`` clk    3.91%         0             2.79%
``g_grid[2]`` clk    4.01%         0             2.97%
``g_grid[3]`` clk    1.49%         0             2.45%
record rclk, wclk    0.31%         0             0.23%
==================== ============= ============= =============

3. Against release 1.1
======================

The three windows are compared with run W5 of release 1.1 below.

========== ================ ================= =================
Run        Cells (W5, W6)   Macros (W5, W6)   Block (W5, W6)
========== ================ ================= =================
workload   4.789, 4.584 mW  1.371, 1.372 mW   6.160, 5.955 mW
idle       0.581, 0.553 mW  1.031, 1.031 mW   1.612, 1.584 mW
quarter    1.440, 1.363 mW  1.317, 1.315 mW   2.757, 2.678 mW
========== ================ ================= =================

The cells draw 4.3% less at full load, 4.8% less idle and 5.3% less at
quarter rate, most of it in the clock network (2.003 against 2.258 mW at
full load), with a new netlist, the tap buffers and 1,038 fewer ECO cells;
no run separated these. The macros are unchanged. Against run W4 of
release 1.0 the block draws 82.1% less at full load.

4. Unknown time
===============

In the workload window 15.91 points of the unknown pin time come from
registers without reset before their first load and 1.45 points from SRAM
read data. Glitch power is not counted.
