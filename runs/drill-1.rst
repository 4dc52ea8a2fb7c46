.. =============================================================================
.. drill-1.rst
.. Metal-only ECO drill on the spare cells
.. =============================================================================

==================================
Run D1: metal-only ECO drill
==================================

1. Run
======

The drill is a metal-only change of a routed layout that is not released. It
was run in a checkout of commit ``1397ea1``, the first one whose layout holds
the revision tie pairs and the spare clusters, with the ECO stage, the patch
and the drill's sign-off configuration beside it. ``make THREADS=4 finish``
built the base layout, ``make THREADS=4 metal-eco`` ran the stage on it with
``eco/drill/patch.tcl``, and the drill's configuration was then signed off
with the command below. The base layout's final DEF is equal byte for byte
to that of run R7, the recorded run of release 1.2, so the drill changed the
released layout.

.. code-block:: text

   signoff run signoff/pcl_drill.toml --only frozen,equiv,rtl,structure,routing,drc,lvs,slack \
     --out build/eco/drill/signoff -j 4

2. Change
=========

The patch sets the revision byte of the ``ID`` register to ``0x02`` and makes
one late fix: the line error flag of the frame results is also set for a
truncated frame, whose last line a new start of frame cuts short. The RTL
patch (``eco/drill/rtl.patch``) changes two lines of the committed RTL:

.. code-block:: text

   pcl_regs.sv        REVISION = 8'h02, was 8'h01
   pcl_frame_ctrl.sv  frame_info.line_error <= line_error || frame_truncated;

In the netlist the flags are ``u_axis_in.line_error`` and
``u_axis_in.frame_truncated``, and the result register is
``u_frame_ctrl.frame_info[84]``, whose D pin took the line error flag through
an inverter. A spare NAND2 of the two flags' QN outputs gives their OR. The
edits of the patch are listed below.

=================================== ====== ============================ ============================
Cell                                Pin    Before                       After
=================================== ====== ============================ ============================
``g_bit[0].u_tie_hi``               H      ``_018954_`` (bit 0)         open
``g_bit[0].u_tie_lo``               L      ``_053483_`` (open net)      ``_018954_``
``g_bit[1].u_tie_lo``               L      ``_019006_`` (bit 1)         open
``g_bit[1].u_tie_hi``               H      ``_053484_`` (open net)      ``_019006_``
``spare_c09_nand2_1``               A, B   ``spare_c09_low``            ``_012290_``, ``eco_truncated``
``spare_c09_nand2_1``               Y      open                         ``eco_line_error``
``spare_c12_buf_1``                 A      ``spare_c12_low``            ``_012291_``
``spare_c12_buf_1``                 Y      open                         ``eco_truncated``
``frame_info[84]``                  D      ``_019650_`` (inverter)      ``eco_line_error``
=================================== ====== ============================ ============================

The tie cells stand under ``u_regs.u_revision``, the flags' QN nets are
``_012290_`` (line error) and ``_012291_`` (truncated), and the inverter
that fed the result register keeps its other load.

3. First attempt and fix
========================

The first patch used the NAND2 alone, beside the result register, with its B
input on ``_012291_``. The truncation flag stands 97 um away, and the stage
stopped after routing with ``metal_eco: slew violations rose from 0 to 1``.
The flag's ``SDFHx1`` drove 18.4 fF of wire to the NAND2, whose input then
saw 322.28 ps of slew at SS against the limit of 320 ps. The patch now frees
the spare buffer ``spare_c12_buf_1``, 3 um from the flag's flop, to drive
that wire, and the second run passed.

4. Result
=========

The stage changed 7 cells and 11 nets, of which 2 are new and 2, the open
nets of the two ties, were removed. It routed 9 nets again with no router
violation. The stage took 44 s, 18 s of it in the patch, routing and
extraction, and synthesis of the patched RTL took 14 s. The sign-off run
took 21 minutes on 4 threads.

The slack before and after the change is given below. The flow's figures
come from the stage's report (``eco.rpt``), with the flow's constraints. The
sign-off figures before the change come from ``signoff run signoff/pcl.toml
--only slack`` on the base layout.

=================================== ============ ============
Figure                              Before       After
=================================== ============ ============
setup, SS, flow                     +55.2 ps     +55.2 ps
hold, FF, flow                      +12.7 ps     +12.7 ps
slew, capacitance, fanout misses    0            0
setup, SS, ``func``, sign-off       +59.9 ps     +59.9 ps
hold, FF, sign-off                  +13.1 ps     +13.1 ps
=================================== ============ ============

The worst setup path through the changed pins runs from the truncation flag
through the spare buffer and NAND2 to ``frame_info[84]`` with +817.1 ps at
SS, and the worst hold path from the line error flag through the NAND2 with
+46.7 ps at FF. The frozen check read 0 cells added, moved or resized and 10
nets rerouted, and passed every kept kind with 0 changes. Its figures also
give 2 cells removed, which are taken to be the two ties left without a
connection: the cell lists of the start and final layouts in the check's
folder are equal. ``make check-revision`` on the drill's database with
``REVISION=0x02`` passed:

.. code-block:: text

   PASS  revision             0x02 from 8 tie pairs, each kept, fixed and within 2.0 um of its opposite

The sign-off run ended with these lines:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 67 s
   PASS  frozen       5 of 5 items passed, 233 s
   PASS  equiv        6 of 6 items passed, 302 s
   PASS  lvs          7 of 7 items passed, 364 s
   PASS  slack        36 of 36 items passed, 584 s
   PASS  routing      6 of 6 items passed, 695 s
   PASS  rtl          7 of 7 items passed, 958 s
   PASS  drc          3 of 3 items passed, 1225 s
   SIGNOFF PARTIAL pcl_drill (not signed off): 8 passed; not run: lock, design,
   bench, coverage, mutants, gatesim, size, crossings, placement, macros, grid,
   antenna, power, ir, corners, parasitics, clocks, electrical, sdc,
   constrained, exceptions, rebuilt, levels, goals, faults, record

The rtl check rests 795 of its 38,445 compare points on 20,000 random cycles.
They lie in the arithmetic of the reprojection lanes and the labeler, none in
the cones that the drill changed, and the equiv check proved every point
against the synthesized netlist of the patched RTL. The DRC deck ran on 58 of
the die's 288 windows.

5. Not checked
==============

The drill changes no test, so the testbench and the reference model still
expect revision ``0x01`` and the old line error flag, and neither the bench
nor the gate-level simulation was run on the drill. The sign-off checks
outside the list above were not run, the electrical limits among them,
which only the stage's own count covers. ``make check-spares`` was not run
on the drill's layout, which uses two spares. The two ECO runs before the
drill, a swap of two like pins of one gate on the layout of release 1.1 and
the revision change alone on the layout of ``b19a7e9``, passed the same eight
checks and only tried the stage and the configuration.
