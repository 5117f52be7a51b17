Workload conditions
===================

The requirements state the throughput and the hit latency while each slice misses at most once in four cycles, and that rate counts the misses of both streams. The steering hashes queues to slices, so misses reach the slices at random. Our workload had sent every grant to a cached queue and the misses to the slices in strict turn. We ran the workload under the requirement's wider condition and traced where the updates go.

Every run is ``test=workload`` in Verilator at commit 3e4ef9f, the RTL of release 1.0 with the extended bench. Both streams are offered in every cycle, ``rsp_ready`` is high, the record memory answers every read 48 cycles after accepting it, and the window is 4,000 cycles after 2,000 of warm-up. The bench places one miss in 95% of the enqueue and grant pairs (``+pair_misses=950``), with a stated share of them from grants (``+grant_miss_share``), on the slices in one turn or at random (``+miss_order``). Hits go to the slices in turn unless ``+hit_order=random``. The hot queues that lose their lines add misses of their own, about 5%, so the record read port carries close to one read a cycle, the requirement's 0.25 a slice. The default workload run keeps its figures (1.9915, 0.2500, 8).

Commands, seeds 1 to 4 unless stated:

- ``make bench-conditions BENCH_THREADS=2``
- ``make bench-conditions BENCH_THREADS=2 BENCH_CONDITION_SEEDS='5 6 7 8 9 10 11 12'``
- ``make bench-conditions BENCH_THREADS=2 BENCH_CONDITIONS='0-random-random 25-random-random 50-random-random'``
- ``make bench-conditions BENCH_THREADS=2 BENCH_PAIR_MISSES=1000``

Figures
-------

.. list-table::
   :header-rows: 1

   * - workload
     - condition
     - updates a cycle
     - misses a slice cycle
     - worst hit, cycles
   * - (a) every enqueue misses, every grant hits, misses in turn
     - ``0-turn``
     - 1.9860 to 1.9950
     - 0.2494 to 0.2500
     - 8
   * - (b) the same, each miss's slice at random
     - ``0-random``
     - 1.9483 to 1.9843
     - 0.2406 to 0.2474
     - 8
   * - (c) misses in turn, a quarter from grants
     - ``25-turn``
     - 1.9832 to 1.9935
     - 0.2442 to 0.2472
     - 8
   * - (d) misses in turn, half from grants
     - ``50-turn``
     - 1.3433 to 1.7012
     - 0.1639 to 0.2117
     - 8
   * - (e) misses at random, a quarter from grants
     - ``25-random``
     - 1.8667 to 1.9507
     - 0.2301 to 0.2392
     - 8 to 10
   * - (f) misses at random, half from grants
     - ``50-random``
     - 1.4040 to 1.6482
     - 0.1804 to 0.2061
     - 12 to 26
   * - (b) with hits at random too
     - ``0-random-random``
     - 1.9655 to 1.9768
     - 0.2419 to 0.2452
     - 8
   * - (e) with hits at random too
     - ``25-random-random``
     - 1.8498 to 1.9598
     - 0.2211 to 0.2395
     - 8 to 9
   * - (f) with hits at random too
     - ``50-random-random``
     - 1.4005 to 1.6007
     - 0.1776 to 0.1960
     - 17 to 24

At seeds 1 to 4, workloads (a) and (c) meet 1.98 updates a cycle at every seed, (b) at one seed of four, and the others at none, and only (f) breaks the 10-cycle hit bound. Seeds 5 to 12 change that picture for (c) and (d):

.. list-table::
   :header-rows: 1

   * - workload
     - updates a cycle, seeds 5 to 12
     - seeds at 1.98 or more
     - worst hit, cycles
   * - (a)
     - 1.9857 to 1.9948
     - 8 of 8
     - 8
   * - (b)
     - 1.9585 to 1.9880
     - 1 of 8
     - 8
   * - (c)
     - 1.9118 to 1.9805
     - 1 of 8
     - 8
   * - (d)
     - 1.2800 to 1.6473
     - 0 of 8
     - 8 to 12
   * - (e)
     - 1.8413 to 1.9385
     - 0 of 8
     - 8
   * - (f)
     - 1.3960 to 1.5985
     - 0 of 8
     - 20 to 30

