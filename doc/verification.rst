Verification
============

The top-level testbench (``tb/``) drives ``vqc_top`` only through its ports and checks it against the rules of the interface note. It was written from the specification, apart from the RTL. A scoreboard keeps every queue's expected state and checks each response: the credit exactly, in credit-stream order; the grant counts, which must add up to the grants sent; per-queue order; and a ``pkt_count`` that never falls and never exceeds the enqueues accepted so far. A record memory model returns reads after a set or random delay, in or out of order, or holds the returns of chosen queues until the bench releases them (failing a hold that reaches 200 cycles), takes read data at acceptance, and checks the tags, one read per queue at a time, and no read of a queue whose write waits. Every run ends with a flush, after which each record in the memory must equal the bench's own packing of its queue's state, and every grant must have been answered.

Every run also times the fill responses. When a queue's record is accepted on ``rm_rdata`` (the bench maps the return's tag to the address of its read), the grants of that queue that are still unanswered were merged into its miss entry, since a queue being fetched is not cached. The response that answers the last of them, the fill response or the hit that took it over, must leave the port within 320 cycles, counted only while ``rsp_ready`` and ``rm_wr_ready`` have stayed high since the return. The 320 cycles are the bench's limit, set over measurement, since the specification finds no bound on this time without a limit on a slice's backlog of returned records. A fill response for grants that came after the return is timed from the return too. The bench fails a wait at its 321st cycle without waiting for the response, and prints ``FIGURE fill_wait_max_cycles`` (the worst wait of the run, warm-up included) in every run that timed one. Waits behind a held port are counted apart and not judged.

After a core reset the update ports must stay closed while any read from before the reset is still out at the record memory.

The bench reaches past the ports in one place only. The tag macro model has a stuck read cell in a package of its own, which the bench arms for one BIST run in ``test=mbist`` and disarms before traffic resumes. It applies to every tag macro, so no instance name is needed, and it works the same under the RTL and the netlists.

Bench runs
----------

Each run is one entry of the bench's plusargs and passes on its last line, ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``test=workload``
     - the sustained miss-heavy load; prints ``FIGURE updates_per_cycle``, ``FIGURE misses_per_slice_cycle`` and ``FIGURE hit_latency_max_cycles`` over a 4,000-cycle window after 2,000 cycles of warm-up
   * - ``test=same_queue``
     - back-to-back updates to one queue; bursts to one queue, one slice and one set, each hit answered within 10 cycles
   * - ``test=misses``
     - an empty way filled before any eviction; the fill timing sweeps below; merges; fills whose victim has updates in flight, with misses on the victim's queue in the following cycles while the write channel is held; hits taking over a fill response that waits in its slice while another fill response of that slice holds its register at the top and the port is held; one slice's writes on consecutive cycles; hit latency with a nearly full miss queue; misses held for 15 or 16 pending writebacks in miss entries 3 to 22, the youngest at an even and at an odd place of the writeback FIFO; an enqueue merged into the last miss entry; a fill response alone in a slice's last store entry under a grant a cycle to that slice's cached queues, which must leave within 258 cycles of the port's release through the empty credit cycle that it asks for at 48 cycles; a second fill of a queue merged into its response waiting in the last store entry; five enqueues, one a cycle, to a queue whose record holds ``pkt_count`` 262,141, once merged into its miss entry behind a held read and once cached, each of which must leave ``pkt_count`` at 262,143 and the fetched head, and the same five merged into a queue at ``pkt_count`` 0, whose head must become the first pointer; the replacement orders below, then directed and random orders in every set
   * - ``test=backpressure``
     - the merge limits (also alone as ``test=merge_limit``): ten fill responses of one slice behind a held response port, then a grant a cycle offered for 703 cycles to one more cold queue of that slice; every way of one slice valid with the write channel held, 24 grant misses, then 450 enqueues of length 1 to a cold queue of that slice and a flush after the release. Every grant must be answered once with the balance after its last grant, and the record must hold ``pkt_count`` and ``depth`` 450. Then random readiness on every port, late and out-of-order returns, AXI response back-pressure
   * - ``test=reset_core``
     - core reset in mid-traffic with an access in the first cycle after it; two resets in quick succession with reads outstanding; a reset with returns held and reads not yet accepted, then a flush that must finish
   * - ``test=reset_cfg``
     - configuration reset alone in mid-traffic: a write abandoned, masks kept, an access right after; a zero grant to every queue touched so far, so that each slice unpacks the records written before the reset with its own copy, and the final flush packs every line with it; a second configuration reset 20 cycles after a core reset, while reads from before the core reset are still due (150 to 199 cycles), whose returns must still be dropped; then a full reset clears masks and bases. Then ``MASK[0][0]`` (0x1f1f0080 over 0x1fe0007f) and ``BASE[1]`` (0x00fbb334 over 0x00b1b3c4) written with every strobe while the pin falls 1, 2 or 10 cycles after the W handshake, with the address together with the data or 2 and 3 AXI cycles after it, ``BRESP`` held back: no response, the register reads the new value if both handshakes were seen and the old one otherwise, read in the first cycle after the pin rises, and every slice's copy agrees, shown by records of format 0 and of class 1 fetched, updated and flushed under the value read back; the same for a write waiting behind a read whose data is held back, and for a write refused while updates flow; a write across a core reset alone completes with ``OKAY``; and a full reset whose pins overlap for one cycle, on either AXI phase, drops the write in flight and clears the copies; a write kept by the configuration reset behind a mask read and reaching the engine only after a core reset that follows 1 or 3 cycles later is applied without a response, and a mask write taken in the first cycle after a core reset, on either AXI phase, is answered ``OKAY`` and applied, each checked in every slice's copy through records
   * - ``test=reset_tap``
     - instruction capture, IDCODE, BYPASS and unused codes; ``trst_n`` in mid-traffic with ``tck`` stopped, then IDCODE on the first scan after
   * - ``test=flush``
     - no update accepted while a flush runs, ``FLUSH_BUSY`` shown, then a core reset and every queue fetched again under the kept masks
   * - ``test=mbist``
     - BIST refused in mid-traffic; a full run after a flush with all 34 fail bits read back clear and the record port quiet; a full run with one read cell stuck in every tag macro, which must set exactly the 16 tag ways' fail bits; aborts by ``trst_n`` and by the abort bit; traffic checked after each
   * - ``test=axi``
     - ID, reset values, write strobes, ``DECERR``, read-only writes, address and data apart, ``SLVERR`` under traffic, counters, the sticky bit set and cleared, 300 grants of one queue offered while its return is held past the memory's limit (all answered), configuration kept over a core reset
   * - ``test=codec``
     - 128 vectors under four mask sets from the reference model: formats, negative deltas, overflow and ``OVERFLOW_COUNT``; then random masks with random records, among them masks of more than 61 ones whose records must pack again under their first 61 ones
   * - ``test=mixed +seed=7``
     - random phases of load, back-pressure and memory timing, with flushes and core resets in between

