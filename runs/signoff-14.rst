.. =============================================================================
.. signoff-14.rst
.. Full sign-off of the 850 MHz grade in release 1.5
.. =============================================================================

==================================================
Runs R14 and R16: the 850 MHz grade in release 1.5
==================================================

1. Runs
=======

``make signoff SIGNOFF_ARGS=--record`` ran on clean checkouts beside the
locked copy, each with an empty build folder: run R14 on ``2680871``, the
first commit that takes the core period from the speed grade, and run R16
on ``0d565e0``, whose build inputs are those of release 1.5. Both rebuilt
the block from RTL to GDS and the hand-off views, ran ``signoff run
signoff/pcl.toml`` in full and then the project's own checks. R16 ran
beside run R15 of the 1 GHz grade. The constraint files of both commits take
the period from ``PCL_CORE_PERIOD_PS``, which the build and the sign-off
configuration set to 1176 ps, and the hand-off constraints carry it written
in.

2. Result
=========

Both runs ended in ``SIGNOFF PASS`` with 29 checks passed, and their final
DEF (sha256 ``6efa15e068f3``) equals run R12's byte for byte, so every
figure of run R12 (``runs/signoff-12.rst``) stands. Both rewrote
``runs/signoff.csv`` unchanged. R14's project checks all passed, and its
make ended with status 0 after 117 minutes. These lines of run R16 show the
deciding checks:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  lvs          7 of 7 items passed, 449 s
   PASS  equiv        6 of 6 items passed, 534 s
   PASS  slack        36 of 36 items passed, 1221 s
   PASS  ir           2 of 2 items passed, 2764 s
   PASS  gatesim      24 of 24 items passed, 3102 s
   PASS  drc          3 of 3 items passed, 3443 s
   PASS  mutants      2 of 2 items passed, 3685 s
   SIGNOFF PASS pcl: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's checks of R14 added these lines to those of run R12:

.. code-block:: text

   PASS  slvt_cells_pct             0.0  0 of 60786 standard cells are SLVT, at most 32%
   PASS  vt_clock_slvt                0  SLVT cells on the clock tree, none allowed
   PASS  vt_hold_slvt                 0  SLVT hold buffers, none allowed
   PASS  power_idle_pct            12.8  estimated cell power of the idle window over the workload's, at most 15%
   PASS  views         grade 850 MHz, 4 views, 0 faults

R16's project checks printed 124 PASS lines and no FAIL, with the same
figures as R14's and R12's, and its make ended with status 0 after 113
minutes.
