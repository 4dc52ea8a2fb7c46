.. =============================================================================
.. integration.rst
.. Notes for placing PCL in the vision cluster
.. =============================================================================

=====================
PCL Integration Notes
=====================

1. Hand-off views
=================

The block is delivered as one flat hard macro, ``pcl``. The views that the
top level takes are committed under ``views/``, so that a top level can read
them from the repository without building the block. ``make views`` builds
every view below from the repository and the installed tools, into
``build/flow/views/``, each file as a make target of its own (for example
``make build/flow/views/pcl.lef``), and ``make handoff`` copies the committed
ones into ``views/``.

================== ==================== ========= =====================================================
View               File                 Committed Content
================== ==================== ========= =====================================================
GDS                ``pcl.gds.gz``       yes       layout with the cells merged and the eight SRAMs as empty cells, dates fixed, compressed
LEF                ``pcl.lef``          yes       abstract with pins, supply pins on M9 and obstructions, the kept M7 tracks open
Liberty, SS        ``pcl_ss.lib``       yes       timing model at 0.63 V, 100 C, from the routed block
Liberty, FF        ``pcl_ff.lib``       yes       timing model for hold at the fast corner
netlist            ``pcl.v``            yes       final Verilog netlist with scan stitched, spare cells and revision ties
SDC                ``pcl_func.sdc``,    yes       constraints of the ``func`` and ``shift`` modes, as signed off
                   ``pcl_shift.sdc``
SPEF               ``pcl_ss.spef``,     no        parasitics of the routed block, one file per corner
                   ``pcl_ff.spef``
================== ==================== ========= =====================================================

Every sign-off run compares each committed view with the one that it has
just built (``[[rebuilt]]`` in ``signoff/pcl.toml``): the LEF, netlist, SDC
and GDS must be equal byte for byte, and the Liberty figures may differ by
1% or 0.5 ps. A committed view that no longer matches the design fails the
sign-off, and ``make handoff`` followed by a commit renews it. The GDS
stream writer dates every structure with the time of the run, so the
hand-off GDS has its dates fixed (``scripts/gds_dates.py``) and is
compressed without a time stamp; the flow's own ``6_final.gds`` keeps its
dates and is not compared. The SPEF files are not committed and not
compared: each is about 63 MB, the top level's timing of the block comes
from its Liberty views, and a flat analysis across the top level reads them
from ``make views``.

The SRAM power that the drop analysis assumed is given in section 4.4.

Each Liberty view is written in a session of its own with one corner loaded,
from constraints without driving cells, so that the fast view carries the
fast clock-to-output delays. The timing models leave out the block's path
exceptions that use ``-through`` or ``-to``, so they are tighter than the
block. The SRAM macros have one typical timing view, so every figure that
depends on them is an estimate.

2. Outline and pins
===================

The block is a rectangle of 241.38 x 122.85 um with its origin at the lower
left corner. The matcher interface is on the west edge, the descriptor output
on the east edge, and the register port, clocks, resets and scan ports on the
south edge. The pin order along each edge follows the bit order of each bus.
The interface is specified in the PCL Interface Specification.

Release 1.3 changes the outline for the first time since release 1.0. Its
synthesized cells no longer fit the first outline at the starting
utilization of 53%, so the core is sized again from them (PCL Architecture
Plan, section 13.1). The block's origin and the core's lower left corner stay
where they were, and the die grows to the north and east. Every pin group
keeps its edge and its order, and its span grows with the edge, since each
span is a fixed share of it. The top level must take the new LEF and move its
routes to the pins below. The places of release 1.2 are those of run R7, and
those of release 1.3 are those of run R10 (commit ``577c730``).

================================ ============================ ============================
Item                             Release 1.2                  Release 1.3
================================ ============================ ============================
die                              233.28 x 118.8 um            241.38 x 122.85 um
core                             228.96 x 114.48 um           237.06 x 118.53 um
west pins, matcher input         y = 17.8 to 101 um           y = 18.4 to 104.4 um
east pins, descriptor output     y = 17.8 to 101 um           y = 18.4 to 104.4 um
south, core clock and reset      x = 115.1 to 118 um          x = 119.2 to 122.2 um
south, register port             x = 123.6 to 187 um          x = 127.9 to 193.1 um
south, scan pairs 0 to 7         x = 14.1 to 219 um           x = 14.6 to 226.8 um
M9 straps, VSS and VDD           11 and 10                    11 and 11
kept M7 tracks                   1,215                        1,258
bump rows (y)                    21.6, 48.6, 75.6, 102.6 um   21.6, 48.6, 75.6, 102.6 um
================================ ============================ ============================

