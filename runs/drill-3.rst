.. =============================================================================
.. drill-3.rst
.. Metal-only ECO drill on the layout of release 1.4
.. =============================================================================

==============================================
Run D3: metal-only ECO drill on release 1.4
==============================================

1. Run
======

The drill of run D2 was made again on the routed layout of release 1.4.
That layout keeps the netlist of release 1.3, since no RTL,
synthesis script or functional constraint changed, but places and routes it
anew: each SRAM is clocked a planned lead ahead of the registers that drive
it, the scan chains are ordered by clock branch, the leaf buffers of the
clock trees are sized to even register arrivals, and the flow times both
modes from merged constraints. The drill is not released.

The drill was run in a worktree of commit ``2c72b48``, whose layout scripts
are those of ``43b5f2b``, from an empty build folder. ``make THREADS=8
finish`` built the base layout in 7 minutes. The flow repeats its layout
exactly only at a fixed thread count, and the release's layout is built at
8 threads, so the base layout and the stage were both run at 8. The base
layout's final DEF is equal byte for byte to that of run R12, the record
run of the same commit (sha256 ``6efa15e0...``), and its final netlist is
equal to the committed ``views/pcl.v``. Its synthesized netlist is equal to
that of run R11, the release run of 1.3, and the netlist that synthesis
made of the patched RTL is equal to that of D2.

``make THREADS=8 metal-eco`` then ran the stage with
``eco/drill/patch.tcl``, and ``make THREADS=4 metal-eco-bad`` saw the stage
refuse its five bad patches again. Once the sign-off of run R12 had ended,
``make signoff-eco`` signed off the drill's configuration with the command
below.

.. code-block:: text

   signoff run signoff/pcl_drill.toml --only frozen,equiv,rtl,structure,routing,drc,lvs,slack \
     --out build/eco/drill/signoff -j 4

2. Change
=========

The change is that of runs D1 and D2. The revision byte of the ``ID``
register becomes ``0x02``, and the line error flag of the frame results is
also set for a truncated frame. The RTL patch still applies with no fuzz
and is unchanged. The flags are ``u_axis_in.line_error`` and
``u_axis_in.frame_truncated``, and the result register is
``u_frame_ctrl.frame_info[84]``. Every name that synthesis gave (the flags'
QN nets ``_012424_`` and ``_012425_``, the tie nets and the inverter's net
``_023749_``) is found in the new netlist, driven by the same cell as in
D2.

Two things that depend on the layout changed. The hold repair of the new
layout puts no buffer on the D pin of ``frame_info[84]``, which the
inverter's net ``_023749_`` drives directly, and ``hold10475`` no longer
exists. The OR of the two flags therefore drives the D pin itself, as in
run D1, and the inverter keeps its other load, an AO221. The three flops
also moved, as the table below gives (cell origins in um), while the spare
clusters c00 to c32 stand where they stood in D2.

=================================== ==================== ====================
Cell                                D2                   D3
=================================== ==================== ====================
``u_axis_in.line_error``            64.422, 46.980       69.606, 32.130
``u_axis_in.frame_truncated``       65.934, 39.960       88.614, 37.260
``u_frame_ctrl.frame_info[84]``     65.988, 33.750       88.560, 34.830
``spare_c10_nand2_2``               64.746, 46.440       64.746, 46.440
=================================== ==================== ====================

No cluster is now nearest to all three flops. Cluster c11 is nearest to the
truncation flag and the result register (about 20 and 23 um) and 44 um from
the line error flag, and clusters c02 and c10 are nearest to the line error
flag (about 19 um) and 33 to 36 um from the other two. The cluster was
therefore chosen by the wire that it adds. The QN nets of both flags
already run to scan inputs of their neighbours in the chain
(``u_axis_in.last_line`` and ``u_axis_in.frame_open``), which stand about
4.6 um from cluster c10. The estimate below adds to each net the half
perimeter that its new pin takes, with the NAND2 and buffer of one cluster.

=================================== ========== ========== ========== ==========
Cluster                             _012424_   _012425_   OR to D    Total
=================================== ========== ========== ========== ==========
c10                                 +4.6 um    +4.6 um    35.4 um    45.2 um
c11                                 +32.7 um   +14.7 um   23.5 um    71.5 um
c02                                 +18.7 um   +20.5 um   32.3 um    72.2 um
=================================== ========== ========== ========== ==========

Cluster c10 is kept, with the same two cells as in D2. The edits of the
patch are listed below.

