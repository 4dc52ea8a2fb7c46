.. =============================================================================
.. README.rst
.. Table of the layout and sign-off runs
.. =============================================================================

=========
PCL Runs
=========

1. Run table
============

Each run that decided something is listed below, with the commit of the tree
it ran on and the stage it reached. Setup is the worst slack at the SS corner
in the ``func`` mode, and hold the worst at the FF corner in either mode.
A record of each run stands beside this file under the name given.

===== ========= ============== ========== ========= ========== ========== ====== =========== ==========
Run   Commit    Stage          Setup WNS  Setup TNS Hold WNS   Overflow   DRC    Area (um2)  Record
===== ========= ============== ========== ========= ========== ========== ====== =========== ==========
S1    4829610   synthesis      n/a        n/a       n/a        n/a        n/a    13,713      sizing
P1    b4cc155   placement      -8.7 ps    -8.7 ps   +19.2 ps   n/a        n/a    15,139      place-1
W1    d7aae84   route, power   n/a        n/a       n/a        n/a        n/a    n/a         power-1
R1    ed0576d   full sign-off  +56.4 ps   0         -0.1 ps    0          50     15,877      signoff-1
W2    c8de727   route, power   n/a        n/a       n/a        n/a        n/a    n/a         power-2
R2    1d55fa1   full sign-off  +37.2 ps   0         +2.7 ps    0          0      15,697      signoff-2
R3    5273355   full sign-off  +50.2 ps   0         +7.3 ps    0          0      15,592      signoff-3
W3    cd58cbc   power check    n/a        n/a       n/a        n/a        n/a    n/a         power-3
R4    3ae8174   release run    +50.2 ps   0         +7.3 ps    0          0      15,592      release-1
W4    3ae8174   power check    n/a        n/a       n/a        n/a        n/a    n/a         power-4
R5    184dd62   full sign-off  +56.5 ps   0         +13.2 ps   0          0      15,898      signoff-5
W5    184dd62   power check    n/a        n/a       n/a        n/a        n/a    n/a         power-5
R6    04f429a   release run    +56.5 ps   0         +13.2 ps   0          0      15,898      release-2
F1    2dd5e68   frame check    n/a        n/a       n/a        n/a        n/a    n/a         frames-1
D1    1397ea1   metal ECO      +59.9 ps   0         +13.1 ps   n/a        0      16,381      drill-1
R7    54227ac   full sign-off  +59.9 ps   0         +13.1 ps   0          0      16,381      signoff-7
W6    54227ac   power check    n/a        n/a       n/a        n/a        n/a    n/a         power-6
R8    0fac209   release run    +59.9 ps   0         +13.1 ps   0          0      16,381      release-3
B1    3ae8174,  rebuild        n/a        n/a       n/a        n/a        n/a    n/a         rebuild-1
      04f429a
F2    00f6159   frame check    n/a        n/a       n/a        n/a        n/a    n/a         frames-2
D2    6a18bff   metal ECO      +62.8 ps   0         +8.6 ps    n/a        0      16,989      drill-2
R9    2e4d1de   full sign-off  +60.3 ps   0         +8.5 ps    0          5      16,789      signoff-9
R10   577c730   full sign-off  +62.8 ps   0         +8.6 ps    0          0      16,989      signoff-10
W7    577c730   power check    n/a        n/a       n/a        n/a        n/a    n/a         power-7
R11   4784654   release run    +62.8 ps   0         +8.6 ps    0          0      16,989      release-4
V1    43b5f2b   route, checks  n/a        n/a       n/a        n/a        n/a    n/a         variant-1
R12   2c72b48   full sign-off  +61.8 ps   0         +10.5 ps   0          0      16,577      signoff-12
W8    2c72b48   power check    n/a        n/a       n/a        n/a        n/a    n/a         power-8
D3    3c27f5f   metal ECO      +61.8 ps   0         +10.5 ps   n/a        0      16,577      drill-3
R13   0b98a2e   release run    +61.8 ps   0         +10.5 ps   0          0      16,577      release-5
H1    2c72b48   hold families  n/a        n/a       n/a        n/a        n/a    n/a         hold-1
G1    87ea1c8   path report    -122.0 ps  n/a       n/a        n/a        n/a    16,577      grade-1
R14   2680871   full sign-off  +61.8 ps   0         +10.5 ps   0          0      16,577      signoff-14
G2    0d565e0   1 GHz layouts  +31.6 to   n/a       +7.1 to    n/a        n/a    n/a         grade-2
                               +55.4 ps             +11.8 ps