Over the twelve seeds, only (a) meets both figures at every seed. (c) meets 1.98 at 5 seeds, (b) at 2, and (d), (e) and (f) at none. The hit bound fails in (d) at 2 seeds and in (f) at all 12.

With a miss in every pair (``BENCH_PAIR_MISSES=1000``) the misses with those of the hot queues pass one read a cycle, beyond the requirement's condition. Then (a) falls to 1.9378 to 1.9427 at 0.2496 to 0.2500 misses a slice cycle, since the read port can carry no more, (c) to 1.8490 to 1.8860, and (d) shows hits of up to 12 cycles with the misses in turn.

Where the updates go
--------------------

The probe counts, per window, the cycles in which each update port was closed and why, and what held each slice's operations at L (summed over the four slices). Seed 4 of each workload:

.. list-table::
   :header-rows: 1

   * - workload
     - enqueue port closed
     - credit port closed, empty credit cycles / hit room
     - response port idle
     - enqueues held for miss entries
     - fills held for store room / writeback room
     - miss entry life, mean
   * - (a)
     - 0
     - 20 / 0
     - 119
     - 613
     - 0 / 85
     - 90.0
   * - (b)
     - 165
     - 42 / 0
     - 112
     - 757
     - 0 / 1,260
     - 80.2
   * - (d)
     - 2,620
     - 7 / 0
     - 11
     - 3,425
     - 7,339 / 57
     - 101.9
   * - (f)
     - 1,404
     - 2 / 1
     - 30
     - 2,938
     - 6,013 / 323
     - 95.0

Every grant needs a response of its own and the port sends one a cycle, so at one grant a cycle the response port has no spare cycle. In (d) it stood idle in only 11 to 28 of the 4,000 cycles and grants were accepted at one a cycle, so the port carried them all. The loss falls on the enqueues instead. Each slice's four-entry fill response store stays full (high-water 4 in every slice), and a fill issues only with a free store entry, also a fill that answers no grant, so returned records wait at L (7,339 slice cycles at seed 4). Miss entries then live 93 to 102 cycles on average instead of 84 to 90 in (a), enqueues wait for free entries behind the credit reserve, the slices' enqueue input queues fill, and the enqueue port register holds. The credit port stays open because credits keep their reserve of 4 entries.

In (b) every grant hits, so the response port is not the limit. Misses that land at random pile up on one slice for a while. That slice's enqueues wait for miss entries and its fills for writeback room, its 8-entry enqueue input queue fills, and the single enqueue port register then holds the enqueues for all four slices behind the one it cannot send. Seeds 1 and 4 lost 140 and 165 cycles this way. The other loss in (a), (b) and (c) is 20 to 42 empty credit cycles a window, asked for by fill responses of hot queues that had waited 48 cycles in a store or a fill register.

In (f) both causes add up, and credits wait too. At seed 1 queue 1ffcf (slice 1) was accepted in cycle 6194 and shown in cycle 6220. A trace of the slices' arbiters showed that slice 1 had 0 to 2 free miss entries from cycle 6170 on (the others 17 to 29), while its returned records waited for store room (its next fill was ready in every cycle of the trace), and its store drains one response per 4 or more port cycles through its single fill register at the top. A credit issues only with a free entry for every update between T and X, so slice 1 issued one credit about every 4 cycles with 3 or 4 waiting in its input queue, and the grant reached L about 20 cycles after its acceptance. The bench counted credits held for miss entries in 156 slice cycles at seed 1.

Trials
------

Each trial is a copy of the release RTL with one edit, built with the probe and run at the six conditions and seeds 1 to 4, two of them also at seeds 5 to 12. None is committed.

