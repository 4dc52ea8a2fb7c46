.. =============================================================================
.. interface.rst
.. Ports, protocols and registers of PCL
.. =============================================================================

===========================
PCL Interface Specification
===========================

1. Ports
========

PCL has four interfaces and the scan ports. Every port is listed below with
the clock that times it, the value that an output takes in reset, and the
edge of the block on which it is placed.

================= === ===== ========= ========= ===== =========================
Port              Dir Width Clock     Reset     Edge  Function
================= === ===== ========= ========= ===== =========================
``clk_core``      in  1                         south core clock, 850 MHz
``clk_cfg``       in  1                         south port clock, 200 MHz
``rst_core_n``    in  1     clk_core            south core reset, active low
``rst_cfg_n``     in  1     clk_cfg             south port reset, active low
``s_axis_tdata``  in  64    clk_core            west  four pixels
``s_axis_tvalid`` in  1     clk_core            west  beat valid
``s_axis_tready`` out 1     clk_core  0         west  beat taken
``s_axis_tuser``  in  1     clk_core            west  start of frame
``s_axis_tlast``  in  1     clk_core            west  end of line
``s_axis_tid``    in  2     clk_core            west  camera of the frame
``m_axis_tdata``  out 64    clk_core  undefined east  descriptor beat
``m_axis_tvalid`` out 1     clk_core  0         east  beat valid
``m_axis_tready`` in  1     clk_core            east  beat taken
``m_axis_tuser``  out 1     clk_core  0         east  trailer beat
``m_axis_tlast``  out 1     clk_core  0         east  last beat of a descriptor
``cfg_req``       in  1     clk_cfg             south access request
``cfg_we``        in  1     clk_cfg             south write when high
``cfg_addr``      in  12    clk_cfg             south word address
``cfg_wdata``     in  32    clk_cfg             south write data
``cfg_ack``       out 1     clk_cfg   0         south access done, one cycle
``cfg_rdata``     out 32    clk_cfg   0         south read data of the access
``scan_en``       in  1     clk_core            south scan shift enable
``scan_in``       in  9     section 8           south chain inputs
``scan_out``      out 9     section 8 undefined south chain outputs
================= === ===== ========= ========= ===== =========================

