.. =============================================================================
.. signoff-17.rst
.. Register port core reset report and sign-off runs
.. =============================================================================

================================================================
Runs C2, G5, R29 to R34, W16 to W19: core reset report, sign-off
================================================================

1. Two close core resets (run C2)
=================================

The core dropped its reset report as soon as it saw the answer and the
request both low. After a first one-edge core reset, the ``clk_cfg`` side
lowers its answer, the core drops the report, and the answer rises again
only once that side has seen the report low. A second one-edge core reset
in that window found the answer still low from the first report, so its
report fell at the next edge. The ``clk_cfg`` side had already sampled it,
and saw it only after it had captured the held write again and the core
had performed it on the reset registers. It then abandoned that write and
captured it once more, so the core performed it twice and acknowledged it
once, with its own data as the value before the write. The mend
(``64fe926``) keeps the report's level through a core reset and raises it
at a reset only while the core sees the answer or the request high. A reset
that sees both low comes while the ``clk_cfg`` side answers an earlier
report or is in its own reset, holds no request and captures none before its
answer rises, so it raises no report.

Run C2 ran ``make check-cfg-reset`` and ``make check-cfg-reset-bad`` at both
grades on ``2f35b62``. The bad case runs the bench on the previous port
(``6ff14a7``, kept as ``tests/cases/checks/cfg_port_core_reset_bad.sv``).
The first new scenario gives two one-edge core resets, 18 to 32 core cycles
apart, around a write of IMAGE held from the end of the first, at five
phases of the ``clk_cfg`` cycle. The second gives 700 one-edge core resets,
5 to 124 core cycles apart, during back-to-back reads and writes of three
staged registers, and checks every acknowledge against a model of the
values each register can hold.

.. code-block:: text

   before, 850 MHz  FAIL  cfg_reset held_write_own_data: write of 0x00b10129 acknowledged with its own data, core resets at 10832.724 ns (224 ps after clk_cfg) and 24 cycles later, acknowledge at 10905.000 ns at 11005.000 ns
   before, 850 MHz  FAIL  cfg_reset random_own_data: write of 0xc0000021 to 0x012 acknowledged with its own data, 1 core resets in flight at 26290.000 ns
   before, 850 MHz  FAIL  cfg_reset 8 of 32272 checks in 15245 clk_cfg cycles, clk_core period 1.176 ns
   before, 1 GHz    FAIL  cfg_reset 8 of 28458 checks in 13383 clk_cfg cycles, clk_core period 1.000 ns
   after,  850 MHz  PASS  cfg_reset 32237 checks in 15217 clk_cfg cycles, clk_core period 1.176 ns
   after,  1 GHz    PASS  cfg_reset 28402 checks in 13351 clk_cfg cycles, clk_core period 1.000 ns

On the previous port each phase fails at one gap, 22 to 24 core cycles at
850 MHz and 24 to 28 at 1 GHz. The new port passes every power-up state of
the bench and all four reset orders of ``make check-xcheck`` on the RTL. A
harness of the port alone, which is not kept, ran 700 one-edge core resets
a run at ``clk_core`` periods from 1.0 to 4.95 ns, and 300 at 5.5 to 10 ns,
each with and without port resets, five seeds below 5 ns and three above.
The new port performed no access twice between two core resets,
acknowledged no write with its own data and never hung, and the previous
port did each of the first two at 1.176 ns in each of four seeds. With port resets the harness
saw accesses withdrawn at a port reset performed after it, which PCL
Interface Specification, section 7.2, allows.

The register port change moved the sign-off's draw of mutants. Its new
control mutant, lane 0's busy flag stuck at 1, holds the lane's unit clock
on and survives, since no port shows it. ``make check-intent`` judged idle
lanes by that same flag, so it now tracks each lane's input itself, and the
bad case ``intent_busy_bad_tb.sv`` holds the flag high and fails.

2. Layouts and sign-off (runs R29 to R32)
=========================================

Runs R29 (850 MHz) and R30 (1 GHz) ran ``make signoff
SIGNOFF_ARGS=--record`` on clean checkouts of ``2f35b62`` beside the locked
limits, with empty build folders, at 8 threads, side by side. Both passed
every item but the comparison of the committed views with the new ones
(``rebuilt``, 3 of 7), since the synthesized netlists had changed. Their
views were committed in ``9728b39``, and runs R31 and R32 ran the same
command on clean checkouts of ``9728b39``. They built the same layouts as
R29 and R30 (final DEF sha256 ``a196ed4bb6fa`` and ``f36f5a241cfd``) and
wrote ``runs/signoff.csv``:

.. code-block:: text

   R31: SIGNOFF PASS pcl: 29 passed; not applicable: frozen, antenna, levels, faults, record
   R32: SIGNOFF PASS pcl_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record