R15   0d565e0   full sign-off  +40.9 ps   0         +11.1 ps   0          0      16,699      signoff-15
R16   0d565e0   full sign-off  +61.8 ps   0         +10.5 ps   0          0      16,577      signoff-14
W9    0d565e0   power check    n/a        n/a       n/a        n/a        n/a    n/a         power-9
R17   43b1dc3   release run    +61.8 ps   0         +10.5 ps   0          0      16,577      release-6
R18   43b1dc3   release run    +40.9 ps   0         +11.1 ps   0          0      16,699      release-6
F3    5a72344   cycle model    n/a        n/a       n/a        n/a        n/a    n/a         frames-3
G3    5a72344   layouts        n/a        n/a       n/a        n/a        n/a    n/a         grade-3
R19   86ef10a   full sign-off  +61.5 ps   0         +10.7 ps   0          0      16,581      release-7
R20   86ef10a   full sign-off  +35.8 ps   0         +11.8 ps   0          0      16,736      release-7
W10   86ef10a   power check    n/a        n/a       n/a        n/a        n/a    n/a         release-7
W11   86ef10a   power check    n/a        n/a       n/a        n/a        n/a    n/a         release-7
R21   5c3ce18   full sign-off  +61.5 ps   0         +10.7 ps   0          0      16,581      release-7
R22   5c3ce18   full sign-off  +35.8 ps   0         +11.8 ps   0          0      16,736      release-7
D4    5c3ce18   metal ECO      +61.5 ps   0         +10.7 ps   n/a        0      16,581      release-7
C1    4218efd   port benches   n/a        n/a       n/a        n/a        n/a    n/a         signoff-16
G4    d63ac6d   recovery, ECO  +54.1 ps   n/a       n/a        n/a        n/a    n/a         signoff-16
W12   d63ac6d   power check    n/a        n/a       n/a        n/a        n/a    n/a         signoff-16
W13   d63ac6d   power check    n/a        n/a       n/a        n/a        n/a    n/a         signoff-16
R25   04ab706   full sign-off  +58.0 ps   0         +3.4 ps    0          0      16,538      signoff-16
R26   04ab706   full sign-off  +37.8 ps   0         +11.2 ps   0          0      16,788      signoff-16
R27   43f3653   full sign-off  +57.9 ps   0         +9.5 ps    0          0      16,550      signoff-16
R28   43f3653   full sign-off  +37.8 ps   0         +11.2 ps   0          0      16,788      signoff-16
W14   43f3653   power check    n/a        n/a       n/a        n/a        n/a    n/a         signoff-16
W15   43f3653   power check    n/a        n/a       n/a        n/a        n/a    n/a         signoff-16
C2    2f35b62   port benches   n/a        n/a       n/a        n/a        n/a    n/a         signoff-17
R29   2f35b62   full sign-off  +56.8 ps   0         +13.2 ps   0          0      16,683      signoff-17
R30   2f35b62   full sign-off  +29.7 ps   0         +11.6 ps   0          0      16,687      signoff-17
R31   9728b39   full sign-off  +56.8 ps   0         +13.2 ps   0          0      16,683      signoff-17
R32   9728b39   full sign-off  +29.7 ps   0         +11.6 ps   0          0      16,687      signoff-17
W16   9728b39   power check    n/a        n/a       n/a        n/a        n/a    n/a         signoff-17
W17   9728b39   power check    n/a        n/a       n/a        n/a        n/a    n/a         signoff-17
G5    9fa5ff8   ECO trial      +29.4 ps   n/a       +11.6 ps   n/a        n/a    16,687      signoff-17
R33   220e093   full sign-off  +56.8 ps   0         +13.2 ps   0          0      16,683      signoff-17
R34   220e093   full sign-off  +29.4 ps   0         +11.6 ps   0          0      16,687      signoff-17
W18   220e093   power check    n/a        n/a       n/a        n/a        n/a    n/a         signoff-17
W19   220e093   power check    n/a        n/a       n/a        n/a        n/a    n/a         signoff-17
C3    33589ab   port benches   n/a        n/a       n/a        n/a        n/a    n/a         signoff-18
R35   33589ab   full sign-off  +57.2 ps   0         +13.4 ps   0          0      16,723      signoff-18
R36   33589ab   full sign-off  +43.7 ps   0         +8.9 ps    0          0      16,740      signoff-18
R37   d22207d   full sign-off  +57.2 ps   0         +13.4 ps   0          0      16,723      signoff-18
R38   d22207d   full sign-off  +43.7 ps   0         +8.9 ps    0          0      16,740      signoff-18
W20   d22207d   power check    n/a        n/a       n/a        n/a        n/a    n/a         signoff-18
W21   d22207d   power check    n/a        n/a       n/a        n/a        n/a    n/a         signoff-18
R23   2d2981c   release run    +61.5 ps   0         +10.7 ps   0          0      16,581      release-7
R24   2d2981c   release run    +35.8 ps   0         +11.8 ps   0          0      16,736      release-7
===== ========= ============== ========== ========= ========== ========== ====== =========== ==========

