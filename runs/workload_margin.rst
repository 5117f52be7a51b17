Workload margin
===============

At the sign-off bench's default run the workload met its figures, but seed 3 gave 1.9775 updates a cycle, under the specification's 1.98, and seed 2 a worst hit of 11 cycles, over its 10. We traced both in the simulator with a probe of the ingress lanes, the slices' input queues and arbiters, the miss queues and the response queues, next to the bench's own ``+trace`` of the ports.

Every figure below is from ``test=workload`` in Verilator (4,000-cycle window after 2,000 cycles of warm-up), before the change at commit 047e1c8 and after it at commit a65beea. The decompressor's new stage (commit 1912d68) is in both, and left the figures of the earlier commit unchanged at every seed.

Seed 2, the 11-cycle hit
------------------------

The grant of queue 1ff21 (slice 3) was accepted in cycle 3952 and first shown on ``rsp_valid`` in cycle 3963, three cycles over the unloaded eight.

.. list-table::
   :header-rows: 1

   * - cycle
     - where the grant was
     - what held it
   * - 3953
     - ingress lane
     -
   * - 3954
     - slice input queue
     - an aged enqueue took the slot at L; it had waited while too few miss entries were free, and that wait counted toward its age
   * - 3955 to 3959
     - L, T, D, X, W
     -
   * - 3960 to 3962
     - hit response queue
     - the hit of 1ff18 ahead of it took over a waiting fill response, which cost the port cycle 3960; the hit of 1ffae, accepted one cycle later in slice 0, arrived on the same edge and went first in slice order
   * - 3963
     - output register
     -

Seed 3, the throughput
----------------------

The window lost 90 update slots. In 46 cycles the credit port was closed for hit response room. In the other 44 the enqueue port register held an enqueue for slice 0, which had no input queue credit left, because its enqueues waited at L behind fills and credits (35 of those cycles) or for miss entries (9). Slice 0 held 25.8 miss entries on average against 17 to 20 in the others, and its returned records waited 42 cycles on average for a transfer (9 to 17 in the others). No credit stall came from the slices' input queue credits.

Both streams run at the limit of a shared resource in this workload. Every grant needs a response of its own, and a fill response, sent or taken over, costs a port cycle as a hit does, so at one grant a cycle the response port has no spare cycle. The record read port carries 4 x 0.2481 = 0.992 reads a cycle on average. Any cycle that delays one hit delays every hit behind it until the credit port closes for room, which is where the credit stalls come from.

Cause
-----

The age bound counted every cycle in which an enqueue or fill waited, including cycles in which it could not issue at all (too few miss entries beyond the credit reserve, or no writeback room). Such an op was already aged when it became ready and took a credit's slot at once. In slice 0 alone, 14.2 credits a window were delayed at L this way (seeds 1 to 20, mean), each one a lost port cycle for the hit stream.

Fix
---

The age now counts only the cycles in which the op could have issued and another op took the slot, as the specification's rules between the stages now say. The starvation bound is unchanged for an op that is ready, and an aged op still passes at most one credit in a row. The change is an enable on the two age counters, from flags that the arbiter already forms, so no path grows.

The slice pipeline unit bench models the new rule and has a case in which three held fills leave too few miss entries for an enqueue while credits flow. With the old RTL it fails (275 failures, among them "an enqueue that has waited long but was ready for fewer than 8 cycles does not pass a credit" at cycle 571); with the new RTL it passes with 220,273 checks.

Results
-------

