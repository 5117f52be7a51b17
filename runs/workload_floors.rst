Throughput floors by load
=========================

The interface note had given each load of the throughput table as a range over 12 seeds of the hot-queue miss workload, under a sentence that named the requirement's whole condition. A second workload inside that condition fell well below those ranges: 384 queues made resident first and taking every hit, every miss on a queue never used before in sets 32 to 63, one miss in every update pair. With half of the misses from grants and the misses in turn it gave 1.0928 updates a cycle and 14-cycle hits, where the table promised 1.343 and 11. So the ranges were figures of one workload, not of the condition.

We added that workload to the bench (``+resident_hits``, verification note, "The workload") and replaced the ranges by the lowest updates a cycle and the slowest hit of each load over both workloads, at three miss rates and 100 seeds each. The RTL is unchanged. The table is now stated as what it is, a set of measurements, and the sentence says so.

Run
---

``make bench-conditions BENCH_THREADS=8`` at commit 500a7e2, in Verilator on the probe build. Every run has both update ports offered an update in every cycle, ``rsp_ready`` high, the record memory answering each read 48 cycles after accepting it and taking every write at once, and a 4,000-cycle window after 2,000 cycles of warm-up. A load is the share of the misses that grants carry (0, 25, 50, 75 or 100%) and the slice order of the misses (in turn or at random). Each load runs 600 times: the hot-queue workload at 500, 750 and 950 update pairs with a miss in 1000, the resident workload at 500, 750 and 1000, seeds 1 to 100. The misses stay between 0.111 and 0.250 a slice cycle in every run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - misses from grants
     - slices
     - lowest updates a cycle, where
     - runs at 1.98 or more
     - slowest hit, cycles
     - runs with a hit over 10 cycles
   * - none
     - in turn
     - 1.9763, hot 950, seed 17
     - 598
     - 8
     - 0
   * - none
     - at random
     - 1.9387, resident 1000, seed 42
     - 423
     - 8
     - 0
   * - 25%
     - in turn
     - 1.8907, resident 1000, seed 35
     - 384
     - 13
     - 2
   * - 25%
     - at random
     - 1.8030, resident 1000, seed 76
     - 323
     - 17
     - 18
   * - 50%
     - in turn
     - 1.0305, resident 1000, seed 90
     - 309
     - 22
     - 59
   * - 50%
     - at random
     - 1.1302, resident 1000, seed 32
     - 212
     - 32
     - 257
   * - 75%
     - in turn
     - 1.0008, resident 1000, seed 26
     - 232
     - 21
     - 33
   * - 75%
     - at random
     - 1.0203, hot 950, seed 57
     - 166
     - 31
     - 407
   * - 100%
     - in turn
     - 0.9958, hot 950, seed 9
     - 445
     - 19
     - 16
   * - 100%
     - at random
     - 0.9240, hot 950, seed 8
     - 22
     - 33
     - 458

The lowest figure of every load comes at the top miss rate. At 500 pairs in 1000 every load with at most half of the misses from grants stays at 1.9748 or more, but hits still pass 10 cycles there once three quarters of the misses come from grants (up to 31 cycles in the hot-queue workload and 33 in the resident one, both with the misses at random). With every miss from a grant and the misses in turn the resident workload gives 1.9997 to 2.0000 at its top rate and has no hit at all, while the hot-queue workload gives 0.9958 to 1.0622. We have not traced that difference.

The runs of the case that showed the old ranges too high, the resident workload with half of the misses from grants in turn at seeds 1 to 12 of our generator, give 1.2452 to 1.7143 updates a cycle and hits of up to 14 cycles. Its own figures, 1.0928 and 14, lie inside the new floor of 1.030 and ceiling of 22.

Failed runs
-----------

11 of the 6,000 runs end in BENCH FAIL, each only on the bench's 320-cycle limit for the fill wait from the record's return, which has no derived bound: 369 cycles at most (hot-queue workload, 25% from grants at random, pair rate 950, seed 42), all with the misses at random slices. The wait from the fill's X stays within 131 cycles in every run, against the specification's 258. Their throughput and hit figures count in the table above.

Not checked
-----------

The floors are measurements over two workloads, not bounds. Traffic that aims its misses at one slice for longer than a random order does, or that mixes shares over time, was not run, and can give fewer updates or slower hits within 0.25 misses a slice cycle.

Derived limits
--------------

The measured extremes above are not limits, since other traffic inside the same condition can pass them, and a chip team cannot size from them. The interface note now gives beside them the limits that hold for any traffic, derived from the RTL's issue rules and counters rather than from runs:

.. list-table::
   :header-rows: 1

   * - loads
     - floor, updates a cycle
     - ceiling, hit response
     - from
   * - no grant misses
     - 0.5
     - 8 cycles
     - credit reserve of 4 miss entries, lane credits (4, returned 4 cycles after the send), hit room (8 of 10 entries held at one grant a cycle), at most 4 empty credit cycles in 8 while only pause requests ask
   * - grant misses
     - none derived
     - none derived
     - a credit waits at L for miss entries that only fills free, fills that answer grants wait for store places that only free port cycles give, and up to eight requests can close the credit port in every cycle
   * - any load
     - not above 1.0
     -
     - traffic whose hits all go to one slice, which issues one operation a cycle and two for each of its misses: at most 1 + m/2 with m misses a cycle in turn, 1 - m where they all land there, and m can be near 0

No run or RTL changed for this section. The 8-cycle ceiling agrees with every run of the table above that has no grant misses (1,200 runs, all at 8 cycles); the 0.5 floor was not driven, and no run aimed every hit at one slice.