.. list-table::
   :header-rows: 1

   * - trial
     - edit
   * - ``store8``, ``store16``
     - ``FILL_RSP_DEPTH`` 8 or 16 in ``vqc_slice``
   * - ``enq16``
     - ``ENQ_DEPTH`` 16 in ``vqc_slice`` and the enqueue lane's ``CREDITS`` 16 in ``ingress``
   * - ``store8 enq16``, ``store16 enq16``
     - both
   * - ``no-grant fills``
     - a fill whose miss entry holds no grant issues without a store entry while no credit is between T and X (entry number kept in the fill buffer, grant flag read from the miss entry)
   * - ``store wait pause``
     - in ``slice_in`` a fill that waits for store room counts toward its age, so it asks for an empty credit cycle after 8 cycles

.. list-table::
   :header-rows: 1

   * - trial, updates a cycle
     - (a)
     - (b)
     - (c)
     - (d)
     - (e)
     - (f)
     - worst hit in (f)
   * - release
     - 1.9860 to 1.9950
     - 1.9483 to 1.9843
     - 1.9832 to 1.9935
     - 1.3433 to 1.7012
     - 1.8667 to 1.9507
     - 1.4040 to 1.6482
     - 12 to 26
   * - ``store8``
     - 1.9880 to 1.9935
     - 1.9618 to 1.9792
     - 1.9803 to 1.9855
     - 1.9407 to 1.9800
     - 1.9525 to 1.9912
     - 1.8815 to 1.9178
     - 8 to 11
   * - ``store16``
     - 1.9880 to 1.9935
     - 1.9618 to 1.9792
     - 1.9785 to 1.9865
     - 1.9592 to 1.9890
     - 1.9255 to 1.9590
     - 1.9125 to 1.9430
     - 8
   * - ``enq16``
     - 1.9855 to 1.9943
     - 1.9752 to 1.9888
     - 1.9640 to 1.9903
     - 1.4398 to 1.7650
     - 1.8593 to 1.9500
     - 1.3490 to 1.6703
     - 18 to 23
   * - ``store8 enq16``
     - 1.9852 to 1.9950
     - 1.9728 to 1.9895
     - 1.9768 to 1.9830
     - 1.9817 to 1.9875
     - 1.9550 to 1.9720
     - 1.9130 to 1.9752
     - 8 to 16
   * - ``store16 enq16``
     - 1.9852 to 1.9950
     - 1.9728 to 1.9895
     - 1.9737 to 1.9848
     - 1.9623 to 1.9825
     - 1.9423 to 1.9760
     - 1.9062 to 1.9540
     - 8
   * - ``no-grant fills``
     - 1.9860 to 1.9950
     - 1.9483 to 1.9843
     - 1.9665 to 1.9888
     - 1.4640 to 1.6053
     - 1.8907 to 1.9590
     - 1.3133 to 1.6955
     - 16 to 26
   * - ``store wait pause``
     - 1.9888 to 1.9950
     - 1.9615 to 1.9788
     - 1.9550 to 1.9872
     - 1.8467 to 1.9125
     - 1.9045 to 1.9332
     - 1.8070 to 1.8995
     - 8 to 15

A deeper fill response store is the change that matters for (d) and (f). With 16 entries the stores fill to 11 to 16 in (d) and (f), fills no longer wait for store room, miss entries live 71 to 93 cycles on average, and the worst hit in (f) is 8. Letting fills without grants skip the store does little, because the fill buffer issues in return order and a fill with grants at its head still holds those behind it. Asking for empty credit cycles whenever a fill waits for store room gives grant slots for enqueue slots, and loses in (c). A deeper enqueue input queue helps only (b), where it absorbs the bursts of one slice behind the port register. Near 1.98 the figures move by up to 0.07 from seed to seed (release, (c)), so we ran the two most useful trials at seeds 5 to 12 as well:

.. list-table::
   :header-rows: 1

   * - trial, seeds at 1.98 or more of 12
     - (a)
     - (b)
     - (c)
     - (d)
     - (e)
     - (f)
     - worst hit in (f), seeds 1 to 12
   * - release
     - 12
     - 2
     - 5
     - 0
     - 0
     - 0
     - 12 to 30
   * - ``store16``
     - 12
     - 2
     - 8
     - 2
     - 1
     - 0
     - 8 to 10
   * - ``store8 enq16``
     - 12
     - 9
     - 8
     - 8
     - 1
     - 0
     - 8 to 16