The west and east spans run from 15% to 85% of the die height and the
register port's from 53% to 80% of its width, with the pins spread evenly
over them. The scan pair of core chain n stands under the middle of eighth
n + 1 of the die width. The block's LEF gives the exact place of every pin.

3. Routing over the block
=========================

Signals inside the block use M1 to M7. Every third M7 track, at
x = 0.016 + 0.192k um from the block's origin, is kept free over the full
height of the block for the top level's north to south routes, and the
block's LEF leaves those tracks open, 1,258 of them on the die of release
1.3. M8 and M9 carry only the block's power
grid. The top level must not route signals on M8 or M9 over the block.

4. Power
========

4.1 Supplies
------------

The block's supplies are ``VDD`` (0.7 V) and ``VSS``. Their pins are the
block's M9 straps, 1.6 um wide and running north to south over the full
height, a VSS strap at x = 7.16 + 21.6k um and a VDD strap at
x = 17.96 + 21.6k um from the block's origin, eleven of each (k = 0 to 10).
Everything below M9 is the block's own grid.

4.2 Supply feed
---------------

The top level must feed both rails through power bumps over the block, at the
sites listed below. The sites form one staggered array for both rails: four
rows 27 um apart, VSS and VDD rows in turn, and in each row a bump on every
other M9 strap of the row's rail, 43.2 um apart. The VSS rows stand 10.8 um
west of the VDD rows, so the nearest bumps of opposite rails are 29.1 um
apart and each rail has one bump per 43.2 x 54 um. Each bump must land on its
strap with a via stack of at least 1.6 x 1.6 um.

====== ========================= =============================
Rail   Rows (y from the origin)  Sites along each row (x)
====== ========================= =============================
VSS    21.6 um, 75.6 um          28.76 + 43.2k um, k = 0 to 4
VDD    48.6 um, 102.6 um         39.56 + 43.2k um, k = 0 to 4
====== ========================= =============================

A fine-pitch power bump field meets this, with a uniform lattice and no site
chosen for the block's own load. Where the top level feeds the block from a
grid of its own instead, the grid must reach the same sites. The block's M8
straps are placed so that each row lies midway between a VDD and a VSS
strap. A site off the rows can sit 2.7 um from the nearest M8 strap of its
rail, and its current then runs along the thin M9 first.

The sites are those of release 1.2, and the taller die of release 1.3 needs
neither moved rows nor another row. It leaves 21.6 um below the first row and
20.25 um above the last, a fifth row would stand at y = 129.6 um, outside the
die, and the rows can move only in steps of 2.7 um and stay between straps of
both rails, none of which centres them better. The wider die adds the
eleventh VDD strap at x = 233.96 um, which takes no bump, and leaves the
array 28.8 um from the west edge and 29.0 um from the east edge. In run R5 the
busiest VDD bump carried 5.9 mA (212.36, 48.6 um) and the quietest 2.3 mA,
from the sign-off's current file of that rail.

4.3 Drop budget
---------------

The static drop inside the block, from the feed sites to any cell or macro
pin, is at most 3% of the supply on each rail at the workload's power. The
top level's drop up to the feed sites adds to it, so the top level must hold
its own share within the chip's budget less these 3% (for a chip budget of
5%, 2% or 14 mV). In run R37 the 850 MHz layout dropped 5.13 mV (0.73%)
on VDD, at the record macro ``g_record[2]`` (225.04, 76.56 um), and
7.06 mV (1.01%) on VSS, at the clock buffer ``clkbuf_leaf_17_clk_core``
(231.82, 44.28 um), for 28.8 mW of workload power, and in run R38 the 1 GHz
layout dropped 0.86% and 1.20% for 34.5 mW. In run R12 of release 1.4 the
block dropped 5.13 mV (0.73%) on VDD and 6.82 mV (0.97%) on VSS, at the
record macros ``g_record[2]`` and ``g_record[3]``. Run R10 of release 1.3 dropped
5.12 mV and 6.82 mV at the same places, run R7 of release 1.2 dropped
0.79% and 0.86%, run R5 of release 1.1 dropped 0.79% and 0.77%,
and run R3 of release 1.0 1.72% and 1.64%, when the record macros counted
4.70 mW each.