=============================== ======================= =======================
Figure                          R31, 850 MHz            R32, 1 GHz
=============================== ======================= =======================
setup at SS, ``func``           +56.8 ps                +29.7 ps
setup at SS, ``shift``          +251.6 ps               +118.6 ps
hold at FF, both modes          +13.2 ps                +11.6 ps
hold at SS, ``func``            +36.2 ps                +29.0 ps
static drop, VDD and VSS        0.78%, 0.97%            0.86%, 1.21%
workload power, block           29.06 mW                34.27 mW
synthesized cells               54,361                  55,152
cells, cell area                61,996, 10,129.2 um2    61,946, 10,132.3 um2
wire                            437,443 um              447,870 um
mutants, all and control        27 of 30, 17 of 20      26 of 30, 17 of 20
hold buffers, SRAM, scan hops   2,522, 938, 200         1,853, 217, 212
register skew at SS, FF         28.3, 28.4 ps           23.2, 21.7 ps
SLVT cells, SLVT hold buffers   0, 0                    1,105 (1.8%), 1
cell leakage at TT, SS          23.6, 265.7 uW          43.6, 394.7 uW
=============================== ======================= =======================

The worst paths of each check:

.. code-block:: text

   R31 setup/func/SS  m_axis_tready to u_desc_out.m_axis_tdata[12]$_DFF_P_/D
   R31 hold/func/FF   cfg_wdata[9] to u_cfg_port.held_wdata[9]$_DFF_P_/D
   R32 setup/func/SS  m_axis_tready to u_desc_out.m_axis_tdata[11]$_DFF_P_/D
   R32 hold/func/FF   u_wbuf.update_fill_entry[9]$_DFF_P_/QN to u_wbuf.update_fill_entry[14]$_DFF_P_/SI

In run R31 the register port's mutant was proved equivalent and another
drawn in its place, which was caught; in run R32 and in R29 and R30 the
proof did not finish and the mutant survived. The main bench alone caught
26 of 30 in R31 and R32.

``make checks`` then failed only where ``signoff/pending`` lists a miss:
``power_idle_pct`` in ``check-power`` and ``check-vt`` of both grades,
``hold_max_sram`` (938 of at most 600) and ``hold_max_all`` (2,522 of at most
2,500) in ``check-hold`` of the 850 MHz grade, and ``vt_hold_slvt`` (1) in
``check-vt`` of the 1 GHz grade. Every other check printed PASS, the
register port reset bench with its new scenarios and the four-state check
in every reset order on both netlists among them.

3. Hold buffers on SRAM inputs
==============================

The new 850 MHz layout has 938 hold buffers on SRAM inputs, against 521 on
the layout of ``43f3653`` (run R27), and the new 1 GHz layout 217 against
626 (run R28). At 850 MHz, 597 of them lie before the grid banks'
``wd_in`` pins, one to three on each bit from the grid port's
``request_wdata`` registers, and 537 of the grid banks' buffers came from
the repair after global route. The clock taps of the banks are placed
after the tree, on the placement's wire estimate, 80 ps ahead of the mean
arrival of the registers that drive the banks' inputs. On that estimate the
request registers arrive at 395.8 ps at SS and bank 2 at 312.7 ps. On the
extracted wires of the final layout the request registers arrive at
320.8 ps and the bank at 308.4 ps, 12 ps apart, and at FF at 188.7 and
188.2 ps. The banks' 50 ps input hold then falls on the write data alone:

.. code-block:: text

   u_grid_port.g_bank[2].request_wdata[40]$_DFF_P_/CLK  188.7 ps (FF)
   three hold buffers and an inverter to g_grid[2].u_grid_bank.u_ram/wd_in[40]
   g_grid[2].u_grid_bank.u_ram/clk                      188.2 ps (FF)
   slack +41.4 ps with the buffers, about +5 ps without them

Two trial layouts of the 850 MHz grade on ``9728b39``, which were not kept,
tried the tap placement. A lead of 100 ps for the grid banks, as in the 1
GHz grade, moved one tap of four, since a tap moves up its chain by whole
buffer levels, and left 910 SRAM input buffers. Aiming the lead at the
earliest driving register rather than the mean placed every tap where it
was, since on the placement's estimate all drivers arrive within a few
picoseconds of each other, and gave the same 938. Placing the taps on the
routed tree would address the cause and was not tried. The misses are
listed in ``signoff/pending``.

The 1 GHz layout's one SLVT hold buffer, ``hold10939``, drives the D input
of ``u_desc_out.m_axis_tdata[14]`` on the grade's worst setup path from
``m_axis_tready``. It is RVT in the recovered database and SLVT after the
ECO stage. The ECO stage's setup repair on that path stopped at +25.7 ps
on its own view against its aim of 35 ps, and sign-off reads +29.7 ps,
0.3 ps under the release's own margin of +30 ps (section 5).

