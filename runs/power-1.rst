.. =============================================================================
.. power-1.rst
.. First power ratios on a routed netlist
.. =============================================================================

======================================
Run W1: power ratios before unit gates
======================================

1. Run
======

Standard-cell power at the typical corner was computed from testbench
activity on the routed netlist of the RTL of commit ``d7aae84`` with the first
input unit, with extracted parasitics and the macros left out
(``make check-power``). The quarter-rate run then offered one beat in eight
cycles on average.

2. Result
=========

The power of the three runs is listed below.

========== ============ ============== =========== ========
Run        Cell power   Clock network  Window      Ratio
========== ============ ============== =========== ========
workload   5.226 mW     2.569 mW       40,458 ns   100%
idle       1.978 mW     1.641 mW       7,056 ns    37.8%
quarter    2.700 mW     1.854 mW       105,358 ns  51.7%
========== ============ ============== =========== ========

Both limits were missed: idle at most 15% and quarter rate at most 40%.

3. Cause and fix
================

In the idle window the clock-tree buffers between the root and the 435 fine
clock gates took 1.52 mW, the 312 flops on the free clock 0.32 mW and the
gates' own clock pins 0.125 mW. The fine gates stopped the flops, but not
the tree that fed them. Each unit then got one clock gate at its root, whose
enable covers every event that can change a flop of the unit, and whose clock
feeds all the unit's other gates and flops (commit ``fd4142a``). On the
synthesized netlist, with ideal clocks, idle fell from 16.5% to 2.6% of full
load and quarter rate from 34.8% to 28.5%. The quarter-rate workload was also
defined in the specification, as full-rate lines each followed by three line
times of idle input (commit ``4d8f2c5``). The routed figures are in run R2.

Glitches are not counted, since the simulation has no delays, and about 19%
of the pin time in the workload window was unknown, which understates full
load.
