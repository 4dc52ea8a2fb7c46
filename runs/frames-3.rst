.. =============================================================================
.. frames-3.rst
.. Narrow-wall bound of the write-back buffer
.. =============================================================================

==================================================
Run F3: narrow-wall bound of the write-back buffer
==================================================

1. Run
======

Run F3 measures how far the ``narrow8`` frame (walls 2 m from the camera's
axis, 256 mm cells) is from 0.9 pixels per lane per cycle, and what a buffer
that reaches it would cost, without changing the RTL (PCL Design Review,
Narrow-wall binning). It ran on commit ``5a72344`` in a worktree of its own.
``make check-frames THREADS=4`` gave the RTL's traces of the five frames.
``model/wbuf_bound.py`` is a cycle model of the input's beat queue and
credits, the reprojection latency, the point queues, the buffer's tags,
allocation, read backlog and write-back queue, and one access a bank a cycle.
It reads the cases' stimulus files in ``tests/cases`` (written by
``model/gen_cases.py``), as the testbench does, and classifies each pixel
with the reference model. The commands were:

.. code-block:: text

   make check-frames THREADS=4
   python3 model/wbuf_bound.py check workload=build/checks/frames/workload.log \
     dense=build/checks/frames/dense.log receding9=build/checks/frames/receding9.log \
     receding8=build/checks/frames/receding8.log narrow8=build/checks/frames/narrow8.log
   python3 model/wbuf_bound.py variants --jobs 4
   python3 model/wbuf_bound.py bound
   python3 model/wbuf_bound.py bound --queued 80

The candidates of section 5 are patches kept outside the release
(``model/f3/wbuf_q8.patch`` and ``model/f3/wbuf_q16.patch``). Each was
applied to a copy of ``5a72344``, where ``make check-frames THREADS=4``,
``make synth`` and ``make synth GRADE=1ghz`` ran. Nothing of it is in
``rtl/``, ``design.json`` or ``make all``.

2. Model against the RTL
========================

At the RTL's parameters (one allocation a cycle, no read backlog, one fill
a cycle, two write-back slots sent in order, 32-point queues) the model
equals the RTL's trace in all 33 figures of every frame: beats, cycles,
issues, lost cycles, points pushed, the five stall causes, both lanes' five
lookup holds and the reads, write-backs and flush writes of the four banks.
The check printed ``PASS  5 frames equal the trace in all 165 figures``.
The figures of both runs are listed below.

=========== ======= ====== ===== ========== ========== ========== ===== ===== ================= =================
Frame       Rate    Cycles Lost  Allocation Write-back Write-back Queue Other Bank 1            Bank 2
                                            room       order      full
=========== ======= ====== ===== ========== ========== ========== ===== ===== ================= =================
workload    1.0001  31,997 0     0          0          0          0     0     415, 404, 11      432, 427, 5
dense       0.9971  32,092 95    54         31         10         0     0     1,005, 996, 9     1,320, 1,313, 7
receding9   0.9416  33,984 1,987 749        1,198      40         0     0     1,918, 1,908, 10  3,266, 3,260, 6
receding8   0.9554  33,495 1,498 562        934        2          0     0     2,917, 2,909, 8   3,545, 3,537, 8
narrow8     0.7708  41,513 9,516 4,164      5,293      59         0     0     6,821, 6,814, 7   8,462, 8,453, 9
=========== ======= ====== ===== ========== ========== ========== ===== ===== ================= =================

Banks 0 and 3 are equal too (245, 245, 0 in bank 0 of ``workload`` and 69,
69, 0 in bank 3 of ``dense``, zero elsewhere). The figures are those of run
F2. The check was seen to fail once: with ``write_back_room 5293`` changed
to ``5294`` in a copy of the narrow8 trace, it printed
``differs: write_back_room model 5293, trace 5294`` and
``FAIL  1 of 5 frames differ from the trace``, and exited 1. It also fails
when a frame's trace is missing or a bank line is left out.

3. Variants
===========

Every variant keeps one access a bank a cycle, 16 entries replaced in turn,
a read that never passes a write-back of its word, and one fill a cycle.
A second fill port is priced as a separate column. With two allocations a
cycle, lane 1's word takes the next entry when both lanes miss different
words, reads that cannot go out at once wait in a backlog, one read goes
out a cycle, and an entry whose read is queued or in flight is never taken
(PCL Design Review, Narrow-wall binning, N1). These variants keep evicted
words in a pool of slots, push into the lowest free slots and send the
lowest slot whose bank takes no read, with the word of a waiting miss first.
The one-allocation rows keep the RTL's queue, sent in order. A variant is
named by its allocations a cycle (A), read backlog (R), fill ports (F),
write-back slots (Q) and points a lane in the point queues (D). Flops are
the storage added over the RTL (138 a slot, 23 a point, 14 a queued read).
Rates are in pixels per lane per cycle, and lost cycles of ``narrow8`` are
given by cause. Queue full and other were 0 in every variant.

================== ===== ======= ====== ========== ===== ===== ===== ======= ======== ====== ========= =========
Variant            Flops narrow8 Lost   Allocation Room  Order Read  narrow8 workload dense  receding9 receding8
                   added                                       wait  F2
