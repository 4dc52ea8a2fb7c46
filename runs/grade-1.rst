.. =============================================================================
.. grade-1.rst
.. Setup paths of release 1.4 at 1 GHz
.. =============================================================================

=================================================
Run G1: the 1 GHz grade's first measurement
=================================================

1. Run
======

``scripts/path_classes.tcl`` of commit ``87ea1c8`` read the routed layout of
run R12 (final DEF sha256 ``6efa15e068f3``, SPEF ``b9d21c0efaf4``) at the SS
corner with the flow's extracted parasitics, the functional constraints and
the LEFs and Liberty views of the L, R and SL cells and both macros, as
``make report-paths`` sets them. It ran twice by hand on 2 threads each, with
``PCL_CORE_PERIOD_PS=1176`` and ``=1000``, like this:

.. code-block:: text

   PCL_CORE_PERIOD_PS=1000 LEFS=... LIBS=... DEF=.../6_final.def SPEF=.../6_final.spef \
     SDC=constraints/pcl_func.sdc openroad -no_splash -threads 2 -exit scripts/path_classes.tcl

Each run took about 9 minutes. The layout is that of release 1.4, built for
850 MHz, so the 1000 ps figures show what the 1 GHz grade must gain over it.
They are not a layout of the grade.

A path takes the first class that it matches: ports, then the crossings
between the clocks, then the labeler's equivalence loop (lookup, merge and
table rewrite registers of ``u_labeler``, and the table's gate enables),
the record macros, every path into ``g_lane[*].u_reproject``, the clock gate
enables, the grid banks, and all other paths between registers.

2. Agreement with release 1.4
=============================

At 1176 ps the worst path is ``g_lane[0].u_reproject.s6_r[9]`` to
``s7_b_high[21]`` at +54.0 ps, as the flow's own timing gave it (run D3).
The sign-off's +61.8 ps of run R12 comes from its own extraction. The record
macros' read address (92.9 to 113.7 ps), read gate (168.5 to 190.0 ps) and
read-merge-write (170.1 to 322.9 ps) equal those of ``make check-clock`` on
the same layout (PCL Point Clusterer Specification, section 13.7), and so do the sums of the
two halves. The design's worst path equalled the worst of the classes in
both runs (``PASS  paths_covered``).

3. Result
=========

The worst setup path of each class is listed below. Slack is in ps at SS.
Depth counts the logic cells between the launch and the capture register,
buffers and inverters apart. The Vt mix counts the cells from launch to
capture, both registers included, as L/R/SL.

