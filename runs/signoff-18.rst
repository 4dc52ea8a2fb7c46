.. =============================================================================
.. signoff-18.rst
.. Register port power-up and sign-off runs
.. =============================================================================

================================================================
Runs C3, R35, R36, W20, W21: register port power-up, sign-off
================================================================

1. Power-up with ``clk_core`` started after the port reset (run C3)
===================================================================

At power-up with a 1 in the first flop of the core side's request
synchronizer, a port reset with ``clk_core`` stopped, and ``clk_core``
started shortly before the port's wait ended with a core reset of one to
three edges, the core reset set the report from the synchronizer's
power-up 1. At the next edge the synchronizers showed the answer and the
request both low, since the ``clk_cfg`` side was still in its wait, and the
core dropped the report before that side had seen it. That side saw it only
after capturing the first write, which the core had performed, abandoned
the write and presented it again, so it was performed twice and
acknowledged with its own data.

The port was changed in three steps (``79528f9``, ``d092d17``, ``fae7102``):

- The answer is the ``clk_cfg`` side's registered copy of the report as it
  sees it, held low from the port reset to the end of the wait. A core
  reset clears the report and sets an owed mark; 31 cycles after the reset
  the core raises the report on a low answer and lowers it on a high answer
  with the request seen low, and serves requests once the answer is seen
  low with no mark set. The report only moves when the answer seen agrees
  with it.
- The ``clk_cfg`` side takes an acknowledge only once it has seen it high
  in two consecutive cycles. At ``clk_core``'s first edge the registered
  reset has not yet acted, so the core side runs on power-up contents and
  can raise the acknowledge for one cycle; the first step's port took that
  pulse as the acknowledge of a write it had just captured, which was then
  acknowledged with stale data and never performed.
- The first step kept the report through a core reset and paused two
  cycles after it. A scratch harness of the port alone found two more
  faults with that: with the answer held low only during the port reset,
  bursts of resets of both domains left the core a phase out of step and a
  write was performed twice; and in a four-state simulation the report
  stayed unknown when the port reset and its wait ended before the core
  reset. Holding the answer low through the wait, clearing the report at a
  core reset and pausing 31 cycles mend both.

The harness, which is not kept, deposits random contents into every flop
of the port, starts the clocks in every order and phase with ``clk_core``
periods of 1.0 to 4.95 ns, and gives random and bursty resets of both
domains during back-to-back accesses, checking one performance after the
last core reset, the read data of every acknowledge, and hangs. On the final
port it ran 84,000 trials with no failure; the port of ``968043d`` failed
11 to 21 of each 1,500 trials started near the end of the port's wait.

Run C3 ran ``make check-cfg-reset``, ``make check-cfg-reset-bad`` and
``make check-xcheck-rtl`` at both grades on ``33589ab``. The new scenario
sweeps the start of ``clk_core`` from 15 ns before to 15 ns after the end of
the port's wait in 200 ps steps, for each of the four core-side
synchronizer flops at 1, the registered core reset powering up at 0 or 1,
and core resets of one to three edges (3,624 trials), and presents a write
of IMAGE in the first ``clk_cfg`` cycle after both resets. The bad cases are
the port of ``968043d`` (``cfg_port_core_start_bad.sv``) and that of
``79528f9`` (``cfg_port_first_edge_bad.sv``).

.. code-block:: text

   968043d, 850 MHz  cfg_reset core start: 3624 trials, 190 failed, acknowledge 4 to 10 clk_cfg cycles after the write
   968043d, 850 MHz  FAIL  cfg_reset core_start_own_data: write of 0x0104017c to IMAGE acknowledged with its own data, clk_core started 2800 ps from the end of the port's wait, u_sync_request.meta at 1, rst_core 0, core reset of 1 edges at 88750.000 ns
   968043d, 1 GHz    cfg_reset core start: 3624 trials, 168 failed, acknowledge 4 to 10 clk_cfg cycles after the write
   79528f9, 850 MHz  cfg_reset core start: 3624 trials, 52 failed, acknowledge 9 to 13 clk_cfg cycles after the write
   79528f9, 850 MHz  FAIL  cfg_reset core_start: write of 0x047b04f3 to IMAGE acknowledged and not performed, clk_core started -1000 ps from the end of the port's wait, u_sync_request.q at 1, rst_core 0, core reset of 1 edges at 235730.000 ns
   79528f9, 1 GHz    cfg_reset core start: 3624 trials, 60 failed, acknowledge 9 to 13 clk_cfg cycles after the write
   33589ab, 850 MHz  cfg_reset core start: 3624 trials, 0 failed, acknowledge 17 to 18 clk_cfg cycles after the write
   33589ab, 850 MHz  PASS  cfg_reset 348619 checks in 166547 clk_cfg cycles, clk_core period 1.176 ns
   33589ab, 1 GHz    cfg_reset core start: 3624 trials, 0 failed, acknowledge 16 to 17 clk_cfg cycles after the write
   33589ab, 1 GHz    PASS  cfg_reset 336462 checks in 160436 clk_cfg cycles, clk_core period 1.000 ns

The four-state check's new order, the port reset and its wait ended before
the core reset, passed on the RTL at both grades; on the port of
``d092d17`` no register access was acknowledged in it.

2. Layouts and sign-off (runs R35 to R38)
=========================================

Runs R35 (850 MHz) and R36 (1 GHz) ran ``make signoff
SIGNOFF_ARGS=--record`` on clean checkouts of ``33589ab`` beside the locked
limits, with empty build folders, at 8 threads, side by side. R35 ended in
``SIGNOFF PASS pcl``. R36 failed one item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axis_tid[1]

