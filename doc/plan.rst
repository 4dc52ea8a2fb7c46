.. =============================================================================
.. plan.rst
.. PCL point clusterer specification
.. =============================================================================

==================================
PCL Point Clusterer Specification
==================================

1. Design
=========

PCL takes disparity frames from the stereo matcher, reprojects every valid
pixel to a 3D point, bins the points into an occupancy grid of 128 range rows
by 64 lateral columns, labels the eight-connected clusters of the grid after
the frame, and sends one descriptor per cluster to the vision fabric. It is
hardened as one flat ASAP7 block, top module ``pcl``, with a core clock of
850 MHz, and in a second speed grade at 1 GHz (section 16). The four stereo camera pairs of the chip share the block frame by
frame. Each frame names its camera on ``s_axis_tid``, and the block holds one
set of camera constants and one ground plane for each camera.

The block works in two phases per frame. In the binning phase, pixels stream
in at up to one pixel per lane per cycle and the grid fills. When the frame
ends, the input stalls, the pipelines drain, the write-back buffer is flushed
and the labeling pass scans the grid, clearing it behind the scan. Input is
accepted again as soon as the pass ends, while the record store is resolved
and the descriptors are sent. The next pass starts only once the previous
frame's trailer has been accepted, because it reuses the record store and the
equivalence table.

The parameter ``LANES`` sets the number of reprojection lanes. Only 2 is
supported. The values 1 and 3 elaborate for sizing studies only: the input
still hands out one beat of four pixels every two cycles, so three lanes
would take at most 0.67 pixels per lane per cycle.

All figures below are exact unless marked as an estimate. Integer division
``>>`` is an arithmetic shift (floor), and ``>>>`` is not used in this
document.

2. Data flow
============

The units below form the pipeline, in data-flow order.

=================== ===========================================================
Unit                Function
=================== ===========================================================
``pcl_axis_in``     skid buffer, frame and line tracking, pixel slots to lanes
``pcl_reproject``   reciprocal, X, Y, Z and height, filters, grid cell (a lane)
``pcl_point_fifo``  32-entry point queue with credits (a lane)
``pcl_wbuf``        16-entry write-back buffer of grid words
``pcl_grid_port``   bank access for clear, buffer and labeler
``pcl_grid_bank``   wrapper of one ``fakeram_256x128`` grid bank
``pcl_labeler``     2 x 2 block scan, label row buffer, equivalence table
``pcl_record``      record read-merge-write, resolution
``pcl_record_bank`` wrapper of one ``fakeregfile_64x64`` record bank
``pcl_desc_out``    descriptor and trailer formatting, AXI4-Stream master
``pcl_frame_ctrl``  phase sequencing and frame results
``pcl_regs``        register file with staged and active settings
``pcl_cfg_port``    request and acknowledge crossing from ``clk_cfg``
``pcl_clock_gate``  wrapper of one ``ICGx1_ASAP7_75t_R`` clock gate
``pcl_sync``        two-flop synchronizer
=================== ===========================================================

3. Input stream
===============

3.1 Beat format
---------------

Each beat of ``s_axis_tdata`` carries four pixels. Pixel k (0 to 3) occupies
bits 16k+15 to 16k. Its low 12 bits are the disparity ``d`` in 1/16 pixel and
its high 4 bits are the confidence ``c``. Pixel 0 has the lowest image column,
so the column of pixel k of beat j of a line is ``u = 4j + k``. The line
number within the frame is ``v``, starting at 0.

3.2 Frames and lines
--------------------

A frame opens on a beat with ``s_axis_tuser`` high. That beat is the first
beat of line 0, and ``s_axis_tid`` on that beat selects the camera set for the
whole frame. ``s_axis_tid`` is ignored on every other beat. The frame's
settings (section 5.3) are copied from the active registers in the cycle in
which the frame opens.

``s_axis_tlast`` ends a line. A line should hold exactly ``width / 4`` beats.
Beats past that number are dropped and counted in the trailer, and a line
that ends with any other number of beats sets the frame's line error flag.
The frame ends with the ``s_axis_tlast`` of line ``height - 1``. A height of
0 is taken as 1.

A beat with ``s_axis_tuser`` high that arrives while a frame is open ends
that frame as truncated. The beat is taken and held in the block, so that
``s_axis_tready`` never depends on the data of the same cycle. It opens the
next frame once input is accepted again, before any other beat is taken.

Beats outside a frame are taken and dropped, and the register ``DROPPED``
counts them. Until the first commit after a core reset (section 5.2) every
beat, including one with ``s_axis_tuser`` high, is outside a frame.

3.3 Flow control
----------------

``s_axis_tready`` is low while the core is in reset, for 256 cycles after
the core reset ends while the grid is cleared, and from the end of a frame
until the end of its labeling pass. Within a frame it is also low whenever a
point queue could not take every point already in its reprojection lane, so
back pressure from binning reaches the input and the reprojection pipeline
itself never stalls.

4. Reprojection and binning
===========================

Each lane handles one pixel per cycle. Every width and truncation point below
is part of the specification, because the reference model and the RTL must
agree to the bit.

4.1 Pixel filter
----------------

A pixel is invalid when ``d < max(disp_min, 1)`` and is low confidence when
``c < conf_min``. Both are dropped.

4.2 Reciprocal
--------------

The reciprocal of the disparity is formed from a 64-entry seed table and one
Newton step, in the following steps.

1. ``p`` is the position of the leading one of ``d`` (0 to 11).
2. ``m = d << (11 - p)``, a 12-bit value with bit 11 set.
3. ``i = m[10:5]``, the six bits below the leading one.
4. ``S = SEED[i]``, where ``SEED[i] = floor(2^21 / (2064 + 32 i))``. The
   entries are 10 bits wide and run from 1016 (``i = 0``) to 514 (``i = 63``).
5. ``t = m * S``, 22 bits.
6. ``e = 2^22 - t``, 22 bits.
7. ``R = (S * e) >> 16``, which is below ``2^15``.

With these scales ``16 / d`` is approximately ``R / 2^(11 + p)``.

4.3 Coordinates
---------------

The camera set gives ``FB`` (focal length times baseline, in pixel
millimeters, 24 bits), ``B`` (baseline in millimeters, 16 bits), the
principal point ``cx`` and ``cy`` (12-bit pixels), the plane normal ``nx``,
``ny``, ``nz`` (signed 16 bits, 14 fraction bits) and the plane offset ``h0``
(signed 16-bit millimeters). The coordinates are computed as below, with
``du = u - cx`` and ``dv = v - cy`` as signed 13-bit values.

===== ========================================================== ===========
Name  Computation                                                Kept range
===== ========================================================== ===========
BR    ``(B * R) >> 8``, 23 bits (truncated)                      any
Z     ``(FB * R + 2^(10 + p)) >> (11 + p)``                      0 to 65535
X     ``(du * BR + 2^(2 + p)) >> (3 + p)``                       -32768 to 32767
Y     ``(dv * BR + 2^(2 + p)) >> (3 + p)``                       -32768 to 32767
H     ``((nx * X + ny * Y + nz * Z + 2^13) >> 14) + h0``         -32768 to 32767
===== ========================================================== ===========

X, Y, Z and the height H are in millimeters and round to nearest with ties
up. They are computed at full width. A point whose X, Y, Z or H lies outside
the kept range is dropped, so a distant point can never wrap into the grid.
H is computed from the rounded X, Y and Z.

4.4 Height and grid filters
---------------------------

A point is dropped as ground when ``H <= ground`` and as overhead when
``H > overhead``. The grid cell is ``row = Z >> s`` and
``col = (X >> s) + 32``, where ``s`` is the cell-size shift (0 to 15). A point
with ``row > 127``, ``col < 0`` or ``col > 63`` is dropped. Every point that
passes all filters is binned, and the trailer counts them.

The height code stored in the grid is ``hc = min(max(H, 0) >> 3, 1023)``, in
units of 8 mm.

4.5 Grid
--------

A cell holds a 6-bit count and a 10-bit maximum height code. Binning a point
adds 1 to the count, saturating at 63, and replaces the height code with the
larger of the stored and the new one. A cell is occupied when its count is not
zero. Because counting and maximum are commutative, the order in which points
are binned never changes the grid.

The grid is held in four banks. Bank ``b`` holds columns ``16b`` to
``16b + 15``. Word ``2 * row + (col mod 16) / 8`` of a bank holds the eight
cells of one row, and cell ``col mod 8`` occupies bits ``16k + 15`` to
``16k``, with the count in bits 5 to 0 and the height code in bits 15 to 6.

4.6 Write-back buffer
---------------------

The write-back buffer holds 16 grid words and is fully associative. Every
entry compares both lanes' words and updates its own cells in place, so
consecutive points in one word never wait. Each lane has its own write port
on every cell position of the buffer, shared by the 16 entries, so the lanes
update cells in one cycle whether their words are the same or not. Two
updates of one cell of one word in one cycle share the lower lane's port,
add 2 and take the larger height. The lanes' tags are also compared with
each other, so a word that both lanes miss gets one entry.

A miss allocates the oldest entry with its cells zeroed and the new tag, and
its read of the word goes to the bank in the same cycle (cycle t). One miss
is allocated a cycle. A hit on the entry that is being allocated waits, and
misses in the next cycle. The read data reaches the buffer in cycle t + 4
and merges into the entry in that cycle by saturating count addition and
height maximum, so updates that hit while the read is in flight are kept.
The fill has a write port of its own on every cell position. A lane that
updates the filling entry in the cycle of the merge adds the fill data in its
own port, and the fill port writes the other positions of that entry, so
allocation and hits on every entry go on while a fill merges.

A valid entry always holds a word that has been updated, so the old word of
an allocated valid entry is always written back. It goes, with the lanes'
update of it in the allocation cycle, into a queue of two slots. The oldest
queued word goes to its bank in any cycle in which that bank takes no read
of the same cycle, so a read never waits for a write-back. A miss waits
while its word is still queued, and a miss whose victim is valid waits while
both slots are full at the start of the cycle. The rules of the buffer are
listed below.

