.. =============================================================================
.. rebuild-1.rst
.. Rebuild of releases 1.0 and 1.1 at their tags
.. =============================================================================

================================================
Run B1: rebuild of releases 1.0 and 1.1
================================================

1. Run
======

Each of the tags ``v1.0`` (commit ``3ae8174``) and ``v1.1`` (commit
``04f429a``) was checked out in a clean clone with an empty build folder
and built with these commands, four threads each, both at once, on the
machine and tools of run R8:

.. code-block:: text

   make ci THREADS=4
   make THREADS=4

Each took about 17 minutes in all.

2. Result
=========

Both tags built from the RTL to GDS and the hand-off views, and the
floorplan check passed on both (``check_floorplan: all passed``). The views
that they wrote are equal byte for byte to those that their release records
(``runs/release-1.rst`` and ``runs/release-2.rst``) list, but for the GDS.
The first twelve hex digits of each sha256 are given.

=================== ============ ============
File                ``v1.0``     ``v1.1``
=================== ============ ============
``pcl.lef``         d7be1f075c88 d7be1f075c88
``pcl.v``           7d42bf20dff7 62d0124b06d6
``pcl_ss.lib``      f5abcd38fd77 826cf7ff7667
``pcl_ff.lib``      5525c6905a96 c8ec52cd4b59
``pcl_ss.spef``     f652c4ba939f 1c56e46f3d47
``pcl_ff.spef``     09be35a1c52f 6349718ab729
``pcl_func.sdc``    2e9c6caeb246 2e9c6caeb246
``pcl_shift.sdc``   42b726fe6dd5 42b726fe6dd5
=================== ============ ============

The GDS differs at both tags, since their stream writer dated every
structure with the time of the run; the dates were fixed only from release
1.2 on.

The test command passed at ``v1.1`` with 7 steps passed and none failed. At
``v1.0`` it ended with 5 passed and 2 failed: both failed steps (the
testbench's sign-off and the early sign-off of the placed design) failed on
the sign-off's lock check alone, ``1 of 29 locked files are missing or
changed: signoff/pcl.limits.toml``, because the specification's limits
changed for release 1.1 (each SRAM macro's stated power) and the sign-off
command compares the committed copy with the current lock. Every other
check of those two steps passed there.

3. Not checked
==============

The sign-off was not run in full at either tag, and the layouts' DEF files
were not compared with the earlier builds, which kept no DEF digest.