4. Power at SS (runs W16 and W17)
=================================

Runs W16 (850 MHz) and W17 (1 GHz) are ``make check-power`` in the builds
of runs R31 and R32, with the cells at SS 0.63 V 100 C and the macros at
their one view (0.7 V 25 C).

======== ======== ======== ======= ======= ======== ======== ========
Grade    Window   Cells    Clock   Leakage Macros   Ratio    Limit
======== ======== ======== ======= ======= ======== ======== ========
850 MHz  workload 3.982 mW 1.793   0.232   1.372    n/a      n/a
850 MHz  idle     0.761 mW 0.529   0.273   1.031    19.1%    15%
850 MHz  quarter  1.396 mW 0.830   0.241   1.316    35.0%    40%
1 GHz    workload 4.818 mW 2.131   0.348   1.432    n/a      n/a
1 GHz    idle     0.967 mW 0.590   0.405   1.031    20.1%    15%
1 GHz    quarter  1.721 mW 0.960   0.355   1.366    35.7%    40%
======== ======== ======== ======= ======= ======== ======== ========

Clock and leakage are parts of the cells' power, in mW. The idle ratio
misses its limit in both grades, as on the layouts of ``43f3653`` (19.3%
and 20.4%, runs W14 and W15).

5. Hold buffers and the ECO's setup repair (runs G5, R33, R34, W18, W19)
========================================================================

In run R32 one hold buffer was SLVT, against none allowed by ``make
check-vt``: ``hold10939`` on the D input of ``u_desc_out.m_axis_tdata[14]``,
RVT in the recovered database and SLVT after the ECO stage, whose setup
repair had sped it up on the grade's worst path. Run G5 laid both grades out
on ``9fa5ff8`` with the hold buffers held as they are through the ECO's
setup repair (committed as ``13e98a4``). The 850 MHz layout came out byte
for byte that of R31 (DEF sha256 ``a196ed4bb6fa``). The 1 GHz layout kept
its hold buffers (1,853, 217 on SRAM inputs) and had no SLVT hold buffer,
and sign-off's slack check read +29.4 ps setup and +11.6 ps hold, against
+29.7 and +11.6 ps in R32.

Runs R33 (850 MHz) and R34 (1 GHz) ran ``make signoff
SIGNOFF_ARGS=--record`` on clean checkouts of ``220e093``, which carries the
1 GHz views of G5, beside the locked limits, with empty build folders, at 8
threads, side by side, and wrote ``runs/signoff.csv``. The views compared
equal (rebuilt, 7 of 7), and the final DEFs are ``a196ed4bb6fa`` (as R31)
and ``b74859f5f92a`` (as G5).

.. code-block:: text

   R33: SIGNOFF PASS pcl: 29 passed; not applicable: frozen, antenna, levels, faults, record
   R34: SIGNOFF PASS pcl_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
   R34 setup/func/SS  0.029382 ns (at least 0), m_axis_tready to u_desc_out.m_axis_tdata[26]$_DFF_P_/D
   R34 hold/func/FF   0.011595 ns (at least 0), u_wbuf.update_fill_entry[9]$_DFF_P_/QN to u_wbuf.update_fill_entry[14]$_DFF_P_/SI

R33's figures equal R31's in section 2 but for the mutants: 26 of 30 of all
mutants (25 by the main bench alone) and 17 of 20 control mutants, the
register port's mutant surviving. R34's differ from R32's in setup
(+29.4 ps), SLVT cells (1,100, 1.8%), SLVT hold buffers (none), cell leakage
(43.6 uW at TT, 394.6 uW at SS, 104.9 uW of it SLVT) and the mutants' main
bench alone (26 of 30). Runs W18 and W19, the power checks of those builds,
gave the figures of W16 and W17 (section 4). ``make checks`` failed only on
the idle power ratio of both grades and on ``hold_max_sram`` and
``hold_max_all`` of the 850 MHz grade, as listed in ``signoff/pending``.

The routed layouts of R33 and R34 (``make pictures``):

.. image:: pcl_layout.png
   :width: 600
   :alt: Routed layout of pcl at 850 MHz, run R33

.. image:: pcl_1ghz_layout.png
   :width: 600
   :alt: Routed layout of pcl at 1 GHz, run R34

6. Not checked
==============

The harness of the port alone in section 1 is not kept, and its runs are
not repeatable from the tree. The power windows were simulated without
delays, so glitches are not counted, and about 16% of the workload
window's pin time is unknown to the simulation. The parasitics come from
the kit's one extraction model. The metal-only drill was not run on these
layouts.