=============================================== ===========================
Rule                                            Held by
=============================================== ===========================
no read passes a write-back of its word         a miss on a queued word
                                                waits; each bank serves its
                                                requests in order
no entry is evicted before its read merges      entries are replaced in
                                                turn, 16 allocations apart,
                                                and a read merges 4 cycles
                                                after its allocation
updates in flight are kept                      the fill adds to the cells
                                                marked since allocation
=============================================== ===========================

At the end of the frame the buffer waits for its reads in flight, writes
every valid entry back through the queue in allocation order, leaving it
invalid, and reports the flush done once the queue is empty. Reset also
leaves every entry invalid.

5. Registers
============

5.1 Register access
-------------------

Registers are 32 bits wide at word addresses. Unused bits read 0. An address
that holds no register reads 0 and ignores writes, and is acknowledged like
any other. The register file is clocked by ``clk_core``.

5.2 Staged and active settings
------------------------------

Every frame setting is written to a staged register. A write of any value to
``COMMIT`` copies every staged register to its active copy in one core cycle.
A frame copies the active settings when it opens, so neither a write nor a
commit during a frame changes that frame. When a commit and the opening of a
frame fall in the same core cycle, the frame takes the values from before the
commit. A core reset clears the staged and active registers to 0 and
clears ``STATUS.configured``, and frames are not accepted until the next
commit. Staged registers read back the staged value.

5.3 Register map
----------------

The register map is shown below. Addresses are 12-bit word addresses in hex.
Camera set ``n`` (0 to 3) occupies addresses ``0x020 + 8n`` to ``0x024 + 8n``.

========== ============== ====== ============================================
Address    Name           Access Fields
========== ============== ====== ============================================
0x000      ``ID``         RO     31:8 ``0x50434C`` (``PCL``); 7:0 ``REVISION``,
                                 0x01, one tie cell a bit (section 13.10)
0x001      ``STATUS``     RO     0 ``configured``
0x002      ``COMMIT``     WO     any write copies staged to active, reads 0
0x003      ``DROPPED``    RW     15:0 beats outside a frame, saturating;
                                 any write clears
0x004      ``FRAMES``     RO     15:0 trailers sent since core reset, wrapping
0x005      ``LAST``       RO     6:0 last trailer's cluster count,
                                 8 truncated, 9 line error, 10 label
                                 overflow
0x010      ``IMAGE``      RW     11:0 ``width``, 27:16 ``height``
0x011      ``DISPARITY``  RW     11:0 ``disp_min``, 19:16 ``conf_min``
0x012      ``HEIGHT``     RW     15:0 ``ground``, 31:16 ``overhead``
                                 (signed mm)
0x013      ``CLUSTER``    RW     18:0 ``min_points``
0x014      ``CELL``       RW     3:0 ``shift``
0x020+8n   ``FB``         RW     23:0 ``FB`` (pixel mm)
0x021+8n   ``BASE``       RW     15:0 ``B`` (mm)
0x022+8n   ``CENTER``     RW     11:0 ``cx``, 27:16 ``cy`` (pixels)
0x023+8n   ``PLANE_XY``   RW     15:0 ``nx``, 31:16 ``ny`` (Q2.14)
0x024+8n   ``PLANE_Z``    RW     15:0 ``nz`` (Q2.14), 31:16 ``h0`` (mm)
========== ============== ====== ============================================

When a write to ``DROPPED`` and a dropped beat fall in the same core cycle,
the write wins and the beat is not counted.

5.4 Register port protocol
--------------------------

A request is held on ``cfg_req``, ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``
until ``cfg_ack``. ``cfg_ack`` is high for one ``clk_cfg`` cycle and carries
``cfg_rdata`` for a read. ``cfg_req`` may stay high after ``cfg_ack``, which
presents the next request. Every request gets exactly one acknowledge with its
own data.

The crossing is a four-phase level handshake. On the ``clk_cfg`` side a
request flop captures a request only while the synchronized acknowledge is
low, no core reset report is seen and the port has waited out its quiet time
after a port reset, and is cleared when the acknowledge has been seen high
in two consecutive cycles. The request flop, not the pin, crosses into ``clk_core`` through a
two-flop synchronizer. The address and data cross as held data qualified by
the synchronized request. The core performs the access once on the rising
request, and returns the acknowledge as a level through a second two-flop
synchronizer. ``cfg_ack`` pulses when the acknowledge has been seen high in
two consecutive cycles, so that an acknowledge of one ``clk_core`` cycle,
which only the first ``clk_core`` edge after power-up can give, is ignored.
The next request is captured only after the acknowledge is seen low again.
One access takes about seven ``clk_cfg`` cycles.

A core reset is reported to the ``clk_cfg`` side by a level, the report,
in a four-phase exchange of its own. The ``clk_cfg`` side's answer is a
registered copy of the report as that side sees it: it rises in the cycle in
which the seen report clears the request and falls once the report is seen
low. The port reset holds it low until the quiet time has passed, by when
the report's synchronizer holds only samples taken after the reset began. The
``clk_cfg`` side captures no request while it sees the report.

Each core reset clears the report and sets an owed mark. Thirty-one cycles
after the reset, the core raises the report if the mark is set and the
answer is seen low, clearing the mark, lowers it when the answer is seen
high and the request low, and serves requests again once the answer is seen
low with no mark set. Outside the reset the report only changes while the
answer seen agrees with it, so a high answer seen with the report up was
produced after the ``clk_cfg`` side saw that report. The 31 cycles outlast
the answer to a report that the reset cut short, and let the synchronizers
refill after a ``clk_core`` that starts with its reset, whose first edge
runs on power-up contents. Resets of either domain in any order and
spacing, and any power-up contents of the port's flops, leave no access
performed twice and no stale acknowledge, while ``clk_core`` is no slower
than ``clk_cfg`` and its period is at least 1.0 ns.

6. Labeling pass
================

6.1 Scan
--------

The labeler scans the grid in blocks of 2 x 2 cells, four cells per cycle.
Block ``(br, bc)`` covers rows ``2br`` and ``2br + 1`` and columns ``2bc`` and
``2bc + 1``, with ``br`` from 0 to 63 and ``bc`` from 0 to 31. The scan is in
raster order, ``bc`` fastest, 2,048 groups per pass. Under eight-connectivity
the occupied cells of one block always touch each other, so a group belongs to
exactly one component. The pass clears every grid word after reading it, so
the grid is empty when the pass ends.

6.2 Joins
---------

A group with no occupied cell gets no label. Otherwise it looks at its west,
north-west, north and north-east neighbour blocks, and joins a neighbour that
holds a label where an occupied cell of the group is adjacent to an occupied
cell of the neighbour. With the group's cells named NW, NE, SW and SE, the
conditions are these.

============ =================================================================
Neighbour    Joined when
============ =================================================================
west         its NE or SE is occupied, and the group's NW or SW is occupied
north-west   its SE is occupied, and the group's NW is occupied
north        its SW or SE is occupied, and the group's NW or NE is occupied
north-east   its SW is occupied, and the group's NE is occupied
============ =================================================================

A neighbour outside the grid is never joined.

6.3 Labels and equivalence
--------------------------

Labels are numbered 0 to 63 and are handed out in order from 0 at the start of
each pass. A group that joins no neighbour takes the next free label. When all
64 are in use, the group is left unlabeled, its cells belong to no record, it
is counted, and the frame's label overflow flag is set. An unlabeled group is
never joined by a later group.

The equivalence table holds a 6-bit root for each label and is kept flat:
every entry names its root, and a root is the lowest label of its set. A group
that joins one or more neighbours takes the lowest of their roots as its label
and merges the other roots into it. The table is set to identity at the start
of each pass.

One group's lookup, merge and table rewrite complete within two cycles. In the
first cycle a group looks up its neighbours' roots and computes the merge. In
the second it rewrites every entry that names a merged root. The next group
takes that merge through a bypass, and the group after next reads the
rewritten table. The result is the same as processing the groups one at a
time in raster order.

6.4 Records
-----------

Each labeled group adds its occupied cells to the record of its root, as the
root stands after the group's own merge. A record holds the fields below,
summed over its cells with each cell weighted by its count ``n``.

============== ===== ==========================================================
Field          Bits  Content
============== ===== ==========================================================
``points``     19    sum of ``n``
``cells``      13    number of occupied cells
``row_min``    7     lowest row
``row_max``    7     highest row
``col_min``    6     lowest column
``col_max``    6     highest column
``max_height`` 10    largest height code
``sum_r``      26    sum of ``n * row``
``sum_c``      25    sum of ``n * col``
``sum_r2``     33    sum of ``n * row^2``
``sum_c2``     31    sum of ``n * col^2``
``sum_rc``     32    sum of ``n * row * col``
============== ===== ==========================================================

No field can overflow. A record spans the four record banks, 256 bits in all.
A 64-bit vector marks the records written in the current pass, so a label's
first update writes its record instead of adding to an old one. The
read-merge-write pipeline has a bypass for updates of one record in
consecutive cycles.

6.5 Resolution
--------------

After the pass, the labels in use are resolved in descending order. A label
that is not a root adds its record to its root's. A root's record is then
complete, and it is sent if its ``points`` is at least ``min_points``.
Descriptors therefore leave in descending order of root label. Merging two
records adds the counts and sums and takes the outer bounds and the larger
height.

7. Output stream
================

7.1 Descriptors
---------------

Each cluster leaves as four beats of ``m_axis_tdata``, beat 0 first, with
``m_axis_tlast`` on beat 3 and ``m_axis_tuser`` low. Reserved bits are 0. The
fields are shown below.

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

The frame number counts the frames opened since the core reset, from 0, and
wraps at 256.

7.2 Trailer
-----------

