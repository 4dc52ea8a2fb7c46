.. =============================================================================
.. frames-1.rst
.. Binning on dense and receding frames
.. =============================================================================

==============================================
Run F1: binning on dense and receding frames
==============================================

1. Run
======

``make check-frames`` and ``make check-frames-bad`` were run on commit
``2dd5e68``, whose write-back buffer has a write port for each lane on every
cell position. The frame check itself (the trace monitor
``tb/pcl_frame_trace.sv``, ``scripts/frame_report.py``, the two make targets
and the cases ``dense``, ``receding9`` and ``receding8`` with their generator)
ran before it was committed. Each case runs in the RTL simulation at
1.176 ns, with the monitor as a second top around the unchanged testbench,
and its log and the report (``report.txt``) go to ``build/checks/frames/``.
Both targets passed. The dense
frame is held to the specification's 0.9 pixels per lane per cycle and
2,600 drain cycles, and the receding frames are reported.

The workload case was also traced, through the same file list and top
(``+test=workload +period_ns=1.176``), and read by
``scripts/frame_report.py --held workload``. The monitor's rate and drain
(0.9979, 2,231 cycles) equal the testbench's own ``FIGURE`` lines. The same
comparison is made on the dense frame in every run of the check.

2. Result
=========

The figures of each frame are listed below. Rate is in pixels per lane per
cycle, and the drain runs from the frame's last beat to the trailer's last.

=========== ======= ======= ====== ====== ====== ========== ====== ===== ===== =====
Frame       Rate    Binned  Drain  Cycles Lost   Allocation Fill   Bank  Queue Other
                                                            merge  busy  full
=========== ======= ======= ====== ====== ====== ========== ====== ===== ===== =====
dense       0.9286  63,822  2,248  34,459 2,462  118        2,287  57    0     0
receding9   0.8538  23,128  2,263  37,480 5,483  1,053      3,627  803   0     0
receding8   0.8222  21,581  2,333  38,922 6,925  1,328      4,620  977   0     0
workload    0.9979  11,053  2,231  32,068 71     22         49     0     0     0
=========== ======= ======= ====== ====== ====== ========== ====== ===== ===== =====

Every bench run passed, and the causes add up to the lost cycles with no
remainder. The dense frame passes both limits. The report ended with these
lines:

.. code-block:: text

   PASS  dense_rate              0.9286  pixels per lane per cycle, at least 0.9
   PASS  dense_drain_cycles        2248  cycles from the last beat to the trailer, at most 2,600
   INFO  receding9_rate          0.8538  below 0.9: bank bound 6,678 cycles (bank 2) against 35,556 at 0.9,
         limited by the write-back buffer's fill merges (3,627 of 5,483 lost cycles, 5,425 misses)
   INFO  receding8_rate          0.8222  below 0.9: bank bound 8,068 cycles (bank 2) against 35,556 at 0.9,
         limited by the write-back buffer's fill merges (4,620 of 6,925 lost cycles, 7,343 misses)

3. Stall causes
===============

A frame's window runs from the edge that takes its first beat to the edge
that takes its last, as the testbench measures the rate. A lost cycle is an
edge of the window at which the input issues no pixels to the lanes, so the
window's cycles are its issue cycles and its lost cycles. Issue needs a
queued beat and a credit for each lane. A lane's credit comes back two edges
after its point queue pops, so a lane without credit had its queue held two
edges before, and the cause of that hold names the lost cycle. The causes
are listed below.

============ =================================================================
Cause        Lost cycle at which the lowest lane without credit had its point
             held two edges before, because
============ =================================================================
allocation   the cycle's one allocation (``alloc_go``) went to the other
             lane's miss, or replaced the entry that the point hit
fill merge   a fill merges at the next edge (``fill_next``), and the point was
             not a hit on the filling entry
bank busy    a read deferred behind a write-back to its bank goes out in that
             cycle (``read_pending``), which stops every allocation
queue full   none of the three above (the flush walk, or a hold of no named
             cause)
other        no lane lacks credit, so the beat queue is empty
============ =================================================================

A miss held by both a fill merge and a busy bank counts as a fill merge.

4. Grid banks
=============

Each bank takes one access a cycle. The accesses of each bank are listed
below as reads, write-backs and the flush writes that follow the last beat.

=========== ================= ================= ================= =================
Frame       Bank 0            Bank 1            Bank 2            Bank 3
=========== ================= ================= ================= =================
dense       0, 0, 0           1,008, 999, 9     1,326, 1,319, 7   70, 70, 0
receding9   0, 0, 0           2,083, 2,073, 10  3,342, 3,336, 6   0, 0, 0
receding8   0, 0, 0           3,305, 3,297, 8   4,038, 4,030, 8   0, 0, 0
=========== ================= ================= ================= =================

The bank bound is the busiest bank's reads and write-backs in the frame, at
one access a cycle. It is 2,645 cycles for the dense frame, 6,678 for
``receding9`` and 8,068 for ``receding8``, all on bank 2, against the
35,556 cycles (64,000 pixels at 0.9 pixels per lane per cycle) of a frame at
the specification's rate. The banks do not limit any of the frames.

Both receding frames stay below 0.9. At that rate a frame of 16,000 beats,
with its 31,997 issue cycles, may lose 3,558 cycles, and the receding frames
lose 5,483 and 6,925, close to one for each of their 5,425 and 7,343 misses. Two thirds of them are fill
merges, in which the buffer takes no allocation and only hits on the filling
entry go on, so the limit is the write-back buffer's handling of misses.

5. Against the shared write port
================================

The three cases were also traced with the write-back buffer of commit
``d8f1546``, where each cell position had one write port shared by both
lanes, and the same monitor. The rates match the earlier trace of that
buffer, whose lanes waiting on a shared cell position count here as queue
full. The dense frame before and after the change is listed below, with the
rates of the receding frames.

=========== ============ ============ ============ ============ ============
Frame       Rate before  Rate after   Lost before  Lost after   Queue full
                                                                before
=========== ============ ============ ============ ============ ============
dense       0.7540       0.9286       10,442       2,462        7,973
receding9   0.7459       0.8538       10,902       5,483        3,482
receding8   0.6897       0.8222       14,402       6,925        2,102
=========== ============ ============ ============ ============ ============

The drains were 2,250, 2,263 and 2,333 cycles before, and the receding frames
read 7,002 and 10,446 words before against 5,425 and 7,343 after. The
earlier dense trace is kept as ``tests/cases/checks/frames_dense_slow.log``.
``make check-frames-bad`` fails it on its rate (0.7540) and on the bench's
verdict, fails it on a drain limit of 2,249 cycles, and fails it as
incomplete once its bank 2 line is taken out.

6. Not checked
==============

The frames ran in the RTL only, one seed each, with the output unstalled.
The receding frames have no limit of their own, and their rates are
reported. The monitor was run in the project's simulator only, not in
Verilator.