``test=fill_timing`` runs the fill timing sweeps alone, ``test=replacement`` the replacement orders, and ``test=fill_bound`` drives a fill response toward its longest wait after its fill's X, as the specification's Fill responses section describes. None is among the design's runs, which are limited to twelve. ``test=fill_bound`` needs the probe below to see the fill's X, so it fails on a build without it and runs through ``make bench-fill-bound``. Besides the probe's limit it fails when the timed response leaves less than 200 cycles after its X, since the case would then no longer drive toward the bound. ``+supply=N`` sets the records held for each of the other slices (8); with 2 the timed response left after 105 cycles and the run failed on that line.

Replacement orders
^^^^^^^^^^^^^^^^^^

Each order sends grants to queues of one set of one slice, a step at a time with the engine idle in between, from an empty cache. The bench keeps the set's queues in the order of their last use and takes each fill's victim from it, as the interface defines it. A step must read exactly the queues that the order does not hold, and write back exactly the expected victims.

.. list-table::
   :header-rows: 1

   * - order
     - what it shows
   * - A B C C D E F C D E F B
     - F evicts B, the oldest after C was used third and fourth; C to F then hit, and B evicts C
   * - A B C D B A E F
     - hits on the two oldest ways, so E evicts C and F evicts D
   * - A B C D B, then E with B enqueued in every cycle, then F G
     - hits of B right ahead of E's fill and right behind it; E evicts A, F evicts C and G evicts D
   * - A B C D C, then E and F back to back, then D C E F A
     - two fills in consecutive cycles, their records held at the memory and then kept back by grants to another queue of the slice, take A and B; A then evicts D

The orders use a few sets, and each set's age matrix has logic of its own, so two phases follow in all 64 sets of all four slices, from an empty cache. In both, a set sends its next grant only after the last one was answered, so its order of use, and with it every victim, is known exactly. The sets take turns, the slices alternating, so the grants go back to back and many misses are in flight at once. Every record read must come from the miss of its set's grant. Every record write must be the set's oldest victim not yet written, because one slice's writes keep their order. At the end of each phase each miss must have been read and each victim written.