Every frame ends with one trailer of four beats, with ``m_axis_tuser`` high
on all four and ``m_axis_tlast`` on beat 3, so a frame with no cluster is
still closed. A truncated frame gets a trailer too. The fields are shown below.

==== ======= ===============================================================
Beat Bits    Field
==== ======= ===============================================================
0    7:6     camera
0    15:8    frame number
0    22:16   number of descriptors sent for the frame (0 to 64)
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

``m_axis_tvalid`` stays high, with the data held, until ``m_axis_tready``.

8. Resets
=========

A core reset (``rst_core_n`` low) is registered once at the port and then
resets every ``clk_core`` flop that needs it. ``s_axis_tready`` and
``m_axis_tvalid`` fall one cycle after the reset is first sampled low, in the
same cycle as the rest of the core. The open frame, the grid, the records and
any descriptor being sent are lost, and a descriptor can be cut between its
beats. When the reset ends, the block writes zeros to every grid word (256
cycles, the four banks in parallel) before ``s_axis_tready`` rises, and frames
are dropped until the next commit. The staged and active registers and the
status counters are cleared.

A register access that has not been acknowledged when the core reset is
reported to the ``clk_cfg`` side is abandoned without an acknowledge. The
master still holds it, so it is taken afresh once the reset exchange has
completed, and is then performed on the reset registers. A write that was
acknowledged before the core reset is lost to the reset.

A register port reset (``rst_cfg_n`` low) holds ``cfg_ack`` low and clears
the request flop, so no request crosses. The core keeps its registers and
carries on. An access that has not been acknowledged when ``rst_cfg_n`` is
asserted may or may not have been performed. After the reset the ``clk_cfg``
side captures no request until it has seen the acknowledge low in seven
consecutive ``clk_cfg`` cycles, so that an acknowledge still on its way from
a request cleared by the reset cannot complete a new one.

9. Clocks and modes
===================

The block has two clocks, listed below.

============ ======== ========= ===================================
Clock        Period   Frequency Uncertainty (setup, hold)
============ ======== ========= ===================================
``clk_core`` 1.176 ns 850 MHz   35 ps, 8 ps
``clk_cfg``  5.0 ns   200 MHz   35 ps, 8 ps
============ ======== ========= ===================================

The 1 GHz grade runs ``clk_core`` at 1.000 ns and keeps everything else
(section 16.1).

``clk_cfg`` is asynchronous to ``clk_core``. The two modes are ``func`` and
``shift``. In ``shift`` both clocks run at 10 ns and ``scan_en`` is held high.
In ``func`` ``scan_en`` is held low.

Sign-off times each mode from its own constraints. The layout flow times
both at once from merged constraints, in which ``scan_en`` is free so that
hold is checked on the functional and the shift paths, no path starts at
``scan_en``, which is constant in either mode, and paths into scan inputs
are held to the shift clock (eight ``clk_core`` periods or two ``clk_cfg``
periods, with hold on the launching edge) and the scan inputs to the shift
mode's budget. Setup is thus repaired in each mode against its own clock and
hold in both, and no stage spends cells on a path that neither mode times.

Every flop has a synchronous reset or none. Each reset is registered at its
port, so the port drives one flop.

10. Power intent
================

Clock gating works at two levels. Each unit has one ``ICGx1_ASAP7_75t_R``
clock gate at its root, and its clock feeds every other gate and flop of the
unit. Its enable is high whenever any flop of the unit could change: the
sending unit's registered valid or request, any valid or busy state inside, a
pending start, flush or pass, read data in flight, and the reset. An idle unit
therefore stops its whole clock subtree. Behind the unit gate, a pipeline
stage is gated by the valid bit one stage earlier, a buffer entry or table row
by its write enable, and a register by its write strobe. Only the reset flops,
the synchronizers, the input unit and the frame controller run on the free
clock. Every SRAM clock pin has a gate of its own (section 11.1). All gates
are instantiated through ``pcl_clock_gate``, and at least 90% of the flops
must sit behind one. Operands are isolated at their registers. Every
multiplier and adder of a lane takes its operands from registers that load
only when the stage behind them holds a kept point, so an idle lane or a
dropped point leaves every operand still. AND gates in front of the
multipliers would add cells and delay without removing any switching, so none
are used. The test enable of every clock gate is ``scan_en``, so shift reaches
every flop.

The power targets are ratios of standard-cell power at the SS corner
(0.63 V, 100 C), from testbench activity on the final netlist with its
extracted parasitics, with the macros left out. Full
load is the 64,000-pixel frame with ``s_axis_tvalid`` held high and the output
unstalled. Idle is the clock running with no input after a frame. At quarter
rate every line arrives at the full rate and is followed by an idle gap three
times as long, so the input averages a quarter of the full rate, as it does
when the four camera pairs share the block. Idle must stay at or below 15% of
full load and quarter rate at or below 40%.

The SRAM macros are gated at their clock pins (section 11.1). In the idle
window the eight macros together must draw no more than their Liberty
leakage and a tenth more, 1.14 mW. The power of the whole block, cells and
macros, and its idle and quarter-rate ratios are reported for each window
without a limit.

11. Memories
============

The eight macros are the platform's fake SRAMs, each behind a wrapper.

======================== ===================== ============== ======== ========
Instance                 Macro                 Size (um)      Use      IR power
======================== ===================== ============== ======== ========
``u_grid_bank`` 0..3     ``fakeram_256x128``   16.72 x 84.0   grid     4 mW
``u_record_bank`` 0..3   ``fakeregfile_64x64`` 8.36 x 28.0    records  2 mW
======================== ===================== ============== ======== ========

All eight are clocked by ``clk_core``. Both macros have one timing view, which
is typical, so timing derates them by 10%. The project's behavioural models
start with unknown contents, as the macros do. A write replaces the whole word.
Read data is unknown after a write, after a cycle with the macro disabled,
and for a read of the record bank at the address written in the same cycle,
so the RTL never depends on it.

11.1 Macro clock gates
----------------------

Both Liberty views charge 1.345 pJ on every rising edge of every clock pin,
whatever the enables do, and 0.129 mW of leakage. Every macro clock pin
therefore has its own ``pcl_clock_gate`` in the macro's wrapper, with
``scan_en`` as its test enable, so that a macro takes clock edges only when it
is accessed. The gates and their enables are listed below.

=============================== ============ ============================= =====================
Gate                            Clock pin    Enable                        Source of the enable
=============================== ============ ============================= =====================
``g_grid[b].u_cg_clock``        ``clk``      ``bank_ce[b]``                ``request_valid`` of bank ``b``
``g_record[k].u_cg_read``       ``rclk``     ``rb_read_enable``            issue stage of the record unit
``g_record[k].u_cg_write``      ``wclk``     ``rb_write_enable``           ``write_valid`` of the record unit
=============================== ============ ============================= =====================

Each enable is the macro's own chip, read or write enable at that edge, and
is formed from registers one stage earlier, as the enables of the other gates
are. A grid bank's request register loads only when its owner selects the
bank, so its address, data and write enable stay still between accesses. The
record unit's write address and data come from the write-stage registers,
which load only on a write. Its read address would follow each new label of
an update without a read, so between reads it is held at the last read's
address by a register that loads on reads.

Read data is used exactly one edge after the read that produced it: by the
grid port's return register, which serves the write-back buffer and the
labeler's scan, and by the record unit's data stage, which feeds the
read-merge-write, its bypass and the output register. At that edge the macro
either takes a new access, and its output changes only after the edge, or its
clock is stopped. In both Liberty views the read data pins have timing arcs
from the rising clock edge alone, and the behavioural models change them only
on a rising clock edge, so with the clock stopped the read data holds.
Without the gate the models made the data unknown on an edge with the macro
disabled, and the RTL never relied on it. The gate therefore removes no
behaviour that the design uses.

In shift mode every gate is open, so the macros take each shift edge as
before.

12. Test
========

Every flop is replaced by an ``SDFHx*`` scan flop after the floorplan and
stitched by location after global placement. Chains 0 to 7 cover eighths of
the ``clk_core`` flops from west to east, and chain 8 holds the ``clk_cfg``
flops, so no chain crosses clocks. Each scan input and output passes through a
buffer at its port. The scan flop has only an inverted output, so every flop
inverts the shifted data. No chain ends on the first stage of a synchronizer.
``scan_en`` also drives the test enable of every clock gate, so that shift
reaches every flop, and it is distributed by a buffer tree.
The spare flops of section 13.11 are plain flops with their clocks tied,
made after the chains are stitched, and belong to no chain.

Once the clock tree is built, the chains are ordered again by clock branch.
A flop's branch is its clock gate, or its leaf net of the tree where it has
no gate. The ``clk_core`` branches, taken from west to east by their centres,
fill chains 0 to 7 in equal counts, and a branch is split only where a chain
is full, between its leaves where it can be. Each chain visits its branches
on one short path from its scan input back to its scan output, the leaves of
a branch one after another and the flops of a leaf by nearest neighbour.
Chain 8 is ordered the same way. The scan output buffer moves to the new last
flop. A hop within a branch sees almost no skew and needs no hold buffer, so
the hold repair is left with the hops between branches and the nine hops
from the scan input buffers. A buffer that the placement's repair put on a
hop and that the new order leaves idle is removed.

The chains of run R12 are compared below as stitched by location and as
ordered by branch, with the hop wire taken as the Manhattan distance from
port to port through the flops. The hold buffers on scan hops are those of
the routed layouts of runs R10 (stitched by location) and R12.

============================== ================= =================
Figure                         By location       By branch
============================== ================= =================
flops in chains 0 to 7         1,556 to 1,557    1,556 to 1,557
flops in chain 8               88                88
hops across branches           1,821             462
hops across leaves             3,025             866
hop wire                       41.6 mm           33.6 mm
hold buffers on scan hops      1,022             171
============================== ================= =================

13. Physical design
===================

13.1 Outline
------------