The outputs of the core take their reset values as described in section 7.1,
and ``cfg_ack`` and ``cfg_rdata`` as described in section 7.2.
``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` carry meaning only
while ``m_axis_tvalid`` is high. ``scan_out`` has no function in the ``func``
mode. The RTL ties it low, and the netlist drives it from the last flop of
each chain.

The timing budgets at the ports are given below, in the ``func`` mode. Each
applies to both directions of its interface and counts from the mean clock
arrival at the registers. Every minimum delay is 0.

============================== ============= ============= ============
Ports                          Input delay   Output delay  Clock
============================== ============= ============= ============
``s_axis_*``                   470 ps        470 ps        ``clk_core``
``m_axis_*``                   590 ps        590 ps        ``clk_core``
``cfg_*``                      2.25 ns       2.25 ns       ``clk_cfg``
``rst_core_n``, ``scan_en``,   50% of period 50% of period ``clk_core``
scan chains 0 to 7
``rst_cfg_n``, scan chain 8    50% of period 50% of period ``clk_cfg``
============================== ============= ============= ============

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output drives
5 fF. No path runs combinationally from an input port to an output port, and
``s_axis_tready`` and ``m_axis_tvalid`` never depend on ``s_axis_tvalid`` or
``m_axis_tready`` in the same cycle.

2. Matcher input
================

2.1 Beats
---------

The matcher interface is an AXI4-Stream slave. A beat is taken in a cycle in
which ``s_axis_tvalid`` and ``s_axis_tready`` are both high. Each beat carries
four pixels. Pixel k (0 to 3) occupies bits ``16k + 15`` to ``16k``, with the
disparity ``d`` (12 bits, 1/16 pixel) in the low bits and the confidence
``c`` (4 bits) in the high bits. Pixel 0 has the lowest column, so pixel k of
beat j of a line is at column ``u = 4j + k``. Lines are numbered ``v`` from 0
within the frame.

2.2 Frames and lines
--------------------

A frame opens on a beat with ``s_axis_tuser`` high. That beat is the first
beat of line 0. ``s_axis_tid`` on that beat selects the camera set for the
whole frame, and is ignored on every other beat. The frame copies its settings
from the active registers in the cycle in which it opens.

``s_axis_tlast`` ends a line. A line should hold exactly ``width / 4`` beats,
with the two low bits of ``width`` ignored. Beats past that number are
dropped and counted in the trailer. A line that ends with any other number of
beats sets the frame's line error flag. The frame ends with the
``s_axis_tlast`` of line ``height - 1``, and a height of 0 is taken as 1.

A beat with ``s_axis_tuser`` high that arrives while a frame is open ends
that frame as truncated. The beat is taken and held in the block with its
``s_axis_tid`` and ``s_axis_tlast``, and ``s_axis_tready`` is low from the
next cycle. The held beat opens the next frame as soon as input is accepted
again, whether or not another beat is waiting, and before any other beat is
taken. ``s_axis_tready`` is low in the cycle in which it does so. The new
frame copies the active settings of that cycle, not those of the cycle in
which the beat arrived. A core reset discards the held beat. The line that
the beat cuts short does not set the line error flag.

A beat outside a frame is taken, dropped, and counted in ``DROPPED``. Until
the first commit after a core reset, every beat is outside a frame, including
one with ``s_axis_tuser`` high.

2.3 Flow control
----------------

``s_axis_tready`` is registered. It is low in each of these cases:

- while the core is in reset (section 7.1),
- for at least 256 cycles after the core reset ends, while the grid is cleared,
- from the cycle after the beat that ends a frame, or that cuts one, until the
  end of that frame's labeling pass, which includes any wait for the previous
  frame's trailer to be taken,
- in the cycle in which a held start of frame opens its frame,
- whenever a point queue could not take every point already in its lane.

The labeling pass of a frame starts only once the previous frame's trailer has
been taken, so a stalled output also stalls the input after the end of the
next frame. With ``s_axis_tvalid`` held high and the output unstalled, the
block takes at least 0.9 pixels per lane per cycle on average over a
64,000-pixel frame for the workload frame of the requirements and for frames
like those that the PCL Point Clusterer Specification, section 14.3, holds to
that rate (up to 0.10 misses a pixel). Frames whose points crowd into few
grid words of one bank, such as road scenes with walls near the camera's
axis, bin lower, and no floor is stated for them.

3. Descriptor output
====================

3.1 Descriptors
---------------

The fabric interface is an AXI4-Stream master. ``m_axis_tvalid`` stays high,
with ``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` held, until the
beat is taken. Each cluster of a frame whose ``points`` is at least
``min_points`` leaves as four beats, beat 0 first, with ``m_axis_tlast`` on
beat 3 and ``m_axis_tuser`` low. Smaller clusters are not sent. Clusters leave
in descending order of root label. The fields are given below, and reserved
bits are 0.

==== ======= ===============================================================
Beat Bits    Field
==== ======= ===============================================================
0    5:0     root label
0    7:6     camera
0    15:8    frame number
0    34:16   ``points``
0    47:35   ``cells``
0    57:48   ``max_height``
1    6:0     ``row_min``
1    14:8    ``row_max``
1    21:16   ``col_min``
1    29:24   ``col_max``
1    63:32   ``sum_rc``
2    25:0    ``sum_r``
2    56:32   ``sum_c``
3    32:0    ``sum_r2``
3    63:33   ``sum_c2``
==== ======= ===============================================================

The record fields are defined in the PCL Point Clusterer Specification,
section 6.4. The frame number counts the frames opened since the core reset,
from 0, and wraps at 256.

3.2 Trailer
-----------

