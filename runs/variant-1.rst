.. =============================================================================
.. variant-1.rst
.. One netlist laid out under two via columns
.. =============================================================================

==================================================
Run V1: one netlist laid out under two via columns
==================================================

1. Run
======

Commit ``43b5f2b`` was laid out twice with ``make THREADS=8 finish``, each
time in an empty build folder. Both builds took the synthesized netlist of
the release build (sha256 ``1288f08e32f7``), whose synthesis stamp matches
the commit's inputs, so synthesis was not run again. The first build is the
candidate layout as committed. Its final DEF (sha256 ``6efa15e068f3``) is
equal byte for byte to that of the release build of the same commit, so the
flow repeated at 8 threads. The variant changed one line of
``flow/pdn.tcl`` back to the M7 to M8 via columns of run R9 (``-max_rows
20`` in place of 17) and nothing else. Each layout took about 6 minutes.

``make THREADS=4 check-hold``, ``make THREADS=4 check-clock`` and ``make
-j2 check-power`` then ran on each final layout. The power check took 20
minutes, with both builds at once.

2. Where the layouts part
=========================

The place of every cell was compared between the stage databases of runs R9
and R10 and between the two builds of this run. The results are listed
below.

===================== ================================ ================================
Stage                 R9 against R10                   43b5f2b against 20 cuts
===================== ================================ ================================
floorplan and grid    equal                            equal
global placement 3_3  equal                            equal
resized 3_4           equal                            equal
detailed 3_5          46,554 of 62,607 cells moved     46,728 of 62,412 cells moved
clock tree 4_cts      48,552 moved, 4,709 resized      50,668 moved, 3,719 resized
===================== ================================ ================================

The cells of stage 3_5 moved by a median of 0.27 um. The via columns are the
only difference of the databases up to there. The grid has 5,332 landings
from M7 to M8. With columns of 17 cuts each landing holds 1.312 um of M7
(90,644 cuts in all). The variant has 20 cuts and 1.552 um of M7 under full
straps and 18 cuts and 1.392 um where the straps end at the north edge
(106,392 cuts).

Stage 3_5 runs ``detailed_placement``, ``improve_placement`` and
``optimize_mirroring``. Legalization gave the same result under both grids
(399,712.7 um of wire in runs R9 and R10, 408,621.4 um here). The
improvement step then ended at different places:

.. code-block:: text

   R9       Final HPWL   385541.3 u   Mirrored 1829 instances
   R10      Final HPWL   385516.6 u   Mirrored 1738 instances
   43b5f2b  Final HPWL   392091.7 u   Mirrored 1855 instances
   20 cuts  Final HPWL   392136.7 u   Mirrored 1898 instances

The improvement step weighs room for routes as well as wire length and
timing, and the grid's landings stand on M7, the flow's top routing layer.
Stage 3_5 was run again from each saved 3_4 database outside the build
folders. With the flow's settings it gave each recorded placement exactly.
With the room for routes taken out of its aims it gave one placement for
both grids, 382,835.2 um for R9 and R10 and 388,897.4 um for the two builds
here. Global placement also runs routability-driven, but its placement was
equal under both grids. The change therefore enters through the improvement
step's reading of the grid, not through global placement, the global router
or the timing weights. The step anneals, so a small change of its cost at
the landings sends the moves elsewhere over the whole die.

From the clock tree on, every stage starts from a different placement. The
tree of R9 had 1,174 buffers in 12 levels (latency 342 to 366 ps), that of
R10 1,207 in 14 levels (380 to 402 ps). The hold repair after the tree found
787 and 1,085 endpoints and added 2,584 and 3,795 buffers.

3. Result
=========

The figures of both builds are listed below. The ECO figures are those of
``build/flow/eco.rpt`` after the stage, by the flow's own timing. Skew and
clock penalty come from ``make check-clock`` at SS with extracted
parasitics.

============================== ============ ============
Figure                         43b5f2b      20 cuts
============================== ============ ============
hold buffers                   1,845        2,041
scan hop into SI               171          170
SRAM input                     479          573
register to register           1,188        1,222
other                          7            76
added after the tree           738          982
added after global route       942          853
added by the ECO               165          206
ECO cells resized              199          79
ECO setup slack after          +54.2 ps     +57.5 ps
ECO hold slack after           +10.1 ps     +12.3 ps
skew ``clk_core``, SS          28.5 ps      26.5 ps
clock penalty, largest         49.3 ps      53.8 ps
clock penalty, mean            32.9 ps      30.2 ps
tree buffers and inverters     1,233        1,230
tree levels                    13           13
placed standard cells          60,786       60,821
``power_idle_pct``             12.8         11.3
``power_quarter_pct``          30.6         29.3
============================== ============ ============

The variant holds 196 more hold buffers (10.6%). The SRAM inputs took 94 of
them. In the candidate grid bank 3 takes no buffer, and its clock leads its
senders by 110.6 ps at SS, against 92.3 ps in the variant, whose bank 3
takes 202. The output ports took 69 more, all added after global route.
Both builds stay under every hold limit (SRAM 600, scan 300, all 2,500).

4. Idle power
=============

The idle ratio moves by 1.5 points, and almost all of it is the clock
network. The power of the idle window is split below, in mW.

============================== ============ ============
Part                           43b5f2b      20 cuts
============================== ============ ============
clock network                  0.525        0.462
registers                      0.059        0.059
logic (leakage)                0.019        0.018
cells, idle                    0.603        0.539
cells, workload                4.698        4.762
============================== ============ ============

In the idle window only the root's share of the tree runs. It feeds the same
69 ungated sinks in every layout: 20 first-level clock gates and 49
registers outside gates (37 in the input unit, 6 in the register port, 5 in
frame control and 1 reset synchronizer). The tree reaches them through 87
buffered nets in the candidate and 70 in the variant, which toggle in every
cycle. The variant's workload also draws 1.4% more, which takes 0.2 points
off its ratio. Runs R9 and R10 show the same pattern. Their idle clock
network drew 0.397 and 0.542 mW through 40 and 79 running nets, while the
registers drew 0.058 mW in both.

5. Not checked
==============

Neither layout was signed off or checked for DRC. The variant's columns
are those that broke rule V7.M7.EN.1 at the north edge in run R9 and are
expected to break it again. The slack figures are the flow's and the clock
check's, not sign-off's. One variant gives one more draw, not the spread of
these figures over many layouts of the netlist.