The directed phase sends every set the same 35 grants, named by way, ``----1--2-0---2--0---2-23--3-1-1--3-``. A digit is a grant to the queue held in that way, and a dash a grant to a new queue, which fills ways 0 to 3 in turn and then its victim's way. The 19 victims show the age order that each hit and fill left. We picked the steps with a small model of one set's age matrix, in which any comparator of a hit's or a fill's touch that matches the wrong ways, in any one pair, changes at least one victim. ``scripts/lru_steps.py`` runs that model on the bench's steps and fails if any of the 348 wrong touches leaves the victims unchanged; on the shorter order that ends with a hit on each way in turn (``----1230---0230---0130---0120---``) it fails with 112 unseen. Note that a matrix with a wrong bit can have no oldest way, and then gives way 0. An order that only ends with a hit on each way in turn misses such a fault whenever the expected victim is in way 0.

We tried it on a copy of the RTL in which one comparator of the hit's touch in set 45 of slice 1 saw a ``d_way`` bit stuck. With the comparator for way 2 of pair (0, 2) and ``d_way[1]`` stuck at 1, the phase failed on ``directed replacement: queue 1ea5e of set 45 of slice 1 written back, not the least recently used (2 victims due, next 1eb5f)``. It failed for all 44 of the 48 stuck inputs of that set's twelve comparators that change the touch, and the four others only let a pair's first comparator match its second way as well, which the second comparator overrides. With that same mutant moved to each set of slice 1 in turn, the run failed in all 64, 63 times in this phase and once, in set 17, already in the order A B C D B A E F. The bench without this phase passed in 12 of the 64 at its fixed seed. The fill's touch was checked in the model only. The phase prints ``bench: directed replacement orders, 256 sets, V victims checked in C cycles``, with 4,864 victims in about 9,800 cycles, so ``test=misses`` takes about 64,000 cycles and its watchdog is 72,000 cycles, where the other runs have 60,000.

The random phase goes on from the queues that the directed phase left in each set. Each set draws its grants from a pool of six queues that no other phase uses, never the queue of its last grant, for 32 steps by default (``+replacement_steps=N``). The run prints ``bench: random replacement, N steps in 256 sets, V victims checked in C cycles``.

Fill timing sweeps
^^^^^^^^^^^^^^^^^^

The slice's stages cannot be seen from the ports, so we sweep. In each trial one queue misses with a grant, and two more grants of it, back to back, are accepted at a chosen offset from a reference cycle, and the offsets step by one cycle. Each trial uses a fresh queue, one slice after the other. The memory answers 48 cycles after it accepts a read, so the reference is known before the grants are sent. The bench measures the offset that was reached at the ports, and repeats a trial that missed its offset with the grants moved by the difference, up to four times, since a closed credit port or a queued grant can delay them.

.. list-table::
   :header-rows: 1

   * - sweep
     - reference
     - condition
     - offsets that every run must reach
   * - ``SWEEP_IDLE``
     - the record's return
     - nothing else runs
     - -4 to 16
   * - ``SWEEP_BUSY``
     - the record's return
     - a grant a cycle to cached queues of the same slice, so credit hits take every slot at X and the fill response needs the credit port's hole
     - -4 to 16
   * - ``SWEEP_HELD``
     - the record's return
     - the port held by another queue's hit, and a second fill response of the slice in its register at the top
     - -4 to 16
   * - ``SWEEP_RELEASE``
     - the port's release
     - as ``SWEEP_HELD`` until the release, so the second grant's hit meets the fill response in the cycle in which the slice would send it on
     - -10 to 14 are tried; two neighbouring offsets must be reached, the first taken over and the second sent first

In ``SWEEP_RELEASE`` the credit port leaves empty cycles for any fill response that has waited ``FILL_LATE`` cycles (48) by then, and the offsets it cannot take move with the RTL (-7 and -6 in one version, 1 and 2 in the next), so this sweep is held instead to the pair of neighbouring offsets at which the outcome changes, which is the cycle of the take-over against the send. ``SWEEP_IDLE`` must show that pair too, a hit one cycle behind the fill at X taking over and a hit two cycles behind it coming after the fill response. Over the return sweeps the second grant merges into the miss entry, hits in the cycle of the fill at X or one to four cycles behind it, or comes later; over the release sweep it hits before, in or after the cycle in which the fill response leaves the slice. The scoreboard checks the order and credit of every response and that each grant is answered once. Each sweep must also show what its timing makes happen: a second grant merged into the fill (all but ``SWEEP_RELEASE``), a hit taking over a waiting fill response (all), and a fill response leaving before a later hit of its queue (``SWEEP_IDLE`` and ``SWEEP_RELEASE``). Hits are held to 10 cycles in ``SWEEP_IDLE`` and ``SWEEP_BUSY``.

