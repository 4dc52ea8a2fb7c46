.. =============================================================================
.. signoff-5.rst
.. Full sign-off with gated SRAM clocks
.. =============================================================================

=============================================
Run R5: full sign-off with gated SRAM clocks
=============================================

1. Run
======

``make signoff SIGNOFF_ARGS=--record`` was run on a clean checkout of commit
``184dd62`` beside the locked copy, with an empty build folder. It rebuilt
the block from the RTL of release 1.1 to GDS and the hand-off views, ran
``signoff run signoff/pcl.toml`` in full with ``--record``, and then the
project's own checks on the signed layout. The sign-off run took 42 minutes.

2. Change and fixes
===================

Run W4 showed the eight SRAM macros at 28.48 mW in every window, idle
included, because both Liberty views charge every clock edge. Every macro
clock pin now has a clock gate enabled by the macro's own access (PCL
Architecture Plan, section 11.1), and the record read address holds still
between reads. The locked limits changed with it: each macro gets its stated
power less its Liberty leakage on top of its Liberty power, so that a gated
macro still counts its stated power.

The layout needed two fixes, listed as G2 and G4 in the PCL Design Review,
section 5. The netlist's ``ICGx1`` drove the 25 fF macro clock pin in 190 ps
at SS, so the macros were clocked 80 ps after the registers around them and
hold repair strung eight buffers on each bank address bit. The gates are now
sized to ``ICGx5`` at their pins. The first routed layout with the gates then
read +37.6 ps of setup and +4.9 ps of hold by sign-off, below release 1.0.
The worst setup path crossed a reprojection multiplier between two stage
gates whose clock branches ended 60 ps apart, and touched no macro. The ECO
stage now repairs the routed design to 65 ps of setup and 8 ps of hold. It
added 1,560 cells and routed 10,895 nets again with no router violation.

The macro clocks against the registers that drive their inputs (senders)
and take their read data (receivers) are listed below, with extracted
parasitics (``make check-clock``). Each figure is the range over the macros
of the family, and the register figures are the means of each macro's
registers.

=================== ======= ================ ================ ================
Macros              Corner  Macro clock pins Senders (mean)   Receivers (mean)
=================== ======= ================ ================ ================
grid banks          SS      327.4-333.8 ps   355.7-359.3 ps   362.1-364.1 ps
record macros       SS      324.8-331.1 ps   355.5-355.6 ps   355.8-356.7 ps
grid banks          FF      206.1-212.0 ps   205.7-208.1 ps   208.1-214.4 ps
record macros       FF      193.7-200.1 ps   205.2-205.3 ps   206.0-206.6 ps
=================== ======= ================ ================ ================

The macros are clocked 23 to 32 ps ahead of the register mean of 357.0 ps at
SS, and within 12 ps of the mean of 205.5 ps at FF, where the SRAMs need
their input hold. In run R3 the lead was 68 to 82 ps at SS, because the
buffer copy that clocked each macro then was faster than the gate.
Every gate stands 2.8 to 7.4 um from its clock pin.

3. Result
=========

The verdict was ``SIGNOFF PASS`` with 28 checks passed and six not
applicable (frozen, antenna, rebuilt, levels, faults, and record, which
``--record`` writes). These lines of the report show the deciding checks:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 830 s
   PASS  power        4 of 4 items passed, 945 s
   PASS  ir           2 of 2 items passed, 1699 s
   PASS  gatesim      24 of 24 items passed, 2171 s
   PASS  drc          3 of 3 items passed, 2333 s
   PASS  mutants      2 of 2 items passed, 2519 s
   SIGNOFF PASS pcl: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The project's checks on the same layout gave these lines:

.. code-block:: text

   PASS  gated_flops_pct         99.5  12340 of 12400 flops behind clock gates
   PASS  slvt_cells_pct           0.0  0 of 56164 standard cells are SLVT
   PASS  utilization_pct         52.9  synthesized cells and macros over the core
   PASS  clock_skew_clk_core     39.9  ps of skew at the registers, slow corner
   PASS  macro_clock_gate         7.4  um from g_grid[3].u_grid_bank.u_ram/clk to its gate
   PASS  xcheck control outputs known from 4 cycles into reset through 1000 idle cycles
   PASS  scan_shift 9 chains shifted for 3094 cycles, every bit as expected
   PASS  power_idle_pct          12.1  standard-cell power of the idle window over the workload's
   PASS  power_quarter_pct       30.1  standard-cell power of the quarter window over the workload's
   PASS  power_idle_macro_mw    1.031  power of the 8 macros in the idle window, at most 1.134 mW
   PASS  macro clock workload (and the eleven other bench runs)

The worst static drop of each rail and its place are listed below, with the
macro power that the analysis loaded.

====== ========== ========= ====================================
Rail   Drop       Drop (%)  Worst place
====== ========== ========= ====================================
VDD    5.55 mV    0.79%     ``g_record[2]`` (216.94, 74.4 um)
VSS    5.39 mV    0.77%     ``g_record[3]`` (216.94, 42.0 um)
====== ========== ========= ====================================

=================== ======= ================ ========= ================ ======
Master              Count   Liberty          Added     Counted          Stated
=================== ======= ================ ========= ================ ======
fakeram_256x128     4       0.163-0.222 mW   3.87 mW   4.03-4.09 mW     4 mW
fakeregfile_64x64   4       0.143 mW         1.87 mW   2.01 mW          2 mW
=================== ======= ================ ========= ================ ======

The drop fell from the 1.72% and 1.64% of run R3 because each record macro
now counts 2.01 mW instead of 4.70 mW.

The main figures are compared with run R3 of release 1.0 below.

============================== ================== ==================
Figure                         R3                 R5
============================== ================== ==================
synthesized cells              45,385             45,350
placed cells                   52,821             56,164
utilization, final             60.0%              61.2%
setup slack, SS ``func``       +50.2 ps           +56.5 ps
setup slack, SS ``shift``      +256.5 ps          +277.5 ps
hold slack, FF, both modes     +7.3 ps            +13.2 ps
clock latency, skew            319 ps, 32.6 ps    323 ps, 39.7 ps
port skew                      17.3 ps            28.0 ps
clock slew at the registers    24.5 ps            24.8 ps
router violations              0                  0
DRC beyond a stock block       0                  0
static drop, VDD and VSS       1.72%, 1.64%       0.79%, 0.77%
power of the workload          40.1 mW            29.1 mW
signal wire length             370,486 um         368,690 um
coverage, lines and branches   99.7%, 97.9%       99.7%, 98.0%
mutants caught, all, control   90%, 90%           90%, 95%
============================== ================== ==================

The ECO's cells account for most of the 3,343 added placed cells. The
workload power of the sign-off includes the fixed macro power of 22.96 mW.

4. Not checked
==============

The bumps' current rating and the top level's own drop are outside the
block. Four mutants survive (section 4 of the README), all caught by
``make check-intent``. The macro clock check ran on the RTL, not on the
netlist.