.. list-table::
   :header-rows: 1

   * - seed
     - updates a cycle, before
     - misses a slice cycle, before
     - worst hit, before
     - updates a cycle, after
     - misses a slice cycle, after
     - worst hit, after
   * - none
     - 1.9860
     - 0.2489
     - 10
     - 1.9865
     - 0.2486
     - 10
   * - 1
     - 1.9892
     - 0.2494
     - 10
     - 1.9930
     - 0.2472
     - 10
   * - 2
     - 1.9840
     - 0.2491
     - 11
     - 1.9948
     - 0.2492
     - 11
   * - 3
     - 1.9775
     - 0.2448
     - 10
     - 1.9860
     - 0.2491
     - 10
   * - 4
     - 1.9837
     - 0.2484
     - 10
     - 1.9877
     - 0.2479
     - 9
   * - 5
     - 1.9857
     - 0.2482
     - 10
     - 1.9955
     - 0.2464
     - 10
   * - 6
     - 1.9828
     - 0.2469
     - 10
     - 1.9950
     - 0.2478
     - 9
   * - 7
     - 1.9795
     - 0.2475
     - 10
     - 1.9870
     - 0.2487
     - 9
   * - 8
     - 1.9743
     - 0.2441
     - 10
     - 1.9885
     - 0.2484
     - 9
   * - 9
     - 1.9890
     - 0.2489
     - 10
     - 1.9885
     - 0.2466
     - 9
   * - 10
     - 1.9915
     - 0.2482
     - 10
     - 1.9870
     - 0.2469
     - 10
   * - 11
     - 1.9863
     - 0.2494
     - 10
     - 1.9920
     - 0.2477
     - 9
   * - 12
     - 1.9932
     - 0.2487
     - 10
     - 1.9903
     - 0.2489
     - 9
   * - 13
     - 1.9943
     - 0.2471
     - 10
     - 1.9948
     - 0.2487
     - 9
   * - 14
     - 1.9855
     - 0.2476
     - 10
     - 1.9948
     - 0.2487
     - 10
   * - 15
     - 1.9740
     - 0.2492
     - 10
     - 1.9932
     - 0.2489
     - 10
   * - 16
     - 1.9772
     - 0.2469
     - 10
     - 1.9925
     - 0.2486
     - 10
   * - 17
     - 1.9937
     - 0.2479
     - 10
     - 1.9930
     - 0.2467
     - 9
   * - 18
     - 1.9955
     - 0.2483
     - 9
     - 1.9960
     - 0.2496
     - 10
   * - 19
     - 1.9735
     - 0.2482
     - 10
     - 1.9875
     - 0.2481
     - 9
   * - 20
     - 1.9790
     - 0.2477
     - 10
     - 1.9935
     - 0.2496
     - 10

Over seeds 1 to 40 the updates a cycle went from 1.9620 to 1.9955 (mean 1.9844, 11 seeds under 1.98) to 1.9823 to 1.9960 (mean 1.9906, none under 1.98). The misses a slice cycle stayed at 0.2481 on average. Over seeds 1 to 20 the credit port's stalls for hit room fell from 41.2 to 19.1 a window and the enqueue stalls from 20.9 to 14.8; no credit was delayed at L in slice 0 any more.