The workload
------------

Both streams are always valid and ``rsp_ready`` is high, with a 48-cycle record memory. Each stream visits the slices in turn. Enqueues go to idle queues, which miss, in 95% of cases, and grants go to queues that stay cached, as the fabric scheduler grants queues that it knows to be backlogged. Each slice then misses about once in four cycles, which fills the record read port.

Every grant needs a response of its own, and the response port carries one a cycle, so at one grant a cycle the port has no spare cycle. Grants that miss are answered later by fill responses, which use the cycles that missing grants leave free and the credit port's hole for late fill responses. We run the workload with a stated share of grants going to queues that are not cached (``+grant_cold=250`` and ``500``, 25% and 50%) and report its updates a cycle and worst fill wait beside the workload's, without counting them as the workload.

The workload can also place its misses by plusargs instead of by cold draws, which we call the hot-queue miss workload. ``+pair_misses=N`` is the permille of enqueue and grant pairs that bring one miss (950 by default, which leaves room on the record read port for the misses of hot queues that lose their lines), ``+grant_miss_share=N`` the percent of those misses that grants carry, and ``+miss_order`` and ``+hit_order`` (``turn`` or ``random``) say whether misses and hits visit the slices in turn, the misses of both streams in one turn, or each draw a slice as the queue hash would. Without them the workload runs as above. With the probe, a run also prints where the window's cycles went: why each update port was closed, who asked for empty credit cycles, and what held the slices' operations at L.

``+resident_hits`` gives the second miss workload. Three queues in each of sets 0 to 31 of every slice, 384 in all, are made resident first and take every hit, and every miss goes to a queue never used before in sets 32 to 63, so fills never evict a resident queue and no miss comes from a lost line. Each update pair draws one plan that both streams follow, so a pair brings at most one miss, and ``+pair_misses`` is 1000 unless given. Enqueue lengths are 0 to 15, grants to new queues 1 to 300, and grants to resident queues 1 to 300 of either sign.

``make bench-conditions`` runs both workloads at 0, 25, 50, 75 and 100% of the misses from grants, with the misses in turn and at random, at pair rates of 500, 750 and 950 (hot queues) or 500, 750 and 1000 (resident queues), each at seeds 1 to ``BENCH_CONDITION_SEEDS`` (100), on the probe build below. It prints the lowest and highest updates a cycle, the range of misses a slice cycle and the slowest hit of each workload and of each load over both workloads, which the interface note's throughput table gives, and lists every failed run with its first error. Those runs hold the fill wait from the record's return to the bench's 320 cycles too, and 11 of the 6,000 fail on it alone (369 cycles at most, all with the misses at random slices), while the wait from the fill's X stays within 131 cycles against 258.

``make bench-figures`` runs the workload at seeds 1 to 40 and at both shares, two runs at a time with ``BENCH_THREADS=2``, and prints one row a run. It fails when a run fails, or when a seed's run stays below 1.98 updates a cycle or 0.23 misses a slice cycle or has a hit slower than 10 cycles. It builds the bench with ``VQC_STORE_PROBE`` defined, which adds the bench's only references into the engine, each named once in a macro of the testbench: the valid bits of each slice's fill response store (``FILL_STORE_VALID``), the fill at X that writes a response and its queue (``FILL_STORE_ANSWER``, ``FILL_STORE_QID``), the valid bits of each slice's miss entries (``MISS_ENTRY_VALID``), and the update ports' hold, empty credit cycle and hit room flags, the fill response registers and the issue conditions of each slice's arbiter (``INGRESS``, ``EGRESS``, ``SLICE_IN``). The run then prints:

- each slice's store high-water mark and ``FIGURE fill_store_high_water``;
- ``FIGURE fill_x_wait_max_cycles``, the longest time from a fill's X to the first response of its queue on the port, with ``rsp_ready`` high since the X. A wait over the specification's bound of 258 cycles fails the run, at the port or at its 259th cycle (``+fill_x_wait_limit=N`` sets another limit);
- ``FIGURE miss_lifetime_mean_cycles`` and ``FIGURE miss_lifetime_max_cycles``, from a miss entry's allocation at X to its fill's X, for the entries allocated in the window.

The design's runs leave the probe out, since they see the ports alone and also run on netlists.

Results
^^^^^^^