================== ===== ======= ====== ========== ===== ===== ===== ======= ======== ====== ========= =========
A1 R0 Q2 D32 (RTL) 0     0.7708  9,516  4,164      5,293 59    0             1.0001   0.9971 0.9416    0.9554
A1 R0 Q8 D32       828   0.7776  9,155  3,925      4,628 602   0             1.0001   0.9981 0.9368    0.9677
A1 R0 Q16 D32      1,932 0.7747  9,307  3,771      3,135 2,401 0             1.0001   0.9981 0.9278    0.9674
A1 R0 Q32 D32      4,140 0.7752  9,282  3,805      264   5,213 0             1.0001   0.9981 0.9292    0.9819
A1 R0 Q64 D32      8,556 0.7745  9,319  3,794      0     5,525 0             1.0001   0.9981 0.9292    0.9819
A2 R4 Q2 D32       56    0.7615  10,026 54         9,892 80    0     0.7626  1.0001   0.9983 0.9424    0.9607
A2 R4 Q8 D32       884   0.7928  8,365  52         8,104 209   0     0.7928  1.0001   1.0001 0.9955    0.9819
A2 R4 Q16 D32      1,988 0.8337  6,387  48         5,863 406   70    0.8338  1.0001   1.0001 0.9998    0.9992
A2 R4 Q32 D32      4,196 0.8748  4,584  56         2,334 1,829 365   0.8749  1.0001   1.0001 1.0000    1.0001
A2 R4 Q64 D32      8,612 0.8970  3,679  42         0     2,544 1,093 0.8972  1.0001   1.0001 1.0000    1.0001
A2 R4 Q16 D64      3,460 0.8723  4,688  0          3,621 1,053 14    0.8633  1.0001   1.0001 1.0001    1.0001
A2 R4 Q32 D64      5,668 0.9003  3,546  0          872   2,341 333   0.8968  1.0001   1.0001 0.9874    1.0001
A2 R4 Q4 D80       2,540 0.8181  7,116  0          7,111 5     0     0.8125  1.0001   1.0001 0.9290    0.9006
A2 R4 Q8 D80       3,092 0.8565  5,366  0          5,302 64    0     0.8547  1.0001   1.0001 0.9448    0.9264
A2 R4 Q16 D80      4,196 0.9008  3,526  0          3,080 397   49    0.8938  1.0001   1.0001 1.0001    1.0001
A2 R4 Q20 D80      4,748 0.9079  3,251  0          2,286 666   299   0.8998  1.0001   1.0001 0.9910    1.0001
A2 R4 Q24 D80      5,300 0.9142  3,007  0          1,165 1,209 633   0.9066  1.0001   1.0001 0.9918    1.0001
================== ===== ======= ====== ========== ===== ===== ===== ======= ======== ====== ========= =========

``model/wbuf_bound.py variants`` prints these rows and nine more, which
follow the same trend. With one allocation a cycle, deeper
queues only move the loss from room to order, because a word missed again
waits behind the whole queue. Two allocations a cycle remove the allocation
cause but turn it into waits for room, so 0.9 needs both more slots and
deeper point queues, which let the input run on through the stretches
between the walls while the buffer catches up. The rate is not monotonic
in the queues' depth, because deeper queues also let the lanes drift apart
and miss more: at 24 slots, 80, 88 and 96 points gave 0.9142, 0.9225 and
0.9029 in a separate run of the model. The second fill port moves the rate
by -0.009 to +0.001, since one read goes out a cycle and the walls use two
banks. A2 R4 Q16 D80 is the smallest variant that reached 0.9 (0.9008),
with every other frame at 1.0001. Every variant that reaches 0.9 keeps the
other four frames at or above their present rates (0.9874 at the lowest).
The candidate with 8 slots lowers receding8 from 0.9554 to 0.9264.

4. Bound
========

Every binned point of ``narrow8`` falls in lateral column 24 (bank 1) or 39
(bank 2). A wall run is a stretch of one line whose binned points all lie in
one bank. The frame has 400 runs, 363 of them with misses. With the misses
in pixel order and 16 entries replaced in turn, each run needs its reads and
the write-backs of its own words in its bank, and at most Q write-backs can
be parked past its end. The largest run (line 84, bank 2, 158 pixels) needs
71 reads and 55 write-backs in 79.0 input cycles, 87.8 at 0.9. A frame at
0.9 has 35,556 cycles, 31,997 of which issue pixels, so 3,559 cycles may be
lost.

The lower bound on lost cycles for Q parked write-backs is listed below in
two forms. The first counts only each run's own input time, as the review
did (PCL Design Review, Narrow-wall binning, N4). The second also lets the
input run ahead of the buffer through the gap after the run and by 32
points a lane, as the point queues allow. Each form is given with the misses
in pixel order (12,710) and in the RTL's order (15,283, which the model and
the RTL agree on).

