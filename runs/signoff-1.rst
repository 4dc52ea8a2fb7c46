.. =============================================================================
.. signoff-1.rst
.. First full sign-off run of the routed block
.. =============================================================================

==================================
Run R1: first full sign-off of pcl
==================================

1. Run
======

The block was built from RTL to GDS with unit clock gates (RTL of commit
``fd4142a``, scan chains stitched in bands of rows by clock gate) and
``signoff run signoff/pcl.toml`` was run in full, with every check, both modes
and the three corners. The tree was that of commit ``ed0576d``. The run took
2,660 seconds.

2. Result
=========

The verdict was ``SIGNOFF FAIL``: 24 checks passed, five failed, and five had
nothing to judge. The failing lines of the report were these:

.. code-block:: text

   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 1651 crossings with no [[crossing]] entry:
           u_cfg_port.ack (clk_core) to u_cfg_port.u_sync_ack.meta (clk_cfg), ...
   FAIL  slack        35 of 36 items passed
           fail hold/shift/FF: -9.5e-05 ns (at least 0),
           u_cfg_port.held_addr[8]$_DFF_P_/QN to u_regs.u_cg_cell.u_icg/ENA
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 3.8357 % (at most 3), 26.8 mV at
           g_record[2].u_record_bank.u_regfile (216.94, 74.4)
   FAIL  drc          3 of 4 items passed
           fail rule/V7.M7.EN.1: 50 of 'Min. enclosure of V7 by M7 on at least
           two opposite sides : 11nm' at (190.42, 4.89) ...; stock blocks have none
   SIGNOFF FAIL pcl (not signed off): 24 passed; failed: crossings, ir, drc,
           slack, record

The ``record`` check failed because no ``runs/signoff.csv`` had been written.
The main figures are listed below.

========================== ================
Figure                     Value
========================== ================
synthesized cells          45,385
placed cells               56,019
setup slack, SS ``func``   +56.4 ps
setup slack, SS ``shift``  +258.9 ps
hold slack, FF ``func``    +2.2 ps
hold slack, FF ``shift``   -0.1 ps
clock skew                 48.0 ps
port skew                  11.3 ps
utilization                61.1%
router violations          0
DRC markers beyond stock   50
static drop, VSS           3.84%
coverage, lines/branches   99.7% / 97.9%
mutants, all/control       86.7% / 90.0%
bench workload             0.9947 pixels per lane per cycle
drain                      2,231 cycles
========================== ================

3. Causes and fixes
===================

The crossings of the register port had not been listed. They are the four
handshake and reset-report levels, each through ``pcl_sync``, and the held
request and read data that the synchronized levels qualify. They were entered
under ``[[crossing]]`` (commit ``64ca628``).

The hold miss of 0.1 ps is a crossing path in the ``shift`` mode, from the
held address into the enable of a clock gate of the register file. The
shift-mode bounds of the crossings had ended at the other clock's registers
and left its gate enables out. They now end at the other clock (commit
``3ddadef``). Timing of the next layout passed at every corner in both modes,
with +22.2 ps of setup and +2.3 ps of hold.

The DRC markers are M7 line ends at the via columns between M7 and M8 of the
supply grid, where a long column of cuts reached the end of its M7 strap. The
columns were held to 12 cuts (commit ``dee45e0``), and DRC of the next layout
passed.

The drop on VSS peaked at a record macro at the east edge. Staggering the
north row of VSS bumps by one strap toward the record macros (commit
``c8de727``) brought it to 3.41%. A grid of the record macros' own, with
M5 straps of 0.408 um instead of 0.12 um and seven cuts at each end, brought
it to 3.16% on a side layout (commit ``1d55fa1``), against the limit of 3%.
Most of what is left is shared drop in the M6 to M9 stack near the east edge,
where cells beside the macros sit at about 2.7%. Wider M8 and M9 straps over
the east edge were not tried.

The table below shows the figures of the layouts that followed.

=========================== ========== ========== ==========
Figure                      R1         c8de727    1d55fa1
=========================== ========== ========== ==========
setup slack, SS ``func``    +56.4 ps   +22.2 ps   not run
hold slack, worst           -0.1 ps    +2.3 ps    not run
DRC markers beyond stock    50         0          0
static drop, VDD            passed     2.43%      2.06%
static drop, VSS            3.84%      3.41%      3.16%
=========================== ========== ========== ==========
