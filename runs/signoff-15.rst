.. =============================================================================
.. signoff-15.rst
.. Full sign-off of the 1 GHz grade
.. =============================================================================

=========================================
Run R15: full sign-off of the 1 GHz grade
=========================================

1. Run
======

``make signoff GRADE=1ghz SIGNOFF_ARGS=--record`` ran on a clean checkout
of ``0d565e0`` beside the locked copy, with an empty build folder, beside
run R16 of the 850 MHz grade. It synthesized the RTL of release 1.3 at
1.000 ns, laid it out in ``build/1ghz/`` to GDS and the grade's views, ran
``signoff run signoff/pcl_1ghz.toml`` in full with ``--record`` and then
the project's checks. The final DEF (sha256 ``9716d663639f``) equals that of
the build from which ``views/1ghz/`` was committed, and the views equal the
committed ones (``rebuilt``). The layout is layout i of run G2.

2. Result
=========

The verdict was ``SIGNOFF PASS`` with 29 checks passed and five not
applicable, in 63 minutes. These lines show the deciding checks:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  lvs          7 of 7 items passed, 376 s
   PASS  equiv        6 of 6 items passed, 571 s
   PASS  electrical   13 of 13 items passed, 1298 s
   PASS  slack        36 of 36 items passed, 1302 s
   PASS  ir           2 of 2 items passed, 1782 s
   PASS  gatesim      24 of 24 items passed, 3260 s
   PASS  drc          3 of 3 items passed, 3557 s
   PASS  mutants      2 of 2 items passed, 3795 s
   SIGNOFF PASS pcl_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record

The timing figures of every mode and corner are listed below, in ps.

====== ======== ======== ======== ======== ======== ========
Mode   Setup SS Hold SS  Setup TT Hold TT  Setup FF Hold FF
====== ======== ======== ======== ======== ======== ========
func   +40.9    +27.1    +136.5   +16.1    +189.6   +11.1
shift  +248.6   +27.1    +490.8   +16.1    +622.8   +11.1
====== ======== ======== ======== ======== ======== ========

The worst setup path at SS in ``func`` runs from the input ``m_axis_tready``
to the descriptor register ``u_desc_out.m_axis_tdata[23]``, within its
590 ps budget outside the block, and in ``shift`` it is the register port's
crossing from ``u_cfg_port.held_addr[4]`` to ``u_cfg_port.read_data[20]``,
bounded to 1,000 ps. The worst hold path at FF is a scan hop into
``u_grid_port.g_bank[3].return_labeler``. The repair's aims of +30 ps setup
and +7 ps hold are kept at sign-off. The static drop is 0.86% on VDD, at the
record macro ``g_record[2]``, and 1.36% on VSS (9.55 mV), at a macro clock
tap beside ``g_record[1]``, against 3%.

The layout has 62,494 placed standard cells of 10,144.9 um2 (59.9% of the
core with the macros), 470,687 um of signal wire and 685,618 vias, with no
router violation. Power of the workload is 34.4 mW at the typical corner,
coverage 99.7% of lines and 98.3% of branches, and 90% of all and of the
control mutants are caught.

3. Project checks
=================

The project's checks of R15 printed 124 PASS lines and no FAIL, and its make
ended with status 0 after 112 minutes. These lines are among them, with the
path classes of ``make report-paths``, which is not part of ``make checks``
and ran on a build of ``0d565e0`` with the same final DEF:

.. code-block:: text

   PASS  utilization_pct        53.41  synthesized cells and macros over the core, 52.5 to 53.5
   PASS  slvt_cells_pct           6.6  4132 of 62494 standard cells are SLVT, at most 32%
   PASS  vt_clock_slvt              0  SLVT cells on the clock tree, none allowed
   PASS  vt_hold_slvt               0  SLVT hold buffers, none allowed
   PASS  vt_spare_slvt              0  SLVT spare cells, none allowed
   PASS  clock_skew_clk_core     34.6  ps of skew at the registers, slow corner, at most 100.0 ps (10% of the period)
   INFO  clock_penalty_max       40.6  ps to the clock, largest of 32 paths between flip-flops
   INFO  clock_penalty_mean      30.6  ps to the clock, mean of the same 32 paths, 29.8 ps CRPR given back on average
   PASS  clock_skew_clk_core     33.7  ps of skew at the registers, fast corner, at most 100.0 ps (10% of the period)
   PASS  power_idle_pct          12.1  standard-cell power of the idle window over the workload's, at most 15%
   PASS  power_quarter_pct       29.8  standard-cell power of the quarter window over the workload's, at most 40%
   PASS  power_idle_macro_mw    1.031  power of the 8 macros in the idle window, at most 1.134 mW (1.1 times their leakage of 1.031 mW)
   PASS  hold_max_sram            299  buffers, SRAM input, at most 600
   PASS  hold_max_scan            224  buffers, scan hop into SI, at most 300
   PASS  hold_max_all            1594  buffers, all hold buffers, at most 2,500
   PASS  views         grade 1 GHz, 4 views, 0 faults
   PASS  paths_covered           35.9  ps overall against 35.9 ps, the worst of 26 classes

