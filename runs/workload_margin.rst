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

The worst hit is still 11 cycles at 2 of 40 seeds (2 and 28), and 10 at most others. Both traces show the same cause: three hits ahead of the late one each took over a waiting fill response within its eight cycles of flight (seed 28, cycles 4017, 4024 and 4027; seed 2, cycles 3632, 3635 and 3639), and each take-over held the head of the hit response queue for a cycle. The hit room cannot prevent this, because the take-overs come after the grant was accepted. It is not a property of the workload: as a trial, we let the head hit leave in the cycle that it finds a single waiting fill, with that fill's grants added at once. Over seeds 1 to 40 the worst hit was then 8 cycles, and the credit port never closed for room. That trial puts the compare, the choice, the grant select and the add in one cycle before the output register, which we do not expect to meet 1.0 GHz, so it is not a design. A design that does the same finds the waiting fills of the next head a cycle early (the second hit in the queue, or the arriving one when the queue empties), registers the match, and in the next cycle adds the grants of a single match as the hit leaves. That takes one more compare bank of 24 queue IDs and a read of the second hit in the egress. A prototype of it on the scratch copy gave the same figures as the trial at every one of the 40 seeds, and all 12 bench runs passed. We did not land it: it changes the take-over rule of the specification, the egress unit bench would need cases for it, and the hit response queue has just been rebuilt in banks, on which it must be redone. On its own it removes the credit stalls but leaves the enqueue stalls as they are (below).

The remaining throughput loss is the enqueue stream held for one slice, behind its fills or for its miss entries, which follows a backlog of that slice's returned records. A slice drains its backlog through its 4 return credits, each of which comes back only after the fill's X (in seed 3, slice 0 had returned records but no return credit in 2,116 of the 4,000 cycles, the other slices in 1,448 to 2,015). This part does not improve with every change on the response side: with the take-over trial, seed 31 fell from 1.9823 to 1.9683 on 127 enqueue stalls. As a trial, 5 return credits a slice (with 8 fill buffer entries, since the buffer's pointers wrap at a power of two) cut the enqueue stalls from 18.4 to 7.0 a window over seeds 1 to 40, and gave 1.9817 to 1.9965 updates a cycle (mean 1.9931); 6 credits gave the same. Together with the take-over prototype they gave 1.9830 to 2.0000 (mean 1.9979) with a worst hit of 8 cycles at every seed, and all 12 bench runs passed. In the four-state simulator (seeds 1 to 30) the prototype alone gave 1.9855 to 2.0000 with a worst hit of 8, the return credits alone 1.9860 to 1.9968 with 3 worst hits of 11, and both together 1.9940 to 2.0000 with a worst hit of 8. The return credits and the fill buffer belong to the record port and the slice's fill path, and the extra buffer entries cost about 540 flops a slice, so this is for their owners to weigh. The record read port idled in 9 to 108 cycles a window. In the cycles that we traced (seed 3) no request had yet reached the top's request registers, and the slices' request queues held none or one, so these are gaps in the stream of misses rather than requests held back.

Other trials, on the commit before the decompressor's stage with the age change in place (seeds 1 to 20):

- Releasing a hit's room when it enters the output register instead of one cycle after the port takes it, which makes the room one entry larger while the port is ready: 1.983 to 1.9995 updates a cycle, but worst hits of 10 to 11 cycles (10 to 13 without the age change).
- Nine entries of hit room: 1.872 to 1.905 updates a cycle, worst hit 8 to 9.
- A credit reserve of 3 or 2 entries instead of 4: no steady gain (1.973 to 1.995 with worst hits up to 10, and 1.983 to 1.996 with worst hits up to 11), since the enqueue stalls follow the backlog of returned records.

The take-over trial above ran on that commit too.

Not run: sign-off's own bench check. The trials ran on the commit before the decompressor's stage, whose figures were the same at every seed.