The core is sized for each release from the cell area of that release's
synthesis of the whole block at two lanes, the macro area and the starting
utilization of 53%, at an aspect of 2:1. The figures of release 1.3, from
the synthesis of commit ``e3ad124``, are shown below.

=================================== ==========================
Quantity                            Value
=================================== ==========================
standard cells                      8,288.0 um2
grid banks, 4 x 16.72 x 84.0 um     5,617.9 um2
record macros, 4 x 8.36 x 28.0 um   936.3 um2
core needed at 53%                  28,004.2 um2
core at 2:1                         237.06 x 118.53 um
core area                           28,098.7 um2 (52.82%)
die                                 241.38 x 122.85 um
die area                            29,653.5 um2
=================================== ==========================

At 2:1 the needed area gives a core height of 118.33 um, or 438.3 rows of
0.27 um. The height is rounded up to 439 rows and the width set to twice the
height, 4,390 sites of 0.054 um, so the aspect stays exactly 2:1. A row
changes the starting utilization by about a quarter of a point, and
``make check-util`` holds it between 52.5% and 53.5%. The core sits 2.16 um
(eight rows) inside the die on every side. The specification limits the die
to 30,200 um2, which this rule meets for up to about 8,600 um2 of cells.

A macro is placed on the row grid with its pins on M4 tracks, and both grids
repeat every 2.16 um. At this core height the grid banks end 2.13 um below
the north edge of the core, the most that the two grids can leave.

Releases 1.0 to 1.2 kept the outline sized from the first synthesis
(7,292 um2 of cells), a core of 228.96 x 114.48 um in a die of
233.28 x 118.8 um, on which the 7,831 um2 of cells of release 1.2 started
at 54.9%.

The rows alternate between N and FS and are cut under every macro and its
halo. Placement aims at a density of 0.62. Scan flops, tap cells, buffers,
hold repair and the ECO then raise the utilization above the starting
figure, as the figures of run R10 below show.

=================================== ==========================
Figure (run R10)                    Value
=================================== ==========================
synthesized cells                   53,346, 8,288 um2
cells and macros over the core      52.8%
placed design over the core         58.0%
final design over the core          61.0%
standard cells in the final netlist 65,016
flops, all scan flops               12,538
spare flops, in no chain            70
=================================== ==========================

13.2 Placement of units and macros
----------------------------------

Data flows from west to east. The regions are listed below.

=========== ===================================================================
Region      Contents
=========== ===================================================================
West        input unit at the west pins, the two reprojection lanes, point queues
Centre      grid banks at the north edge, write-back buffer west of the first
            pin channel, labeler in the strip south of the banks
East        record macros with their pins facing the record unit, descriptor
            output at the east pins
South       register port, register file, clock and reset entry, scan ports
=========== ===================================================================

The macro script places the macros by query, snaps each to the site and row
grid, and steps it down a row at a time until its pins sit on M4 tracks. The
resulting positions are listed below, in um from the die's lower left corner.

=================== ====== =============== ===============
Instance            Orient Lower left      Upper right
=================== ====== =============== ===============
``u_grid_bank`` 0   MY     69.61, 34.56    86.33, 118.56
``u_grid_bank`` 1   R0     105.30, 34.56   122.02, 118.56
``u_grid_bank`` 2   MY     126.04, 34.56   142.76, 118.56
``u_grid_bank`` 3   R0     161.73, 34.56   178.45, 118.56
``u_record_bank`` 0 MY     198.45, 62.64   206.81, 90.64
``u_record_bank`` 1 MY     198.45, 30.24   206.81, 58.24
``u_record_bank`` 2 R0     220.86, 62.64   229.22, 90.64
``u_record_bank`` 3 R0     220.86, 30.24   229.22, 58.24
=================== ====== =============== ===============

The grid banks stand from west to east as MY, R0, MY, R0, so that each pair
faces one pin channel with its 267-pin edges. The bank field is
4 x 16.72 + 2 x 19.0 + 4.0 = 108.9 um wide and stands 20 um west of the
record macros, and the west region takes the rest of the core's width. The
record macros stand in two columns on either side of a lane, MY on the west
side and R0 on the east, so that both face the lane. The two rows of record
macros stand on either side of the core's middle (y = 61.43 um). Every macro
has a halo of 2 um on each side, and no rows lie under a halo.

The spaces between the macros follow from the script's sizes (halo 2 um, pin
channel 19 um, gap to the record macros 20 um, record lane 14 um, output
strip 10 um) and are listed below.

===================================== ========= =================================
Space                                 Width     Use
===================================== ========= =================================
core edge to bank 0                   67.45 um  input unit, lanes, register file
pin channel of banks 0 and 1          18.97 um  port registers of both banks
backs of banks 1 and 2                4.02 um   two halos, no rows
pin channel of banks 2 and 3          18.97 um  port registers of both banks
core edge to the banks, south         32.4 um   write-back buffer, point queues,
                                                register port, buses of the field
bank 3 to the west record column      20.0 um   record unit, labeler
record lane                           14.05 um  record unit at the macro pins
east record column to the core edge   10.0 um   descriptor output
between the two record rows           4.4 um    two halos
===================================== ========= =================================

Release 1.2 had pin channels of 18 um and a west region of 61.0 um, with the
field centred on a core 6.48 um narrower. The wider core of release 1.3 goes
to the pin channels and the west region, and the taller core to the strip
south of the banks, which grows from 30.2 um. The channels and that strip
were the busiest places of release 1.2's route (section 13.8). A pin channel
keeps 15 um of rows between the halos for the request and read registers of
its two banks, whose 534 pins face it.

No unit is fenced to its region. In the layout built from ``e136c82`` the
write-back buffer spreads along the strip south of the banks, centred under
the second pin channel, and the labeler stands east of bank 3, north of the
record macros.

Right after global placement, once the scan chains are stitched, the flow
places 35 clusters of spare cells across the standard-cell area, so that no
logic cell stands more than 25 um from one, and the eight revision tie pairs
beside their read logic. Both are fixed in place from then on (sections
13.10 and 13.11).

13.3 Pins
---------

The pins are placed by interface and edge, each bus in bit order and spread
evenly over its span, and then snapped to the routing tracks. The groups are
listed below, with spans in um from the die's lower left corner.

====== ===== ==== ================== ======== ===============================
Edge   Layer Pins Span               Pitch    Ports
====== ===== ==== ================== ======== ===============================
west   M4    70   y = 18.4 to 104.4  1.23 um  matcher input
east   M4    68   y = 18.4 to 104.4  1.26 um  descriptor output
south  M5    3    x = 119.2 to 122.2 1.0 um   ``rst_core_n``, ``clk_core``,
                                              ``scan_en``
south  M5    83   x = 127.9 to 193.1 0.78 um  register port, ``clk_cfg``,
                                              ``rst_cfg_n``, scan pair 8
south  M5    16   x = 14.6 to 226.8  30.2 um  scan pairs 0 to 7
====== ===== ==== ================== ======== ===============================

The west and east spans run from 15% to 85% of the die height, and the
register port from 53% to 80% of its width. On the west edge
``s_axis_tdata`` bits 63 to 32 come first from the south end, then
``s_axis_tid``, ``s_axis_tlast``, ``s_axis_tuser``, ``s_axis_tready`` and
``s_axis_tvalid``, then bits 31 to 0, so that pixel 0 enters at the north end
next to lane 0. On the east edge ``m_axis_tdata`` bits 0 to 31 come first from
the south end, then ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tuser`` and
``m_axis_tlast``, then bits 32 to 63. The register port runs from ``cfg_req``,
``cfg_we`` and ``cfg_ack`` through the address, write data and read data
buses to ``clk_cfg``, ``rst_cfg_n`` and the scan pair of chain 8. Core chain n
(0 to 7) has its scan pair, 1 um apart, under the middle of eighth n + 1 of
the die width counted from the west, so the pairs of chains 4 and 5 fall
among the register port pins. With the two supply pins the block has 242 pins.
Every span is a share of the die's width or height, so each pin group grew
with the outline of release 1.3 and kept its order and its side. The pins
stand where the layout built from ``e136c82`` placed them.

13.4 Tracks kept for the top level
----------------------------------

M7 tracks lie at x = 0.016 + 0.064n um in die coordinates. The tracks with n a
multiple of 3 belong to the top level, and each is covered by a routing
obstruction of 0.032 um over the full height of the die. The die of release
1.3 keeps 1,258 of its 3,772 tracks (build of ``e136c82``), against 1,215 of
3,645 in release 1.2. M7 supply shapes are single wires of minimum width on tracks
3k+1 and 3k+2, which leaves 0.032 um to the reserved tracks. Wider M7 would
need the wide-metal spacing of 0.072 um and would reach a reserved track. The
obstructions are added after the power grid, because the grid generator drops
straps that stand at exactly the minimum spacing from an obstruction. The
supply takes 2 of every 30 tracks, so signals keep 60% of the M7 tracks.

13.5 Power grid
---------------

The grid runs from the M1 and M2 rails to the block's supply pins, which are
its M9 straps. Its layers are listed below, with the centre of the first
strap of each rail in die coordinates. Straps of the two rails alternate on
every layer.

===== ========== ========= ========= ================= =================
Layer Direction  Width     Pitch     First VSS centre  First VDD centre
===== ========== ========= ========= ================= =================
M1    horizontal 0.018 um  0.54 um   y = 2.16          y = 2.43
M2    horizontal 0.018 um  0.54 um   y = 2.16          y = 2.43
M5    vertical   0.12 um   5.4 um    x = 2.46          x = 5.16
M6    horizontal 0.288 um  5.4 um    y = 6.75          y = 9.45
M7    vertical   0.032 um  1.92 um   x = 2.192         x = 2.256
M8    horizontal 1.7 um    5.4 um    y = 6.75          y = 9.45
M9    vertical   1.6 um    21.6 um   x = 7.16          x = 17.96
===== ========== ========= ========= ================= =================