The clock check's own bound is 10% of the period. The release's target of
30 ps of register skew is not met (34.6 ps, run G2 gives the cause). The
Vt mix by stage, the budget of each class of path and each macro's clock
are given in the specification, sections 16.3 to 16.5, and the power
windows in run W9.

4. Hold buffers
===============

The 1,594 hold buffers are listed below by class and stage (``make
check-hold``), with area from the cell LEFs and leakage at SS.

==================== ======= ===== ====== ===== ========= =========
Class                Buffers Tree  Route  ECO   Area      Leakage
==================== ======= ===== ====== ===== ========= =========
scan hop into SI     224     81    92     51    18.0 um2  0.50 uW
SRAM input           299     122   160    17    24.6 um2  0.70 uW
register to register 1,068   394   515    159   86.9 um2  2.45 uW
other                3       0     3      0     0.3 um2   0.01 uW
all                  1,594   597   770    227   129.8 um2 3.67 uW
==================== ======= ===== ====== ===== ========= =========

Of the SRAM input buffers, 226 serve grid bank 1, whose tap landed 78 ps
ahead of its senders, 1 a record macro's read side and 72 the write sides.
The largest register-to-register families are listed below with their
timing at FF (``make report-hold-families``), in ps as the mean over each
family's paths: the capture clock less the launch clock (skew), the data
delay without the buffers, and the worst slack without the buffers.

===== ======= ===== ===== ===== =========================================================
Rank  Buffers Skew  Data  Worst Family
===== ======= ===== ===== ===== =========================================================
1     305     31.9  16.1  -36.6 ports ``s_axis_tdata`` to ``u_axis_in.g_queue.entry``
2     152     39.9  14.9  +0.4  ``u_regs.settings`` to ``u_axis_in.frame_cfg``
3     110     36.3  25.9  +15.8 ``u_regs.cameras`` to ``u_axis_in.frame_cfg``
4     33      30.9  16.3  +20.1 ``u_frame_ctrl.frame_info`` to ``u_desc_out.m_axis_tdata``
5     33      34.2  11.6  +9.7  ``u_record.output_fields`` to ``u_desc_out.hold_sum_r2``
6     27      33.4  22.1  +14.9 ``u_wbuf.g_slot.data`` to ``u_grid_port`` request data
7     26      8.4   19.6  -4.6  ports ``cfg_wdata`` to ``u_cfg_port.held_wdata``
8     26      34.9  15.8  +0.3  ``u_axis_in.frame_cfg`` to ``u_frame_ctrl.frame_info``
9     24      34.2  11.8  +9.6  ``u_record.output_fields`` to ``u_desc_out.hold_sum_r``
10    24      31.6  11.4  +12.3 ``u_record.output_fields`` to ``u_desc_out.hold_sum_rc``
===== ======= ===== ===== ===== =========================================================

As at 850 MHz (run H1), the families are wire paths whose capture clock
sits 31 to 40 ps after the launch at FF. A family whose worst bare slack
is positive is buffered because the repair aims at 7 ps plus its own
margin. The descriptor's ``hold_`` families hold 124 buffers against 316 in
the 850 MHz layout.

5. Congestion
=============

The global route over the bank field (``runs/pcl_1ghz_congestion.png``)
uses 66.0% of its routing cells on average, 2,534 cells above 90% and none
above 100%, against 65.1% and 2,147 cells in the 850 MHz layout. The
route has no overflow.

6. Classes of path
==================

``make report-paths GRADE=1ghz`` on the same layout gave the worst setup path
of each class at SS on the flow's extraction. The columns are the slack in
ps, the logic depth, the buffers and inverters, and the L, R and SL cells of
the path, both registers included.

