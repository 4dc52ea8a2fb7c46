.. =============================================================================
.. grade-2.rst
.. Layouts of the 1 GHz grade on the way to closure
.. =============================================================================

============================================
Run G2: layouts of the 1 GHz grade
============================================

1. Runs
=======

Each layout below was built with ``make GRADE=1ghz finish`` at 8 threads in
a build folder of its own, from the RTL of release 1.4 synthesized at
1.000 ns, on the working tree of the commit named. Each was read with
``make check-hold``, ``check-clock`` and ``check-vt`` of the grade, and the
ECO stage's report gives the flow's own setup and hold on extracted wires.
Layout b's idea (``e``) was also built for the 850 MHz grade. Layout i is
the one that was signed off (run R15). The layouts before it were deleted
once read, so only the figures below remain.

=== ========= =========================================================================
Run Commit    Change against the layout before it
=== ========= =========================================================================
a   6832a41   first layout: SLVT allowed in the layout, repair aims 20/7 ps, ECO 30/7 ps
b   891901c   a buffer on every input port after global placement
c   891901c   leaf balance that delays a leaf only as far as its registers' hold allows
d   891901c   c with the grid banks clocked 120 ps ahead (both grades)
e   891901c   d built for the 850 MHz grade
f   c3246e9   back to release 1.4's leaf balance and 80 ps lead; repair of failing paths only at the tree
g   c3246e9   f with the grid banks 100 ps ahead and a second leaf balance in the ECO stage
i   0d565e0   g without the second leaf balance
=== ========= =========================================================================

2. Result
=========

Slacks are the flow's, on its own extraction, in ps. Hold buffers are those
of ``make check-hold``, with the SRAM-input ones and, of those, the grid
banks' in brackets. Skew is that of the registers of ``clk_core`` at SS.

=== ========= ======== ======================= ============= ========= =========
Run Setup     Hold     Hold buffers (SRAM)     Register hold SLVT      Skew
=== ========= ======== ======================= ============= ========= =========
a   +48.5     +11.8    not counted             not counted   5,070     36.0 ps
b   +36.1     +11.0    2,334 (932, grid 835)   1,180         not read  not read
c   +40.3     +10.2    2,086 (856, grid 752)   1,004         not read  41.1 ps
d   +38.3     +7.1     1,831 (81, grid 0)      1,532         not read  42.2 ps
e   +55.4     +10.2    1,763 (113, grid 0)     1,468         0         32.3 ps
f   +31.6     +11.1    2,249 (969, grid 886)   1,057         4,260     33.8 ps
g   +35.4     +8.6     1,721 (320, grid 226)   1,161         4,131     34.4 ps
i   +37.9     +11.3    1,594 (299, grid 226)   1,068         4,132     34.6 ps
=== ========= ======== ======================= ============= ========= =========

3. Reading
==========

Layout a met 1.000 ns at its first build: the tree stage's repair swapped
21,891 cells to another threshold voltage and sized 3,893 more, and reported
that most of them stood on paths that met. Sign-off's slack check passed on
it, but its electrical check failed the input ``s_axis_tid[1]``, which the
placement's port buffering had left driving logic directly. Layout b adds
the missing buffer.

The grid banks' inputs then held 835 hold buffers against 380 in release
1.4. The grade repairs hold to 7 ps rather than 5, and its grid bank taps
landed 66 to 75 ps ahead of their senders against the 80 ps target, so the
inputs stood a few ps under the aim at FF. Clocking the banks 120 ps ahead
(d, e) emptied the inputs but moved the misses to the read data: bank 0's
tap landed 169 ps ahead, and 399 buffers repaired the paths from its read
data to ``u_grid_port``'s return registers. At 100 ps (g, i) the taps land
74 to 127 ps ahead at SS, and 226 buffers stay on the grid inputs, all of
them on the bank that landed nearest its senders (78 ps in layout i).

Layout c tried the remedy that run H1 proposes for the register-to-register
hold buffers: the leaf balance delays a leaf only as far as its registers'
hold at FF allows, keeping 10 ps. It cut those buffers from 1,180 to 1,004,
but the skew rose from 36.0 to 41.1 ps. Built for the 850 MHz grade with
the 120 ps grid lead of d (layout e), it gave 32.3 ps of skew against 28.5
ps, over the 30 ps target, so it was taken out.

Layout f repairs only the cells of failing paths at the tree stage. That
repair changed no cell at all, the global route stage's repair met the
clock with 4,503 Vt swaps and 1,502 sizings, and the SLVT cells fell from
5,070 to 4,260, with 2,279 of them from the timing-driven placement.

The register skew stayed 33.8 to 36.0 ps whatever the leaf balance did. Its
late end is the mark registers of ``u_wbuf``'s entry store, behind three
clock gates, and the descriptor's trailer registers, and it is set after the
tree: the balance measured 18.8 ps at the tree stage of b. A second balance
on the extracted wires in the ECO stage (g) brought the estimate from 34.6 to
27.4 ps, but routing its 471 resized leaf buffers again gave 34.4 ps, so it
was taken out too. The skew target of 30 ps is not met by the grade.

4. Not checked
==============

Layouts a to g were not signed off, and their hold buffers, Vt mix and skew
were read on the flow's databases only. The power windows were run on
layout i alone (run W9).
