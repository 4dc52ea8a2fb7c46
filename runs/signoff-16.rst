.. =============================================================================
.. signoff-16.rst
.. Register port, clock gate recovery, SS power and sign-off runs
.. =============================================================================

===================================================================
Runs C1, G4, W12 to W15 and R25 to R28: port, recovery, SS power
===================================================================

1. Register port from power-up (run C1)
=======================================

The register port's core reset report was cleared by any high answer, and
the answer flop on the ``clk_cfg`` side has no reset before the port reset.
A core reset that ended while ``clk_cfg`` was stopped took a power-up answer
of 1 as its answer, so the power-up request was never cleared, and once
``clk_cfg`` ran the core performed a write from the unreset held fields.
The mend (``4218efd``) makes the answer a level that the ``clk_cfg`` side
holds high only out of reset, past its quiet time and with no report seen,
lowers it with the request when it sees the report or its own reset, and
lets the core drop the report only when it sees both low.

Run C1 ran the register port reset bench (``make check-cfg-reset``) and the
four-state check (``make check-xcheck``) at both grades on the port before
the mend (``5c79544``, kept as ``tests/cases/checks/cfg_port_power_up_bad.sv``)
and after it. The bench deposits the power-up state at time 0, keeps
``clk_cfg`` stopped through a core reset of two edges, then resets the port
for four edges and reads STATUS and the 25 staged registers.

.. code-block:: text

   before, state commit  FAIL  cfg_reset power_up: read of 0x001 is 0x00000001, expected 0x00000000 at 145.000 ns
   before, state image   FAIL  cfg_reset power_up: read of 0x010 is 0x01230456, expected 0x00000000 at 175.000 ns
   before, 850 MHz       FAIL  cfg_reset 1 of 4453 checks in 1905 clk_cfg cycles, clk_core period 1.176 ns
   after,  850 MHz       PASS  cfg_reset 4539 checks in 1947 clk_cfg cycles, clk_core period 1.176 ns
   after,  1 GHz         PASS  cfg_reset 4317 checks in 1864 clk_cfg cycles, clk_core period 1.000 ns

The state with the answer low passes on both ports. On the netlist of the
port before the mend, the four-state check with the core reset ended before
``clk_cfg`` starts gives ``FAIL  xcheck cfg_ack is x at 135.000 ns`` and no
access acknowledged (``make check-xcheck-bad``). After the mend all four
orders of the resets pass on the RTL and on the routed netlist of
``d63ac6d``, the netlist runs without comparing read data (README,
section 4).

2. Macro clock gates and the recovery (run G4)
==============================================

The recovery stage searched for clock cells from pins named ``CLK`` or
``clk`` only, so the gates that drive only the record macros' ``rclk`` and
``wclk`` were candidates for a swap. Run G4 copied the 850 MHz build of
``d63ac6d`` and ran the recovery of ``93da549`` on its routed database,
then the ECO and finish stages, and ``make check-clock``:

============================== ==================== ====================
Figure                         recovery of 93da549  recovery of 3af2041
============================== ==================== ====================
cells swapped, LVT to RVT      5,093                5,067
kept as clock path             1,179                1,187
record macro gates at RVT      8 of 8               0 of 8
``macro_gate_master`` fails    16, 8 at each corner 0
flow setup after the ECO       +54.1 ps             +54.2 ps
register skew at SS            20.7 ps              20.6 ps
============================== ==================== ====================

.. code-block:: text

   FAIL  macro_gate_master          -  g_record\[0\].u_record_bank.u_cg_read.u_icg to g_record[0].u_record_bank.u_regfile/rclk is ICGx5_ASAP7_75t_R, must be ICGx5_ASAP7_75t_L

3. Power at SS (runs W12 to W15)
================================

Runs W12 (850 MHz) and W13 (1 GHz) are ``make check-power`` on the
layouts of ``d63ac6d``, with the power check of ``37b7c66``: the final
netlist and its extracted parasitics, the cells at SS 0.63 V 100 C, and the
macros at their one view (0.7 V 25 C). Runs W14 and W15 are the same check
in the builds of runs R27 and R28 (``43f3653``). The 1 GHz layout is the same
in W13 and W15 (netlist sha256 ``a28e63bee4d0``); the 850 MHz layout of W14
carries the higher ECO hold aim of section 4, and its figures differ from
W12 by at most 0.001 mW. The table gives W14 and W15.

======== ======== ======== ======= ======= ======== ======== ========
Grade    Window   Cells    Clock   Leakage Macros   Ratio    Limit
======== ======== ======== ======= ======= ======== ======== ========
850 MHz  workload 3.914 mW 1.715   0.248   1.372    n/a      n/a
850 MHz  idle     0.755 mW 0.501   0.292   1.031    19.3%    15%
850 MHz  quarter  1.370 mW 0.787   0.256   1.316    35.0%    40%
1 GHz    workload 5.034 mW 2.303   0.385   1.432    n/a      n/a
1 GHz    idle     1.025 mW 0.613   0.456   1.031    20.4%    15%
1 GHz    quarter  1.800 mW 1.010   0.399   1.366    35.8%    40%
======== ======== ======== ======= ======= ======== ======== ========

