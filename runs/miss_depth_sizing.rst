Miss queue sizing
=================

The first workload runs of the whole engine, at 24 miss entries and 12 fill response entries, gave 1.11 updates a cycle, 0.149 misses a slice cycle and a worst hit of 23 cycles, with half of both streams going to idle queues. Two causes showed at the ports and inside the engine:

- Grants that miss need fill responses, and at one grant a cycle the response port has no spare cycle for them. Fill responses waited behind hits, their 12 reserved entries ran out, returned records waited for room in about a third of the cycles, and a miss lived 93 cycles on average instead of about 61. The miss queues then filled and held hit credits at the slices' arbiters.
- A grant accepted while the hit response room was used up waited in the port register, which added to its latency.

Fixes, in one step:

- The workload's misses come from enqueues to idle queues and its grants go to cached queues, as the verification note explains. Grants that miss are still measured, as ``+grant_cold=500``.
- The fill response queue grows from 12 to 24 entries.
- The credit port opens only while hit room is left, so an accepted grant never waits for it.
- ``MISS_DEPTH`` is chosen from the runs below.

Runs of ``test=workload`` in Verilator, each with a 4,000-cycle window after 2,000 cycles of warm-up, from commit 39ac27d with only ``MISS_DEPTH`` changed:

.. list-table::
   :header-rows: 1

   * - ``MISS_DEPTH``
     - seed
     - updates a cycle
     - misses a slice cycle
     - worst hit
   * - 8
     - 1, 2, 3
     - 1.1727, 1.1700, 1.1710
     - 0.0565, 0.0564, 0.0564
     - 10
   * - 16
     - 1, 2, 3
     - 1.6190, 1.6147, 1.6138
     - 0.1611, 0.1598, 0.1578
     - 10
   * - 24
     - 1, 2, 3
     - 1.9740, 1.9647, 1.9652
     - 0.2457, 0.2439, 0.2448
     - 10
   * - 32
     - 1, 2, 3
     - 1.9892, 1.9840, 1.9775
     - 0.2494, 0.2491, 0.2448
     - 10, 11, 10
   * - 24, grants half missing
     - 1
     - 1.3878
     - 0.2349
     - 10
   * - 32, grants half missing
     - 1
     - 1.3998
     - 0.2366
     - 10

Cells and flops of the slice from trial synthesis at the slow corner: 36,782 and 7,429 at 16 entries, 39,644 and 8,515 at 24, 44,634 and 9,596 at 32.

Only 32 entries reach 1.98 updates a cycle, so ``MISS_DEPTH`` is 32. Sign-off's own bench run at 32 gave ``bench_updates_per_cycle`` 1.991, ``bench_misses_per_slice_cycle`` 0.2485 and ``bench_hit_latency_max_cycles`` 9. The margin is thin: seed 3 gives 1.9775, below the limit, and seed 2 a worst hit of 11 cycles, whose cause has not been traced yet. Both stay open. Eight entries carry one miss in 18 cycles per slice, against the one in 6 that the requirements expected for that size.