4.4 SRAM power in the analysis
------------------------------

The specification states the power of each SRAM for IR analysis: 4 mW for a
grid bank and 2 mW for a record macro. The analysis takes each macro's power
from its Liberty view over the workload and adds a fixed power to every
macro. Both Liberty views put 1.345 pJ on every edge of every clock pin,
2.29 mW a clock pin at 850 MHz, and 0.129 mW of leakage. Each macro clock
is gated (PCL Architecture Plan, section 11.1), so a macro that is not
accessed counts only its leakage. The fixed power is therefore the stated
power less that leakage, and every macro counts at least its stated power,
and more while its clock runs. The table below gives the figures of run R7.

===================== ===== ========= ================ ========= ================
Macro                 Count Stated    Liberty          Added     Counted
===================== ===== ========= ================ ========= ================
``fakeram_256x128``   4     4 mW      0.163-0.222 mW   3.87 mW   4.03-4.09 mW
``fakeregfile_64x64`` 4     2 mW      0.143 mW         1.87 mW   2.01 mW
===================== ===== ========= ================ ========= ================

In the workload the grid banks take 1.5% to 4.0% of the clock edges and the
record macros 0.3% of each clock's edges. Release 1.0 ran every macro clock
freely and counted a grid bank at 4.14 mW and a record macro at its Liberty
power of 4.70 mW, 2.7 mW above the stated figure.

5. Clocks and resets
====================

``clk_core`` (850 MHz) and ``clk_cfg`` (200 MHz) are asynchronous to each
other. The block builds its own clock trees, and its Liberty views carry the
insertion delay of each clock, so the top level balances its own registers
against the views. Each reset is registered once at its pin, and the top may
drive it from any register of the same clock. After power-up both resets
must be asserted before any output is valid, in either order, and each
clock must run while its own reset is low; ``clk_cfg`` need not run during
the core reset (PCL Interface Specification, section 7). In the ``shift`` mode both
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

7. Revision field
=================

Bits 7 to 0 of the ``ID`` register are the block's revision, ``0x01`` in this
release. Each bit is read from a tie cell of its own, and a tie cell of the
other value stands open beside it, so that a metal-only change can set any
revision without moving a cell. The sixteen cells are the instances below,
each under ``u_regs.u_revision.`` (bit 3's low tie is
``u_regs.u_revision.g_bit[3].u_tie_lo``).

===== ================================================= =======================
Bit   Read in this release                              Open beside it
===== ================================================= =======================
0     ``g_bit[0].u_tie_hi`` (``TIEHIx1_ASAP7_75t_R``)   ``g_bit[0].u_tie_lo``
1-7   ``g_bit[n].u_tie_lo`` (``TIELOx1_ASAP7_75t_R``)   ``g_bit[n].u_tie_hi``
===== ================================================= =======================

Each pair abuts in one row, the low tie west of the high tie, next to the
read logic of its bit, so that the two output pins (``L`` and ``H``, on M1)
stand 0.162 um apart. Both cells and their nets are under dont_touch from
the floorplan on, and the pairs are fixed in place after global placement,
so no later step moves, merges or removes them. ``make check-revision``
lists each pair with its places and the register bit that it reaches. It
fails where a tie is missing, not under dont_touch or not fixed, where the
ties of a pair stand more than 2 um apart, or where the value traced from
the layout is not the expected one.

To change bit n, its net is taken off the used tie and put on the open one
beside it, and only the vias and wires of that net are routed again. In the
database the dont_touch of both ties and both nets is lifted for the change
and set again after it. The ``REVISION`` value in ``pcl_regs`` and the
expected value of the check change with it, so that the RTL, the testbench
and the layout stay equal.

8. Metal-only ECO
=================

