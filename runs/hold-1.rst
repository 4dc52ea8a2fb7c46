.. =============================================================================
.. hold-1.rst
.. Register to register hold buffers by family
.. =============================================================================

===================================================
Run H1: register to register hold buffers by family
===================================================

1. Run
======

Release 1.4 repairs 1,188 paths between registers with hold buffers, and
release 1.3 repaired 1,021 on the same netlist. This run splits each
layout's buffers of that class into families by the unit and register of
the path's launch and capture points, and times the largest families at
FF on the routed layout.

``scripts/hold_report.py``, the script of ``make check-hold``, read the
final netlist and DEF of run R12 (release 1.4) and of run R10 (the layout
of release 1.3), with the tree and route stage layouts that each run's own
``make check-hold`` had written. ``scripts/hold_families.tcl``, the script
of ``make report-hold-families``, then timed every buffer of the ten
largest families of each layout with its final DEF and extracted SPEF, the
FF Liberty views, ``constraints/pcl_func.sdc`` at
``PCL_CORE_PERIOD_PS=1176`` and propagated clocks. Both scripts were run by
hand on the layouts under ``/var/cache``, with the arguments and
environment that the make targets give. Run V1's variant layout (20 cuts,
1,222 buffers) is no longer on the build machine, so V1 is not compared.
Its other build is equal to run R12 byte for byte.

2. Families
===========

A buffer counts to the unit and register (bit and row indices folded) of
the nearest launching points behind it and the nearest capturing registers
ahead of it. Every register buffer of both layouts was traced, and 95 of
R12 fold to more than one pair, each counted once to its most common pair.
The largest families of R12 are listed below, with the stage that added
them.

.. code-block:: text

   rank  buffers    tree   route     eco  launch unit   register       capture unit  register
      1      280     225      10      45  port          s_axis_tdata   u_axis_in     g_queue.entry
      2      146      63      82       1  u_regs        settings       u_axis_in     frame_cfg
      3       62      30      32       0  u_record      output_fields  u_desc_out    hold_sum_r2
      4       62      23      39       0  u_record      output_fields  u_desc_out    hold_sum_rc
      5       60      23      37       0  u_record      output_fields  u_desc_out    hold_sum_c2
      6       59       8      51       0  u_regs        cameras        u_axis_in     frame_cfg
      7       52      26      26       0  u_record      output_fields  u_desc_out    hold_sum_r
      8       44      21      23       0  u_frame_ctrl  points_binned  u_frame_ctrl  frame_info
      9       42       0      42       0  u_frame_ctrl  frame_info     u_desc_out    m_axis_tdata
     10       37      14      23       0  u_record      output_fields  u_desc_out    hold_sum_c
             140                          in 45 smaller families (ranks 11 to 65)
               0                          untraced

The seven largest changes from release 1.3 are listed below by family
group. Every family from ``u_record``'s ``output_fields`` into the
``hold_`` registers of ``u_desc_out`` is counted to one group.

================================================== ===== ===== ======
Family group                                       R10   R12   Change
================================================== ===== ===== ======
u_record.output_fields to u_desc_out.hold_*        91    316   +225
port s_axis_tdata to u_axis_in.g_queue.entry       370   280   -90
u_regs.settings to u_axis_in.frame_cfg             68    146   +78
u_frame_ctrl.points_binned to frame_info           0     44    +44
u_axis_in.frame_cfg to u_frame_ctrl.frame_info     54    22    -32
u_wbuf.g_slot.data to u_grid_port request_wdata    3     28    +25
u_frame_ctrl.frame_info to u_desc_out.m_axis_tdata 18    42    +24
five other groups that moved by 15 or more         171   72    -99
the other 64 groups                                246   238   -8
all register to register                           1,021 1,188 +167
================================================== ===== ===== ======

By capture unit, ``u_desc_out`` rose from 121 to 380 buffers (+259), and
``u_axis_in``, ``u_frame_ctrl`` and ``u_wbuf`` fell by 134 together.

3. Timing of the largest families
=================================

The largest families of R12 at FF are listed below, in ps, each figure the
mean over the family's distinct paths. Skew is the capture register's late
clock less the launch register's early clock (for the port family, less the
port's arrival). Hold is the required time less the capture clock, so the
library hold time and 8 ps of uncertainty less the common path given back.
Data runs from Q to D without the hold buffers' cell delays, and the bare
slack is the slack without them.

==== ======= ===== ===== ===== ===== ====== ===== ===== ========== =========================================================
Rank Buffers Paths Skew  Clk-Q Data  Buffer Hold  Slack Bare worst Family
==== ======= ===== ===== ===== ===== ====== ===== ===== ========== =========================================================
1    280     73    32.7  0.0   15.0  58.0   12.1  28.2  -36.3      port s_axis_tdata to u_axis_in.g_queue.entry
2    146     90    32.9  41.5  10.0  24.3   5.9   37.0  4.4        u_regs.settings to u_axis_in.frame_cfg
3    62      33    38.1  41.3  7.6   26.4   3.3   33.8  1.1        u_record.output_fields to u_desc_out.hold_sum_r2
4    62      32    40.1  40.6  9.1   28.5   3.3   34.8  0.1        u_record.output_fields to u_desc_out.hold_sum_rc
5    60      31    39.8  42.0  9.4   28.4   3.2   36.8  -0.3       u_record.output_fields to u_desc_out.hold_sum_c2
6    59      55    31.3  40.6  29.5  15.1   6.3   47.6  21.5       u_regs.cameras to u_axis_in.frame_cfg
7    52      26    39.2  39.4  7.0   27.5   3.1   31.5  1.5        u_record.output_fields to u_desc_out.hold_sum_r
8    44      24    30.5  43.2  9.9   26.6   10.1  39.1  8.4        u_frame_ctrl.points_binned to frame_info
9    42      36    32.1  42.4  26.5  18.4   5.2   50.0  15.8       u_frame_ctrl.frame_info to u_desc_out.m_axis_tdata
10   37      25    38.9  44.1  8.9   21.9   3.2   32.8  1.8        u_record.output_fields to u_desc_out.hold_sum_c
==== ======= ===== ===== ===== ===== ====== ===== ===== ========== =========================================================

