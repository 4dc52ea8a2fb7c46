.. =============================================================================
.. release-5.rst
.. Release run of pcl 1.4
.. =============================================================================

============================
Run R13: release run of 1.4
============================

1. Run
======

Run R13 made release 1.4 from commit ``0b98a2e``, tagged ``v1.4``, on a
clean checkout beside the locked copy with an empty build folder:

1. ``make finish views check-floorplan`` rebuilt the block from the RTL to
   GDS and the hand-off views and checked the floorplan, in 6 minutes.
2. ``signoff run signoff/pcl.toml --release -j 4 --out build/release``
   judged that checkout and build at the release bars. It took
   72 minutes, beside a run of the test command on a clean clone of
   the same commit (7 passed, 0 failed).

Commit ``0b98a2e`` differs from ``2c72b48``, the commit of run R12, in
documents and run records and in the congestion picture's script and its
make rule, which report the bank field's usage and change no layout or
view. The final DEF
(sha256 ``6efa15e068f3``) equals that of run R12, so the figures of
``runs/signoff-12.rst`` and ``runs/power-8.rst`` and the project's checks
of run R12 stand for this commit too; the project's checks were not run
again on this build. Nothing was pending.

2. Result
=========

The release run ended in ``SIGNOFF PASS`` with 30 checks passed and four
not applicable (frozen, antenna, levels, faults). Its ``report.json`` holds
``release`` true and nothing not run. These lines of the report show the
deciding checks:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 613 s
   PASS  slack        36 of 36 items passed, 1836 s
   PASS  power        4 of 4 items passed, 2678 s
   PASS  ir           2 of 2 items passed, 3442 s
   PASS  gatesim      24 of 24 items passed, 3715 s
   PASS  drc          3 of 3 items passed, 4082 s
   PASS  mutants      2 of 2 items passed, 4283 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pcl: 30 passed; not applicable: frozen, antenna, levels, faults

The record check confirmed each of the 23 figures of ``runs/signoff.csv``
that run R12 wrote, among them setup +61.8 ps at SS in ``func``, hold
+10.5 ps at FF, a drop of 0.97% and 29.0 mW of workload power.

3. Not checked
==============

The DRC deck judges a sample of the die's windows. The project's own checks
were run on the layout of run R12, which this build repeats byte for byte,
and not on this build itself.