The M1 and M2 rails follow the row edges. The first strap centres lie 0.3 um
(M5), 4.59 um (M6 and M8) and 5.0 um (M9) from the core edge, and the die
holds 11 VSS and 11 VDD straps on M9. The core's lower left corner stays at
(2.16, 2.16) um in every release, so every strap keeps its place and the
larger die of release 1.3 only adds straps at its north and east ends,
among them the eleventh VDD strap on M9 at x = 233.96 um. The centres of neighbouring M8 straps
are 2.7 um apart, so straps of 1.7 um leave the 1.0 um that wide M8 needs
between them. The M6 and M8 straps share their centre lines, so each stack
from M6 to M8 lands on M7 without running along it. The via arrays between the
layers are listed below.

========== =================== =========== =====================================
Layers     Cuts                Cut pitch   Note
========== =================== =========== =====================================
M1 to M2   one every 0.036 um  0.036 um    along every rail
M2 to M5   3, 2 and 2          0.036 to    on V2, V3 and V4, at every M5 strap
                               0.058 um    over a rail of its own net
M5 to M6   2                   0.058 um    7 on the 0.408 um record macro straps
M6 to M7   3                   0.08 um     across the 0.288 um M6 strap
M7 to M8   17                  0.08 um     centred on the 1.7 um M8 strap
M8 to M9   15 x 14             0.114 um    filling each crossing
========== =================== =========== =====================================

A full column of 21 cuts between M7 and M8 would fill the M8 strap, and
where a minimum-width M7 strap ends under it the end cut would lose its M7
enclosure (rule V7.M7.EN.1). On the outline of release 1.3 the last VSS
strap crosses the core's north edge, where the M7 straps end, and lands on
only 1.4 um of each. The columns are therefore held to 17 cuts, centred on
each landing, which leaves 44 nm of M7 beyond the end cuts there and 194 nm
under the other straps.

Each SRAM has its supply on M4 stripes across the array, joined to the core's
M6 by M5 straps over the macro at a pitch of 2.256 um. Over a grid bank the
straps are 0.12 um wide. Over a record macro they are 0.408 um wide, so that
each reaches an M4 pin and an M6 strap through seven cuts.

13.6 Supply feed and drop budget
--------------------------------

The top level feeds both rails from one staggered array of bumps, one point
on an M9 strap of its rail for each bump, as the PCL Integration Notes,
section 4.2, ask. The sign-off configuration feeds the drop analysis at these
points, each taken as a square of 1.6 um on the strap. They are listed below.

===== ============= =============================== ====================
Rail  Rows (y, um)  Points along each row (x, um)   M9 straps used
===== ============= =============================== ====================
VSS   21.6, 75.6    28.76 + 43.2k, k = 0 to 4       2nd to 10th of 11
VDD   48.6, 102.6   39.56 + 43.2k, k = 0 to 4       2nd to 10th of 11
===== ============= =============================== ====================

Every other strap of the rail carries a point, counted from the west.
The rows are 27 um apart and alternate between the rails, so each rail has
two rows 54 um apart with five points 43.2 um apart in each. Because
27 um is ten times the 2.7 um between neighbouring M8 straps, and the first
row lies at y = 6.75 + 5.5 x 2.7 um, every row lies midway between a VDD
strap below it and a VSS strap above it. A feed point of either rail is then
1.35 um from the centre of an M8 strap of its own rail and 0.5 um from its
edge, so its current enters the wide M8 straps at once instead of running
along the M9 strap first.

The rows and points stand where they stood in release 1.2. The die of
release 1.3 is 4.05 um taller, which leaves 21.6 um below the first row and
20.25 um above the last, so the array stays centred within 0.7 um of the
die's middle, and a fifth row, at y = 129.6 um, would lie outside the die.
The rows stay midway between straps of both rails only in steps of 2.7 um,
and no such step centres them better. The die is 6.48 um
wider, and the five points of each row now stand 28.8 um from the west edge
and 29.0 um from the east edge. The eleventh VDD strap, at x = 233.96 um,
carries no point.

The limit is 3% of the 0.7 V supply, 21 mV on each rail. The drop analysis
loads each cell with its power over the workload window at the typical
corner, and each SRAM with the power of its Liberty view plus the figure that
the limits add for its master. Both SRAM views put 1.345 pJ on every clock
edge, which is 2.29 mW for each clock pin at 850 MHz, and 0.129 mW of
leakage. The clocks are gated (section 11.1), so the limits add each macro's
stated power less its leakage. The resulting macro loads, as run R7 counts
them, are listed below.

===================== =========== ================ ========= ============== =========
Macro                 Clock pins  Liberty          Added     Counted        Stated
===================== =========== ================ ========= ============== =========
``fakeram_256x128``   1           0.163-0.222 mW   3.87 mW   4.03-4.09 mW   4 mW
``fakeregfile_64x64`` 2           0.143 mW         1.87 mW   2.01 mW        2 mW
===================== =========== ================ ========= ============== =========

Every macro is thus counted at its stated power or slightly above. In run R7
the eight macros are counted at 24.3 mW and the cells draw 4.6 mW, 28.9 mW
in all, so each rail carries 41 mA, or 4.1 mA for each of its ten feed
points. That allows about 5 ohm between an average feed point and the cells
it serves. The four record macros draw 8.1 mW (11.5 mA) within 31 x 60 um
at the east edge. The feed points nearest them are VSS at x = 201.56 um on
both VSS rows and VDD at x = 212.36 um on both VDD rows. The farthest cells
from a feed point of their own rail lie at the die's edges, up to 48.6 um
away in y (VDD at the south edge) and 39.8 um in x (VSS at the east edge)
on the outline of release 1.3.

The worst static drop of run R7 is 0.79% (5.54 mV) on VDD, at record macro
2, and 0.86% (6.0 mV) on VSS, at the clock root buffer
``clkbuf_1_0_0_clk_core`` (138.19, 47.52 um) in the pin channel of banks 2
and 3. Run R5 of release 1.1 dropped 0.79% and 0.77%, both at record macros,
and run R3 of release 1.0, which counted each record macro at 4.70 mW, 1.72%
and 1.64%. The drop on the outline of release 1.3 has not been analysed.
Static drop of one level adds to that of the level above, so the
top level's own grid must stay within the chip's budget less the 3% of the
block.

13.7 Clock tree
---------------

The clock trees are built after placement from LVT buffers, with a BUFx16f
at the root and BUFx12f, BUFx8 and BUFx4f below it, a wire estimate of M5 and
a skew bound of 30 ps. The clock gates are branch points of the ``clk_core``
tree, and the tree builder balances the branches below them against the free
ones.

The builder's smallest buffer is the BUFx4f, so a leaf of two or three
registers below a deep clock gate is clocked 10 to 15 ps before the register
median, and routing then moves whole branches against the placement's
estimate by up to 10 ps. In release 1.3 these set the register skew of
35.1 ps at SS. Neither the gated branches as a class nor the taps of the
macro clock gates did. Once the macro gates are hung, every leaf buffer
whose registers lie more than 3 ps from the register median is given the
size (BUFx2 to BUFx16f) and threshold voltage (LVT or RVT) that brings them
nearest to it, provided the largest register slew does not rise. The swaps
keep every net.

Each of the twelve SRAM clock pins (one on each grid bank, a read and a
write clock on each record macro) is driven by its own clock gate (section
11.1). The gates are taken off the clock net before the tree is built, since
the tree builder would otherwise give them a tree of their own. After the
tree, each gate is placed at its macro's clock pin and sized up from the
netlist's ``ICGx1`` to ``ICGx5``, because the pin loads it with 25 fF, which
the ``ICGx1`` drove in 190 ps at SS. A macro's gates hang on a ``BUFx8`` tap
of their own at the driver of a net of the register tree, so that the long
wire to the macro loads the tap and not the registers' net. The read and
write gates of a record macro share one tap, so a read and the write back
into the same macro see the same clock.

Each macro's clock arrival is planned from what its pins need, with the
figures of the macro views (typical only, derated by 10%) and of the cells
around them listed below.

====================================== ==================================
Figure                                 Value
====================================== ==================================
macro clock to read data               218 ps, 240 ps late
macro setup and hold, every input      50 ps, every corner
SDFHx1 clock to output, 2 to 4 fF      about 40 ps at FF, 80 ps at SS
ICGx5 clock to output, 25 fF           about 52 ps at SS
tree delay at FF against SS            0.56
====================================== ==================================

A macro is clocked a lead ``L`` ahead of the mean arrival of the registers
that drive its inputs. At an input with a direct register sender, hold at
FF leaves about ``L_FF + 40 - 50 - 8`` ps, so the flow's hold aim of 5 ps
needs no buffer from ``L_FF`` of about 25 ps, and the senders' spread of
about 10 ps at FF raises that to 35 ps, or about 60 ps at SS. Setup at an input
falls by one picosecond for each picosecond of lead. The grid banks' inputs
come from request registers next to them and keep over 700 ps, while the
record macros' read address comes from the resolved label through the
lookup, about 870 ps after its clock at SS, and so does the enable of the
record read gate. Setup at the receivers of the read data, the
read-merge-write path among them, rises with the lead. The lead is
therefore bounded below by hold at FF and above by the record read
address. Both kinds take 80 ps, which leaves about 20 ps of the hold margin
for the tree's change between placement and routing.

The tap is first hung on the net above the macro's nearest register leaf,
the delay through tap, wire and gate is measured, and the tap then moves up
the leaf's chain of buffers to the net whose arrival, with that delay, comes
nearest the target. The delay is measured again after each move. A level of
the tree is 15 to 40 ps at SS, so a macro lands within about 25 ps of its
target. Each gate stands 2.8 to 3.8 um from its clock pin, and ``make
check-clock`` fails a gate more than 10 um away.

The macros' clocks and the worst slacks on each side are listed below,
against the mean arrival of each pin's senders, from ``make check-clock``
with extracted parasitics (run R12). Input setup and read setup are at SS,
input hold at FF.

