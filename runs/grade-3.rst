.. =============================================================================
.. grade-3.rst
.. Layouts of release 1.6's leakage recovery and routed leaf balance
.. =============================================================================

=====================================================
Run G3: leakage recovery and the routed leaf balance
=====================================================

1. Runs
=======

Each layout below was built with ``make finish`` (``GRADE=1ghz`` for the
1 GHz grade) in a build folder of its own, on working trees of ``5a72344``
carrying the flow changes named, which were committed as ``4e32c52`` and
``e5cb6f2``. Layouts 1g-b to 1g-e ran at 6 threads, 1g-f, 1g-g, 850-b and
850-c at 8; layouts built at 6 and 8 threads from the same inputs were
identical wherever both were built. Every 1 GHz layout places without SLVT
(``PLACE_DONT_USE``); the tree stage's repair and the repair after global
route then time propagated clocks. Slacks are the flow's, on its own
extraction, in ps at SS, after each stage's repair; the routed setup is
that of the routed database before the recovery stage. SLVT is the count of
SLVT cells after global route and at the end of the ECO stage. The layouts were deleted once read, so only the figures below
remain.

======= ===================================== ================== ============ =========== =========
Layout  Repair at the tree, after global route Tree, GRT setup   Routed setup SLVT, GRT   SLVT, end
======= ===================================== ================== ============ =========== =========
1g-b    failing paths only, failing only      -169.7, +5.6       +6.5         847         648
1g-c    as 1g-b, the GRT repair run twice     -169.7, +6.9       not routed   not read    not read
1g-d    as 1g-b, with cell remapping          -169.7, +5.6       +6.5         847         648
1g-e    full, failing only                    +16.7, +25.1       +23.5        3,750       1,434
1g-x    failing only, full                    -169.7, +30.8      +33.5        4,310       1,265
1g-f    full, full                            +16.7, +39.0       +39.0        4,734       1,224
======= ===================================== ================== ============ =========== =========

Layout 1g-f is the final configuration: both repairs full, the recovery
stage on the routed database with a setup aim of 40 ps, and the ECO stage
with an aim of 30 ps and the routed leaf balance. Layout 1g-g is 1g-f with
the ECO stage's aim raised to 35 ps. Layouts 850-b and 850-c are the
850 MHz grade with the recovery stage (aim 55 ps), without and with the
routed leaf balance; up to the route they equal run R16's layout.

2. Result
=========

The repair that touches failing paths only (``repair_timing -few_cells``)
stops short. At the tree stage of 1g-b it resized no cell and left the
design at -169.7 ps, and after global route it resized 394 cells and
stopped at +5.6 ps, which neither a second pass (1g-c) nor cell remapping
(1g-d) moved. The ECO stage of 1g-b stayed at +6.5 ps, its worst path from
``m_axis_tready`` to the enable of ``u_desc_out.u_cg_data.u_icg``. The full
repair after global route rebuilt that cone to five levels (120 ps from the
port to the enable) where the failing-path repair kept seven or eight
(143 to 170 ps), and only the full repair at both stages reached the
grade's aims (1g-f). The flow therefore runs the full repair at both
stages, and the recovery stage takes back what it swapped.

The recovery stage of 1g-f swapped 9,346 cells to a slower threshold
voltage of the same size (SLVT to LVT 2,574, SLVT to RVT 936, LVT to RVT
5,836) and left the SLVT cells at 1,224 of 4,734. The ECO stage's routed
leaf balance swapped 224 leaf buffers between the L and R twins of one
size, which brought the flow's register skew from 29.8 to 23.9 ps without
moving a wire but took setup from +39.4 to +28.7 ps, and the ECO stage
ended at +30.2 ps. Sign-off's slack and
electrical checks on 1g-f alone gave +30.1 ps setup at SS and +11.8 ps hold
at FF; ``make check-clock`` gave 24.8 ps of register skew at SS (insertion
393.7 to 418.6 ps, mean 404.9 ps), and ``make check-vt`` 1,226 SLVT cells
(2.0%) leaking 17.7 uW at TT and 107.8 uW at SS, and 46.3 uW of cell
leakage at TT in all, against 82.8 uW in run R15. Layout 1g-g's ECO stage
ended at +35.2 ps with 37 cells resized and the same hold buffers, and its
aim of 35 ps is the one committed.

At 850 MHz the recovery stage swapped 4,505 cells from LVT to RVT (LVT
16,630 to 12,125), and the cells' leakage at TT fell from 29.9 to 24.9 uW;
the ECO stage then brought setup from 32.0 to 54.0 ps, as in run R16
(54.2 ps before its sign-off's +61.8 ps). The routed leaf balance of 850-c
swapped 194 leaf buffers and brought the flow's skew from 28.5 to 24.9 ps;
the ECO stage rerouted 1,184 nets and added 231 hold buffers. Layout 850-b,
without the balance, gave 28.3 ps at SS in ``make check-clock``.

The 419 SLVT cells that left between the stages of run R15 were traced on
the databases of the tree and global route stages: of the tree's 2,279 SLVT
cells, 1,595 stayed as they were after global route, 265 were resized and
stayed SLVT, 240 were removed by the repair's buffer removal, 106 were
swapped to LVT or RVT at the same size and 73 were resized to LVT or RVT
(240 + 106 + 73 = 419).

3. Not checked
==============

Layouts 1g-b to 1g-e, 1g-x, 1g-g, 850-b and 850-c were not signed off;
1g-f ran sign-off's slack and electrical checks only. Their figures are the
flow's and the project's checks named above, read on the stage databases.
The routed leaf balance was not tried with SLVT leaf buffers, which
``make check-vt`` refuses on the clock tree.