============================ ======== ======== ===== ====== ======= ========================================== ==========================================
Class                        1176 ps  1000 ps  Depth Buffer Vt mix  Start                                      End
============================ ======== ======== ===== ====== ======= ========================================== ==========================================
labeler loop                 +68.5    -107.5   18    7      23/4/0  ``u_labeler.lookup_label[10]``             ``u_labeler.next_label[4]``
record 0 read address        +107.3   -68.7    14    4      14/5/0  ``u_record.resolve_label[0]``              ``g_record[0]`` ``raddr_in[4]``
record 0 read gate           +181.7   +5.7     13    2      13/4/0  ``u_record.resolve_label[0]``              ``g_record[0]`` ``u_cg_read`` ENA
record 0 read-merge-write    +170.1   -5.9     14    5      9/11/0  ``g_record[0]`` ``rdata_out[19]``          ``u_record.write_fields[31]``
record 1 read address        +92.9    -83.1    14    4      14/5/0  ``u_record.resolve_label[0]``              ``g_record[1]`` ``raddr_in[4]``
record 1 read gate           +168.5   -7.5     13    2      13/4/0  ``u_record.resolve_label[0]``              ``g_record[1]`` ``u_cg_read`` ENA
record 1 read-merge-write    +271.6   +95.6    13    2      6/10/0  ``g_record[1]`` ``rdata_out[55]``          ``u_record.write_fields[149]``
record 2 read address        +110.7   -65.3    14    4      14/5/0  ``u_record.resolve_label[0]``              ``g_record[2]`` ``raddr_in[4]``
record 2 read gate           +185.0   +9.0     13    2      13/4/0  ``u_record.resolve_label[0]``              ``g_record[2]`` ``u_cg_read`` ENA
record 2 read-merge-write    +218.6   +42.6    15    3      6/13/0  ``g_record[2]`` ``rdata_out[24]``          ``u_record.write_fields[182]``
record 3 read address        +113.7   -62.3    14    4      14/5/0  ``u_record.resolve_label[0]``              ``g_record[3]`` ``raddr_in[4]``
record 3 read gate           +190.0   +14.0    13    2      13/4/0  ``u_record.resolve_label[0]``              ``g_record[3]`` ``u_cg_read`` ENA
record 3 read-merge-write    +322.9   +146.9   11    1      1/12/0  ``g_record[3]`` ``rdata_out[15]``          ``u_record.write_fields[214]``
reprojection                 +54.0    -122.0   21    4      26/1/0  ``g_lane[0].u_reproject.s6_r[9]``          ``g_lane[0].u_reproject.s7_b_high[21]``
clock gate enables           +82.4    -93.6    14    6      20/2/0  ``u_wbuf.g_look[1].tag[6]``                ``u_wbuf.g_slot[0].u_cg_slot`` ENA
grid banks                   +707.4   +531.4   0     1      0/2/0   ``u_grid_port.g_bank[3].request_wdata[63]`` ``g_grid[3]`` ``wd_in[63]``
``s_axis`` in                +130.0   -46.0    4     5      6/4/0   ``s_axis_tid[1]``                          ``u_axis_in.frame_cfg[99]``
``s_axis`` out               +439.1   +263.1   0     2      0/3/0   ``u_axis_in.s_axis_tready``                ``s_axis_tready``
``m_axis`` in                +67.0    -109.0   5     6      6/6/0   ``m_axis_tready``                          ``u_desc_out.m_axis_tdata[38]``
``m_axis`` out               +303.1   +127.1   0     2      1/2/0   ``u_desc_out.m_axis_tvalid``               ``m_axis_tvalid``
``cfg`` in                   +2429.5  +2429.5  1     1      0/3/0   ``cfg_req``                                ``u_cfg_port.u_cg_held`` ENA
``cfg`` out                  +2259.4  +2259.4  1     4      0/6/0   ``rst_cfg``                                ``cfg_ack``
reset and scan in            +273.3   +185.3   0     6      0/7/0   ``scan_in[4]``                             ``u_labeler.top_high[10]`` SI
reset and scan out           +328.9   +240.9   0     3      0/4/0   ``g_lane[0].u_point_fifo...point[3]``      ``scan_out[1]``
``clk_cfg`` and ``clk_core`` +235.7   +59.7    8     6      0/16/0  ``u_cfg_port.held_addr[0]``               ``u_cfg_port.read_data[12]``
other, register to register  +56.6    -119.4   19    4      24/1/0  ``u_labeler.partial_row_min[3]``           ``u_labeler.update_sum_r2[21]``
============================ ======== ======== ===== ====== ======= ========================================== ==========================================

Every class kept its worst path at both periods. The sums of the two halves
of each record macro's two-cycle path are listed below, in ps.

============= ============ ============ ==========================
Record macro  Sum, 1176 ps Sum, 1000 ps Read address + merge, 1000
============= ============ ============ ==========================
0             +277.4       -74.6        -68.7 + -5.9
1             +364.5       +12.5        -83.1 + +95.6
2             +329.3       -22.7        -65.3 + +42.6
3             +436.6       +84.6        -62.3 + +146.9
============= ============ ============ ==========================

4. Reading
==========

At 1.000 ns nine classes fail. The reprojection lacks 122.0 ps, the other
paths 119.4 ps (the labeler's statistics adders), the ``m_axis_tready``
input 109.0 ps, the labeler's equivalence loop 107.5 ps, the clock gate
enables 93.6 ps (the write-back buffer's slot gates), the record read
address 62.3 to 83.1 ps, the ``s_axis`` input 46.0 ps, record 1's read gate
7.5 ps and record 0's read-merge-write 5.9 ps. The port budgets are fixed
in ps, so the port paths also lose the whole 176 ps of the period.

Each record macro's two halves lose 352 ps together. Records 0 and 2 lack
74.6 and 22.7 ps over the pair, which must come from the logic and placement
of the lookup, merge and bypass. Records 1 and 3 keep a positive sum, but
their read address lacks more than their present lead at SS (83.5 and 58.8
ps), so the lead cannot balance the halves without going below the hold
floor of about 60 ps. The read address and the read gate share their first
13 cells from ``resolve_label``.

The grid banks keep 531 ps and the crossings 59.7 ps. No data path of the
layout holds an SLVT cell. The failing paths inside the block have 13 to 21
logic levels and are mostly LVT already. What an SLVT swap gains on them was
not measured.

5. Not checked
==============

The figures use the flow's extraction, not the sign-off's, which gave 7.8
ps more on the worst path at 1176 ps. Only the SS corner and the ``func``
mode were read. Hold was not read. ``make report-paths`` itself was not run
on this layout. ``make report-paths-bad`` ran on it, at 1176 ps, with
``FINAL_DEF`` and ``FINAL_SPEF`` pointed at run R12's files, and passed. Its
copy of the constraints false-paths record 2's read gate, and the report
failed on it as below.

.. code-block:: text

   FAIL  record_2_read_gate               -  no setup path in the class
   PASS  paths_covered                  54.0  ps overall against 54.0 ps, the worst of 25 classes