================== ============ ============ ========= ======== ========== ======
Clock pin          Lead, SS     Lead, FF     In setup  In hold  Read setup Enable
================== ============ ============ ========= ======== ========== ======
grid bank 0        90.4 ps      47.4 ps      753.9     28.0     918.7      757.8
grid bank 1        87.7 ps      44.6 ps      776.4     28.0     903.4      733.1
grid bank 2        73.1 ps      35.5 ps      741.8     30.2     894.2      734.3
grid bank 3        110.6 ps     59.3 ps      707.4     32.3     927.8      673.4
record 0, read     74.2 ps      36.6 ps      107.3     42.8     170.1      181.7
record 0, write    76.8 ps      37.8 ps      764.4     28.0     -          725.6
record 1, read     83.5 ps      43.2 ps      92.9      58.3     271.6      168.5
record 1, write    85.5 ps      44.4 ps      697.5     26.1     -          640.2
record 2, read     72.8 ps      35.9 ps      110.7     39.3     218.6      185.0
record 2, write    75.1 ps      36.5 ps      740.0     26.5     -          743.2
record 3, read     58.8 ps      28.5 ps      113.7     44.9     322.9      190.0
record 3, write    61.2 ps      30.0 ps      720.6     28.6     -          663.4
================== ============ ============ ========= ======== ========== ======

Slacks are in ps. The read setup of a record macro is its read-merge-write
path, from the read data to the write-stage registers. Release 1.3 clocked
the grid banks 2.8 to 30.3 ps and the record macros 3.6 to 18.2 ps ahead of
their senders at SS, with 126 to 134 ps of setup on the record read address
(hold buffers on its path included) and 152 to 251 ps on read-merge-write.
The routed design of run R12 holds 479 hold buffers on SRAM inputs, 380 on
the grid banks and 99 on the record macros (release 1.3: 3,789).

The trees of run R12 are summarized below, at the slow corner with
extracted parasitics.

=============================== ====================== ======================
Figure (run R12)                ``clk_core``           ``clk_cfg``
=============================== ====================== ======================
register clock pins             12,450                 88
SRAM clock pins                 12                     0
buffers and inverters           1,233                  16
clock gates                     458                    2
levels, at most                 13                     5
insertion delay, min, mean, max 367.8, 380.5, 396.3 ps 155.6, 160.1, 161.6 ps
skew at the registers           28.5 ps                6.0 ps
largest slew at a register      43.8 ps                24.1 ps
=============================== ====================== ======================

Among the 100 worst setup paths, the largest difference between the capture
and the launch flop's late clock arrival is +8.2 ps and the most negative
-6.5 ps (run R12). The clock penalty that the timer charges on those paths,
the launch clock late less the capture clock early less the common path's
pessimism given back, is 49.3 ps at most and 32.9 ps on average (release
1.3: 63.6 and 40.6 ps). The worst path between flip-flops is charged 22.7
ps, and its branches divide five levels below the root, 248.4 ps late from
it, with 3 buffers and one clock gate below that point on either side.
These figures are reported, not bounded.

The constraints count port delays from the registers' mean clock arrival, so
they are read again once the tree exists and before it is repaired. Hold is
repaired to 5 ps after the tree and after global route, and the ECO stage
repairs what extraction still shows below 55 ps of setup or 7 ps of hold.
The scan chains are ordered by clock branch once the tree is built (section
12).

13.8 Routing
------------

Signals and clocks are routed on M2 to M7, and M8 and M9 carry only the
supply. The routing obstructions of the kept M7 tracks stay in the routed
database. Run R7 has 420,900 um of signal wire and 631,124 vias, with no
router violation and no DRC marker beyond those of a stock block. The
busiest area is the strip south of the grid banks, where the buses of the
labeler and the grid port turn north into the pin channels, and the mouth of
the channel between banks 2 and 3. Each bank keeps its own
request path, so the buses of the second pair cross the first pair on M6 and
run through the strip south of the banks.

13.9 Hand-off views
-------------------

``make views`` writes the views below from the final database and the
constraints of both modes. Each corner's timing model and parasitics come
from a session of their own, from the functional constraints without their
port drivers, since a model would otherwise count the driving cell into
every arc.

================= ============================================================
File              Content
================= ============================================================
``pcl.gds``       final layout, with the SRAMs as empty cells, dates fixed
``pcl.gds.gz``    the same, compressed
``pcl.lef``       abstract, every used layer blocked except the kept M7 tracks
``pcl.v``         final netlist without taps and fillers
``pcl_func.sdc``  functional constraints, as signed off
``pcl_shift.sdc`` scan shift constraints, as signed off
``pcl_ss.lib``    timing model at the slow corner
``pcl_ff.lib``    timing model at the fast corner
``pcl_ss.spef``   parasitics for the slow corner
``pcl_ff.spef``   parasitics for the fast corner
================= ============================================================

The compressed GDS, the abstract, the netlist, both timing models and both
constraint files are committed under ``views/`` (``make handoff``), and
every sign-off run compares them with the ones it has just built.

In the abstract, M7 is blocked in strips between the kept tracks, each ending
one spacing from the edge of a top-level wire on a kept track. The script that
writes it fails if any M7 blockage reaches a kept track.

13.10 Revision ties
-------------------

Bits 7 to 0 of ``ID`` are the block's revision, ``0x01`` in this release.
``pcl_revision`` gives every bit a ``TIEHIx1`` and a ``TIELOx1`` and reads
the one of the bit's value, so that the bit is a net from a tie cell to the
read logic and the open cell beside it offers the other value. Synthesis
keeps all sixteen cells, the layout keeps them and their nets from the
floorplan on and, after global placement, places each pair abutting in one
row next to its bit's read logic and fixes it. A metal-only change sets any
revision by moving a bit's net from one cell of its pair to the other
(PCL Integration Notes, section 7). In the layout built from ``e136c82`` the
pairs stand south-west of grid bank 0, at x = 61.5 to 65.0 um and
y = 31.9 to 35.1 um beside the read data registers of the register port,
and ``make check-revision`` reads ``0x01`` from them.

13.11 Spare cells
-----------------

Spare cells stand in clusters across the standard-cell area, so that a late
fix can be made in the metal layers alone. Each cluster holds the cells
listed below. The library has no 2:1 multiplexer, so an ``AO22x1`` with one
of the cluster's inverters on its select stands in for one. Every size is one
that synthesis and repair may use, outside the dont-use list. The inverters
and buffers are LVT like the repair's buffers, and the rest are RVT like most
of the synthesized logic.

========= ========================= ======= =====
Kind      Cell                      Cluster Block
========= ========================= ======= =====
inverter  ``INVx2_ASAP7_75t_L``     3       105
buffer    ``BUFx2_ASAP7_75t_L``     2       70
NAND2     ``NAND2x1_ASAP7_75t_R``   2       70
NOR2      ``NOR2x1_ASAP7_75t_R``    2       70
AOI21     ``AOI21x1_ASAP7_75t_R``   2       70
OAI21     ``OAI21x1_ASAP7_75t_R``   2       70
XOR2      ``XOR2x2_ASAP7_75t_R``    1       35
2:1 mux   ``AO22x1_ASAP7_75t_R``    2       70
flop      ``DFFHQNx1_ASAP7_75t_R``  2       70
tie low   ``TIELOx1_ASAP7_75t_R``   1       35
========= ========================= ======= =====

The 630 spare cells are 1.0% of the 62,945 standard cells of the final
netlist of the layout built from ``e136c82``. A cluster fills two rows over
4.37 um.

The clusters are placed right after global placement, once the scan chains
are stitched. They are planned on a grid of 8 columns by 4 rows over the core
(29.6 x 29.6 um), the coarsest grid on which every point of the core lies
within 22 um of a grid point. Each cluster takes the free box of two rows
nearest to its grid point, clear of the macros, their halos and the tap
cells. Where a macro pushes clusters off their points, further clusters are
placed at the logic cell farthest from any cluster, until every logic cell
lies within 22 um of a cluster centre. The 3 um left to the limit of 25 um
covers the cells that legalization and repair move or add. The grid points
that fall on the grid banks move into the pin channels or south of the banks,
and three clusters are added along the output strip at the east edge, 35 in
all. On the narrower core of release 1.2 a grid of 7 by 4 sufficed, with 31
clusters.

Every input of a cluster, the flops' clock and data pins included, is tied to
the cluster's own tie cell, and every output is open. A fix frees a spare by
cutting its pins from the tie net in metal. The cells are placed fixed on
legal sites, and they and their tie nets are marked dont_touch when they are
made, so neither legalization nor any later repair, the ECO stage included,
moves, resizes or removes them. The flops are plain ``DFFHQNx1`` rather than
scan flops and are made after the chains are stitched. Their clock pins are
on no clock net, so the tree builder never reaches them and is not stopped by
their dont_touch mark.

The gated-flop share of ``make check-stats`` leaves out the spare flops whose
clocks are tied and reports their count apart, since they hold no state of
the design. A spare flop that a fix clocks counts like any other flop. The
placement report and the floorplan and scan checks leave the same flops out
of the unclocked pins and the chains.

``make check-spares`` holds the final layout and netlist to the list of
spares written when they were placed. It fails when a spare is missing,
resized, moved or no longer fixed, when an input is off its cluster's tie
net, when an output drives a net, when a spare pin is on a clock, scan or
functional net, and when a logic cell lies more than 25 um from the nearest
cluster centre, measured between cell centres. The figures of the first
layout with spares, built from commit ``b19a7e9`` with these scripts, and of
the layout of release 1.3 built from ``e136c82`` are listed below, with area
and leakage from the typical Liberty views.

=================================== ============== ==============
Figure                              ``b19a7e9``    ``e136c82``
=================================== ============== ==============
clusters                            31             35
spare cells, tie cells              558, 31        630, 35
largest distance to a cluster       21.8 um        21.1 um
area of spare and tie cells         67.8 um2       76.5 um2
leakage at TT, inputs tied low      0.23 uW        0.26 uW
=================================== ============== ==============