We ran the design's twelve runs and ``test=fill_timing`` in Verilator, first on the RTL that still held fill responses in a shared queue at the top (commit e345257, with the bench of commit 8a8b5c4), then on the RTL with the fill response store as it stood at commit e898578. The RTL of commit dfaee87, with the record port core wired straight to the slices and new scan chains, gave the same results and figures in every run. Each error count is the bench's own; ``ERROR`` lines stop at 40 a run. These runs judged the fill wait against an earlier bound of 96 cycles. The sizing runs then showed that no late threshold meets 96 together with 1.98 updates a cycle (the fill store sizing record in runs/), and the bound became 320 cycles from the return. With it and the BIST limit of 5,500 cycles, the sign-off bench passes all its runs at commit 6d4126e (worst fill wait 101 cycles in those runs).

.. list-table::
   :header-rows: 1

   * - run
     - e345257
     - e898578
     - worst fill wait, e345257 / e898578
     - first failing line on e898578
   * - ``workload``
     - FAIL, 73
     - FAIL, 5
     - 221 / 116
     - ``queue 1ff60: record returned in cycle 1401, grants 1 to 1 still unanswered after 96 cycles``
   * - ``same_queue``
     - PASS
     - PASS
     - 24 / 30
     -
   * - ``misses``
     - FAIL, 2
     - FAIL, 10
     - 71 / 109
     - ``queue 1370c: grants merged before its record returned in cycle 28237 answered 97 cycles later``
   * - ``backpressure``
     - FAIL, 1
     - PASS
     - 99 / 37
     -
   * - ``reset_core``
     - FAIL, 4
     - FAIL, 54
     - 115 / 131
     - ``queue 1ff5d: record returned in cycle 1764, grants 1 to 1 still unanswered after 96 cycles``
   * - ``reset_cfg``
     - FAIL, 187
     - FAIL, 116
     - 209 / 196
     - ``queue 1debf: record returned in cycle 1158, grants 1 to 1 still unanswered after 96 cycles``
   * - ``reset_tap``
     - FAIL, 349
     - FAIL, 81
     - 236 / 221
     - ``queue 1fffc: record returned in cycle 7153, grants 1 to 1 still unanswered after 96 cycles``
   * - ``flush``
     - FAIL, 74
     - FAIL, 27
     - 164 / 126
     - ``queue 1ffb8: record returned in cycle 1199, grants 1 to 1 still unanswered after 96 cycles``
   * - ``mbist``
     - FAIL, 161
     - FAIL, 45
     - 161 / 182
     - the same line as ``flush``, whose first phase it shares
   * - ``axi``
     - PASS
     - PASS
     - 78 / 83
     -
   * - ``codec``
     - PASS
     - PASS
     - 25 / 37
     -
   * - ``mixed +seed=7``
     - FAIL, 47
     - FAIL, 6
     - 154 / 119
     - ``queue 1408d: record returned in cycle 2535, grants 1 to 1 still unanswered after 96 cycles``
   * - ``fill_timing``
     - FAIL, 2
     - PASS
     - 27 / 62
     -

On e345257 every failure is the fill wait bound, which that design did not have, except in the idle and busy sweeps, which found no take-over, since its fill responses left the slice at once. On e898578 every failure is the fill wait bound and nothing else. Its sweeps pass: the idle sweep has one take-over, at the single offset between the second grants that merge into the fill and those that come after its fill response, the busy sweep 16, the held sweep 15 and the release sweep 9, and 49 hits took over fill responses in ``misses``. There the late responses come from the two phases that load one slice with fill responses, every grant going to missing queues of slice 2, and 32 returns of slice 3 that the memory answers back to back after holding them. One slice's fill responses leave the port exactly 4 cycles apart, the loop of its single fill credit through its register at the top, so the 32 leave 16 to 109 cycles after their return. A copy of the store of commit 7bf75e4 whose take-over left the entry in place was caught in the idle sweep (``response for queue 11837 answers 2 grants, 1 waiting``) and in the workload.

The workload (``make bench-figures``). Commit 2c74047 has the merge limits and least recently used replacement; the later commits change the configuration engine's resets and how the LRU matrix is written, not the order, and give the sign-off bench the same workload figures:

