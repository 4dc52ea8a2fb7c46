.. =============================================================================
.. signoff-12.rst
.. Full sign-off of release 1.4
.. =============================================================================

=======================================
Run R12: full sign-off of release 1.4
=======================================

1. Run
======

``make signoff SIGNOFF_ARGS=--record`` was run on a clean checkout of commit
``2c72b48`` beside the locked copy, with an empty build folder. It rebuilt
the block from the RTL of release 1.3 to GDS and the hand-off views, ran
``signoff run signoff/pcl.toml`` in full with ``--record``, and then the
project's own checks on the signed layout. The sign-off run took 64
minutes, beside other runs. The final DEF (sha256 ``6efa15e068f3``) is
equal byte for byte to that of the build of ``43b5f2b`` from which the views
were committed and on which run V1 compared its variant,
and the hand-off views equal the committed ones (``rebuilt``).

2. Changes
==========

Release 1.4 keeps the netlist of release 1.3 and changes its layout (PCL
Design Review, section 10). Each SRAM is clocked 80 ps ahead of the mean
SS arrival of the registers that drive its inputs, the flow times both
modes from merged constraints, the scan chains are ordered by clock branch
after the tree, and leaf buffers of the register tree are resized to even
the registers' arrivals.

3. Result
=========

The verdict was ``SIGNOFF PASS`` with 29 checks passed and five not
applicable (frozen, antenna, levels, faults, and record, which ``--record``
writes). These lines of the report show the deciding checks:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  lvs          7 of 7 items passed, 400 s
   PASS  equiv        6 of 6 items passed, 744 s
   PASS  slack        36 of 36 items passed, 1134 s
   PASS  coverage     3 of 3 items passed, 2063 s
   PASS  power        4 of 4 items passed, 2060 s
   PASS  ir           2 of 2 items passed, 2540 s
   PASS  gatesim      24 of 24 items passed, 3226 s
   PASS  drc          3 of 3 items passed, 3677 s
           note: the deck ran on 65 of the die's 325 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3862 s
   SIGNOFF PASS pcl: 29 passed; not applicable: frozen, antenna, levels, faults, record

The timing figures of every mode and corner are listed below, in ps.

====== ======== ======== ======== ======== ======== ========
Mode   Setup SS Hold SS  Setup TT Hold TT  Setup FF Hold FF
====== ======== ======== ======== ======== ======== ========
func   +61.8    +30.1    +219.9   +16.1    +302.0   +10.5
shift  +249.4   +30.1    +566.3   +16.1    +739.5   +10.5
====== ======== ======== ======== ======== ======== ========

The worst setup path at SS in ``func`` runs between two stages of lane 0's
reprojection, from ``g_lane[0].u_reproject.s6_r[9]`` to
``s7_b_high[21]``. In ``shift`` it is the register port's crossing from
``u_cfg_port.held_addr[0]`` to ``u_cfg_port.read_data[12]``, bounded to one
core period. The worst hold path at FF runs from the register port's input
``cfg_wdata[17]`` to its held copy ``u_cfg_port.held_wdata[17]``. Both
margins of release 1.0 (+50.2 ps setup, +7.3 ps hold) are kept.

The worst static drop of each rail and its place are listed below.

====== ========== ========= ===============================================
Rail   Drop       Drop (%)  Worst place
====== ========== ========= ===============================================
VDD    5.13 mV    0.73%     ``g_record[2]`` (225.04, 76.56 um)
VSS    6.82 mV    0.97%     ``g_record[3]`` (225.04, 44.16 um)
====== ========== ========= ===============================================

The layout has 60,786 placed standard cells (59.5% of the core with the
macros), 456,187 um of signal wire and 679,450 vias, with no router
violation, open or short. Power of the workload is 29.0 mW at the typical
corner, coverage 99.7% of lines and 98.3% of branches, and 90% of all and
of the control mutants are caught, with the five survivors of release 1.3.

The project's checks on the same layout gave these lines:

.. code-block:: text

   PASS  gated_flops_pct         99.5  12478 of 12538 flops behind clock gates, at least 90%, not counting 70 idle spare flops
   PASS  slvt_cells_pct           0.0  0 of 60786 standard cells are SLVT, at most 32%
   PASS  utilization_pct        52.82  synthesized cells and macros over the core, 52.5 to 53.5
   PASS  clock_skew_clk_core     28.5  ps of skew at the registers, slow corner, at most 117.6 ps (10% of the period)
   INFO  clock_penalty_max       49.3  ps to the clock, largest of 88 paths between flip-flops
   INFO  clock_penalty_mean      32.9  ps to the clock, mean of the same 88 paths, 28.0 ps CRPR given back on average
   PASS  clock_skew_clk_core     19.1  ps of skew at the registers, fast corner, at most 117.6 ps (10% of the period)
   PASS  scan_shift 9 chains shifted for 3130 cycles, every bit as expected
   PASS  power_idle_pct          12.8  standard-cell power of the idle window over the workload's, at most 15%
   PASS  power_quarter_pct       30.6  standard-cell power of the quarter window over the workload's, at most 40%
   PASS  power_idle_macro_mw    1.031  power of the 8 macros in the idle window, at most 1.134 mW (1.1 times their leakage of 1.031 mW)
   PASS  intent workload (and the eleven other bench runs)
   PASS  macro clock workload (and the eleven other bench runs)
   PASS  workload_rate           1.0001  pixels per lane per cycle, at least 0.9
   PASS  dense_rate              0.9971  pixels per lane per cycle, at least 0.9
   PASS  receding9_rate          0.9416  pixels per lane per cycle, at least 0.9
   PASS  receding8_rate          0.9554  pixels per lane per cycle, at least 0.9
   PASS  receding8_drain_cycles    2334  cycles from the last beat to the trailer, at most 2,600
   INFO  narrow8_rate            0.7708  below 0.9: bank bound 16,915 cycles (bank 2) against 35,556 at 0.9
   PASS  revision             0x01 from 8 tie pairs, each kept, fixed and within 2.0 um of its opposite
   PASS  spare_reach_um          21.2  from _079081_ at (120.58, 32.27) to cluster c03, the farthest of 59800 logic cells, at most 25 um
   PASS  cfg_reset 4080 checks in 1729 clk_cfg cycles
   PASS  hold_buffers            1845  hold<N> instances of the netlist, each placed in the layout
   PASS  hold_max_sram            479  buffers, SRAM input, at most 600
   PASS  hold_max_scan            171  buffers, scan hop into SI, at most 300
   PASS  hold_max_all            1845  buffers, all hold buffers, at most 2,500