What each workload can reach
----------------------------

Two updates a cycle need at least 0.98 grants a cycle, and nearly every grant takes a port cycle (merges and take-overs saved under 2% here), so the response port must be busy in 98% or more of the cycles. Hits come back 8 cycles after their grants, and fill responses about 60 to 250 cycles after theirs, at random times, so every cycle that a grant miss leaves free must find a fill response already waiting in one of the four fill registers. The record read port carries one read a cycle at 0.25 misses a slice cycle, so it has no spare cycle either.

- (a): both figures met.
- (b): the response port is not involved, since grants hit. 1.98 is within reach in principle, but under random placement one slice at a time needs more miss entries, enqueue queue and writeback room than it has. ``store8 enq16`` meets it at 9 seeds of 12. More than 32 miss entries a slice would need more return buffer slots than the 128 of one macro and a wider ``rm_rd_tag``, which changes the interface. The hit bound is met.
- (c): the hit bound is met. 1.98 is met at 5 seeds of 12, and the lost seeds lose their updates as (d) does, only less (fills held for store room in 944 to 1,810 slice cycles). ``store8 enq16`` and ``store16`` meet it at 8 seeds of 12, so it is within reach but not shown at every seed.
- (d): the release already runs the port at 99.3% to 99.7%, so the arithmetic allows 1.98, and ``store8 enq16`` met it at 8 seeds of 12 (1.9605 to 1.9883 at seeds 5 to 12). The hit bound fails at 2 seeds of 12 in the release and holds at all 12 in both trials.
- (e) and (f): 1.98 is not reached in any trial. With the deeper store the response port still stands idle in 2% to 4% of the cycles in (f). At seed 3 it stood idle in 107 cycles, in 71 of them while a fill register had just been loaded and in 35 while responses waited only in the stores. Each slice passes one fill response at a time through its fill register, whose credit comes back 2 cycles after the register empties, so a slice that receives a run of grant misses drains them at one in 4 cycles at best while the other slices have none to offer. Keeping the port 99% busy under random placement would need a shared queue of waiting fill responses at the top, deep enough to ride out the bursts, which is what the second floorplan version moved out of the spine. We have no trial of it. The 10-cycle hit bound holds in (f) with 16 store entries at all twelve seeds, and with 8 store entries and 16 enqueue entries once reached 16 cycles, so it too rests on miss entries never running out in one slice.

Cost of the changes
-------------------

These are counts of added registers and our estimate of cells. None was synthesized.

.. list-table::
   :header-rows: 1

   * - change
     - unit and registers
     - added flops a slice
     - added cells a slice, estimate
   * - fill response store 4 to 8 entries
     - ``fill_response_store`` in ``update``: queue ID 17, grants 8, credit 24, packet count 14, wait 6 and valid bits an entry, and 22 more age bits
     - 302
     - about 800
   * - fill response store 4 to 16 entries
     - the same, 12 entries and 114 age bits
     - 954
     - about 2,500
   * - enqueue input queue 8 to 16 entries
     - ``enq_store`` in ``slice_in`` (54 bits an entry), and one more bit in each of the enqueue lane's four credit counters in ``ingress``
     - 432
     - about 1,000, plus 4 flops at the top

At about 0.36 um2 a scan flop, ``store8 enq16`` adds about 270 um2 of flops a slice and ``store16`` about 350 um2, against a routed slice at 56.1% of its 16,611 um2 outline, which is fixed. Each store entry also lengthens the specification's bound on a fill response's wait by up to 4 free port cycles, about 32 cycles.

Not run
-------

- No trial was synthesized or laid out, and none ran in the four-state simulator. The release, ``store16`` and ``store8 enq16`` ran at seeds 1 to 12, the other trials at 1 to 4, and nothing at the 40 seeds of ``make bench-figures``.
- The fill response wait bound was not derived again for a deeper store.
- A shared fill response queue at the top, two fill registers a slice, and a credit port that closes while any slice is short of miss entries were not tried.
