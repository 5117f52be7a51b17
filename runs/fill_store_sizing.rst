Fill response store sizing
==========================

We sized the slices' fill response store (``FILL_RSP_DEPTH``) and the late threshold (``FILL_LATE``) from workload runs of the whole engine, as the specification's Sizing section asks, and traced where the updates that the workload loses go. The matrix ran on commit c0dd69b (the record port split into front ends and a core), where the threshold was 12 cycles, typed once in the fill response store and once in the top's fill response registers. The final runs are on commit d3e2206, where the threshold is the single package constant ``FILL_LATE`` at 48 and the writeback lane carries whole records.

Every run is ``test=workload`` in Verilator with a 4,000-cycle window after 2,000 cycles of warm-up, at ``+seed=1`` to ``10`` (40 for the final variants), and with a quarter and a half of the grants missing (``+grant_cold=250`` and ``500``). Each variant is a copy of its commit with only the edits listed below. A probe, compiled into the bench copies and never committed, counted in the window the cycles in which each update port was not ready and why, the empty credit cycles and who asked for them, the response port's cycles, fills held at the slices' arbiters, the slices' writeback and pull room, and two times for each fill response: from its record's return to its store write at X, and from that write to the port.

Where the updates go at 12 cycles
---------------------------------

At commit c0dd69b with its own values (4 entries, 12 cycles), seed 8 gave the lowest figure of the first ten seeds, 1.9575 updates a cycle, so 170 of the window's 8,000 update slots were lost:

.. list-table::
   :header-rows: 1

   * - where the slot went
     - cycles
   * - credit port closed for an empty credit cycle
     - 139
   * - credit port closed for hit response room
     - 0
   * - enqueue port register held for its slice's input queue credit
     - 31
   * - of those, the slice's enqueue waiting for free miss entries
     - 8

Of the 139 empty credit cycles, 134 were asked for by the top's fill response registers alone, 1 by a slice's store alone and 4 by both. No aged enqueue or fill asked for one, and no fill waited for store room. The response port sent 3,599 hits and 184 fill responses and stood idle in 217 cycles, in 25 of which a fill response was waiting somewhere. The per-cycle trace shows that the port cycle freed by an empty credit cycle comes 9 cycles after the cycle in which the ingress decides it, and that 41 of the 139 came exactly 8 cycles after the one before. Nine cycles after each, the port sent a fill response 83 times and stood idle 55 times.

Causes
------