.. list-table::
   :header-rows: 1

   * - RTL
     - runs
     - updates a cycle
     - misses a slice cycle
     - worst hit
     - worst fill wait
     - store high-water
   * - 2c74047
     - seeds 1 to 40
     - 1.9795 to 1.9940, below 1.98 at seed 4
     - 0.2467 to 0.2500
     - 8
     - 97 to 231
     - 4 at every seed
   * - 2c74047
     - ``+grant_cold=250``
     - 1.6863
     - 0.2414
     - 8
     - 236
     - 4 in every slice
   * - 2c74047
     - ``+grant_cold=500``
     - 1.2660
     - 0.2051
     - 10
     - 186
     - 4 in every slice
   * - e898578
     - seeds 1 to 40
     - 1.9823 to 1.9952
     - 0.2472 to 0.2500
     - 8
     - 98 to 231, above 96 at every seed
     - 4 at 39 seeds, 3 at one
   * - e898578
     - ``+grant_cold=250``
     - 1.6925
     - 0.2436
     - 8
     - 236
     - 4 in every slice
   * - e898578
     - ``+grant_cold=500``
     - 1.3185
     - 0.2131
     - 10
     - 181
     - 4 in every slice
   * - 98363b3
     - seeds 1 to 40
     - 1.9565 to 1.9717
     - 0.2479 to 0.2500
     - 8
     - 44 to 146, above 96 at 23 seeds
     - 4 at 33 seeds, 3 at 7
   * - 98363b3
     - ``+grant_cold=250``
     - 1.6730
     - 0.2483
     - 8
     - 151
     - 4 in every slice
   * - 98363b3
     - ``+grant_cold=500``
     - 1.3587
     - 0.2400
     - 8
     - 139
     - 4 in every slice

The two versions differ in the wait after which a fill response asks for an empty credit cycle, 12 cycles at 98363b3 and 48 at e898578. At 12 no seed reached 1.98 updates a cycle and 23 of 40 broke the 96-cycle bound; at 48 every seed meets the workload's three targets and every seed breaks the bound. Neither meets both, so the bound or the way fill responses reach the port is still open.

The specification has since derived the wait after the fill's X and kept 320 cycles from the return as the bench's limit. On the RTL of commit c38953a, ``make bench-figures`` gives the same updates, misses, worst hits and waits from the return as e898578 in every run of the table above, and with the probe's new figures:

.. list-table::
   :header-rows: 1

   * - runs
     - fill's X to port, worst
     - miss entry lifetime, mean
     - miss entry lifetime, worst
   * - seeds 1 to 40
     - 75 to 118
     - 68.0 to 93.3, 81.0 over all 159,151 entries
     - 96 to 203
   * - ``+grant_cold=250``
     - 82
     - 91.1
     - 198
   * - ``+grant_cold=500``
     - 45
     - 92.4
     - 205
   * - ``test=fill_bound`` (``make bench-fill-bound``)
     - 224
     -
     -

The check of the wait after X was seen to fail on a bad limit. ``make bench-fill-bound BENCH_FILL_BOUND_ARGS=+fill_x_wait_limit=223`` ends in ``BENCH FAIL`` after ``ERROR cycle 1301: queue 19aab: fill at X in cycle 1077 answered on the port 224 cycles later, over 223``, and the workload at ``+seed=11`` fails with ``+fill_x_wait_limit=117`` on queue 1ff6d, answered 118 cycles after its X.

Other checks
------------

- Unit benches (``make unit``) for the codec, the slice pipeline and miss queue, the top's units, and the TAP and BIST, each ending in ``N passed, N failed``. Each was seen to fail on a mutated copy of its RTL.
- The reference model's tests (``make model-test``), including a check that the committed vectors equal what the model generates.
- The Murphi models of the record protocol and of the slice pipeline (``make model``), described in the model-checking note.
- Sign-off's bench, coverage and mutant checks, which run the bench above.

Gate-level simulations
----------------------

