.. =============================================================================
.. signoff-2.rst
.. Full sign-off run of the frozen RTL
.. =============================================================================

====================================
Run R2: full sign-off of frozen RTL
====================================

1. Run
======

``make signoff SIGNOFF_ARGS=--record`` was run on commit ``1d55fa1``, with the
RTL frozen at ``fd4142a``. It cleared the build, rebuilt the block from the
RTL to GDS and the hand-off views, ran ``signoff run signoff/pcl.toml`` in
full with ``--record`` (which wrote ``runs/signoff.csv``), and then the
project's own checks on the signed layout. The whole run took 69 minutes,
the sign-off run 45 of them.

2. Result
=========

The verdict was ``SIGNOFF FAIL`` on one check, with 27 passed and six not
applicable (frozen, antenna, rebuilt, levels, faults, and record, which
``--record`` writes). The lines of the report were these:

.. code-block:: text

   PASS  crossings    5 of 5 items passed, 160 s
   PASS  lvs          7 of 7 items passed, 290 s
   PASS  equiv        6 of 6 items passed, 467 s
   PASS  routing      6 of 6 items passed, 940 s
   PASS  slack        36 of 36 items passed, 1009 s
   FAIL  ir           1 of 2 items passed, 1968 s
           fail drop/VSS: 3.1611 % (at most 3), 22.1 mV at
           g_record[3].u_record_bank.u_regfile (216.94, 42)
   PASS  gatesim      24 of 24 items passed, 2451 s
   PASS  drc          3 of 3 items passed, 2520 s
   PASS  mutants      2 of 2 items passed, 2707 s
   SIGNOFF FAIL pcl (not signed off): 27 passed; failed: ir

The project's checks on the same layout all passed:

.. code-block:: text

   PASS  gated_flops_pct         99.5  12334 of 12394 flops behind clock gates
   PASS  slvt_cells_pct           0.0  0 of 54063 standard cells are SLVT
   PASS  utilization_pct         52.9  synthesized cells and macros over the core
   PASS  clock_skew_clk_core     41.1  ps of skew at the registers, slow corner
   PASS  xcheck control outputs known from 4 cycles into reset through 1000 idle cycles
   PASS  scan_shift 9 chains shifted for 3094 cycles, every bit as expected
   PASS  power_idle_pct          12.7  standard-cell power of the idle window over the workload's
   PASS  power_quarter_pct       30.4  standard-cell power of the quarter window over the workload's

The main figures are listed below.

============================== ==========================
Figure                         Value
============================== ==========================
synthesized cells              45,385
placed cells                   54,063 and 8 macros
registers                      12,394
setup slack, SS ``func``       +37.2 ps
setup slack, SS ``shift``      +234.7 ps
hold slack, FF, both modes     +2.7 ps
clock latency, skew            322 ps, 44.7 ps
port skew                      27.2 ps
clock slew at the registers    30.2 ps
global route overflow          none short of tracks
router violations              0
DRC beyond a stock block       0
static drop, VDD and VSS       2.06%, 3.16%
utilization, final             60.4%
signal wire length             371,310 um
power, workload, cells         4.587 mW (clock 2.081 mW)
power, idle, cells             0.583 mW
power, quarter rate, cells     1.395 mW
============================== ==========================

3. What stays open
==================

The drop on VSS is 3.16% against 3%. A grid of the record macros' own cut it
from 3.41% (run R1 and the layouts after it), and the remaining drop is shared
by the M6 to M9 stack near the east edge, where cells beside the record
macros sit at about 2.7%. Wider M8 and M9 straps over the east edge, or a
finer bump map agreed with the top level, are the next steps. The item stands
in ``signoff/pending`` with this figure.

The powers rest on simulation without delays, so glitches are not counted,
and the SRAM macros' power is the figure that the specification states. Of
the pin time in the workload window about 19% is unknown to the simulation,
which understates full load.
