.. =============================================================================
.. power-2.rst
.. Power ratios with the unit clock gates
.. =============================================================================

=======================================
Run W2: power ratios with unit gates
=======================================

1. Run
======

The RTL of commit ``fd4142a``, with a clock gate at the root of each unit,
was laid out to GDS (layout of commit ``c8de727``), and the project's power
check was run on the final netlist (sha256 ``c11a96fd498a``) with its
extracted parasitics (``c09b779f77cb``) at the typical corner, using the
activity of the three testbench runs on that netlist (``make check-power``,
commit ``99bcef7``). The quarter-rate run now sends every line at full rate
and then three line times of idle input, as the specification defines it.

2. Result
=========

The standard-cell power of the three runs is listed below. The macros took
28.48 mW in every run and are left out.

========== ====================== ========= ========= ========= ======= ======
Run        Window (ns)            Cells     Clock     Leakage   Ratio   Limit
========== ====================== ========= ========= ========= ======= ======
workload   386.3 to 40,844.8      4.666 mW  2.164 mW  0.026 mW  100%
idle       4,125.4 to 11,181.4    0.637 mW  0.561 mW  0.030 mW  13.6%   15%
quarter    836.1 to 104,632.2     1.457 mW  0.936 mW  0.026 mW  31.2%   40%
========== ====================== ========= ========= ========= ======= ======

Both targets are met. Against run W1, idle fell from 37.8% to 13.6%, and the
clock network in the idle window from 1.641 mW to 0.561 mW.

3. Notes
========

Every one of the 228,914 cell pins had activity in all three runs. An earlier
attempt failed because six full adders had an unused output without a net, so
the simulation recorded no activity for those pins. The check now ties every
open output to a wire of its own in a copy of the netlist, and still fails on
any pin without activity (commit ``7581a35``, with its bad case in
``2c56a69``).

Of the pin time in the workload window, 19.4% is unknown to the simulation
(idle 3.1%, quarter 7.6%). Unknown time counts no toggles, so full load is
understated and both ratios are more likely too high than too low. Glitches
are not counted.
