Writeback lane and heads ahead
==============================

We widened each slice's writeback lane to one 64-bit beat a record and tried sending the
writeback heads 2 ahead of their acknowledgments instead of 4. Both were judged on the top
bench's figure runs (the workload at seeds 1 to 10, built with the store probe, in Verilator) and
on synthesis of both levels, in scratch copies.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Writeback lane
     - Heads ahead
     - Address FIFO at the top
   * - before
     - two 32-bit beats
     - 4
     - 2
   * - lane 64, ahead 4
     - one 64-bit beat
     - 4
     - 2
   * - lane 64, ahead 2
     - one 64-bit beat
     - 2
     - 2

The front ends' address FIFOs were already 2 deep, so a slice 4 ahead was held by
``wb_head_ready`` after two, and going to 2 ahead changes only the slice's limit.

Workload figures
----------------

.. list-table::
   :header-rows: 1

   * - Seed
     - Updates a cycle (ahead 4 / 2)
     - Misses a slice cycle (ahead 4 / 2)
     - Worst hit (ahead 4 / 2)
   * - 1
     - 1.9660 / 1.9670
     - 0.2482 / 0.2486
     - 8 / 8
   * - 2
     - 1.9638 / 1.9638
     - 0.2500 / 0.2500
     - 8 / 8
   * - 3
     - 1.9670 / 1.9670
     - 0.2492 / 0.2492
     - 8 / 8
   * - 4
     - 1.9672 / 1.9672
     - 0.2500 / 0.2500
     - 8 / 8
   * - 5
     - 1.9697 / 1.9703
     - 0.2499 / 0.2500
     - 8 / 8
   * - 6
     - 1.9670 / 1.9670
     - 0.2499 / 0.2499
     - 8 / 8
   * - 7
     - 1.9627 / 1.9627
     - 0.2500 / 0.2500
     - 8 / 8
   * - 8
     - 1.9692 / 1.9692
     - 0.2500 / 0.2500
     - 8 / 8
   * - 9
     - 1.9658 / 1.9658
     - 0.2500 / 0.2500
     - 8 / 8
   * - 10
     - 1.9685 / 1.9685
     - 0.2500 / 0.2500
     - 8 / 8

Means over the ten seeds are 1.9667 and 1.9669 updates a cycle and 0.2497 and 0.2498 misses a
slice cycle; the two-beat lane gave 1.9649 and 0.2496, worst hit 8. Eight of the ten seeds give
identical figures at 2 and 4 ahead.

.. list-table::
   :header-rows: 1

   * - Test
     - Cycles, two beats
     - Cycles, ahead 4
     - Cycles, ahead 2
   * - flush
     - 6578
     - 6648
     - 6628
   * - misses
     - 38646
     - 38546
     - 38608
   * - reset_core
     - 4558
     - 4520
     - 4566

Each build's stimulus follows the design's own timing, so these runs differ by a few records
(flush wrote 2514, 2543 and 2537 records). 2 ahead costs no throughput within that noise, and we
took it.

We ran both again after the late threshold of waiting fill responses went from 12 to 48 cycles.
All ten seeds then give identical figures at 2 and 4 ahead (1.9912 updates a cycle and 0.2493
misses a slice cycle on average, worst hit 8), and every seed reaches the workload's targets.

.. list-table::
   :header-rows: 1

   * - Test, late threshold 48
     - Cycles, ahead 4
     - Cycles, ahead 2
   * - flush
     - 6592
     - 6614
   * - misses
     - 36916
     - 36984
   * - reset_core
     - 4498
     - 4548

At 2 ahead reset_core took 46 and 50 cycles longer in the two pairs of runs, with the same reads
and writes; flush was 20 cycles faster in one pair and 22 slower in the other.

At the threshold of 12, every build fails the same bench checks, none of them about records:
seeds 1, 6, 7, 8 and 10 before, 6, 7 and 10 after, and flush, misses and reset_core in all three,
each with fill responses still unanswered 96 cycles after their record returned, and no seed
reaches the workload's 1.98 updates a cycle. The writes, the memory image and the records checked after the final flush
match in every run. At 48 every seed, flush, misses and reset_core fail that check at both
depths, again with no other error.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Two beats (um2, flops)
     - Lane 64, ahead 2 (um2, flops)
   * - slice
     - 7,953.1, 10,023 (45,911 cells)
     - 7,976.5, 10,054 (45,979 cells)
   * - ``u_record_north``
     - 92.0, 133
     - 75.8, 99
   * - ``u_record_south``
     - 91.9, 133
     - 76.0, 99
   * - record port core
     - 100.8, 140
     - 101.0, 140
   * - top
     - 1,861.0, 2,003 (9,694 cells)
     - 1,836.3, 1,935 (9,532 cells)

The slice gains 31 flops in its output register and the front ends lose their low halves, so the
north arm loses about 16 um2 of cells. Each slice's record edge carries 32 more nets into its
pair's front end; the centre cuts do not change, since the front end still sends the core one
64-bit record.