Run G1 read the layout of run R12 at the 1 GHz grade's core period of
1.000 ns, with the flow's extracted parasitics. Runs G2, R15, R18, W9, the
even-numbered runs from R20 to R38 and runs W11, W13, W15, W17, W19 and W21 are of
the 1 GHz grade, whose slacks count against 1.000 ns, and G2 gives the
range of the flow's own slacks over its layouts. Area is the standard-cell
and macro area, without fill and taps. The core
is 26,211 um2 in every run up to F2, and 28,099 um2 on the outline of
release 1.3 from run D2 on. The pictures of the routed layout
(``pcl_layout.png``) and of the global-route congestion over the bank field
(``pcl_congestion.png``) come from run R37's layout, and
``pcl_1ghz_layout.png`` and ``pcl_1ghz_congestion.png`` from run R38's,
reduced as ``make pictures`` does. ``signoff.csv`` holds the figures of runs
R37 and R38, written by the sign-off command. Run R35 made the same 850 MHz
layout as R37 (equal DEF). Runs R29 and R30 made the same
layouts as R31 and R32 (equal DEF) and failed only the comparison of the
committed views, which ``9728b39`` then replaced.
Run V1 laid out the netlist of ``43b5f2b`` twice, as committed and with run
R9's via columns, and compared the two layouts without signing them off.
Run D1 changed only metal on the layout of R7, whose base it built again
from ``1397ea1`` to the same DEF.
Run D2 made the same change on the layout of release 1.3, built with the
power grid of ``577c730``. A first attempt on the layout of ``d0d55bb``
failed DRC on the power grid, which ``577c730`` fixed.
Run D3 made it again on the layout of release 1.4, built from ``2c72b48``
to the DEF of run R12, with the patch of ``3c27f5f``.
Run H1 read the layouts of runs R12 and R10 with the hold scripts of its
record's commit and built nothing.
DRC counts the markers of rules that stock blocks do not break.

2. Figures that rest on estimates
=================================

The two SRAM macros have a typical timing view only, so every path through
them is timed with a 10% derate on that view and is an estimate. Their power
comes from their Liberty views with a fixed power added to each macro. From
run R5 on, every macro clock is gated and each macro gets its stated power
less its Liberty leakage, 3.87 mW for a grid bank and 1.87 mW for a record
macro, so every macro counts at least its stated 4 or 2 mW. Runs R3 and R4
added 1.72 mW to each grid bank alone and counted each record macro at its
Liberty power of 4.70 mW, and runs R1 and R2 added the stated power on top of
the Liberty power of every SRAM. Power comes from simulation without delays,
so glitch power is left out.