4. Clock tree
=============

``make check-clock`` with the flow's extracted parasitics gives a skew at
the registers of 28.5 ps at SS (R10: 35.1 ps) and 19.1 ps at FF (28.1 ps).
The insertion delay at SS runs from 367.8 to 396.3 ps with a mean of 380.5
ps (R10: 389.3 to 424.4, mean 409.0), through 1,233 buffers and inverters
in up to 13 levels (1,215 in 14). Among the 100 worst setup paths at SS, 88
run between flip-flops. The largest difference between the capture and the
launch flop's late clock arrival is +8.2 ps and the most negative -6.5 ps
(R10: -21.8 ps). The clock penalty that the timer charges on those paths is
49.3 ps at most and 32.9 ps on average (R10: 63.6 and 40.6 ps).

The clock-tree stage reported the macros' clocks on the placement's
estimate as below, against the mean SS arrival of each macro's senders and
a target of 80 ps ahead.

.. code-block:: text

   cts_finish: g_record\[3\].u_record_bank.u_regfile clocked at 318.4 ps, -68.9 from its senders' mean 387.2 (target -80.0)
   cts_finish: g_record\[2\].u_record_bank.u_regfile clocked at 305.4 ps, -81.8 from its senders' mean 387.2 (target -80.0)
   cts_finish: g_record\[1\].u_record_bank.u_regfile clocked at 297.9 ps, -89.3 from its senders' mean 387.2 (target -80.0)
   cts_finish: g_record\[0\].u_record_bank.u_regfile clocked at 310.0 ps, -77.3 from its senders' mean 387.3 (target -80.0)
   cts_finish: g_grid\[3\].u_grid_bank.u_ram clocked at 285.6 ps, -102.5 from its senders' mean 388.0 (target -80.0)
   cts_finish: g_grid\[2\].u_grid_bank.u_ram clocked at 321.7 ps, -67.8 from its senders' mean 389.5 (target -80.0)
   cts_finish: g_grid\[1\].u_grid_bank.u_ram clocked at 306.5 ps, -80.5 from its senders' mean 387.0 (target -80.0)
   cts_finish: g_grid\[0\].u_grid_bank.u_ram clocked at 301.2 ps, -87.0 from its senders' mean 388.3 (target -80.0)

On the extracted layout the leads are 58.8 to 110.6 ps at SS and 28.5 to
59.3 ps at FF, and the SRAM inputs keep 26.1 to 58.3 ps of hold at FF. The
record read address keeps 92.9 to 113.7 ps of setup at SS and the
read-merge-write path 170.1 to 322.9 ps (``doc/plan.rst`` section 13.7 lists
every pin). The scan order took the chains from 1,821 hops across clock
branches to 462, and the leaf balance resized 260 of 855 leaf buffers.

5. Hold buffers and the ECO stage
=================================

``make check-hold`` gives the hold buffers of the signed layout by the class
of path that they repair and by the stage that added them. Area comes from
the cell LEFs and leakage from the SS Liberty views (0.63 V, 100 C).

==================== ======= ===== ===== === ========= ========
Class                Buffers Tree  Route ECO Area      Leakage
==================== ======= ===== ===== === ========= ========
scan hop into SI     171     66    81    24  14.0 um2  0.40 uW
SRAM input           479     149   330   0   37.9 um2  1.05 uW
register to register 1,188   522   525   141 98.6 um2  2.82 uW
other                7       1     6     0   0.5 um2   0.01 uW
all                  1,845   738   942   165 151.1 um2 4.28 uW
==================== ======= ===== ===== === ========= ========

Of the SRAM input buffers, 380 serve the grid banks, 2 the record macros'
read inputs and 97 their write inputs. The check holds SRAM inputs to 600,
scan hops to 300 and all hold buffers to 2,500, and passed. The hold
buffers are 3.0% of the 60,786 placed standard cells (R10: 5,848 and 9.0%).

The ECO stage found the routed design at +32.5 ps of setup and +0.9 ps of
hold by the flow's timing, repaired setup to its aim of 55 ps and hold to
7 ps, and routed 886 nets again with no router violation. It listed its
changes as below.

.. code-block:: text

   step         path class                          added  resized  removed
   hold         port to register                       90       63        0
   hold         port to scan input                      3        3        0
   hold         register to register                   51       10        0
   hold         register to scan input                 21        4        0
   setup        port to register                        0        6        0
   setup        register to register                    0      113        0

No cell went to a path from ``scan_en``, which the merged constraints leave
untimed (run R10: 209 setup buffers and 909 resized cells on those paths).

6. Not checked
==============

The DRC deck ran on 65 of the die's 325 windows. The SRAM macros have
typical timing views only, so paths through them are estimates. The global
route's usage over the bank field (65.1% on average, 2,147 routing cells
above 90%, none above 100%) was read by the congestion picture's script of
``8c05f5d`` from this run's global route, after the run.