14. Budgets
===========

14.1 Timing
-----------

The period is 1,176 ps (1,000 ps in the 1 GHz grade, whose budget by class
of path is given in section 16.3). Setup uncertainty takes 35 ps, and the 5% late derate
on cells and nets takes about 50 ps of a full-period path, so about 1,000 ps
remains for a register's clock-to-output, logic, wire and setup. Every
multiplier is split over two stages for this reason. The two loops that set
the clock are the equivalence lookup and rewrite of the labeler, and the
record read-merge-write, whose read data arrives about 240 ps into the cycle
with the 10% derate of the macro.

14.2 Latency
------------

From the frame's last beat to the trailer's last beat the budget is 2,600
cycles with the output unstalled. It is spent as below.

=============================================== ========
Step                                            Cycles
=============================================== ========
reprojection pipeline                           20
point queues drained                            40
write-back buffer flushed                       24
labeling pass (2,048 groups and its pipeline)   2,058
descriptors (4 beats each, 64 at most) and
trailer                                         260
total                                           2,402
=============================================== ========

The flush waits up to four cycles for reads in flight, writes back up to 16
entries and the two queued words one a cycle, and reports one cycle after the
queue empties. The table gives the usual case. In the worst case the 64 points that the
lanes' credits allow after the last beat all miss in one bank, which serves
a miss every two cycles, so the queues take about 130 cycles and the total
is about 2,470 cycles, still within 2,600. A frame whose binning phase is
shorter than the previous frame's resolution and output waits for the
previous trailer before its pass. The worst such case, a frame of 64
single-cell clusters in 16 beats taken as soon as input is accepted after a
frame of 64 descriptors, with the output unstalled, takes about 2,560
cycles, also within 2,600.

14.3 Throughput
---------------

Each lane takes one pixel per cycle, so two lanes take one beat every two
cycles. Binning must sustain 0.9 pixels per lane per cycle over a 64,000-pixel
frame, measured from the first beat taken to the last with
``s_axis_tvalid`` held high.

Besides the workload frame, the project holds a dense frame, whose pixels
are 99.7% binned, and two frames whose surfaces recede in range (cells of
512 and 256 mm) to the same rate and the 2,600-cycle drain, and reports a
harsher receding frame with walls 2 m from the camera's axis
(``make check-frames``).

The write-back buffer takes at most one miss a cycle. At 0.9 pixels per lane
per cycle 1.8 pixels enter a cycle, so no frame with more than 0.56 misses a
pixel can bin at 0.9. Each miss takes two accesses of its bank, the read and
the later write-back, and a bank takes one access a cycle, so misses that
fall in one bank are served at one every two cycles, 0.28 a pixel at 0.9.
The same holds when each victim is the next word missed, since that miss
waits for the victim's write-back. Between these bounds the rate depends on
the order of the misses: two lanes that miss different words in one cycle
take two cycles, and with a queue of two slots misses that alternate in
pairs between banks run at two misses in three cycles (0.37 a pixel). The
frames of run F2 are listed below with their misses a pixel and their rate.

=========== ================ ========= ===========================
Frame       Misses a pixel   Rate      Busiest bank's accesses
=========== ================ ========= ===========================
workload    0.017            1.0001    859
dense       0.037            0.9971    2,633
receding9   0.081            0.9416    6,526
receding8   0.101            0.9554    7,082
narrow8     0.239            0.7708    16,915
=========== ================ ========= ===========================

The frames held to the rate have up to 0.10 misses a pixel. The harsher
``narrow8`` (walls 2 m from the camera's axis, 256 mm cells) falls below
0.9 at 0.24 misses a pixel, below the bank bound averaged over its frame,
because its misses come in bursts on two banks and its lanes often miss
different words in one cycle. Its 0.7708 is the figure of that one frame, and
other frames with walls at that distance can bin lower: a 320 x 200 road
frame with walls 2.5 m high at 2 m on either side of the axis, every binned
point in column 24 or 39, bins at 0.6235 by a figure from outside the
project's runs.

Run F3 measured that frame's bound with a cycle model of the input, the
point queues and the buffer (``model/wbuf_bound.py``), which equals the
RTL's lost cycles cause by cause on all five frames. Every binned point of
``narrow8`` lies in lateral column 24 (bank 1) or 39 (bank 2), so a wall
run, a stretch of one line in one bank, needs its reads and the write-backs
of its own words in that bank, one access a cycle, and at most as many
write-backs as the queue parks can wait past its end. At 0.9 the frame has
35,556 cycles, 31,997 of which issue pixels, so it may lose 3,559. With the
queues' slack of 32 points a lane and the RTL's own 15,283 misses, the
present buffer (two slots) loses at least 3,988 cycles, so the frame takes
at least 35,985 cycles and bins at 0.8893 at most, whatever the order of
its accesses; the RTL loses 9,516. Counting each run's input time alone,
with the misses in pixel order, the walls lose at least 5,462, 4,502,
3,332 and 2,300 cycles with 2, 8, 16 and 24 parked write-backs.

One allocation a cycle stays near 0.775 at any queue depth up to 64 slots,
since a word missed again waits behind the whole queue. The smallest
variant of the model that reached 0.9 allocates two misses a cycle with a
backlog of four queued reads, keeps one fill a cycle, parks 16 write-backs
and holds 80 points a lane in the point queues (0.9008, every other frame
at 1.0001). Synthesized from a variant RTL kept out of the release, it adds
about 4,250 flops and 2,378 um2 at 1.176 ns, 29% of the standard cells and
more than the die ceiling leaves, and its worst slot gate falls from
+195.3 to -131.1 ps at 1.176 ns. The buffer therefore stays as it is; a
later release that changes it starts from run F3's candidate table.

15. RTL freeze
==============

The RTL is frozen at commit ``fd4142a``, with two reprojection lanes and the
unit clock gates. Every later change to the design is made on the layout and
its scripts, or as an ECO with its own sign-off configuration, so that the
frozen RTL and scripts rebuild the signed database. From the freeze on,
coverage of 90% of lines and branches is held in continuous integration.

Release 1.1 changes the frozen RTL once, because run W4 showed the free SRAM
clocks drawing 28.48 mW in every window. Commit ``d5213d6`` adds the macro
clock gates of section 11.1 and holds the record read address between reads.
No other module changed, and release 1.0 stays buildable at its tag
``v1.0``.

Release 1.2 changes the write-back buffer's write ports and adds the
revision field, because a dense frame missed the rate (PCL Design Review,
section 6). Release 1.3 changes the write-back buffer once more, because
run F1 showed both receding frames below the rate: commit ``e3ad124`` adds
the fill ports and the write-back queue of section 4.6, and no other module
of the RTL changed. Releases 1.0 to 1.2 stay buildable at their tags.

Release 1.4 leaves the RTL as release 1.3 froze it and changes only the
layout, its constraints and scripts, and the project's checks (PCL Design
Review, section 10). Release 1.5 keeps the same RTL in both speed grades,
since the layout's repair closed every class of path at 1 GHz
(section 16.3). Releases 1.0 to 1.4 stay buildable at their commits.

16. Speed grade at 1 GHz
========================

16.1 Grade
----------

The block has a second speed grade with ``clk_core`` at 1.000 ns (1 GHz).
It has the same ports, pins, modes, clocks, function and targets as the
850 MHz block, and is built from the same RTL and constraint files. What
changes and what stays is listed below.

=================================== ========================= =========================
Item                                850 MHz grade             1 GHz grade
=================================== ========================= =========================
``clk_core`` period                 1.176 ns                  1.000 ns
``clk_cfg`` period                  5.0 ns                    5.0 ns
shift clocks                        10 ns                     10 ns
uncertainty (setup, hold)           35 ps, 8 ps               35 ps, 8 ps
port budgets                        470, 590, 2,250 ps        470, 590, 2,250 ps
crossing bound, both modes          1,176 ps                  1,000 ps
reset and scan input budget         588 ps                    500 ps
die area, at most                   30,200 um2                32,000 um2
SLVT cells, at most                 32%                       32%
grid bank power in the drop run     4 mW                      4.71 mW
record macro power in the drop run  2 mW                      2.35 mW
=================================== ========================= =========================

The port budgets are times outside the block, so they stay, and the block's
share of a port path shrinks by the full 176 ps. Each SRAM access costs the
same energy in both grades, so the macros' power in the drop analysis scales
with the clock. Their Liberty views charge 1.345 pJ on every clock edge,
2.69 mW a clock pin at 1 GHz, and 0.129 mW of leakage, and the analysis adds
the stated power less that leakage (4.58 and 2.22 mW).

The build takes the grade from ``GRADE`` (``850mhz``, the default, or
``1ghz``), which sets the core period that the constraints read from
``PCL_CORE_PERIOD_PS``, the cells that the layout may use, the repair aims
and the macro clock leads, and builds each grade in a folder of its own.
Synthesis maps to LVT and RVT at the grade's period in both grades. The
850 MHz grade keeps release 1.4's settings. It needs no SLVT, which would
only add leakage, and the 1 GHz grade's aims, repair of failing paths only
and 100 ps grid bank lead would each move its signed layout, whose figures
meet every target, for no target gained.

16.2 Outline
------------

The grade's synthesis at 1.000 ns gives 54,934 cells of 8,453 um2, against
53,346 cells of 8,288 um2 at 1.176 ns. With the 6,554.24 um2 of macros they start
at 53.41% on the core of section 13.1, inside the band of 52.5 to 53.5%, so
the grade keeps the outline, rows, pins, power grid, macro places, spare
clusters and supply bumps of the 850 MHz grade unchanged. The rounded-up
need of its own netlist, 28,315.5 um2 at 53%, would give 441 rows at 52.93%.
The die of 29,653.5 um2 is within the grade's 32,000 um2.

16.3 Timing budget
------------------

