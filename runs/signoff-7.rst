.. =============================================================================
.. signoff-7.rst
.. Full sign-off of release 1.2
.. =============================================================================

======================================
Run R7: full sign-off of release 1.2
======================================

1. Run
======

``make signoff SIGNOFF_ARGS=--record`` was run on a clean checkout of commit
``54227ac`` beside the locked copy, with an empty build folder. It rebuilt
the block from the RTL of release 1.2 to GDS and the hand-off views, ran
``signoff run signoff/pcl.toml`` in full with ``--record``, and then the
project's own checks on the signed layout. The sign-off run took 42
minutes. The final DEF is equal byte for byte to that of the build of
``1397ea1`` on which the drill D1 ran, and the hand-off views equal the
committed ones (``rebuilt``).

2. Changes
==========

Release 1.2 gives each lane of the write-back buffer its own write port on
every cell position, reads the revision byte of ``ID`` from tie cells, hangs
each macro clock gate on a tap buffer at its feeding net's driver, places 31
clusters of spare cells after global placement, aims the ECO stage at 55 ps
of setup and 7 ps of hold, and commits the hand-off views (PCL Design
Review, sections 6 and 7).

The ECO stage found 17 endpoints below 55 ps of setup and 20 below the hold
aim on the routed design (+46.2 ps and -0.7 ps by the flow's own timing),
resized 163 cells and added 522 hold buffers, and routed 1,311 nets again
with no router violation. In release 1.1 it added 1,560 cells (408 setup
buffers, 1,152 hold buffers).

3. Result
=========

The verdict was ``SIGNOFF PASS`` with 29 checks passed and five not
applicable (frozen, antenna, levels, faults, and record, which ``--record``
writes). These lines of the report show the deciding checks:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 1368 s
   PASS  slack        36 of 36 items passed, 684 s
   PASS  power        4 of 4 items passed, 1255 s
   PASS  ir           2 of 2 items passed, 1616 s
   PASS  rtl          7 of 7 items passed, 1810 s
   PASS  gatesim      24 of 24 items passed, 2137 s
   PASS  drc          3 of 3 items passed, 2287 s
   PASS  mutants      2 of 2 items passed, 2489 s
   SIGNOFF PASS pcl: 29 passed; not applicable: frozen, antenna, levels,
   faults, record

The project's checks on the same layout gave these lines:

.. code-block:: text

   PASS  gated_flops_pct         99.5  12340 of 12400 flops behind clock gates, not counting 62 idle spare flops
   PASS  slvt_cells_pct           0.0  0 of 60422 standard cells are SLVT
   PASS  utilization_pct         54.9  synthesized cells and macros over the core, target 53 +- 3
   PASS  clock_skew_clk_core     36.5  ps of skew at the registers, slow corner
   PASS  macro_clock_gate         3.7  um from g_record[1].u_record_bank.u_regfile/wclk to its gate
   PASS  xcheck control outputs known from 4 cycles into reset through 1000 idle cycles after it
   PASS  scan_shift 9 chains shifted for 3094 cycles, every bit as expected
   PASS  power_idle_pct          12.1  standard-cell power of the idle window over the workload's
   PASS  power_quarter_pct       29.7  standard-cell power of the quarter window over the workload's
   PASS  power_idle_macro_mw    1.031  power of the 8 macros in the idle window, at most 1.134 mW
   PASS  intent workload (and the eleven other bench runs)
   PASS  macro clock workload (and the eleven other bench runs)
   PASS  dense_rate              0.9286  pixels per lane per cycle, at least 0.9
   PASS  dense_drain_cycles        2248  cycles from the last beat to the trailer, at most 2,600
   PASS  revision             0x01 from 8 tie pairs, each kept, fixed and within 2.0 um of its opposite
   PASS  spares_fixed               0  listed cells moved, turned or not fixed
   PASS  spare_reach_um          21.8  from _060394_ at (66.99, 30.11) to cluster c02, at most 25 um
   PASS  cfg_reset 4080 checks in 1729 clk_cfg cycles

The worst static drop of each rail and its place are listed below.

====== ========== ========= ===============================================
Rail   Drop       Drop (%)  Worst place
====== ========== ========= ===============================================
VDD    5.54 mV    0.79%     ``g_record[2]`` (216.94, 74.4 um)
VSS    6.0 mV     0.86%     ``clkbuf_1_0_0_clk_core`` (138.19, 47.52 um)
====== ========== ========= ===============================================

The macros are counted as in run R5: each grid bank at 4.03 to 4.09 mW and
each record macro at 2.01 mW, their Liberty power over the workload plus
the stated power less their leakage.

4. Clock tree
=============

``make check-clock`` with the flow's extracted parasitics gives a skew at
the registers of 36.5 ps at SS (R5: 39.9 ps) and 24.8 ps at FF, and
sign-off's own clock check 30.9 ps (R5: 39.7 ps). Among the 100 worst setup
paths at SS, 92 run between flip-flops, and the largest difference between
the capture and the launch flop's late clock arrival is -18.8 ps, from
``u_wbuf.g_look[1].tag[3]`` to ``g_lane[1].u_point_fifo.count[5]`` (R5:
-6.3 to +8.6 ps). The grid banks are clocked 2.4 to 13.8 ps after the
register mean at SS and 5.7 to 17.9 ps after it at FF, since the tap buffer
adds its delay; the record macros 9.5 to 20.5 ps and 4.5 to 11.7 ps before
it. Every macro gate stands 2.8 to 3.7 um from its clock pin.

The worst setup path of the signed run, ``func`` at SS, is listed below. It
runs from a frame setting of the input unit into the reprojection
multiplier of lane 1. The launch flop's clock arrives at 347.5 ps (late)
and the capture flop's at 284.5 ps (early, 1,460.5 ps less the period),
and the timer gives back 11.5 ps of the common path's pessimism.

.. code-block:: text

   Startpoint: u_axis_in.frame_cfg[92]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: g_lane[1].u_reproject.s7_b_high[21]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.5476    0.0246    0.0100    0.0100 ^ clk_core (in)
        1   10.5776    0.0159    0.0258    0.0358 ^ clkbuf_0_clk_core/Y (BUFx16f_ASAP7_75t_L)
        3   24.5332    0.0340    0.0373    0.0731 ^ clkbuf_1_0_0_clk_core/Y (BUFx12f_ASAP7_75t_L)
        2    8.8650    0.0169    0.0329    0.1060 ^ clkbuf_2_2__f_clk_core/Y (BUFx12f_ASAP7_75t_L)
        2   18.8246    0.0278    0.0285    0.1345 ^ clkbuf_3_0__f_clk_core/Y (BUFx12f_ASAP7_75t_L)
        1    2.2854    0.0094    0.0306    0.1650 ^ clkbuf_4_1__f_clk_core/Y (BUFx12f_ASAP7_75t_L)
        3   19.3636    0.0284    0.0239    0.1889 ^ clkbuf_leaf_8_clk_core/Y (BUFx12f_ASAP7_75t_L)
        1    2.4207    0.0408    0.0434    0.2323 ^ u_axis_in.u_cg_frame.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2   17.8910    0.0245    0.0329    0.2653 ^ clkbuf_0__013204_/Y (BUFx16f_ASAP7_75t_L)
        7   35.2946    0.0467    0.0385    0.3038 ^ clkbuf_2_0__f__013204_/Y (BUFx12f_ASAP7_75t_L)
       29   19.3859    0.0287    0.0405    0.3443 ^ clkbuf_leaf_4__013204_/Y (BUFx12f_ASAP7_75t_L)
                       0.0298    0.0032    0.3475 ^ u_axis_in.frame_cfg[92]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
        1    2.5821    0.0366    0.0780    0.4255 v u_axis_in.frame_cfg[92]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
        1    7.9845    0.0352    0.0232    0.4487 ^ rebuffer388/Y (INVx4_ASAP7_75t_L)
        6    9.6541    0.0269    0.0198    0.4685 v rebuffer5106/Y (INVx6_ASAP7_75t_L)
        1    1.5374    0.0168    0.0357    0.5042 v _086072_/Y (OR2x2_ASAP7_75t_L)
        1    1.8047    0.0690    0.0718    0.5760 v _086073_/SN (FAx1_ASAP7_75t_L)
        1    1.9252    0.0786    0.0493    0.6253 ^ _086078_/CON (FAx1_ASAP7_75t_L)
        1    1.5110    0.0602    0.0774    0.7027 v _086095_/SN (FAx1_ASAP7_75t_L)
        1    1.9784    0.0789    0.0510    0.7537 ^ _086096_/CON (FAx1_ASAP7_75t_L)
        2    1.0811    0.0517    0.0262    0.7799 v _086096_/SN (FAx1_ASAP7_75t_L)
        2    2.0871    0.0183    0.0375    0.8174 v _086097_/Y (OR2x2_ASAP7_75t_L)
        1    1.1723    0.0637    0.0317    0.8491 ^ _086145_/CON (FAx1_ASAP7_75t_L)
        1    1.4887    0.0203    0.0141    0.8632 v _086146_/Y (INVx2_ASAP7_75t_L)
        1    1.1788    0.0650    0.0316    0.8949 ^ _086147_/CON (FAx1_ASAP7_75t_L)
        1    1.6216    0.0212    0.0148    0.9097 v _086148_/Y (INVx2_ASAP7_75t_L)
        1    1.4924    0.0685    0.0352    0.9449 ^ _086149_/CON (FAx1_ASAP7_75t_L)
        2    1.8648    0.0599    0.0409    0.9858 v _086163_/CON (FAx1_ASAP7_75t_L)
        1    1.5704    0.0369    0.0258    1.0116 ^ _086194_/Y (OAI21x1_ASAP7_75t_L)
        2    1.4952    0.0559    0.0312    1.0427 v _086196_/CON (FAx1_ASAP7_75t_L)
        2    1.5633    0.0185    0.0437    1.0864 v _086217_/Y (MAJx2_ASAP7_75t_L)
        2    2.0092    0.0203    0.0359    1.1223 v _086246_/Y (MAJx2_ASAP7_75t_L)
        2    2.0725    0.0174    0.0336    1.1559 v _086263_/Y (AO21x2_ASAP7_75t_L)
        2    1.4469    0.0632    0.0338    1.1896 ^ _086285_/CON (FAx1_ASAP7_75t_L)
        1    1.4947    0.0197    0.0385    1.2282 ^ _086294_/Y (MAJx2_ASAP7_75t_L)
        2    1.5148    0.0544    0.0263    1.2545 v _086295_/CON (FAx1_ASAP7_75t_L)
        1    1.5530    0.0186    0.0433    1.2978 v _086303_/Y (MAJx2_ASAP7_75t_L)
        1    0.5329    0.0490    0.0398    1.3375 ^ _086304_/SN (FAx1_ASAP7_75t_L)
                       0.0490    0.0000    1.3376 ^ g_lane[1].u_reproject.s7_b_high[21]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                           1.3376   data arrival time

                                 1.1760    1.1760   clock clk_core (rise edge)
                                 0.0000    1.1760   clock source latency
        1    1.9365    0.0203    0.0069    1.1829 ^ clk_core (in)
        1   10.0455    0.0153    0.0223    1.2052 ^ clkbuf_0_clk_core/Y (BUFx16f_ASAP7_75t_L)
        3   22.9367    0.0323    0.0324    1.2376 ^ clkbuf_1_0_0_clk_core/Y (BUFx12f_ASAP7_75t_L)
        2    9.0779    0.0172    0.0334    1.2710 ^ clkbuf_2_0__f_clk_core/Y (BUFx12f_ASAP7_75t_L)
        5   17.5194    0.0262    0.0251    1.2961 ^ clkbuf_leaf_0_clk_core/Y (BUFx12f_ASAP7_75t_L)
        1    1.7035    0.0301    0.0327    1.3288 ^ g_lane[1].u_reproject.u_cg_unit.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        3   10.9085    0.0170    0.0258    1.3546 ^ clkbuf_0__013623_/Y (BUFx16f_ASAP7_75t_L)
        5    8.1612    0.0147    0.0232    1.3778 ^ clkbuf_leaf_2__013623_/Y (BUFx12f_ASAP7_75t_L)
        1    1.6934    0.0296    0.0276    1.4054 ^ g_lane[1].u_reproject.g_stage_gate[7].u_cg_stage.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        5   16.7524    0.0226    0.0274    1.4328 ^ clkbuf_0__013585_/Y (BUFx16f_ASAP7_75t_L)
       26   12.0310    0.0192    0.0257    1.4586 ^ clkbuf_leaf_0__013585_/Y (BUFx12f_ASAP7_75t_L)
                       0.0200    0.0019    1.4605 ^ g_lane[1].u_reproject.s7_b_high[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                -0.0350    1.4255   clock uncertainty
                                 0.0115    1.4370   clock reconvergence pessimism
                                -0.0395    1.3975   library setup time
                                           1.3975   data required time
   -------------------------------------------------------------------------------------
                                           1.3975   data required time
                                          -1.3376   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0599   slack (MET)

The worst hold path, at FF in both modes, is a scan hop in the record unit,
listed below. The launch flop's clock arrives at 170.3 ps (early) and the
capture flop's at 204.7 ps (late), less 27.4 ps of the common path's
pessimism.

.. code-block:: text

   Startpoint: u_record.output_fields[37]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_record.output_fields[129]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.3829    0.0105    0.0038    0.0038 ^ clk_core (in)
        1   10.5611    0.0071    0.0122    0.0161 ^ clkbuf_0_clk_core/Y (BUFx16f_ASAP7_75t_L)
        3   24.4837    0.0175    0.0207    0.0368 ^ clkbuf_1_0_0_clk_core/Y (BUFx12f_ASAP7_75t_L)
        2    8.7775    0.0092    0.0181    0.0549 ^ clkbuf_2_2__f_clk_core/Y (BUFx12f_ASAP7_75t_L)
        2   18.7916    0.0147    0.0145    0.0694 ^ clkbuf_3_0__f_clk_core/Y (BUFx12f_ASAP7_75t_L)
        3    6.7771    0.0077    0.0163    0.0857 ^ clkbuf_leaf_7_clk_core/Y (BUFx12f_ASAP7_75t_L)
        1    2.1484    0.0155    0.0144    0.1002 ^ u_record.u_cg_unit.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        5   13.8067    0.0110    0.0145    0.1146 ^ clkbuf_0__013627_/Y (BUFx16f_ASAP7_75t_L)
        1    2.2676    0.0163    0.0168    0.1314 ^ u_record.u_cg_output.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        8   36.1194    0.0220    0.0172    0.1486 ^ clkbuf_0__013213_/Y (BUFx16f_ASAP7_75t_L)
       31   18.8047    0.0149    0.0200    0.1685 ^ clkbuf_leaf_3__013213_/Y (BUFx12f_ASAP7_75t_L)
                       0.0157    0.0017    0.1703 ^ u_record.output_fields[37]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        2    1.0186    0.0147    0.0359    0.2062 v u_record.output_fields[37]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                       0.0147    0.0001    0.2063 v u_record.output_fields[129]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                           0.2063   data arrival time

                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1    3.0037    0.0123    0.0053    0.0053 ^ clk_core (in)
        1   11.0331    0.0073    0.0139    0.0192 ^ clkbuf_0_clk_core/Y (BUFx16f_ASAP7_75t_L)
        3   25.8995    0.0184    0.0237    0.0429 ^ clkbuf_1_0_0_clk_core/Y (BUFx12f_ASAP7_75t_L)
        2    9.4726    0.0097    0.0207    0.0636 ^ clkbuf_2_2__f_clk_core/Y (BUFx12f_ASAP7_75t_L)
        2   19.7354    0.0153    0.0165    0.0801 ^ clkbuf_3_0__f_clk_core/Y (BUFx12f_ASAP7_75t_L)
        3    8.4120    0.0087    0.0189    0.0990 ^ clkbuf_leaf_7_clk_core/Y (BUFx12f_ASAP7_75t_L)
        1    2.7692    0.0193    0.0183    0.1173 ^ u_record.u_cg_unit.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        5   16.8248    0.0128    0.0172    0.1345 ^ clkbuf_0__013627_/Y (BUFx16f_ASAP7_75t_L)
        1    2.8884    0.0201    0.0213    0.1558 ^ u_record.u_cg_output.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        8   39.8948    0.0240    0.0202    0.1760 ^ clkbuf_0__013213_/Y (BUFx16f_ASAP7_75t_L)
       30   21.7258    0.0170    0.0246    0.2006 ^ clkbuf_leaf_6__013213_/Y (BUFx12f_ASAP7_75t_L)
                       0.0202    0.0040    0.2047 ^ u_record.output_fields[129]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0080    0.2127   clock uncertainty
                                -0.0274    0.1853   clock reconvergence pessimism
                                 0.0079    0.1932   library hold time
                                           0.1932   data required time
   -------------------------------------------------------------------------------------
                                           0.1932   data required time
                                          -0.2063   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0131   slack (MET)

5. Spare cells
==============

``make check-spares`` found all 589 listed cells in the final layout and
netlist, none resized, moved or unfixed, every input on its cluster's tie
net and every output open. The cells by kind, with area and leakage from the
typical Liberty views with the inputs tied low, are listed below.

======== ======================== ===== ============ ===========
Kind     Cell                     Count Area         Leakage
======== ======================== ===== ============ ===========
inverter ``INVx2_ASAP7_75t_L``    93    5.424 um2    96.80 nW
buffer   ``BUFx2_ASAP7_75t_L``    62    4.520 um2    81.75 nW
NAND2    ``NAND2x1_ASAP7_75t_R``  62    5.424 um2    3.35 nW
NOR2     ``NOR2x1_ASAP7_75t_R``   62    5.424 um2    6.66 nW
AOI21    ``AOI21x1_ASAP7_75t_R``  62    7.232 um2    7.81 nW
OAI21    ``OAI21x1_ASAP7_75t_R``  62    7.232 um2    4.27 nW
XOR2     ``XOR2x2_ASAP7_75t_R``   31    4.972 um2    6.93 nW
2:1 mux  ``AO22x1_ASAP7_75t_R``   62    8.136 um2    5.30 nW
flop     ``DFFHQNx1_ASAP7_75t_R`` 62    18.079 um2   15.25 nW
tie low  ``TIELOx1_ASAP7_75t_R``  31    1.356 um2    0.05 nW
all                               589   67.797 um2   228.16 nW
======== ======================== ===== ============ ===========

The 31 clusters of 18 spares have their centres at the places below, in um.
Every logic cell lies within 21.8 um of a cluster centre, the farthest being
``_060394_`` at (66.99, 30.11) from cluster c02.

.. code-block:: text

   c00 ( 18.49, 16.47)   c01 ( 49.87, 16.47)   c02 ( 83.94, 16.47)   c03 (116.67, 16.47)
   c04 (149.34, 16.47)   c05 (182.06, 16.47)   c06 (214.78, 16.47)   c07 ( 18.49, 45.09)
   c08 ( 49.87, 45.09)   c09 ( 84.21, 45.09)   c10 (116.67, 29.97)   c11 (149.01, 45.09)
   c12 (182.06, 45.09)   c13 (208.41, 45.09)   c14 ( 18.49, 73.71)   c15 ( 49.87, 73.71)
   c16 ( 84.21, 73.71)   c17 (139.67, 73.71)   c18 (149.01, 73.71)   c19 (182.06, 73.71)
   c20 (208.41, 73.71)   c21 ( 18.49,102.33)   c22 ( 49.87,102.33)   c23 ( 84.21,102.33)
   c24 (139.67,102.33)   c25 (149.01,102.33)   c26 (182.06,102.33)   c27 (214.78,102.33)
   c28 (228.82, 59.13)   c29 (228.82, 83.43)   c30 (228.82, 35.10)

6. Comparison with release 1.1
==============================

============================== ================== ==================
Figure                         R5 (1.1)           R7 (1.2)
============================== ================== ==================
synthesized cells              45,350             49,832
placed cells                   56,164             60,422
utilization, final             61.2%              63.0%
setup slack, SS ``func``       +56.5 ps           +59.9 ps
setup slack, SS ``shift``      +277.5 ps          +246.8 ps
hold slack, FF, both modes     +13.2 ps           +13.1 ps
clock latency, skew            323 ps, 39.7 ps    318 ps, 30.9 ps
router violations              0                  0
DRC beyond a stock block       0                  0
static drop, VDD and VSS       0.79%, 0.77%       0.79%, 0.86%
power of the workload          29.1 mW            28.9 mW
signal wire length             368,690 um         420,900 um
coverage, lines and branches   99.7%, 98.0%       99.7%, 98.3%
mutants caught, all, control   90%, 95%           86.7%, 90%
============================== ================== ==================

7. Not checked
==============

The bumps' current rating and the top level's own drop are outside the
block. Six mutants survive (README, section 4), caught by ``make
check-intent`` and ``make check-cfg-reset`` outside the score. The macro
clock check ran on the RTL, not on the netlist.