=================================== ====== ============================ ============================
Cell                                Pin    Before                       After
=================================== ====== ============================ ============================
``g_bit[0].u_tie_hi``               H      ``_020608_`` (bit 0)         open
``g_bit[0].u_tie_lo``               L      ``_016746_`` (open net)      ``_020608_``
``g_bit[1].u_tie_lo``               L      ``_020609_`` (bit 1)         open
``g_bit[1].u_tie_hi``               H      ``_016747_`` (open net)      ``_020609_``
``spare_c10_nand2_2``               A, B   ``spare_c10_low``            ``_012424_``, ``eco_truncated``
``spare_c10_nand2_2``               Y      open                         ``eco_line_error``
``spare_c10_buf_2``                 A      ``spare_c10_low``            ``_012425_``
``spare_c10_buf_2``                 Y      open                         ``eco_truncated``
``frame_info[84]``                  D      ``_023749_`` (inverter)      ``eco_line_error``
=================================== ====== ============================ ============================

3. Result
=========

The stage changed 7 cells and 10 nets, of which 2 are new and 2, the open
nets of the two ties, were removed. It routed the 8 remaining nets again
with no router violation. The stage took 64 s, 22 s of it in the patch,
routing and extraction, and synthesis of the patched RTL took 21 s. The
sign-off run took 35 minutes on 4 threads.

The slack before and after the change is given below. The flow's figures
come from the stage's report (``eco.rpt``), with the flow's merged
constraints. The sign-off figures before the change are those of run R12,
whose sign-off read the same final DEF.

=================================== ============ ============
Figure                              Before       After
=================================== ============ ============
setup, SS, flow                     +54.0 ps     +54.0 ps
hold, FF, flow                      +10.1 ps     +10.1 ps
slew, capacitance, fanout misses    0            0
setup, SS, ``func``, sign-off       +61.8 ps     +61.8 ps
hold, FF, sign-off                  +10.5 ps     +10.5 ps
DRC markers judged                  0            0
=================================== ============ ============

The worst setup path through the changed pins runs from the truncation flag
through the spare buffer and the NAND2 to ``frame_info[84]`` with +847.2 ps
at SS. The worst hold path runs from the line error flag through the NAND2
with +43.7 ps at FF, with no hold buffer, where D2 had +38.7 ps through its
three. The frozen check read 0 cells added, moved or resized and 8 nets rerouted,
and passed every kept kind with 0 changes. Its count of 2 cells removed is
that of the two ties left without a connection, which the check's netlist
of the final layout prints with no pins. ``make check-revision`` on the drill's database with
``REVISION=0x02`` passed:

.. code-block:: text

   PASS  revision             0x02 from 8 tie pairs, each kept, fixed and within 2.0 um of its opposite

The sign-off run ended with these lines:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 85 s
   PASS  frozen       5 of 5 items passed, 284 s
   PASS  lvs          7 of 7 items passed, 426 s
   PASS  equiv        6 of 6 items passed, 893 s
   PASS  slack        36 of 36 items passed, 1001 s
   PASS  routing      6 of 6 items passed, 1269 s
   PASS  rtl          7 of 7 items passed, 1520 s
   PASS  drc          3 of 3 items passed, 2089 s
           note: the deck ran on 65 of the die's 325 windows; --seed draws others
           note: 48759 markers lie in 13 rules that stock blocks break too, and are not judged
   figures: wire_length_um=4.5621e+05 period_ns=1.176 setup_slack_ns=0.061819 hold_slack_ns=0.010457
   SIGNOFF PARTIAL pcl_drill (not signed off): 8 passed; not run: lock, design, bench, coverage,
   mutants, gatesim, size, crossings, placement, macros, grid, antenna, power, ir, corners,
   parasitics, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults,
   record

The drc check counted 48,759 markers of the stock rules, one more than the
48,758 of run R12 on the base layout, and none in a judged rule. The rtl
check rests 797 of its 38,859 compare points on 20,000 random cycles. They
lie in the arithmetic of the reprojection lanes (695) and the labeler (102),
none in the cones that the drill changed, and the equiv check proved every
point against the synthesized netlist of the patched RTL.

4. Not checked
==============

The verdict is PARTIAL because the command ran only the eight checks that a
metal change can break. The drill changes no test, so the testbench and the
reference model still expect revision ``0x01`` and the old line error flag,
and neither the bench nor the gate-level simulation was run on the drill.
The electrical limits were not checked by the sign-off command, and only
the stage's own count covers them. ``make check-spares`` was not run on the
drill's layout, which uses two spares. The drc check ran on 65 of the die's 325 windows.