====== ============ ========== ======= ============ ============ ============
Parked Pixel order, Cycles at  Rate at Runs over    Pixel order, RTL order,
slots  run time     least      most    0.9 time     with slack   with slack
====== ============ ========== ======= ============ ============ ============
2      5,462        37,460     0.8543  152          734          3,988
4      5,133        37,130     0.8618  148          626          3,781
8      4,502        36,499     0.8767  142          426          3,386
16     3,332        35,328     0.9058  123          94           2,665
24     2,300        34,297     0.9330  109          0            2,000
32     1,382        33,380     0.9587  88           0            1,414
48     102          32,100     0.9969  0            0            469
64     0            31,997     1.0001  0            0            0
====== ============ ========== ======= ============ ============ ============

At the RTL's parameter point (2 slots, 32-point queues) the RTL's own
15,283 misses lose at least 3,988 cycles with the queues' slack, against
3,559 allowed. The frame then takes at least 35,985 cycles, at most 0.8893
pixels per lane per cycle, so no scheduling of the present buffer's misses
reaches 0.9. The RTL loses 9,516. The first form is not a strict bound: for
the RTL's misses it gives 9,676 cycles, more than the RTL lost, because the
point queues carry part of each run's work into the gap after it. With 80
points a lane the slack form falls to 372 lost cycles at 2 slots and 0 from
16 slots, so it no longer limits the candidates.

The candidates approach the first form in pixel order: A2 R4 Q16 D80 loses
3,526 against 3,332, and A2 R4 Q24 D80 3,007 against 2,300. They stay above
it because their lanes drift and miss 16,909 and 16,894 words against 12,710
in pixel order, and because a word missed again waits for its queued
write-back (order, 397 and 1,209 cycles).

5. Candidates
=============

The patches change ``pcl_wbuf.sv`` (two allocations a cycle, a read backlog
of 4, the pool of slots), ``pcl_point_fifo.sv`` (80 points) and the input's
credits to match, and differ only in the number of slots. Both passed every
bench run of ``make check-frames`` in their copies, so their descriptors
equal the reference model's. Their traced ``narrow8`` rates (0.8565 and
0.9008, 37,363 and 35,523 cycles) and the other frames' rates equal the
model's variants A2 R4 Q8 D80 and A2 R4 Q16 D80.

Synthesized figures are listed below. Area is the synthesis report's, with
the macros. The gate-enable slack is the synthesized slack from
``u_wbuf.g_look[1].tag[6]`` to ``g_slot[0].u_cg_slot``, then the worst path
into any slot's clock gate, each read from the synthesized netlist of that
grade at its own period with ideal clocks and wires estimated by fan-out.
They are synthesis estimates, not layout figures. The design's estimate is
the synthesis' own summary of the clock against an estimate of the layout.

============================ ======== ============ ============ ================== ================== ============
Design                       Flops    Area (um2)   Area (um2)   Tag 6 to slot 0    Worst slot gate    Design's
                             added    1.176 ns     1.000 ns     1.176 / 1.000 ns   1.176 / 1.000 ns   estimate
============================ ======== ============ ============ ================== ================== ============
release RTL (A1 R0 Q2 D32)   0        14,709.1     14,873.7     +208.8 / +125.6 ps +195.3 / +116.6 ps +0 / -0 ps
A2 R4 Q8 D80, 0.8565         3,137    16,442.3     16,576.0     +155.7 / +127.2 ps +124.4 / -11.1 ps  +22 / -19 ps
A2 R4 Q16 D80, 0.9008        4,250    17,086.7     17,087.9     +213.5 / +65.4 ps  -131.1 / -19.6 ps  -1 / -115 ps
============================ ======== ============ ============ ================== ================== ============

Flops added are the synthesized registers over the release's 12,538, close
to the model's storage count (3,092 and 4,196). The smallest candidate that
reaches 0.9 adds 2,378 um2 at 1.176 ns, 16% of the synthesized area and
29% of its 8,288 um2 of standard cells, against 497 um2 for 6% of the cells and a
die ceiling that leaves room for about 300 um2 more cells at 850 MHz (PCL
Design Review, Speed grade at 1 GHz, S1). Release 1.3's buffer change cost
457 um2 for 138 flops. The worst slot gate of that candidate moves from
+195.3 ps to -131.1 ps at 1.176 ns, and its latest path at both periods runs
from the lookup tags into a bank request's clock gate, so the second
allocation's compare becomes the critical path class that N5 warns of.
At 1.000 ns the eight-slot candidate's worst slot gate starts at
``victim_index``.

6. Not done
===========

- The candidates were not laid out, and no SLVT, power or sign-off figure
  was taken for them. The synthesized slacks do not compare with the layout
  figures of run G1 (-93.6 ps at 1.000 ns, +82.4 ps at 1.176 ns for the
  path from ``tag[6]``).
- Entries stayed at 16 in every variant, and forwarding a queued word back
  into its entry, which would remove the order waits, was not modelled.
- The bound is computed for ``narrow8`` alone, with one stimulus seed, and
  its pixel-order form assumes lanes in step. The cycle model was checked
  against the RTL at the release's parameters on five frames and against
  the two patches on the same five frames (cycles and bank reads), not on
  other cases.
- The patches' write-back and cause counts in the frame trace follow the
  release's signal names, so their traced causes were not compared.