``make gate`` runs the simulator on the layout netlists, in four states from X and without timing, with the kit's cell models and our behavioural macro models. The netlists are written from the routed databases (``6_final``) once they exist and from the placed ones (``3_place``) until then. ``GATE_SLICE_ODB`` and ``GATE_TOP_ODB`` name other databases. The kit models only its R cells, so the L and SL cells take the same models under their own names. Flop and latch outputs get 10 ps, so that a flop behind more zero-delay clock buffers than the flop that drives it still takes the data from before the edge.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
   * - ``gate-scan-slice``
     - shift (``scan_en`` high, 100 MHz) through all 28 chains of the slice netlist
   * - ``gate-scan-top``
     - shift through the top's own chains and the four slices' chains from the top's scan ports, on the top netlist with the slice netlist in each copy
   * - ``gate-mbist-good``
     - BIST of all 34 macros started through the TAP (``tck`` 50 MHz, off the 1 GHz core clock's grid), status read back through the TAP until done, every fail bit clear, done within 20,000 core cycles, update ports closed and record port quiet while it runs
   * - ``gate-mbist-stuck``
     - the same run with one cell stuck in one macro (``GATE_STUCK_MACRO``, ``GATE_STUCK_CELL``), which must be the only macro reported failing
   * - ``gate-xcheck-rtl``, ``gate-xcheck-netlist``
     - no control output unknown in any cycle from the release of reset through 300 idle cycles, 2,000 cycles of traffic and 300 more

Chain lengths come from the netlist. ``tb/gate/scan_chains.py`` follows each ``scan_in`` port through repeaters, scan flops and lockup latches to its ``scan_out`` port, into and out of each slice copy, and counts the flops and the inversions (every SDFH flop inverts, having only QN). It fails when a chain does not end on its own port, when a scan flop is on no chain or on two, or when a chain's length, first flop or last flop differs from the layout flow's chain report. Each chain then takes a pseudo-random sequence of its own, and its output must show that sequence, inverted where the chain inverts, exactly its length in cycles later, with no X. The testbenches also stop on a netlist whose scan ports differ in number from the RTL's, which the connection itself does not check.

The stuck-cell models (``models/stuck/``) are our macro models with one read bit forced, in the instance whose path ends with ``+stuck_macro``. The testbench names each fail bit by the MBIST_STATUS table of "Interface of vqc_top", section "Test access port".

The control outputs checked are ``enq_ready``, ``crd_ready``, ``rsp_valid``, ``rm_rd_valid``, ``rm_rdata_ready``, ``rm_wr_valid``, the five AXI valid and ready outputs and ``tdo`` at the top, and each slice's credits, response flags, refetch, writeback and status valids, ``bist_done`` and ``bist_fail``. The top has no ``tdo`` enable. The traffic covers enqueues and grants to random queues with random back-pressure, record reads returned after 48 cycles, writebacks, AXI reads and writes and an IDCODE scan.

Results
^^^^^^^

We ran these on the slice placed from commit bc7c76b and on the top placed from the same commit in a separate build, since the shared top placement then predated the 28-chain slice. ``make gate`` took 30 s on 2 threads.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - figures
   * - scan, slice
     - ``SCAN PASS``
     - 28 chains of 342 to 343 flops, 9,596 flops, 407 shift cycles
   * - scan, top
     - ``SCAN PASS``
     - 122 chains of 342 to 441 flops, 42,794 flops, 123 lockup latches, 505 shift cycles
   * - BIST, good macros
     - ``MBIST PASS``
     - 34 macros pass, ports reopen 2,576 core cycles after the start's Update-DR (closed for 2,570), done on the 4th status read
   * - BIST, stuck cell
     - ``MBIST PASS``
     - ``u_slice2.u_tag.u_way1`` word 37 bit 13 stuck at 1, only that macro fails (MBIST_STATUS bit 21), same cycle counts
   * - unknowns, RTL
     - ``XCHECK PASS``
     - 2,600 cycles with 649 enqueues, 1,213 grants and responses, 1,856 record reads, 862 record writes and 4 AXI reads
   * - unknowns, netlist
     - ``XCHECK PASS``
     - the same cycles and the same counts as the RTL

A slice netlist with the clock tree of a trial run (``4_cts``) also passed the slice scan, both BIST runs and the netlist check for unknowns.

Each check was seen to fail on a bad input. A chain table with one chain a flop long, one short and one with its inversion flipped gave ``SCAN FAIL: 3 of 28 chains, 131 wrong bits``. The top placed before the slice had 28 chains left 2,736 slice flops on no chain. A stuck cell without its expected fail bit gave ``MBIST FAIL``. An AXI slave whose read valid lost its reset gave ``XCHECK FAIL: 4 cycles with an unknown control output``.

The top's 10 chains hold 441 flops each, above the 350 that the specification allows for a chain and 29% longer than the slice's, so the scan run passes on a chain plan that misses its limit. The routed netlists have not been run yet.

Own checks
----------

Sign-off does not judge the scan chain plan, the floorplan targets, the hold buffer share, the IR drop that the two levels add up to, or timing across the hierarchy. Short scripts in ``scripts/`` hold the layout to these targets. Each prints a ``PASS`` or ``FAIL`` line per item, and its last line gives the verdict. A missing file, an unreadable entry or a missing section fails, and so does a timing session that stops. ``make checks`` runs all of them on the routed levels (each level's final DEF, netlist and parasitics from the flow, and the IR figures of each level's sign-off run), and ``make checks CHECK_STAGE=placed`` on the placed ones. ``make checks-cases`` runs every script on its bad inputs in ``tests/cases/checks`` and passes only when each fails on its own item, and when a good chain pair and a good two-level netlist pass.

.. list-table::
   :header-rows: 1

   * - script
     - what it checks
     - inputs
     - bad input that fails it
   * - ``chain_report.py``
     - Each chain's level, length, first and last flop and every lockup latch (at the level's edge, or between the core clock tree and the AXI gated branch). Chains of at most 350 flops, all within 5% of the longest of both levels, none ending on a synchronizer's first stage, a latch at every chain end and clock branch change, the chain counts of the RTL package, every scan flop on one chain, and each top scan port pair through one slice chain.
     - both levels' DEFs, the RTL for the synchronizer instances
     - generated chains of 351 flops, a top chain one flop short, a chain ending on ``u_tap_sync.first_q``, a branch change without a latch, and the counts of the package against a two-chain slice
   * - ``utilization.py``
     - Standard cells with taps plus macros over the partition's area. Fill and decap are left out.
     - the slice DEF and the LEFs
     - a 12 um square partition holding a 64x28 macro (61%), and a missing DEF
   * - ``channel_widths.py``
     - The gap between each pair of neighbouring slices, at most 10 um, with all four slices inside the die and apart.
     - the top DEF and the slice LEF
     - slices 20 um apart
   * - ``slvt_share.py``
     - SLVT cells at most 32% of the standard cells of the slice, of the top's own, and of four slices with the top. Taps, fill, decap and macros are left out.
     - both DEFs and the LEFs
     - a slice with two SLVT cells of three
   * - ``hold_buffers.py``
     - Hold buffer area under 10% of the standard cell area, per mode and level. Hold repair names its buffers ``hold<N>``. In each mode, a buffer counts when one of that mode's hold checks is timed through it (its output has a finite hold slack), so a buffer that serves only shift paths does not count in the functional mode. The share of all hold buffers is printed too.
     - each level's netlist, fast-corner Liberty and parasitics, and the level's SDC of each mode
     - eight hold buffers between two flops (58%), which pass in a mode that sets that path false for hold
   * - ``instance_total.py``
     - Placed instances, four slices and the top's own with taps, macros apart, against the estimate of about 120,000. The estimate is no bar, so only an unplaced or unreadable layout fails.
     - both DEFs and the LEFs
     - a DEF whose component list is shorter than its count
   * - ``flat_timing.tcl``
     - Setup and hold WNS and TNS of the linked engine with each slice copy's parasitics read under its instance, per mode and corner, in OpenSTA, failing on negative slack. The wires are read before the constraints with the tree marked built, so that the port budgets count from the routed trees' mean arrival as in sign-off, and again after them for the output loads. The slices' tag and state macros get the same 10% derate as the top's record buffers, since their views are typical only.
     - both levels' netlists, each level's SPEF per corner, the top's SDC of each mode, one session for each mode and corner, four at a time
     - a two-level netlist under 200 ps of hold uncertainty, and a missing SPEF
   * - ``ir_share.py``
     - The slice's and the top's worst static drop added per rail and scaled by 1.25 to the workload's power, at most 3%.
     - each level's ``report.json`` from sign-off
     - drops of 0.55% and 2.6% on VDD (3.94% scaled), and a missing report