- At one grant a cycle the response port has no spare cycle, and hits go first. Fill responses (about 190 in a window, from hot queues that lost their line) get only the cycles of grants that missed, about 260 in a window, which come some 60 cycles before the fill responses exist. A free cycle that finds no fill response waiting is lost, so in seed 8 the port sent 83 of its 184 fill responses in cycles freed by empty credit cycles.
- Each fill response waits its 12 cycles twice, in the store and again in the top's register, whose count starts over when the response arrives. The registers ask for nearly every empty cycle.
- The ingress counts the empty cycles of the last 8 cycles, but the freed port cycle comes 9 cycles after the decision, and a late flag falls only once its response has moved on. A register that is still late when its empty cycle leaves the count asks again, and the second cycle mostly finds the port with nothing to send.
- The store itself seldom holds a fill at the workload. Its high-water mark reaches 4 in 105 of 160 slice runs, but fills waited for store room in 57 slice cycles over 40 seeds at commit d3e2206.
- The fill response time bound is broken before the store. From a record's return to its fill's X took up to 119 cycles at c0dd69b and up to 120 at d3e2206, because fills wait for writeback room (a slice's writeback record buffer was full in up to 2,586 of the 4,000 window cycles at c0dd69b and 2,223 at d3e2206) and returned records then wait for a pull, which the fill buffer's room holds back. The bench's limit of 96 cycles from the return to the answer therefore fails at some seeds at any threshold.

Parameter edits
---------------

A run's name gives the store entries (``d``), the threshold (``l``, or ``s`` for the store's and ``t`` for the top registers') and the ingress window (``w``) where it is not 8.

.. list-table::
   :header-rows: 1

   * - name
     - edit at commit c0dd69b
   * - ``d`` N
     - ``rtl/vqc_slice.sv`` ``parameter int FILL_RSP_DEPTH = 4`` to N
   * - ``l`` N
     - ``rtl/fill_response_store.sv`` ``parameter int LATE = 12,`` and ``rtl/egress.sv`` ``localparam int FILL_LATE = 12;`` both to N
   * - ``s12 t48``
     - the store's ``LATE`` at 12 and the egress's ``FILL_LATE`` at 48
   * - ``w12``
     - ``rtl/ingress.sv`` ``localparam int GAP_WINDOW = 8;`` to 12
   * - store only
     - ``rtl/ingress.sv`` ``asked = asked + 4'(upd_crd_pause[s]) + 4'(fill_late[s]);`` without the ``fill_late`` term, so only the slices' pause requests ask

At commit d3e2206 the same names edit ``localparam int FILL_LATE = 48;`` in ``rtl/vqc_pkg.sv`` (both thresholds) and, for ``s12 t48``, ``parameter int LATE = FILL_LATE,`` in ``rtl/fill_response_store.sv`` to 12.

Matrix at commit c0dd69b
------------------------

Seeds 1 to 10. Times are the worst over the ten seeds. Runs without a time were made before the probe measured it.

.. list-table::
   :header-rows: 1

   * - run
     - updates a cycle, min, mean, max
     - seeds under 1.98
     - empty credit cycles, mean
     - store write to port, cycles
     - return to store write, cycles
     - ``grant_cold`` 250 and 500, updates a cycle
   * - ``d4 l12`` (the commit's values)
     - 1.9575, 1.9649, 1.9683
     - 10
     - 130.8
     - 46
     - 115
     - 1.6730, 1.3587
   * - ``d4 l24``
     - 1.9770, 1.9795, 1.9820
     - 4
     - 75.1
     -
     -
     - 1.6925, 1.4042
   * - ``d4 l48``
     - 1.9868, 1.9899, 1.9930
     - 0
     - 36.3
     - 106
     - 114
     - 1.6740, 1.3062
   * - ``d8 l12``
     - 1.9565, 1.9622, 1.9670
     - 10
     - 133.7
     - 39
     - 115
     - 1.6515, 1.4062
   * - ``d4 l12`` store only
     - 1.9730, 1.9843, 1.9920
     - 3
     - 39.5
     -
     -
     - 1.6840, 1.3990
   * - ``d4 l12 w12``
     - 1.9610, 1.9684, 1.9757
     - 10
     - 102.2
     -
     -
     - 1.6640, 1.4130
   * - ``d4 l24 w12``
     - 1.9688, 1.9813, 1.9885
     - 3
     - 58.7
     -
     -
     - 1.6850, 1.4120
   * - ``d4 l48 w12``
     - 1.9865, 1.9926, 1.9952
     - 0
     - 23.0
     - 112
     - 117
     - 1.7055, 1.3062
   * - ``d8 l48 w12``
     - 1.9823, 1.9902, 1.9955
     - 0
     - 26.4
     - 129
     - 119
     - 1.7003, 1.3993
   * - ``d4 l12 w12`` store only
     - 1.9820, 1.9914, 1.9952
     - 0
     - 29.0
     - 147
     - 116
     - 1.6910, 1.4005
   * - ``d4 s12 t48``
     - 1.9812, 1.9868, 1.9908
     - 0
     - 49.0
     - 75
     - 119
     - 1.6840, 1.3990
   * - ``d4 s12 t48 w12``
     - 1.9850, 1.9905, 1.9923
     - 0
     - 35.2
     - 105
     - 117
     - 1.6910, 1.4005

The worst hit was 8 cycles in every run of this matrix and the misses at least 0.2459 a slice cycle at every seed. The trend is plain: the updates follow the empty credit cycles, and those fall as the threshold rises, while the time from the store write to the port grows with it. Eight entries instead of four do not raise the workload's figures and help only with grants missing, once the threshold is long enough to fill the store. The 12-cycle window takes about 30 empty cycles off at 12 cycles and about 13 at 48. With only the stores asking, a response in a top register that has no response behind it never asks, and waited up to 147 cycles. Over 40 seeds, ``d4 s12 t48 w12`` gave 1.9808 at the lowest and ``d4 l48 w12`` left seed 37 at 1.9775, which lost 65 slots at the enqueue port.

Two trial edits of the logic, not parameters, did no better. The store keeping the age of the response it has sent while its credit is out, with only the stores asking, gave 1.9440 to 1.9652 at 12 cycles and 1.9703 to 1.9865 at 24 cycles with the 12-cycle window (store write to port 77). The egress taking a late register ahead of the round robin gave 1.9760 to 1.9877 at 24 cycles with the 12-cycle window.

Final runs at commit d3e2206
----------------------------

Seeds 1 to 40, and the two runs with grants missing.

.. list-table::
   :header-rows: 1

   * - run
     - updates a cycle, min, mean, max
     - seeds under 1.98
     - empty credit cycles, mean, max
     - store write to port, cycles
     - return to store write, cycles
     - store high-water
     - ``grant_cold`` 250 and 500, updates a cycle
     - ``grant_cold=500`` worst hit, fills held for store room
   * - ``d4 l48`` (the commit's values)
     - 1.9823, 1.9897, 1.9952
     - 0
     - 33.9, 46
     - 108
     - 119
     - 4
     - 1.6925, 1.3185
     - 10, 3,809 slice cycles
   * - ``d8 l48``
     - 1.9837, 1.9901, 1.9943
     - 0
     - 32.1, 48
     - 115
     - 111
     - 8
     - 1.7248, 1.4185
     - 8, 619
   * - ``d4 s12 t48``
     - 1.9715, 1.9855, 1.9920
     - 4
     - 49.8, 76
     - 92
     - 120
     - 4
     - 1.7032, 1.4152
     - 8, 749
   * - ``d4 s12 t48 w12``
     - 1.9792, 1.9894, 1.9948
     - 1
     - 37.8, 52
     - 117
     - 114
     - 4
     - 1.7018, 1.4220
     - 8, 659

The worst hit was 8 cycles and the misses at least 0.2471 a slice cycle at all 40 seeds of every variant. The bench passed 0, 2, 17 and 8 of the 40 seeds in the order of the table, and every error in the other seeds was its fill response time check (at most 96 cycles from the return). At 48 cycles and 4 entries the run with the bench's default seed fails that check too (worst 116 cycles), where it passed at 12 cycles on c0dd69b (worst 51). In the runs with grants missing the first 40 errors printed were all of that check. The lowest seed at 48 cycles, seed 15, lost 33 slots to empty credit cycles and 38 to the enqueue port.

Recommendation
--------------

- ``FILL_LATE`` stays at 48, one value for the store and the top's registers, as commit 50461bd set it. It is the only single threshold that met 1.98 updates a cycle at all 40 seeds, 1.9823 at the lowest. At 12 cycles no seed of ten met it, at 24 cycles six of ten.
- ``FILL_RSP_DEPTH`` stays at 4. At the workload the store held fills in 57 slice cycles over 40 seeds, and 8 entries change the lowest seed by 0.0014. With half the grants missing, 4 entries hold fills in 3,809 slice cycles of the window and give 1.3185 updates a cycle with a worst hit of 10, where 8 entries give 1.4185 and 8. If the figure with grants missing must stay near the 1.4 that the specification's Sizing section states, 8 entries are the change. They add to each slice four entries of 63 bits (queue ID, grants, credit and packet count) with a valid bit and a 6-bit age, and 22 more order bits, about 300 flops, which we have not synthesized.
- ``GAP_WINDOW`` stays at 8. At 48 cycles the 12-cycle window took about 13 empty cycles off at seeds 1 to 10 but not the lowest seed's losses, which come from the enqueue port, and it lengthened the time from the store write to the port (112 cycles against 106). It pays at 12 cycles, where it took about 30 off, but not enough to reach 1.98.

No RTL line changes for the sizing, since commit d3e2206 already holds these values. Three statements follow from the runs and need their owners:

- The specification's Fill responses section bounds a fill response at 64 cycles after its fill's X. At 48 cycles we measured up to 108 cycles from the store write to the port at 4 entries (115 at 8), so the bound must be restated from these runs or the threshold lowered, which costs the throughput above.
- The same paragraph places the freed port cycle about seven cycles after the empty credit cycle. It comes 9 cycles after the ingress decides it (8 after the lane's empty cycle), so a request still raised 8 cycles after its empty cycle asks for a second one.
- The bench's fill response check fails at every workload seed at 48 cycles and 4 entries, so the bench's workload run fails at commit d3e2206. Up to 120 cycles of the time it checks pass before the store, while fills wait for writeback room and returned records for a pull, so the record path's writeback room is the next cause to trace.

Not run
-------

The variants ran in Verilator only, not in the four-state simulator, and the unit benches, the fill response model and synthesis were not run on any edit. The 40-seed runs cover the four variants at commit d3e2206 and two at c0dd69b. The store write to port times count a fill response from its first write at X to the first response of its queue at the port, so a merged or taken-over response is counted once.
