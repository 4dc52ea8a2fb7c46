.. =============================================================================
.. sizing.rst
.. Lane count from the first full synthesis
.. =============================================================================

=================================
Run S1: lane count from synthesis
=================================

1. Purpose
==========

The number of reprojection lanes (``LANES``, 1 to 3) is set to the value whose
synthesized cell count comes nearest the planned 50,000 cells. The whole block
was synthesized at each lane count with the project's synthesis script, at the
SS corner with LVT and RVT cells and the ``func`` constraints. The RTL was that
of commit ``4829610`` with the first version of the input unit, which was then
still being tested (it differs from the committed one only in a trailer
counter).

2. Result
=========

The flat cell counts at the three lane counts are shown below. Cells include
buffers, inverters, ties and the eight macros.

======= ======== =============== ====================
LANES   Cells    Area (um2)      Distance from 50,000
======= ======== =============== ====================
1       34,757   12,137          15,243
2       45,096   13,713          4,904
3       55,740   15,297          5,740
======= ======== =============== ====================

``LANES`` stays at 2. The area includes 6,554 um2 of macros.

3. Cells per unit
=================

A second synthesis at two lanes kept the units apart, so their cells could be
counted. Boundaries stop some optimization, so this run gave 46,369 cells in
all. The clock gate, synchronizer and macro wrappers are counted in the unit
that holds them.

===================== ======= =========== =================================
Unit                  Cells   Plan        Note
===================== ======= =========== =================================
``pcl_reproject`` x2  15,953  20,000      7,979 and 7,974
``pcl_wbuf``          8,318   8,000
``pcl_labeler``       6,755   6,000
``pcl_record``        3,507   4,500
``pcl_regs``          3,120   4,000       with ``pcl_cfg_port``: 3,386
``pcl_grid_port``     2,824   1,500       port registers of four banks
``pcl_point_fifo`` x2 2,571   2,000
``pcl_axis_in``       1,853   600
``pcl_desc_out``      766     1,000
``pcl_frame_ctrl``    392
``pcl_cfg_port``      266
top level             44
===================== ======= =========== =================================

The reprojection lanes are smaller than planned, and the grid port and input
unit larger. The grid port holds a registered request and a registered read
word for each bank, 1,100 flops in all.
