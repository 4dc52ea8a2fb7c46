.. =============================================================================
.. release-3.rst
.. Release run of pcl 1.2
.. =============================================================================

===========================
Run R8: release run of 1.2
===========================

1. Run
======

Run R8 made release 1.2 from commit ``0fac209``, tagged ``v1.2``, in two
steps on one clean checkout beside the locked copy:

1. ``make signoff SIGNOFF_ARGS=--record`` with an empty build folder rebuilt
   the block from the RTL to GDS and the hand-off views, ran ``signoff run
   signoff/pcl.toml`` in full with ``--record``, and then the project's own
   checks on the signed layout. Synthesis and layout to the hand-off views
   took six minutes, and the sign-off run 54.
2. ``signoff run signoff/pcl.toml --release -j 4 --out build/release`` then
   judged the same checkout and build at the release bars. It took
   62 minutes, beside a run of the
   test command on a clean clone of the same commit.

Commit ``0fac209`` differs from ``54227ac``, the commit of run R7, only in
documents and run records. The final DEF (sha256 ``98624a2e00eb``) and every
hand-off view of run R8 are equal byte for byte to those of run R7, and the
sign-off command rewrote ``runs/signoff.csv`` with the same content, so the
figures of ``runs/signoff-7.rst`` and ``runs/power-6.rst`` stand for this
commit too. Nothing was pending.

2. Result
=========

The full sign-off ended in ``SIGNOFF PASS`` with 29 checks passed and five
not applicable (frozen, antenna, levels, faults, and record, which
``--record`` writes), and ``make signoff`` ended with status 0. These lines
of its report show the deciding checks:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 1096 s
   PASS  slack        36 of 36 items passed, 1566 s
   PASS  power        4 of 4 items passed, 2568 s
   PASS  ir           2 of 2 items passed, 2738 s
   PASS  gatesim      24 of 24 items passed, 2937 s
   PASS  drc          3 of 3 items passed, 3001 s
   PASS  mutants      2 of 2 items passed, 3218 s
   SIGNOFF PASS pcl: 29 passed; not applicable: frozen, antenna, levels,
   faults, record

The project's checks (``make checks``) then passed on the signed layout,
and ``make signoff`` ended with status 0. These lines of their log give the
figures of the targets, all equal to run R7's:

.. code-block:: text

   PASS  gated_flops_pct         99.5  12340 of 12400 flops behind clock gates, at least 90%,
                                       not counting 62 idle spare flops
   PASS  slvt_cells_pct           0.0  0 of 60422 standard cells are SLVT, at most 32%
   PASS  utilization_pct         54.9  synthesized cells and macros over the core, target 53 +- 3
   PASS  clock_skew_clk_core     36.5  ps of skew at the registers, slow corner, at most 117.6 ps
   PASS  power_idle_pct          12.1  standard-cell power of the idle window over the workload's, at most 15%
   PASS  power_quarter_pct       29.7  standard-cell power of the quarter window over the workload's, at most 40%
   PASS  power_idle_macro_mw    1.031  power of the 8 macros in the idle window, at most 1.134 mW
   PASS  dense_rate              0.9286  pixels per lane per cycle, at least 0.9
   PASS  dense_drain_cycles        2248  cycles from the last beat to the trailer, at most 2,600
   INFO  receding9_rate          0.8538  below 0.9: bank bound 6,678 cycles (bank 2) against 35,556 at 0.9
   INFO  receding8_rate          0.8222  below 0.9: bank bound 8,068 cycles (bank 2) against 35,556 at 0.9
   PASS  revision             0x01 from 8 tie pairs, each kept, fixed and within 2.0 um of its opposite
   PASS  spares_present           589  of 589 listed cells in the layout
   PASS  spare_reach_um          21.8  from _060394_ at (66.99, 30.11) to cluster c02, at most 25 um
   PASS  scan_shift 9 chains shifted for 3094 cycles, every bit as expected
   PASS  cfg_reset 4080 checks in 1729 clk_cfg cycles

Every other line of the checks (intent and macro clock on the twelve bench
runs, the macro gates' distances, the spare cells' ties and outputs, the
X check) passed, and none failed.

The release run gave these lines:

The verdict was ``SIGNOFF PASS`` at the release bars, with 30 checks passed
and four not applicable, and its report gives ``release = true`` with no
check left out (``not_run`` empty). The record check compared every figure
with ``runs/signoff.csv``, and the rebuilt check the committed views with the
built ones:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 511 s
   PASS  slack        36 of 36 items passed, 1871 s
   PASS  power        4 of 4 items passed, 2032 s
   PASS  ir           2 of 2 items passed, 2524 s
   PASS  gatesim      24 of 24 items passed, 3269 s
   PASS  drc          3 of 3 items passed, 3446 s
   PASS  mutants      2 of 2 items passed, 3703 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pcl: 30 passed; not applicable: frozen, antenna, levels, faults

The test command (``.ci/run``, which runs ``make ci``) passed on a clean
clone of ``0fac209`` at the same time, with 7 steps passed and none failed,
in 13 minutes.

3. Hand-off views
=================

``make views`` wrote the files below into ``build/flow/views/`` in run R8,
as in run R7, and ``views/`` holds the seven that the top level takes, equal
byte for byte to these. The first twelve hex digits of each file's sha256 are given.

=================== ============ ========= ====================================
File                sha256       Committed Content
=================== ============ ========= ====================================
``pcl.gds``         230de5dc6fe9 no        layout, SRAM abstracts merged,
                                           dates fixed
``pcl.gds.gz``      a5753e699381 yes       the same, compressed
``pcl.lef``         d7be1f075c88 yes       abstract, the kept M7 tracks open
``pcl.v``           c44feb07a554 yes       final netlist
``pcl_ss.lib``      1248a9841428 yes       timing model, SS
``pcl_ff.lib``      a7e7631fc213 yes       timing model, FF
``pcl_ss.spef``     ac84db30c8e6 no        parasitics, SS
``pcl_ff.spef``     a842df90191d no        parasitics, FF
``pcl_func.sdc``    2e9c6caeb246 yes       constraints of the ``func`` mode
``pcl_shift.sdc``   42b726fe6dd5 yes       constraints of the ``shift`` mode
=================== ============ ========= ====================================

The abstract, the constraints and the pins are those of releases 1.0 and
1.1, so the top level's placement of the block is unchanged. The timing
models and the netlist changed with the write-back buffer, the revision
ties, the spare cells, the clock tree and the ECO.

4. Not checked
==============

The power of the SRAMs is what their Liberty views and the stated figures
give. Glitch power and the top level's own drop are not measured. The DRC
deck ran on 58 of the die's 288 windows. The release run judged the build of
the first step and did not rebuild it.