Each class of path that sets the clock is listed below. Its first figure is
the worst setup slack at SS of release 1.4's routed layout timed at
1.000 ns (run G1), and its second that of the grade's own layout (run R15,
``make report-paths GRADE=1ghz``), both on the flow's extraction. Every class
must end at or above zero at sign-off, and the flow's repair aims at +30 ps.
The record macros' read address and read-merge-write are budgeted together,
below.

=============================== ========== ========== ==========================================
Class                           G1         R15        Means that closed it
=============================== ========== ========== ==========================================
labeler equivalence loop        -107.5     +82.3      sizing, Vt (14 of 24 cells SLVT)
record read address, worst      -83.1      +61.7      sizing, Vt, lead kept at 80 ps
record read gate enable, worst  -7.5       +92.9      sizing, Vt
record read-merge-write, worst  -5.9       +133.0     sizing, Vt
reprojection stages             -122.0     +42.6      sizing, LVT (no SLVT on the path)
clock gate enables              -93.6      +85.0      sizing, Vt
grid banks                      +531.4     +531.1     none needed
``s_axis`` input                -46.0      +48.7      port buffer, sizing
``m_axis_tready`` input         -109.0     +35.9      buffering of its fanout, sizing, Vt
outputs, worst                  +127.1     +157.4     none needed
reset and scan input            +185.3     +145.2     none needed
register port crossings         +59.7      +231.7     sizing
other paths between registers   -119.4     +63.5      sizing, Vt
=============================== ========== ========== ==========================================

The means were tried in the order of how far a change reaches. The layout's
own repair (sizing, buffering and threshold voltage on the failing paths)
touches only the grade's layout. Placement is already timing-driven. A
macro's clock lead only moves slack between the two halves of a record
macro's path and is bounded by hold (section 16.5). A logic change or RTL
retiming would change both grades' netlists, the testbench's view of the
pipeline and the 850 MHz grade's sign-off. The repair alone closed every
class, so the RTL is that of release 1.4 in both grades.

A record macro's read is one path over two cycles: from the label registers
through the lookup to the read address, through the macro's read (240 ps at
SS with its derate), and through the merge and bypass to the write stage.
The sum of the two halves' slacks does not depend on the macro's clock
lead, and its aim is +60 ps, 30 ps for each half. The sums are listed below,
in ps.

============= ============ ============ ============================
Record macro  1.4, 1.176   1.4, 1.000   Grade, 1.000 (address, merge)
============= ============ ============ ============================
0             +277.4       -74.6        +288.0 (95.0, 193.0)
1             +364.5       +12.5        +233.9 (81.2, 152.7)
2             +329.3       -22.7        +194.8 (61.7, 133.0)
3             +436.6       +84.6        +298.7 (81.5, 217.2)
============= ============ ============ ============================

The lookup from ``resolve_label`` to the read address runs through 13 logic
cells and 3 or 4 buffers, of which 5 are SLVT on the grade's layout, and
the merge through 9 to 13 logic cells. The missing 75 to 23 ps of records 0 and 2 came from
sizing and threshold voltage on those cells, as the last column shows.

16.4 Threshold voltage
----------------------

In the kit's TT views an SLVT cell leaks 10.1 times its LVT twin and 98 times
its RVT twin (mean over the LVT cells of the grade's netlist), and leakage
counts in the idle window as much as at full load. SLVT is therefore
budgeted as leakage at TT, from the margin of the idle ratio.

At 1 GHz the windows of run W8 give a workload of 5.52 mW and an idle ratio
of 12.8% with no SLVT, the dynamic power scaled by 1176/1000 and the 30.1 uW
of leakage kept. The limit of 15% leaves 2.2 points. Two layouts of one
netlist differed by 1.5 points (run V1), so a layout not yet built may
spend 0.7 points, about 40 uW at TT, on SLVT. The 32% of cells is the outer
bound.

That budget rests on the idle ratio at TT. At SS, the corner of the power
targets (section 10), the idle ratio of the 1 GHz grade is 20.4% (run W15),
over its limit before any SLVT, and its 1,404 SLVT cells leak 122.7 uW at
SS (``make check-vt``) of the idle window's 456 uW of leakage. The layout
therefore keeps SLVT only where a path needs it, and the 40 uW at TT stays
as the grade's own bound.

Release 1.6 keeps SLVT out of the placement, which times ideal clocks,
and adds a recovery stage on the routed database that swaps cells back to
a slower threshold voltage of the same size wherever each path keeps the
grade's setup aim; run R22 ends with 1,229 SLVT cells leaking 17.7 uW at TT
and 46.4 uW of cell leakage in all (release 1.5, described below: 4,132
and 82.8 uW). SLVT enters only in the layout. Synthesis maps to LVT and RVT, and the
layout's timing repairs may swap a cell to SLVT where sizing and LVT do not
make its path, since sizing costs area and LVT a tenth of SLVT's leakage.
The timing-driven placement repairs on ideal clocks. The repair after the
tree changes only the cells of failing paths, because a repair of all cells
swapped about 22,000 cells to faster threshold voltages, most on paths that
met (run G2). The repair after global route is the flow's own, which sizes
all cells together, and it adds the other half of the SLVT cells. The clock
tree is built of LVT buffers, which the leaf balance may swap to RVT, the
hold buffers are RVT and the spare cells LVT and RVT, so none of them is
SLVT, which ``make check-vt`` checks. It also estimates the idle ratio
after each stage from the leakage that the stage adds. The stages of run
R15 are listed below.

========================== ======= ========= ============== ============
Stage                      SLVT    Added     Leakage, TT    Idle ratio
========================== ======= ========= ============== ============
timing-driven placement    2,279   2,279     50.2 uW        13.1%
clock tree and repair      2,279   0         58.3 uW        13.2%
global route and repair    4,132   2,272     82.7 uW        13.6%
detailed route and ECO     4,132   0         82.8 uW        13.6%
========================== ======= ========= ============== ============

The final netlist holds 4,132 SLVT cells (6.6%), 11,225 LVT (18.0%) and
47,137 RVT (75.4%). Its SLVT cells leak 52.3 uW at TT, 63.2% of the cells'
leakage, more than the 40 uW that the budget leaves before a layout exists.
The layout's measured idle ratio is 12.1% (0.701 of 5.781 mW, run W9), so
its margin of 2.9 points to the limit covers the 1.5 points by which
layouts of one netlist differ. ``make check-vt`` estimated 13.6% from the
leakage alone, against release 1.4's windows, and so overstates the ratio
of this layout by 1.5 points.

16.5 Clock at 1 GHz
-------------------

The macro clock plan of section 13.7 holds at 1 GHz with the grade's own
hold aim of 7 ps. Hold at an SRAM input at FF leaves about
``L_FF + 40 - 50 - 8`` ps, so the aim of 7 ps with the senders' spread of
about 10 ps needs ``L_FF`` of 35 ps, or about 62 ps at SS. A tap lands up to
25 ps off its target, so the grid banks, whose inputs keep over 500 ps of
setup, are aimed 100 ps ahead of their senders. Aimed 80 ps ahead, they
landed 66 to 75 ps ahead and held 886 hold buffers on their inputs, and aimed
120 ps ahead, one landed 169 ps ahead, and 399 buffers repaired the paths
from its read data (run G2). Aimed 100 ps ahead, the banks landed 78 to 127
ps ahead at SS, and all 226 hold buffers left on grid inputs serve bank 1,
the one that landed at 78 ps. The record macros stay at 80 ps, since their read
address keeps the least setup. The lead does not close a record macro's
two-cycle path (section 16.3). The clocks of run R15 are listed below
(``make check-clock GRADE=1ghz``), slacks in ps.

================== ============ ============ ========= ======== ========== ======
Clock pin          Lead, SS     Lead, FF     In setup  In hold  Read setup Enable
================== ============ ============ ========= ======== ========== ======
grid bank 0        98.0 ps      52.6 ps      588.3     27.3     732.6      558.7
grid bank 1        78.0 ps      38.7 ps      598.2     30.7     724.5      611.0
grid bank 2        122.2 ps     72.9 ps      531.1     44.0     763.7      558.2
grid bank 3        126.5 ps     75.2 ps      555.6     49.3     772.6      517.5
record 0, read     64.1 ps      33.5 ps      95.0      23.5     193.0      174.4
record 0, write    64.2 ps      32.8 ps      624.2     22.2     -          592.0
record 1, read     72.7 ps      39.2 ps      81.2      34.6     152.7      92.9
record 1, write    71.6 ps      37.5 ps      607.5     22.4     -          582.1
record 2, read     62.8 ps      32.6 ps      61.7      36.9     133.0      108.4
record 2, write    62.0 ps      31.2 ps      623.4     22.2     -          593.6
record 3, read     71.3 ps      38.1 ps      81.5      34.3     217.2      93.3
record 3, write    71.6 ps      37.6 ps      602.1     24.8     -          583.9
================== ============ ============ ========= ======== ========== ======

Release 1.5's register skew was 34.6 ps at SS. Its late end was the write-back
buffer's mark registers, which sit behind two levels of the RTL's clock gate
(the unit gate and their entry's gate), where the tree stage's leaf balance
had resized two leaf buffers on the placement's estimate. Release 1.6 adds a
leaf balance on the routed database that swaps leaf buffers only between
the L and R twins of one size, which changes no wire: the register skew is
24.8 ps at SS in run R22 (25.1 ps at 850 MHz, run R21), with insertion
delays of 393.7 to 418.6 ps (mean 404.9 ps) at SS. The timer charges up to 40.6 ps of the period to the
clock on the 100 worst setup paths, 30.6 ps on average.

16.6 Views
----------

The grade's views carry ``pcl_1ghz`` in their names and in the Liberty
library names (``pcl_1ghz_ss``, ``pcl_1ghz_ff``), and its constraint views
hold 1,000 ps written in. They are committed under ``views/1ghz/`` and
compared with the ones just built by ``signoff/pcl_1ghz.toml``.
