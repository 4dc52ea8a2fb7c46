.. =============================================================================
.. release-6.rst
.. Release runs of pcl 1.5, both grades
.. =============================================================================

=========================================
Runs R17 and R18: release runs of 1.5
=========================================

1. Runs
=======

Runs R17 and R18 made release 1.5 from commit ``43b1dc3``, each on a clean
checkout beside the locked copy with an empty build folder, side by side:

1. ``make all`` (R17) and ``make all GRADE=1ghz`` (R18) rebuilt the grade
   from the RTL to GDS and its hand-off views and checked the floorplan.
2. ``signoff run signoff/pcl.toml --release -j 4 --out build/release``
   (R17) and ``signoff run signoff/pcl_1ghz.toml --release -j 4 --out
   build/release`` (R18) judged each checkout and build at the release
   bars, in 71 and 72 minutes.

Commit ``43b1dc3`` differs from ``0d565e0``, the commit of runs R15 and
R16, in documents, run records, ``runs/signoff.csv`` with the 1 GHz
grade's figures, and the test command's list of steps. The final DEFs
(sha256 ``6efa15e068f3`` and ``9716d663639f``) equal those of R16 and R15, so the
figures and project checks of those runs stand for this commit too; the
project's checks were not run again on these builds. Nothing was pending.
The test command passed on a clean clone of ``43b1dc3`` with an empty
``HOME`` (8 passed, 0 failed, 14 minutes).

2. Result
=========

Both runs ended in ``SIGNOFF PASS`` with 30 checks passed and four not
applicable (frozen, antenna, levels, faults), and both ``report.json`` files
hold ``release`` true and nothing not run. These lines of the reports show
the deciding checks:

.. code-block:: text

   R17, 850 MHz, signoff/pcl.toml
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 941 s
   PASS  slack        36 of 36 items passed, 1323 s
   PASS  ir           2 of 2 items passed, 3186 s
   PASS  gatesim      24 of 24 items passed, 3781 s
   PASS  drc          3 of 3 items passed, 4002 s
   PASS  mutants      2 of 2 items passed, 4260 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pcl: 30 passed; not applicable: frozen, antenna, levels, faults

   R18, 1 GHz, signoff/pcl_1ghz.toml
   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 372 s
   PASS  slack        36 of 36 items passed, 1218 s
   PASS  ir           2 of 2 items passed, 3227 s
   PASS  gatesim      24 of 24 items passed, 3823 s
   PASS  drc          3 of 3 items passed, 4040 s
   PASS  mutants      2 of 2 items passed, 4282 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pcl_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults

The record checks confirmed the figures of ``runs/signoff.csv`` that runs
R16 and R15 wrote, among them setup +61.8 and +40.9 ps at SS in ``func``,
hold +10.5 and +11.1 ps at FF, and 29.0 and 34.4 mW of workload power. The
rebuilt checks found the committed views of each grade equal to the ones
just built, ``views/`` for 850 MHz and ``views/1ghz/`` for 1 GHz.

3. Not checked
==============

The DRC deck ran on 65 of the die's 325 windows in each run. The project's
own checks ran in runs R15 and R16, not on these builds.