Every frame, truncated or not, ends with one trailer of four beats, with
``m_axis_tuser`` high on all four and ``m_axis_tlast`` on beat 3. The fields
are given below.

==== ======= ===============================================================
Beat Bits    Field
==== ======= ===============================================================
0    7:6     camera
0    15:8    frame number
0    22:16   descriptors sent for the frame (0 to 64)
0    24      truncated
0    25      line error
0    26      label overflow
1    11:0    unlabeled groups
1    27:16   lines ended by ``s_axis_tlast``
1    55:32   points binned
2    23:0    pixels taken (four for each beat within the width)
2    55:32   beats dropped past the width
3    63:0    reserved
==== ======= ===============================================================

With the output unstalled, the trailer's last beat leaves at most 2,600
``clk_core`` cycles after the frame's last beat is taken.

4. Register port
================

4.1 Protocol
------------

An access is held on ``cfg_req``, ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``
until ``cfg_ack``. ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` must be valid
whenever ``cfg_req`` is high, since the port may capture them at any rising
edge of ``clk_cfg`` while it is idle, and must not change until ``cfg_ack``.
``cfg_req`` must not fall before ``cfg_ack``.

``cfg_ack`` is high for exactly one ``clk_cfg`` cycle and carries
``cfg_rdata`` for a read. The read data given with the acknowledge of a write
is the register's value before the write. ``cfg_rdata`` then holds its value
until the next acknowledge. ``cfg_req`` may stay high after ``cfg_ack``, which
presents the next access, and the fields may change in the cycle after
``cfg_ack``. Every access gets exactly one acknowledge, with its own data.
One access takes about seven ``clk_cfg`` cycles, since the request and the
acknowledge each cross a two-flop synchronizer as a level, the handshake has
four phases, and the acknowledge is taken once it has been seen high in two
consecutive ``clk_cfg`` cycles. A new access is captured only after the acknowledge of the
previous one has been seen low.

4.2 Registers
-------------

Registers are 32 bits wide at 12-bit word addresses. Unused bits read 0. An
address that holds no register reads 0, ignores writes, and is acknowledged
like any other. A write to a read-only register is acknowledged and has no
effect. The frame settings (``IMAGE``, ``DISPARITY``, ``HEIGHT``,
``CLUSTER``, ``CELL`` and the four camera sets) are written to staged
registers, which read back the value written. A write of any value to
``COMMIT`` copies every staged register to its active copy in one core cycle
and sets ``STATUS.configured``. Camera set ``n`` (0 to 3) occupies the
addresses ``0x020 + 8n`` to ``0x024 + 8n``. The map is given below, with
addresses in hex. The reset values are those after a core reset. A register
port reset changes no register.

========== =============== ====== ======== ====================================
Address    Name            Access Reset    Fields
========== =============== ====== ======== ====================================
0x000      ``ID``          RO     constant 31:8 ``0x50434C`` (``PCL``), 7:0
                                           ``REVISION``, metal-programmable,
                                           0x01 in this release
0x001      ``STATUS``      RO     0        0 ``configured``
0x002      ``COMMIT``      WO     0        any write copies staged to active,
                                           reads 0
0x003      ``DROPPED``     RW     0        15:0 beats outside a frame,
                                           saturating at 0xFFFF, any write
                                           clears
0x004      ``FRAMES``      RO     0        15:0 trailers sent since core reset,
                                           wrapping
0x005      ``LAST``        RO     0        6:0 last trailer's descriptor count,
                                           8 truncated, 9 line error, 10 label
                                           overflow
0x010      ``IMAGE``       RW     0        11:0 ``width``, 27:16 ``height``
0x011      ``DISPARITY``   RW     0        11:0 ``disp_min``, 19:16
                                           ``conf_min``
0x012      ``HEIGHT``      RW     0        15:0 ``ground``, 31:16 ``overhead``
                                           (signed mm)
0x013      ``CLUSTER``     RW     0        18:0 ``min_points``
0x014      ``CELL``        RW     0        3:0 ``shift``
0x020+8n   ``FB``          RW     0        23:0 focal length times baseline
                                           (pixel mm)
0x021+8n   ``BASE``        RW     0        15:0 baseline (mm)
0x022+8n   ``CENTER``      RW     0        11:0 ``cx``, 27:16 ``cy`` (pixels)
0x023+8n   ``PLANE_XY``    RW     0        15:0 ``nx``, 31:16 ``ny`` (signed,
                                           14 fraction bits)
0x024+8n   ``PLANE_Z``     RW     0        15:0 ``nz`` (signed, 14 fraction
                                           bits), 31:16 ``h0`` (signed mm)
========== =============== ====== ======== ====================================

``FRAMES`` and ``LAST`` take their new values two core cycles after the
trailer's last beat is taken. The active settings cannot be read.
``ID.REVISION`` is set in the metal layers alone, so that a later revision
of the block can change it without new base layers (PCL Integration Notes,
section 7).

5. Errors and status
====================

The block never stops on bad input. Each condition below is handled as shown
and reported where the table says.

========================== ======================== ==========================
Condition                  Outcome                  Reported in
========================== ======================== ==========================
beat outside a frame, or   taken and dropped        ``DROPPED``
any beat before the first
commit after a core reset
line longer than the width beats past the width     trailer beat 2, bits
                           dropped                  55:32, and line error
line of any other length   the line ends at         line error, trailer beat 0
                           ``s_axis_tlast``         bit 25, ``LAST`` bit 9
start of frame while a     the open frame ends, the truncated, trailer beat 0
frame is open              beat opens the next      bit 24, ``LAST`` bit 8
                           frame
a new component when all   its groups are left      unlabeled groups, trailer
64 labels are in use       unlabeled and join no    beat 1 bits 11:0, label
                           record                   overflow, trailer beat 0
                                                    bit 26, ``LAST`` bit 10
cluster with fewer than    not sent                 not counted in the
``min_points`` points                               descriptors sent
========================== ======================== ==========================

``STATUS.configured`` is set by the first commit after a core reset, and
frames are accepted only while it is set.

6. Requests that meet
=====================

Where two requests can meet on one register or resource, the outcome is given
below.

======================================= ========================================
Requests                                Outcome
======================================= ========================================
commit and the opening of a frame in    the frame takes the values from before
one core cycle                          the commit
write to a staged register or commit    no effect on the open frame, which uses
during a frame                          the copy taken when it opened
commit between a start of frame that    the new frame takes the settings active
cuts an open frame and the opening of   when it opens, the commit included
its frame
write to ``DROPPED`` and the count of   the write wins, and the beat is not
a dropped beat in one core cycle        counted (the count follows the beat by
                                        one cycle)
read of ``FRAMES`` or ``LAST`` in the   the read returns the value from before
cycle a trailer completes               the trailer
read of ``STATUS`` in the cycle of a    the read returns the value from before
commit                                  the commit
two accesses                            never meet, because the port serves one
                                        access at a time in the order presented
beat on the input while the pass runs   waits, since ``s_axis_tready`` is low
next frame's pass and an unsent         the pass waits until the previous
trailer                                 trailer has been taken
access and a core reset                 as section 7.1 states
access and a register port reset        as section 7.2 states
======================================= ========================================

7. Resets
=========

Both resets are synchronous and are registered once at their port, so the
clock of each domain must run while its reset is low. A reset takes effect
when it is low at one rising edge of its clock or more. After power-up both
resets must be asserted before any output is valid.

7.1 Core reset
--------------

``rst_core_n`` is registered once at its port and then resets the core.
``s_axis_tready`` and ``m_axis_tvalid`` are low from the second rising edge of
``clk_core`` at which ``rst_core_n`` is low, in the same cycle as the rest of
the core, and ``m_axis_tuser`` and ``m_axis_tlast`` are 0 from then on. An
input beat taken at the first or the second of these edges is lost to the
reset. An output beat taken at either edge has left the block and is not
repeated. The open frame, a held opening beat, the grid, the records and any
descriptor being sent are lost, and a descriptor can be cut between its
beats. When the reset ends, every grid word is written to zero (256 cycles,
the four banks in parallel) before ``s_axis_tready`` rises, and every beat is
dropped until the next commit. The staged and active registers and the
status counters are cleared, and the frame number starts again from 0.

The core reset is reported to the ``clk_cfg`` side by a level, the report,
and the ``clk_cfg`` side returns a second level, the answer, which repeats
the report as that side sees it. The answer rises in the cycle in which the
``clk_cfg`` side, seeing the report, clears its request, and falls once that
side sees the report low. A register port reset holds the answer low until
the end of the wait of section 7.2. The
``clk_cfg`` side captures no access while it sees the report.

Every core reset owes the ``clk_cfg`` side a report. The reset clears the
report, and 31 cycles after the reset ends the core raises it while it sees
the answer low, lowers it when it sees the answer high and the request low,
and the exchange is complete when it sees the answer low again. Outside the
reset the report only changes while the answer that the core sees agrees
with it, so the answer that the core sees rise while the report is up comes
from a ``clk_cfg`` side that has seen that report and holds no request. The
report is therefore never ended by the answer to an earlier report, nor by a
level that the ``clk_cfg`` side held before it saw the report or its own
reset. The core performs no access from the reset until the exchange of the
report owed is complete.

The 31 cycles after the reset outlast the answer to a report that the reset
cut short, and cover a ``clk_core`` that starts with its reset. Its first
rising edge comes before the registered reset acts, so the core side of the
port runs on its power-up contents there, and its synchronizers hold
power-up contents until their second edge. An acknowledge raised at that
first edge lasts one ``clk_core`` cycle, and the ``clk_cfg`` side, which
takes an acknowledge only once it has seen it high in two consecutive
cycles, ignores it. The exchange therefore completes after either reset,
whatever their order and spacing and whatever the port's unreset flops held
at power-up, and no access is performed from fields that were never
captured, while ``clk_core`` is no slower than ``clk_cfg`` and its period is
at least 1.0 ns.

A register access that has not been acknowledged when the report arrives
is abandoned without an acknowledge. The master still holds it, so it is
captured afresh once the exchange has completed, and it is then performed
once, on the reset registers. An access that the core performed before the
reset can still be acknowledged after the reset starts, and a write that was
performed before the core reset is lost to the reset.

7.2 Register port reset
-----------------------

``cfg_ack`` is low from the first rising edge of ``clk_cfg`` at which
``rst_cfg_n`` is low, and ``cfg_rdata`` is 0 from the next rising edge, also
after a reset of one cycle. While
``rst_cfg_n`` is low, the request flop is clear and no request crosses. The
core keeps its registers and goes on with its frames. An access that had not
been acknowledged when ``rst_cfg_n`` went low may or may not have been
performed. After the reset the ``clk_cfg`` side captures no request until it
has seen the acknowledge low in seven consecutive ``clk_cfg`` cycles, and
holds the answer of section 7.1 low until then. A
request cleared by a short reset can still reach the core and return an
acknowledge after the reset ends, and the wait lets that acknowledge rise and
fall before a new request can take it. The wait holds while ``clk_core`` is
faster than ``clk_cfg``. An access presented in the first cycle after the
reset is held by the master and captured after the wait.

8. Scan
=======

In the ``shift`` mode ``scan_en`` is high and both clocks run at 10 ns, with
the scan ports at 50% of the period. Chains 0 to 7 hold the ``clk_core``
flops and shift on ``clk_core`` between ``scan_in[n]`` and ``scan_out[n]``.
Chain 8 holds the ``clk_cfg`` flops and shifts on ``clk_cfg``. ``scan_en``
also enables every clock gate, so shift reaches every flop. Every scan flop
has only an inverted output, so the data is inverted once at each flop of a
chain. The chains are stitched in the layout, so their order and length come
from the final netlist. In the ``func`` mode ``scan_en`` must be held low.