.. code-block:: text

   class labeler_loop                   82.3    18       4    7    3    14  u_labeler.lookup_label[4]$_DFF_P_/QN -> u_labeler.merge_label[3]$_DFF_P_/D
   class record_0_read_addr             95.0    13       3    9    3     5  u_record.resolve_label[1]$_DFF_P_/QN -> g_record[0].u_record_bank.u_regfile/raddr_in[4]
   class record_0_read_gate            174.4    12       1    8    3     4  u_record.resolve_label[1]$_DFF_P_/QN -> g_record[0].u_record_bank.u_cg_read.u_icg/ENA
   class record_0_merge_write          193.0     9       2    6    5     1  g_record[0].u_record_bank.u_regfile/rdata_out[1] -> u_record.write_fields[17]$_DFF_P_/D
   class record_1_read_addr             81.2    13       3    9    3     5  u_record.resolve_label[1]$_DFF_P_/QN -> g_record[1].u_record_bank.u_regfile/raddr_in[4]
   class record_1_read_gate             92.9    12       2    8    3     5  u_record.resolve_label[1]$_DFF_P_/QN -> g_record[1].u_record_bank.u_cg_read.u_icg/ENA
   class record_1_merge_write          152.7    12       2   10    5     0  g_record[1].u_record_bank.u_regfile/rdata_out[55] -> u_record.write_fields[146]$_DFF_P_/D
   class record_2_read_addr             61.7    13       4    9    4     5  u_record.resolve_label[1]$_DFF_P_/QN -> g_record[2].u_record_bank.u_regfile/raddr_in[0]
   class record_2_read_gate            108.4    12       2    8    3     5  u_record.resolve_label[1]$_DFF_P_/QN -> g_record[2].u_record_bank.u_cg_read.u_icg/ENA
   class record_2_merge_write          133.0    13       2    5   11     0  g_record[2].u_record_bank.u_regfile/rdata_out[28] -> u_record.write_fields[171]$_DFF_P_/D
   class record_3_read_addr             81.5    13       3    9    3     5  u_record.resolve_label[1]$_DFF_P_/QN -> g_record[3].u_record_bank.u_regfile/raddr_in[4]
   class record_3_read_gate             93.3    12       2    8    3     5  u_record.resolve_label[1]$_DFF_P_/QN -> g_record[3].u_record_bank.u_cg_read.u_icg/ENA
   class record_3_merge_write          217.2    11       1    4    9     0  g_record[3].u_record_bank.u_regfile/rdata_out[15] -> u_record.write_fields[214]$_DFF_P_/D
   class reproject                      42.6    13       2    6   11     0  u_axis_in.frame_cfg[124]$_DFF_P_/QN -> g_lane[0].u_reproject.s7_z_high[28]$_DFF_P_/D
   class clock_gate_enable              85.0     6       4    3    6     3  u_wbuf.g_update[1].entry[3]$_DFF_P_/QN -> u_wbuf.g_entry_store[3].u_cg_mark.u_icg/ENA
   class grid_bank                     531.1     0       1    0    2     0  u_grid_port.g_bank[2].request_wdata[0]$_DFF_P_/QN -> g_grid[2].u_grid_bank.u_ram/wd_in[0]
   class port_s_axis_in                 48.7     4       7    2    5     5  s_axis_tid[1] -> u_axis_in.frame_cfg[6]$_DFF_P_/D
   class port_s_axis_out               235.5     0       3    1    3     0  u_axis_in.s_axis_tready$_SDFF_PP0_/QN -> s_axis_tready
   class port_m_axis_in                 35.9     5       5    0    2     9  m_axis_tready -> u_desc_out.m_axis_tdata[23]$_DFF_P_/D
   class port_m_axis_out               157.4     0       2    0    3     0  u_desc_out.m_axis_tdata[52]$_DFF_P_/QN -> m_axis_tdata[52]
   class port_cfg_in                  2449.7     1       1    0    3     0  cfg_req -> u_cfg_port.u_cg_held.u_icg/ENA
   class port_cfg_out                 2428.4     0       2    0    3     0  u_cfg_port.cfg_rdata[14]$_DFF_P_/QN -> cfg_rdata[14]
   class port_rst_scan_in              145.2     0       7    0    8     0  scan_in[5] -> u_wbuf.g_entry_store[4].g_cell[0].value[10]$_DFF_P_/SI
   class port_rst_scan_out             262.8     0       1    0    2     0  u_wbuf.g_entry_store[14].g_cell[1].value[7]$_DFF_P_/QN -> scan_out[4]
   class cfg_core_crossing             231.7     6       6    3    8     3  u_cfg_port.held_addr[4]$_DFF_P_/QN -> u_cfg_port.read_data[20]$_DFF_P_/D
   class other_reg_to_reg               63.5    12       3    5    8     4  u_labeler.group[0]$_SDFFE_PP0P_/QN -> u_labeler.count_points[6]$_DFF_P_/D
   sum   record_0                      288.0  read address 95.0 + read-merge-write 193.0 ps
   sum   record_1                      233.9  read address 81.2 + read-merge-write 152.7 ps
   sum   record_2                      194.8  read address 61.7 + read-merge-write 133.0 ps
   sum   record_3                      298.7  read address 81.5 + read-merge-write 217.2 ps
   PASS  paths_covered                  35.9  ps overall against 35.9 ps, the worst of 26 classes