8.1 Stage
---------

A late fix can be made in metal alone on the signed layout, so that the
base layers, the pins, the outline and the LEF of the block stay as they
were released. The change reconnects cells that the layout already holds:
spare gates, and the ties of the revision field of the ``ID`` register. The
top level then takes a new GDS, netlist and timing views, and keeps the LEF
and its placement of the block. The committed RTL and scripts stay as they
are, so that make rebuilds the signed database, and each ECO lives in a
folder of its own under ``eco/``.

The stage starts from ``6_final.odb`` of the main build. That database is
the one whose DEF and GDS were signed off. It equals ``5_route.odb`` after a
``global_connect``, since the flow inserts no metal fill, and unlike the
final DEF it keeps the routing obstructions over the kept M7 tracks, so the
router stays off them. Make brings the database up to date first, through
the content stamps of the main flow, and the stage runs again whenever the
database, the patch or the stage's script changes.

The stage works on a copy of the database in the flow variant
``metal_eco``, under ``build/eco/NAME/``, in these steps:

1. The constraints are read again, and the parasitics extracted.
2. An incremental global route is opened and the patch is applied.
3. Every net that the patch touched loses its wires. The global route is
   closed, which gives those nets new guides, and the router routes them.
   The router keeps every other wire where it can.
4. The database is written as ``6_1_fill.odb``, with the constraints of the
   signed layout, and the parasitics are extracted again for the report.
5. The flow's own ``do-6_report`` and ``do-gds`` steps write ``6_final.odb``,
   the final DEF, netlist and parasitics, and the GDS.

The stage fails when the router leaves a violation, when any cell differs
from the start in master, place, orientation or placement status, and when
the change adds a slew, capacitance or fanout violation or leaves a negative
slack. Note that the router can also move the wires of neighbouring nets.
ASAP7's technology LEF has no antenna rules, so the stage runs no antenna
repair.

8.2 Patch format
----------------

A patch (``eco/NAME/patch.tcl``) holds one command per line, as Tcl words.
Blank lines and lines starting with ``#`` are skipped. Cell and net names
are given as the final netlist prints them, with plain brackets
(``u_regs.g_camera[0].u_cg_base.u_icg``). The commands are listed below.

=============================== ==============================================
Line                            Effect
=============================== ==============================================
``eco_net NET``                 creates the net ``NET``
``eco_disconnect CELL PIN``     takes the pin off its net
``eco_connect CELL PIN NET``    connects the free pin to the existing net
=============================== ==============================================

The stage stops at the first line that breaks one of these rules: the
command is one of the three, with its number of words; the cell, pin and net
exist, and a new net does not; the pin and net are not supply pins or nets;
a pin is connected only when free and disconnected only when connected.
After the last line, every input pin that was disconnected must be
connected again, and every net that the patch touched must have exactly one
driver and at least one load. A net left with no pin is removed. An output
may be left open, such as that of the tie that a revision bit leaves. No
line can make, remove, move or resize a cell. A cell or net under
``dont_touch`` is released for its edit and held again after it.

Generated net names hold as long as synthesis reads the same RTL, script and
constraints. The choice of spare cluster and the names of the buffers that
the flow's repair inserts depend on the layout, so a patch must be checked
against every new build of the layout that it is meant for.

An RTL change that goes with the patch stands beside it as
``eco/NAME/rtl.patch``, a unified diff against ``rtl/`` for ``patch -p1``.

8.3 Make targets
----------------

The targets below take the patch as ``ECO_PATCH`` (default
``eco/drill/patch.tcl``), and the ECO's name is that of its folder.

========================================= =====================================
Target                                    Result
========================================= =====================================
``make metal-eco ECO_PATCH=P``            the ECO's layout, synthesized netlist
                                          and design description
``make signoff-eco ECO_PATCH=P``          the sign-off run of the ECO's
                                          configuration ``signoff/pcl_NAME.toml``
``make metal-eco-bad``                    fails unless the stage refuses five
                                          bad patches
========================================= =====================================

``make metal-eco`` writes the files below under ``build/eco/NAME/``.

============================================ ===================================
File                                         Content
============================================ ===================================
``eco.rpt``                                  cells and nets changed, nets
                                             rerouted, slack before and after,
                                             run time