Clock and leakage are parts of the cells' power, in mW. The idle ratio
misses its limit in both grades. The idle window is mostly the clock
network and leakage at 100 C, about eleven times the leakage at TT. By the
SS leakage of ``make check-vt``, every LVT cell of the 850 MHz netlist at
RVT would still leave the idle ratio near 16% (an estimate). Both misses
are listed in ``signoff/pending``. A preview on release 1.6's 850 MHz
netlist without parasitics gave 18.3% at SS and 11.5% at TT from the same
activity; release 1.6's own TT figures were 12.7% and 12.9% (runs W10 and
W11).

4. Sign-off (runs R25 and R26)
==============================

Runs R25 (850 MHz) and R26 (1 GHz) ran ``make signoff SIGNOFF_ARGS=--record``
on clean checkouts of ``04ab706`` beside the locked limits, with empty
build folders, at 8 threads, side by side. Both ended in ``SIGNOFF PASS``
(29 passed; not applicable: frozen, antenna, levels, faults, record), with
views equal to the committed ones (rebuilt, 7 of 7) and the lock passed.
R25 read +58.0 ps setup and +3.4 ps hold at FF, under the grade's own
+7.3 ps margin, on the register port's write data inputs:

.. code-block:: text

   hold/func/FF     0.003392 ns (at least 0), cfg_wdata[14] to u_cfg_port.held_wdata[14]$_DFF_P_/D

Only that path lay below +7.3 ps; the next read +9.1 ps. The flow's ECO had
aimed at 5 ps and reached 5.4 ps on its own merged view. Two trial layouts
of the 850 MHz grade then raised the ECO's hold aim, with sign-off's slack
check and ``make check-hold`` on each:

========= ============ ============ ============ ============ ==========
ECO aim   ECO buffers  Flow hold    Signed hold  Signed setup All buffers
========= ============ ============ ============ ============ ==========
5 ps      124          +5.4 ps      +3.4 ps      +58.0 ps     n/a
7 ps      283          +10.3 ps     +9.5 ps      +57.9 ps     2,282
9 ps      552          +13.0 ps     +12.4 ps     +57.3 ps     2,551
========= ============ ============ ============ ============ ==========

The aim of 7 ps keeps every hold buffer limit and is committed in
``43f3653``, with the views of that layout. The project checks of R25 and
R26 stopped at the first failing check, the idle power ratio, so
``make signoff`` runs them with ``-k`` from ``98efd4e`` on. The
``runs/signoff.csv`` of R25 and R26 was not kept.

Runs R27 (850 MHz) and R28 (1 GHz) ran the same command on clean checkouts
of ``43f3653`` beside the locked limits, with empty build folders, at 8
threads, side by side, and wrote ``runs/signoff.csv``:

.. code-block:: text

   R27: SIGNOFF PASS pcl: 29 passed; not applicable: frozen, antenna, levels, faults, record
   R28: SIGNOFF PASS pcl_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record

=============================== ======================= =======================
Figure                          R27, 850 MHz            R28, 1 GHz
=============================== ======================= =======================
setup at SS, ``func``           +57.9 ps                +37.8 ps
setup at SS, ``shift``          +301.1 ps               +88.7 ps
hold at FF, both modes          +9.5 ps                 +11.2 ps
hold at SS, ``func``            +27.4 ps                +28.6 ps
static drop, VDD and VSS        0.73%, 1.02%            0.86%, 1.19%
workload power, block           28.95 mW                34.48 mW
cells, cell area                60,306, 9,995.9 um2     62,960, 10,233.8 um2
wire                            445,017 um              458,466 um
mutants, all and control        26 of 30, 18 of 20      26 of 30, 18 of 20
hold buffers, SRAM, scan hops   2,282, 521, 208         2,053, 626, 209
register skew at SS, FF         20.6, 22.4 ps           19.0, 25.1 ps
SLVT cells                      0                       1,404 (2.2%)
cell leakage at TT, SS          25.8, 285.2 uW          49.8, 443.6 uW
=============================== ======================= =======================

The routed layouts of R27 and R28 (``make pictures``):

.. image:: pcl_layout.png
   :width: 600
   :alt: Routed layout of pcl at 850 MHz, run R27

.. image:: pcl_1ghz_layout.png
   :width: 600
   :alt: Routed layout of pcl at 1 GHz, run R28

The worst paths of each check:

.. code-block:: text

   R27 setup/func/SS  m_axis_tready to u_desc_out.m_axis_tdata[50]$_DFF_P_/D
   R27 hold/func/FF   cfg_wdata[22] to u_cfg_port.held_wdata[22]$_DFF_P_/D
   R28 setup/func/SS  s_axis_tuser to u_axis_in.u_cg_track.u_icg/ENA
   R28 hold/func/FF   u_axis_in.frame_cfg[45]$_DFF_P_/QN to u_axis_in.frame_cfg[44]$_DFF_P_/SI

``make checks`` then failed only where ``signoff/pending`` lists a miss:
``power_idle_pct`` in ``check-power`` and ``check-vt`` of both grades, and
``hold_max_sram`` (626 of at most 600) in ``check-hold`` of the 1 GHz grade,
606 of them on the grid banks' inputs and 536 of those added by the repair
after global route. Every other check printed PASS.

5. Not checked
==============

The power windows were simulated without delays, so glitches are not
counted, and about 16% of the workload window's pin time is unknown to the
simulation (registers before their first load and SRAM read data). The
parasitics come from the kit's one extraction model, so the SS cells were
timed on nominal wires. The metal-only drill was not run on these layouts.