The port buffer that the placement stage inserts on ``s_axis_tid[1]`` was
still there after the tree stage and gone after the repair after global
route, which had merged it into an ``OA21x2`` behind it (``remap8183``),
with a hold buffer beside it on the port net. The ECO stage now inserts a
buffer on every input that drives no single buffer of its own
(``b2fc4d3``). A trial in the flow clones gave the 1 GHz layout the buffer
with the same ECO slacks and left the 850 MHz layout byte for byte as it
was, and ``d22207d`` holds the new 1 GHz views.

Runs R37 and R38 ran the same command on clean checkouts of ``d22207d`` and
wrote ``runs/signoff.csv``:

.. code-block:: text

   R37: SIGNOFF PASS pcl: 29 passed; not applicable: frozen, antenna, levels, faults, record
   R38: SIGNOFF PASS pcl_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record

=============================== ======================= =======================
Figure                          R37, 850 MHz            R38, 1 GHz
=============================== ======================= =======================
setup at SS, ``func``           +57.2 ps                +43.7 ps
setup at SS, ``shift``          +263.7 ps               +113.6 ps
hold at FF, both modes          +13.4 ps                +8.9 ps
hold at SS, ``func``            +40.0 ps                +31.1 ps
static drop, VDD and VSS        0.73%, 1.01%            0.86%, 1.20%
workload power, block           28.83 mW                34.50 mW
synthesized cells               54,240                  54,626
cells, cell area                62,622, 10,169.2 um2    62,407, 10,186.2 um2
wire                            445,163 um              481,888 um
mutants, all and control        27 of 30, 18 of 20      27 of 30, 18 of 20
hold buffers, SRAM, scan hops   3,224, 1,193, 226       1,923, 60, 224
register skew at SS, FF         20.0, 23.5 ps           21.2, 20.4 ps
SLVT cells, SLVT hold buffers   0, 0                    1,066 (1.7%), 0
cell leakage at TT, SS          23.6, 266.6 uW          43.9, 402.3 uW
final DEF, sha256               ``c3db37758d26``        ``5a60fd9a9cbe``
=============================== ======================= =======================

R35 built the 850 MHz layout of R37 (equal DEF). The worst paths:

.. code-block:: text

   R37 setup/func/SS  m_axis_tready to u_desc_out.m_axis_tdata[4]$_DFF_P_/D
   R37 hold/func/FF   u_frame_ctrl.frame_info[91]$_DFF_P_/QN to u_frame_ctrl.frame_info[89]$_DFF_P_/SI
   R38 setup/func/SS  u_labeler.count_row_min[4]$_DFF_P_/QN to u_labeler.partial_sum_r[14]$_DFF_P_/D
   R38 hold/func/FF   cfg_wdata[7] to u_cfg_port.held_wdata[7]$_DFF_P_/D

The main bench alone caught 26 of 30 mutants and 18 of 20 control mutants
in both runs; the survivors of all mutants are the record unit's data-stage
gate enable stuck at 1, the labeler's bank request stuck at 1 and the drain
ignoring the point queues, and of the control mutants the record unit's
data-write register stuck at 1 and lane 1's hits held in every allocation
cycle of the write-back buffer. No register port mutant was drawn.

``make checks`` then failed only where ``signoff/pending`` lists a miss:
``power_idle_pct`` in ``check-power`` and ``check-vt`` of both grades, and
``hold_max_sram`` (1,193 of at most 600) and ``hold_max_all`` (3,224 of at
most 2,500) in ``check-hold`` of the 850 MHz grade. Every other check
printed PASS, the register port reset bench with its power-up sweep and the
four-state check in all five reset orders on both netlists among them.

3. Hold buffers on SRAM inputs
==============================

The 850 MHz layout carries 1,193 hold buffers on SRAM inputs, 1,187 of them
on the grid banks' inputs, against 938 and 639 on the layout of ``220e093``
(run R33); 1,294 of all its hold buffers come from the tree stage, 1,394
from the route stage and 536 from the ECO stage. ``make check-clock`` puts
the grid banks' clock pins 67.6 to 90.2 ps ahead of the mean of their
senders at SS on the final layout. The cause found on R33's layout, the
grid port's request registers clocked about 75 ps earlier on the extracted
wires than on the placement estimate at which the banks' taps are placed,
was not traced again on this layout. The 1 GHz layout has 60.

4. Power at SS (runs W20 and W21)
=================================

Runs W20 (850 MHz) and W21 (1 GHz) are ``make check-power`` in the builds
of runs R37 and R38, with the cells at SS 0.63 V 100 C and the macros at
their one view (0.7 V 25 C).

======== ======== ======== ======= ======= ======== ======== ========
Grade    Window   Cells    Clock   Leakage Macros   Ratio    Limit
======== ======== ======== ======= ======= ======== ======== ========
850 MHz  workload 3.802 mW 1.604   n/a     1.372    n/a      n/a
850 MHz  idle     0.691 mW 0.447   0.273   1.031    18.2%    15%
850 MHz  quarter  1.295 mW 0.718   0.242   1.316    34.0%    40%
1 GHz    workload 5.020 mW 2.310   n/a     1.432    n/a      n/a
1 GHz    idle     1.028 mW 0.647   0.416   1.031    20.5%    15%
1 GHz    quarter  1.799 mW 1.031   0.364   1.366    35.8%    40%
======== ======== ======== ======= ======= ======== ======== ========

Clock and leakage are parts of the cells' power, in mW; the workload's
leakage was not read out of this run. The idle ratio misses its limit in
both grades, as on the layouts of ``220e093`` (19.1% and 20.1%, runs W18
and W19).
