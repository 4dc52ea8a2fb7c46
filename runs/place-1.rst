.. =============================================================================
.. place-1.rst
.. First placement of the full design
.. =============================================================================

==================================
Run P1: first placement at 850 MHz
==================================

1. Run
======

The whole block at two lanes was synthesized and placed on the designed
floorplan through global placement, placement repair and detailed placement
(``make place``, commit ``b4cc155`` with the first input unit). Timing was
read on the placed design at the SS corner with ideal clocks, scan flops in
place, 5% derates and the clock uncertainty.

2. Result
=========

The figures of the placed design are listed below.

======================== ==============
Figure                   Value
======================== ==============
synthesized cells        45,096
placed cells             48,110 and 8 macros
registers                12,389
clock gates              435
utilization, placed      57.8%
setup WNS, SS            -8.7 ps
setup TNS, SS            -8.7 ps
hold WNS                 +19.2 ps
======================== ==============

The four worst setup endpoints were these:

.. code-block:: text

   s_axis_tready (output)                       671.0  679.7   -8.7 (VIOLATED)
   u_axis_in.lines[11]$_DFF_P_/D                1099.6 1087.8  11.8 (MET)
   g_lane[1].u_reproject.s7_z_low[27]$_DFF_P_/D 1109.4 1085.9  23.5 (MET)
   g_lane[1].u_reproject.s9_y_low[24]$_DFF_P_/D 1098.7 1070.2  28.5 (MET)

3. Cause and fix
================

``s_axis_tready`` fell in the same cycle as ``s_axis_tuser`` when a start of
frame met an open frame, so a path ran from an input port to an output port.
With 470 ps of input and 470 ps of output delay and 35 ps of uncertainty,
about 200 ps were left for two port buffers and the gate between them. The
RTL was changed rather than the pin placement: the cutting beat is now taken
and held, and ``s_axis_tready`` comes from a register alone (commit
``751951d``, with the specification changed in ``eb714fe``). The same change
shortened the line counter's path from the port. The next layout met setup at
every corner (run R1).
