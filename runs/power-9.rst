.. =============================================================================
.. power-9.rst
.. Power of the 1 GHz grade
.. =============================================================================

==================================
Run W9: power of the 1 GHz grade
==================================

1. Run
======

``make check-power GRADE=1ghz`` ran on the grade's final netlist, its DEF
and its extracted parasitics at the typical corner, on a build of commit
``0d565e0`` whose final DEF (sha256 ``9716d663639f``) equals run R15's. The
testbench ran the core clock at 1.000 ns (``+period_ns=1.000``), so each
window covers the same cycles as at 850 MHz in less time.

2. Result
=========

The power of the three windows is listed below, the standard cells and the
macros apart.

========== ====================== ======== ======== ======== ======== ======== =======
Run        Window (ns)            Cells    Clock    Macros   Block    Unknown  Cells
                                                                               ratio
========== ====================== ======== ======== ======== ======== ======== =======
workload   385.5 to 34,615.0      5.781 mW 2.632 mW 1.432 mW 7.213 mW 15.80%   100%
idle       3,566.0 to 9,566.0     0.701 mW 0.561 mW 1.031 mW 1.732 mW 0.85%    12.1%
quarter    835.0 to 89,051.0      1.721 mW 1.042 mW 1.366 mW 3.087 mW 5.14%    29.8%
========== ====================== ======== ======== ======== ======== ======== =======

The standard-cell ratios stay within their limits (idle 12.1% against 15%,
quarter rate 29.8% against 40%). In the idle window the eight macros draw
1.031 mW, their Liberty leakage alone, against a limit of 1.134 mW. The
windows hold 34,230, 6,000 and 88,216 core cycles, as at 850 MHz.

3. Against the 850 MHz grade
============================

The windows are compared with run W8 of the 850 MHz grade below.

========== ================= ================= =================
Run        Cells (W8, W9)    Macros (W8, W9)   Block (W8, W9)
========== ================= ================= =================
workload   4.698, 5.781 mW   1.372, 1.432 mW   6.070, 7.213 mW
idle       0.603, 0.701 mW   1.031, 1.031 mW   1.634, 1.732 mW
quarter    1.436, 1.721 mW   1.316, 1.366 mW   2.751, 3.087 mW
========== ================= ================= =================

The cells draw 23% more at full load, about the ratio of the clocks
(17.6%) and the larger netlist. The cells' leakage is 71 to 85 uW in the
three windows against 25 to 30 uW at 850 MHz, most of it from the 4,132 SLVT
cells (52.3 uW at TT by ``make check-vt``). The idle window is again set by
the clock tree above the first gates (0.561 mW against 0.525 mW), and the
idle ratio falls from 12.8% to 12.1%, since full load grows more than the
idle clock. The block's own ratios are 24.0% idle and 42.8% at quarter rate,
without a limit.

4. Unknown time
===============

In the workload window 15.80% of the pin time is unknown to the simulation,
most of it from registers without reset before their first load in the
labeler and the record unit. Glitch power is not counted.
