.. =============================================================================
.. release-2.rst
.. Release run of pcl 1.1
.. =============================================================================

===========================
Run R6: release run of 1.1
===========================

1. Run
======

``signoff run signoff/pcl.toml --release`` was run on commit ``04f429a``,
tagged ``v1.1``, in the checkout and build folder of run R5. That commit
differs from R5's ``184dd62`` only in documents and run records, so the
layout, views and checks were those that R5 built from the clean checkout.
Nothing was pending, and the record check compared every figure with
``runs/signoff.csv`` of run R5. The run took 47 minutes.

2. Result
=========

The verdict was ``SIGNOFF PASS`` at the release bars, with 29 checks passed
and five not applicable, and its report gives ``release = true`` with no
check left out. The report ended with these lines:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 720 s
   PASS  ir           2 of 2 items passed, 1672 s
   PASS  gatesim      24 of 24 items passed, 2371 s
   PASS  drc          3 of 3 items passed, 2560 s
   PASS  mutants      2 of 2 items passed, 2798 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pcl: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

The project's checks on this layout are those of run R5
(``runs/signoff-5.rst``), and the power runs are recorded as run W5.

3. Hand-off views
=================

``make views`` wrote the files below into ``build/flow/views/`` in run R5.
The first twelve hex digits of each file's sha256 are given.

=================== ============ ==============================================
File                sha256       Content
=================== ============ ==============================================
``pcl.gds``         224f7b34dcb0 layout with the SRAM abstracts merged
``pcl.lef``         d7be1f075c88 abstract, the kept M7 tracks open
``pcl.v``           62d0124b06d6 final netlist
``pcl_ss.lib``      826cf7ff7667 timing model, SS
``pcl_ff.lib``      c8ec52cd4b59 timing model, FF
``pcl_ss.spef``     1c56e46f3d47 parasitics, SS
``pcl_ff.spef``     6349718ab729 parasitics, FF
``pcl_func.sdc``    2e9c6caeb246 constraints of the ``func`` mode
``pcl_shift.sdc``   42b726fe6dd5 constraints of the ``shift`` mode
=================== ============ ==============================================

The abstract, the constraints and the pins are those of release 1.0, so the
top level's placement of the block is unchanged. The timing models and the
netlist changed with the macro clock gates and the ECO.

4. Not checked
==============

The power of the SRAMs is what their Liberty views and the stated figures
give. Glitch power and the top level's own drop are not measured. The DRC
deck ran on 58 of the die's 288 windows. The release run judged the build of
run R5 and did not rebuild it.