The ``hold_sum`` registers load ``u_record``'s ``output_fields`` through
wire alone, 7 to 9 ps of data after a clock-to-Q of about 41 ps. Their
launch clocks arrive at 181 ps and their capture clocks at 219 to 221 ps,
so 38 to 40 ps of skew, the largest of the ten families, eats the whole
clock-to-Q and data delay. Without the buffers these paths would keep
-0.3 to 1.8 ps at worst at FF, below the margin that the flow's hold
repair aims for. The other register families see 30 to 33 ps of skew and
keep 4 to 22 ps at worst without their buffers.

The five ``hold_sum`` families of R10 were timed the same way and are
listed below next to R12. In R10 a buffered bit took one buffer, 12 to 19
bits of each register took none, and the bare slack kept 12.7 to 13.9 ps
at worst. In R12 nearly every bit takes two.

====================== ======== ======== ======== ======== ======== ======== ========
Figure, mean in ps     R10      R12      R10      R12      R10      R12      Change
                       sum_r2   sum_r2   sum_rc   sum_rc   sum_c2   sum_c2   (mean)
====================== ======== ======== ======== ======== ======== ======== ========
buffers                20       62       20       62       12       60
launch clock           207.3    181.2    206.6    180.6    207.3    181.3
capture clock          240.6    219.3    240.3    220.7    240.7    221.1
skew                   33.3     38.1     33.7     40.1     33.4     39.8     +5.9
hold requirement       0.1      3.3      -0.2     3.3      -0.6     3.2      +3.4
data without buffers   11.6     7.6      12.2     9.1      10.4     9.4      -2.7
bare slack, worst      12.9     1.1      13.9     0.1      13.9     -0.3     -13.3
====================== ======== ======== ======== ======== ======== ======== ========

4. Cause
========

No RTL, synthesis script or constraint changed between the two releases,
so the rise comes from the layout. Two thirds of it, and more than the net
rise, is one group: the ``hold_`` registers of ``u_desc_out`` that take
``u_record``'s ``output_fields`` over a wire (380 buffers into
``u_desc_out`` against 121). On these paths the margin without buffers
fell by about 13 ps. Skew grew by 6 ps, the clock path that launch and
capture share shrank, so 3.4 ps less pessimism is given back, and the wire
is 3 ps shorter. The ``hold_`` registers sit below two clock gates
(``u_cg_unit`` and ``u_cg_hold``). In R10 they were clocked early among the
capture registers (240 ps against 242 to 252 ps for the other families),
and in R12 they are the latest (219 to 221 ps against 214 to 219 ps), while
``output_fields`` launches within 5 ps of the earliest launch of the timed
families in both. This is the
pattern that the leaf balance of release 1.4 sets out to make: leaves
below deep clock gates, which were clocked 10 to 15 ps before the register
median, are sized towards the median. It was not separated from the
SRAM lead and the scan order, which changed the tree in the same release,
because no layout of 1.4 without the leaf balance is on the machine.

Of the other rises, ``u_regs.settings`` into ``frame_cfg`` lost 7 ps of
given-back pessimism while its skew fell by 8 ps. ``points_binned`` into
``frame_info`` and ``frame_info`` into ``m_axis_tdata`` were not timed in
R10. The port family fell by 90 buffers. These moves look like the spread
between layouts of one netlist that run V1 measured, not a single cause.

5. Proposed fix
===============

A clock-tree change is proposed. The leaf balance should leave the leaves
of ``u_desc_out``'s ``u_cg_hold`` alone (or hold them to their early
arrival), and the gate should hang on a branch that it shares with the
``output_fields`` registers of ``u_record``. Bringing the group's skew and
given-back pessimism back to R10's values would restore about 13 ps of
bare slack on each of its paths, enough for one buffer or none per bit as
in R10, so about 220 fewer buffers (from 1,188 to about 970). An earlier
capture clock takes setup slack from the paths into these registers, which
run over a wire only, and gives it to the descriptor beats that they feed.
The group needs no RTL change, and a data-path change would only move the
delay that the buffers now give into logic.

6. Not checked
==============

Only the FF corner was timed, with the functional constraints, and each
family's figures come from one path per buffer, from the launch point and
to the capture pin that the netlist trace gave it. The bare slack takes out
the buffers' cell delays only, with the wire and loads that they leave, so
it is an estimate of the slack without them. Run V1's variant layout was
not available, and the fix proposed above was not tried. ``make
check-hold`` and ``make report-hold-families`` were not run through make on
these layouts. The two new cases of ``make check-hold-bad`` were run by
hand on the hand-made case, and ``make report-hold-families-bad`` ran
through make on run R12's layout and passed.
