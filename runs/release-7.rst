.. =============================================================================
.. release-7.rst
.. Record runs R21 and R22 and release runs R23 and R24 of pcl 1.6
.. =============================================================================

=====================================================
Runs R21 to R24: record and release runs of 1.6
=====================================================

1. Runs
=======

Runs R19 and R20 built ``86ef10a`` from clean checkouts with empty build
folders (``make signoff SIGNOFF_ARGS=--record``, with ``GRADE=1ghz`` for
R20). Their sign-off failed only on ``rebuilt``, against release 1.5's
views; the views and pictures of ``5c3ce18`` were copied from these builds
by ``make handoff`` and ``make pictures``, and their power checks are
runs W10 and W11 (netlists sha256 ``6517dd79dfec`` and ``06eaaf16febc``).

Runs R21 (850 MHz) and R22 (1 GHz) ran the same command on clean checkouts
of ``5c3ce18`` with empty build folders, at 8 threads, side by side. They
ran outside the folder that holds the locked copy, so their lock check was
not applicable; the release runs below passed it. Both ended in
``SIGNOFF PASS`` (28 passed; not applicable: lock, frozen, antenna,
levels, faults, record), and ``make checks`` printed no FAIL line on
either. The final netlists and DEF of the 850 MHz build equal those of R19.
The metal-only drill D4 ran on a third build of ``5c3ce18`` whose final
DEF (sha256 ``63819842400f``) equals R19's.

Runs R23 (850 MHz) and R24 (1 GHz) made release 1.6 from commit
``2d2981c``, each on a clean checkout beside the locked copy with an empty
build folder: ``make all`` (with ``GRADE=1ghz`` for R24), then
``signoff run signoff/pcl.toml --release -j 4 --out build/release`` and
``signoff run signoff/pcl_1ghz.toml --release -j 4 --out build/release``.
Commit ``2d2981c`` differs from ``5c3ce18`` in the README and
``runs/signoff.csv``.

2. Result
=========

.. code-block:: text

   R23, 850 MHz: SIGNOFF PASS pcl: 30 passed; not applicable: frozen, antenna, levels, faults
   R24, 1 GHz:   SIGNOFF PASS pcl_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults

Both release runs passed lock, rebuilt (7 of 7 views equal to the
committed ones), slack, ir, record and every other check run. The figures
of runs R21 and R22 are those of ``runs/signoff.csv``: setup +61.5 and
+35.8 ps at SS in ``func``, hold +10.7 and +11.8 ps at FF, workload power
29.0 and 34.4 mW.

Run D4, the metal-only drill of ``eco/drill/patch.tcl`` on the 850 MHz
layout (``make metal-eco``, ``make metal-eco-bad``, ``make
signoff-eco``): the patch applied unchanged (7 cells, 10 nets, 8 nets
rerouted, flow setup +53.8 ps and hold +10.4 ps before and after), the stage
refused its five bad patches, and the drill's sign-off ended:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 104 s
   PASS  frozen       5 of 5 items passed, 340 s
   PASS  lvs          7 of 7 items passed, 465 s
   PASS  equiv        6 of 6 items passed, 617 s
   PASS  slack        36 of 36 items passed, 928 s
   PASS  routing      6 of 6 items passed, 1419 s
   PASS  rtl          7 of 7 items passed, 1469 s
   PASS  drc          3 of 3 items passed, 2134 s
   SIGNOFF PARTIAL pcl_drill (not signed off): 8 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, crossings, placement, macros, grid, antenna, power, ir, corners, parasitics, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

3. Not checked
==============

The DRC deck ran on 65 of the die's 325 windows. The project's own checks
ran in R21 and R22, not on the release builds. The builds of R19 to R22
were removed once read, so the figures above come from their logs. The
drill's testbench and gate-level simulation were not run, as in D3.