The four-state simulator draws other random streams (its own seed, ``--seed`` 1 to 30, since the bench's ``+seed`` does not reach its generator). There the change is smaller: 1.9685 to 1.9955 updates a cycle (mean 1.9861, 4 seeds under 1.98, 3 worst hits of 11) before, and 1.9750 to 1.9960 (mean 1.9890, 2 seeds under 1.98, 1 worst hit of 11) after. The margin is still thin, and the two changes below are needed to close it.

After the change all 12 bench runs pass in Verilator and in the four-state simulator, and so do the slice's unit benches (pipeline, slice, SRAM) and the reference model's 32 tests. At commit 88d153e, with the hit response queue built in banks, the 40 seeds give the same figures and the 12 runs pass.

What is left
------------

The worst hit is still 11 cycles at 2 of 40 seeds (2 and 28), and 10 at most others. Both traces show the same cause: three hits ahead of the late one each took over a waiting fill response within its eight cycles of flight (seed 28, cycles 4017, 4024 and 4027; seed 2, cycles 3632, 3635 and 3639), and each take-over held the head of the hit response queue for a cycle. The hit room cannot prevent this, because the take-overs come after the grant was accepted. It is not a property of the workload: as a trial, we let the head hit leave in the cycle that it finds a single waiting fill, with that fill's grants added at once. Over seeds 1 to 40 the worst hit was then 8 cycles, and the credit port never closed for room. That trial puts the compare, the choice, the grant select and the add in one cycle before the output register, which we do not expect to meet 1.0 GHz, so it is not a design. A design that does the same finds the waiting fills of the next head a cycle early (the second hit in the queue, or the arriving one when the queue empties), registers the match, and in the next cycle adds the grants of a single match as the hit leaves. That takes one more compare bank of 24 queue IDs and a read of the second hit in the egress. A prototype of it on the scratch copy gave the same figures as the trial at every one of the 40 seeds, and all 12 bench runs passed. We did not land it then, because it changes the take-over rule of the specification, the egress unit bench needed cases for it, and the hit response queue had just been rebuilt in banks. It is now built on the banks (the last section). On its own it removes the credit stalls but leaves the enqueue stalls as they are (below).

The remaining throughput loss is the enqueue stream held for one slice, behind its fills or for its miss entries, which follows a backlog of that slice's returned records. A slice drains its backlog through its 4 return credits, each of which comes back only after the fill's X (in seed 3, slice 0 had returned records but no return credit in 2,116 of the 4,000 cycles, the other slices in 1,448 to 2,015). This part does not improve with every change on the response side: with the take-over trial, seed 31 fell from 1.9823 to 1.9683 on 127 enqueue stalls. As a trial, 5 return credits a slice (with 8 fill buffer entries, since the buffer's pointers wrap at a power of two) cut the enqueue stalls from 18.4 to 7.0 a window over seeds 1 to 40, and gave 1.9817 to 1.9965 updates a cycle (mean 1.9931); 6 credits gave the same. Together with the take-over prototype they gave 1.9830 to 2.0000 (mean 1.9979) with a worst hit of 8 cycles at every seed, and all 12 bench runs passed. In the four-state simulator (seeds 1 to 30) the prototype alone gave 1.9855 to 2.0000 with a worst hit of 8, the return credits alone 1.9860 to 1.9968 with 3 worst hits of 11, and both together 1.9940 to 2.0000 with a worst hit of 8. The return credits and the fill buffer belong to the record port and the slice's fill path, and the extra buffer entries cost about 540 flops a slice, so this is for their owners to weigh. The record read port idled in 9 to 108 cycles a window. In the cycles that we traced (seed 3) no request had yet reached the top's request registers, and the slices' request queues held none or one, so these are gaps in the stream of misses rather than requests held back.

Other trials, on the commit before the decompressor's stage with the age change in place (seeds 1 to 20):

- Releasing a hit's room when it enters the output register instead of one cycle after the port takes it, which makes the room one entry larger while the port is ready: 1.983 to 1.9995 updates a cycle, but worst hits of 10 to 11 cycles (10 to 13 without the age change).
- Nine entries of hit room: 1.872 to 1.905 updates a cycle, worst hit 8 to 9.
- A credit reserve of 3 or 2 entries instead of 4: no steady gain (1.973 to 1.995 with worst hits up to 10, and 1.983 to 1.996 with worst hits up to 11), since the enqueue stalls follow the backlog of returned records.

The take-over trial above ran on that commit too.

Take-over without a port cycle
------------------------------

The prototype's scheme is now built on the banked hit response queue. The egress compares the queue ID of the hit that heads the queue next (the second hit, or the first arrival when the queue empties) with the waiting fills a cycle ahead, and registers the result per fill entry. The head then takes over a single waiting fill in the cycle in which it leaves, with the fill's grants added at once, and each further fill of its queue holds it for one cycle, as before. The registered bit counts only while its entry is valid, so a fill that is taken over or leaves in the compare cycle is not taken again, and a fill that arrives in that cycle is not compared. The fill's room is now given back in the cycle after its take-over rather than two cycles after. The specification's egress rules now say this. What the port shows is the same as before, so the interface note is unchanged.

The egress unit bench has five new cases, each of which checks the cycle and grants of every response shown: take-overs on four consecutive heads, hits arriving one a cycle that each take over a waiting fill as the queue empties, a fill of the next head's queue that arrives in the compare cycle, a fill of the arriving hit's queue that leaves in the compare cycle, and a head with three fills followed by a head with one. We saw it fail on the RTL before the change and on two broken invalidations:

.. list-table::
   :header-rows: 1

   * - RTL
     - egress unit bench, seed 1
   * - before the change
     - 21 failures, among them "consecutive heads each take over a fill in their own cycle"
   * - match bits not masked by the valid bit, a taken fill cleared at the compare instead
     - 3,286 failures, the first at the leaving fill ("hit takes over only the fill still waiting")
   * - match bits that never move to the next head
     - 2,130 failures from the first absorption case on, among them "consecutive heads each take over a fill in their own cycle"
   * - after the change
     - 126,365 checks pass

After the change the bench passes at seeds 1 to 8 in the four-state simulator and at seeds 1 to 8, 11, 23 and 99 in Verilator, all 12 top bench runs pass in Verilator, and the reference model's 32 tests pass.

Over seeds 1 to 40 in Verilator, before the change (commit a4be948) and after it:

.. list-table::
   :header-rows: 1

   * - seed
     - updates a cycle, before
     - misses a slice cycle, before
     - worst hit, before
     - updates a cycle, after
     - misses a slice cycle, after
     - worst hit, after
   * - 1
     - 1.9930
     - 0.2472
     - 10
     - 1.9992
     - 0.2496
     - 8
   * - 2
     - 1.9948
     - 0.2492
     - 11
     - 2.0000
     - 0.2481
     - 8
   * - 3
     - 1.9860
     - 0.2491
     - 10
     - 1.9950
     - 0.2477
     - 8
   * - 4
     - 1.9877
     - 0.2479
     - 9
     - 1.9988
     - 0.2492
     - 8
   * - 5
     - 1.9955
     - 0.2464
     - 10
     - 1.9950
     - 0.2482
     - 8
   * - 6
     - 1.9950
     - 0.2478
     - 9
     - 1.9960
     - 0.2500
     - 8
   * - 7
     - 1.9870
     - 0.2487
     - 9
     - 2.0000
     - 0.2500
     - 8
   * - 8
     - 1.9885
     - 0.2484
     - 9
     - 2.0000
     - 0.2480
     - 8
   * - 9
     - 1.9885
     - 0.2466
     - 9
     - 1.9943
     - 0.2470
     - 8
   * - 10
     - 1.9870
     - 0.2469
     - 10
     - 2.0000
     - 0.2484
     - 8
   * - 11
     - 1.9920
     - 0.2477
     - 9
     - 1.9832
     - 0.2487
     - 8
   * - 12
     - 1.9903
     - 0.2489
     - 9
     - 1.9980
     - 0.2476
     - 8
   * - 13
     - 1.9948
     - 0.2487
     - 9
     - 1.9965
     - 0.2482
     - 8
   * - 14
     - 1.9948
     - 0.2487
     - 10
     - 1.9980
     - 0.2497
     - 8
   * - 15
     - 1.9932
     - 0.2489
     - 10
     - 1.9940
     - 0.2498
     - 8
   * - 16
     - 1.9925
     - 0.2486
     - 10
     - 1.9970
     - 0.2491
     - 8
   * - 17
     - 1.9930
     - 0.2467
     - 9
     - 2.0000
     - 0.2483
     - 8
   * - 18
     - 1.9960
     - 0.2496
     - 10
     - 1.9892
     - 0.2497
     - 8
   * - 19
     - 1.9875
     - 0.2481
     - 9
     - 1.9950
     - 0.2482
     - 8
   * - 20
     - 1.9935
     - 0.2496
     - 10
     - 1.9985
     - 0.2462
     - 8
   * - 21
     - 1.9892
     - 0.2483
     - 10
     - 1.9890
     - 0.2489
     - 8
   * - 22
     - 1.9855
     - 0.2461
     - 10
     - 2.0000
     - 0.2499
     - 8
   * - 23
     - 1.9883
     - 0.2478
     - 9
     - 2.0000
     - 0.2491
     - 8
   * - 24
     - 1.9860
     - 0.2472
     - 10
     - 1.9875
     - 0.2469
     - 8
   * - 25
     - 1.9925
     - 0.2482
     - 10
     - 2.0000
     - 0.2500
     - 8
   * - 26
     - 1.9857
     - 0.2478
     - 9
     - 1.9963
     - 0.2468
     - 8
   * - 27
     - 1.9912
     - 0.2482
     - 10
     - 2.0000
     - 0.2479
     - 8
   * - 28
     - 1.9860
     - 0.2481
     - 11
     - 1.9880
     - 0.2490
     - 8
   * - 29
     - 1.9937
     - 0.2493
     - 10
     - 1.9948
     - 0.2480
     - 8
   * - 30
     - 1.9960
     - 0.2472
     - 9
     - 1.9975
     - 0.2474
     - 8
   * - 31
     - 1.9823
     - 0.2480
     - 10
     - 1.9683
     - 0.2432
     - 8
   * - 32
     - 1.9952
     - 0.2497
     - 9
     - 2.0000
     - 0.2487
     - 8
   * - 33
     - 1.9880
     - 0.2462
     - 9
     - 2.0000
     - 0.2464
     - 8
   * - 34
     - 1.9920
     - 0.2488
     - 10
     - 2.0000
     - 0.2500
     - 8
   * - 35
     - 1.9845
     - 0.2482
     - 10
     - 1.9963
     - 0.2500
     - 8
   * - 36
     - 1.9912
     - 0.2467
     - 9
     - 1.9980
     - 0.2485
     - 8
   * - 37
     - 1.9915
     - 0.2481
     - 10
     - 1.9960
     - 0.2487
     - 8
   * - 38
     - 1.9940
     - 0.2482
     - 10
     - 1.9897
     - 0.2484
     - 8
   * - 39
     - 1.9900
     - 0.2487
     - 10
     - 2.0000
     - 0.2489
     - 8
   * - 40
     - 1.9923
     - 0.2478
     - 10
     - 1.9975
     - 0.2486
     - 8

The worst hit went from 9 to 11 cycles (16 seeds at 9, 22 at 10, 2 at 11) to 8 at every seed, the unloaded figure. The updates a cycle went from 1.9823 to 1.9960 (mean 1.9906) to 1.9683 to 2.0000 (mean 1.9957, 13 seeds at 2.0000), and the misses a slice cycle from 0.2481 to 0.2484 on average. Seed 31 falls to 1.9683, under 1.98, exactly as in the trial above. Its loss is in the enqueue stream, which the response side does not reach, and the return credits above are the change that lifts it.

In the top's synthesis (``make synth-top``, two threads) the egress stays at the same 4,570 registers of the top, since 24 match bits replace the 24 bits that marked a taken fill for the next cycle, and the compare moves off the head's queue ID rather than adding a bank:

.. list-table::
   :header-rows: 1

   * - module
     - cells, before
     - area um2, before
     - cells, after
     - area um2, after
   * - ``egress`` (own logic)
     - 3,064
     - 360.4
     - 2,157
     - 275.9
   * - ``egress_hit_queue``
     - 2,355
     - 392.8
     - 2,391
     - 390.4
   * - ``egress_fill_queue``
     - 7,592
     - 1,225.1
     - 8,446
     - 1,307.0
   * - egress in all
     - 13,011
     - 1,978.3
     - 12,994
     - 1,973.3
   * - ``vqc_top``
     - 21,634
     - 3,705.2
     - 21,567
     - 3,699.7

In the top's synthesis estimate the worst path between registers is still the slot table's (-6.3 ps), so no egress path is worse. The grant adder is the tighter part now. Its inputs arrive at 869 ps instead of 325 ps, because the grants of a fill that leaves with its hit are selected in the same cycle. Synthesized alone with 400 ps of input delay on ``rsp_ready``, as at the top, the egress meets 850 ps by the estimate both before and after. We did not run the four-state simulator's top bench or any timing after placement on this change.

Not run: sign-off's own bench check. The trials ran on the commit before the decompressor's stage, whose figures were the same at every seed.