For the utilization target the documents give the value, 56%, and the outline derived from it. We take the band as 50 to 56% on the placed slice, which still has the 10% growth for the tree and repair to come, and 54 to 58% on the routed one.

Results
^^^^^^^

On the run of commit 0c65980 (the steps of ``make signoff`` on a fresh clone, in the merge limits' layout record in runs/) every own check passed on the routed levels: chains of 312 to 322 flops, 3.1% apart, with 39 lockup latches; the slice at 56.8% of its outline (55.8% placed); channels of 9.960 and 9.888 um; SLVT 3.1% of the engine's cells; hold buffers at most 0.93% of the slice's and 4.70% of the top's cell area; 225,882 placed instances; flat timing in every mode at both corners, at worst +19.8 ps setup and +4.0 ps hold at the slow corner and +12.5 ps hold at the fast one; and the summed drops at 1.25 times the workload's power at 2.17% on VDD and 2.25% on VSS.

What is not checked yet
-----------------------

- The test-mode branch of the reset synchronizer and the saturation of the status counters.
- BIST fault detection through the ports is covered for one stuck cell in every tag macro by the
  sign-off bench and for one cell of one tag macro on the routed netlist by ``make gate``; the
  state and record buffer macros rest on the BIST unit bench.
- The DRC deck runs on a sample of each level's windows.