``results/asap7/pcl/metal_eco/6_final.*``    database, DEF, netlist, parasitics
                                             and GDS after the ECO
``reports/asap7/pcl/metal_eco/6_0_eco_*``    router violations, and the worst
                                             paths through the changed pins
``rtl/``                                     copy of ``rtl/`` with the RTL patch
``synth/pcl.v``                              synthesized netlist of that copy
``design.json``                              design description naming that copy
============================================ ===================================

The slack in ``eco.rpt`` is the worst setup slack at the slow corner and the
worst hold slack at the fast corner, with parasitics extracted before and
after the change, from the flow's constraints. These merge both modes,
with ``scan_en`` free for hold, so the figures can differ by a few
picoseconds from those of the sign-off run, which times each mode on its
own.

8.4 Sign-off of an ECO
----------------------

Each ECO has its own sign-off configuration, ``signoff/pcl_NAME.toml``. It
includes the locked limits of the block and repeats the modes, scan,
macros, power and crossings of the main configuration. Its files are those
of the ECO's build, its synthesized netlist is that of the patched RTL, and
its design description names the patched RTL copy. Its ``[frozen]`` table
starts from the final DEF of the main build and keeps the kinds below.

================ =============================================================
Kind             Held
================ =============================================================
``base_layers``  every cell, fill and tap, with its master and place
``clock_tree``   the cells, places and sinks of the clock trees
``ports``        the ports of the block
``pins``         the pin shapes
``outline``      the die and core
================ =============================================================

The drill's configuration is ``signoff/pcl_drill.toml``. The drill sets the
revision to ``0x02`` and sets the line error flag of the frame results for a
truncated frame too, with a spare NAND2 and a spare buffer. It is not
released. Its patch names the netlist, spare cells and hold buffers of
release 1.6's 850 MHz layout, and it runs on a checkout of commit
``5c3ce18`` (run D4). The present layout was not drilled, and its generated
names can differ. The drill's run covers the checks that a metal change can
break, which ``make signoff-eco`` runs:

.. code-block:: text

   signoff run signoff/pcl_drill.toml --only frozen,equiv,rtl,structure,routing,drc,lvs,slack \
     --out build/eco/drill/signoff -j 4

9. Speed grades
===============

The block comes in two speed grades built from one RTL and one set of
constraint files. The 850 MHz grade is the default product of ``make``; the
1 GHz grade is built with ``GRADE=1ghz`` into ``build/1ghz/``. Both have the
same ports, pins, outline, power grid, supply bumps, modes and clocks, and
differ as listed below.

======================== =============================== ===============================
Item                     850 MHz grade                   1 GHz grade
======================== =============================== ===============================
``clk_core`` period      1.176 ns                        1.000 ns
views                    ``views/pcl*``                  ``views/1ghz/pcl_1ghz*``
Liberty library names    ``pcl_ss``, ``pcl_ff``          ``pcl_1ghz_ss``, ``pcl_1ghz_ff``
crossing bound           1,176 ps                        1,000 ps
cells in the layout      LVT and RVT                     LVT, RVT and 1.7% SLVT (R38)
grid bank clock lead     80 ps                           100 ps
sign-off configuration   ``signoff/pcl.toml``            ``signoff/pcl_1ghz.toml``
======================== =============================== ===============================

Each grade's hand-off constraints carry its period written in, so a top level
reads them as they stand. The constraint files under ``constraints/`` take
the period from ``PCL_CORE_PERIOD_PS`` and stop with an error when it is not
set. ``make check-views`` reads each grade's constraints and timing models and
fails on the other grade's period or library name. The GDS, LEF and netlist
of both grades name the top cell ``pcl``, so the file names and the Liberty
library names are what tell the grades apart. The ``ID`` register reads the
same value in both grades, so software cannot tell them apart either. The
port budgets (470, 590 and 2,250 ps) are the same in both grades, since they
are times outside the block.

The drop analysis of the 1 GHz grade counts 4.71 mW for each grid bank and
2.35 mW for each record macro, the 850 MHz figures scaled to 1 GHz, since
each access costs the same energy (section 4.4 gives the 850 MHz figures).
