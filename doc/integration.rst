.. =============================================================================
.. integration.rst
.. Notes for placing PCL in the vision cluster
.. =============================================================================

=====================
PCL Integration Notes
=====================

1. Hand-off views
=================

The block is delivered as one flat hard macro, ``pcl``. ``make views``
builds every view from the repository and the installed tools. The views are
listed below.

================== ========================================================
View               Content
================== ========================================================
GDS                layout with the cells and the eight SRAM abstracts merged
LEF                abstract with pins, supply pins on M9 and obstructions
Liberty, SS        timing model at 0.63 V, 100 C, from the routed block
Liberty, FF        timing model for hold at the fast corner
netlist            final Verilog netlist with scan stitched
SPEF               parasitics of the routed block, one file per corner
SDC                the ``func`` and ``shift`` constraints of the block
================== ========================================================

Each Liberty view is written in a session of its own with one corner loaded,
from constraints without driving cells, so that the fast view carries the
fast clock-to-output delays. The SRAM macros have one typical timing view, so
every figure that depends on them is an estimate.

2. Pins and edges
=================

The matcher interface is on the west edge, the descriptor output on the east
edge, and the register port, clocks, resets and scan ports on the south edge.
The pin order along each edge follows the bit order of each bus. The
interface is specified in the PCL Interface Specification.

3. Routing over the block
=========================

Signals inside the block use M1 to M7. Every third M7 track, at
x = 0.016 + 0.192k um from the block's origin, is kept free over the full
height of the block for the top level's north to south routes, and the
block's LEF leaves those tracks open. M8 and M9 carry only the block's power
grid. The top level must not route signals on M8 or M9 over the block.

4. Power
========

The block's supplies are ``VDD`` and ``VSS``, with pins on M9 straps of
1.6 um at a pitch of 21.6 um. The top level feeds them from its own M9 grid
or bumps. The static drop inside the block is at most 3% of the supply on
each rail, at the workload's power, with every SRAM counted at its stated
power: 4 mW for each ``fakeram_256x128`` grid bank and 2 mW for each
``fakeregfile_64x64`` record macro. The drop of the top level's grid comes on
top of the block's, so the chip's budget must be shared between the two.

5. Clocks and resets
====================

``clk_core`` (850 MHz) and ``clk_cfg`` (200 MHz) are asynchronous to each
other. The block builds its own clock trees, and its Liberty views carry the
insertion delay of each clock, so the top level balances its own registers
against the views. Each reset is registered once at its pin, and the top may
drive it from any register of the same clock. In the ``shift`` mode both
clocks run at 10 ns, ``scan_en`` is high, and eight chains on ``clk_core``
and one on ``clk_cfg`` shift between ``scan_in`` and ``scan_out``. Every flop
of a chain inverts the shifted data.

6. Constraints at the boundary
==============================

The block was closed to the budgets below, in the ``func`` mode, each
counted from the mean clock arrival at the block's registers.

================== =============== =============== ==================
Ports              Input delay     Output delay    Clock
================== =============== =============== ==================
``s_axis_*``       470 ps          470 ps          ``clk_core``
``m_axis_*``       590 ps          590 ps          ``clk_core``
``cfg_*``          2.25 ns         2.25 ns         ``clk_cfg``
resets, scan       50% of clock    50% of clock    own clock
================== =============== =============== ==================

Every input was driven by a ``BUFx2_ASAP7_75t_R`` and every output loaded with
5 fF. No path runs combinationally from an input port to an output port.
