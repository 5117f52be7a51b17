Sign-off of the function checks
===============================

Sign-off's lock, design, bench, mutant and coverage checks were run on the RTL and bench of the trial netlist. The layout checks have not run.

Lines from the reports:

.. code-block:: text

   vqc_top, --only lock,design,bench, commit a2812d1 with the workload change of 39ac27d
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 27 s
   PASS  bench        15 of 15 items passed, 258 s
   figures: bench_updates_per_cycle=1.991 bench_misses_per_slice_cycle=0.2485 bench_hit_latency_max_cycles=9

   vqc_top, --only mutants, commit 3038789
   all      pass  90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   control  pass  80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

   vqc_top, --only coverage, commit 3038789
   PASS  coverage     3 of 3 items passed, 269 s

   vqc_slice, --only lock,design,bench, commit 3038789 (tested through the top's bench, as vqc_tb.dut.u_slice0 to u_slice3)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 31 s
   PASS  bench        15 of 15 items passed, 236 s

The first mutant run, at commit a2812d1, caught 24 of 30 in the general draw (80%). Better tests then caught three of the six survivors: the line bypass one write older than W, the in-flight count of the miss queue's free-entry rule, and the enqueue lane's idle flag in the quiesced status. Three survive: the compare of a March engine in the cycle after an abort, whose fail bits the interface leaves undefined after an abort, and two that only change which returned record is transferred first, an order that the specification leaves free.

The first mutant run could not start at all: reading the RTL as the mutant check does, a mask or base read over AXI returned only its low byte, because of a variable part-select in the read capture. Commit 4196e23 changed it to constant selects.

The slice's mutants
-------------------

The slice's bench is the top's bench, which reaches the slice as ``vqc_tb.dut.u_slice0`` to ``u_slice3``. Its first whole sign-off caught 23 of 30 mutants in the general draw (76.7%, at least 85 needed) and 17 of 20 in control logic. Six survivors sat in the logic of single miss entries, five of them in entries 15 to 31. The miss queue takes its lowest free entry, so the bench had used the high entries only for misses that wait for nothing, and had never held a miss there for a pending writeback. A seventh changed the deposit network only past the payload's end.

Commit 6e1ab90 adds three directed phases. In ``test=misses`` the write channel is held while 15 or 16 fills each evict a line of their own set, padding misses whose returns are held take the low entries, and each victim's queue then misses and is held in entries 3 to 22, its victim joining the writeback FIFO in order. The bench counts each slice's accepted writes, so it places the youngest held victim once at an even and once at an odd FIFO place. In a second phase 32 grant misses with held returns fill the miss queue, and an enqueue to the last queue waits for the credit reserve and merges into entry 31. In ``test=codec`` random masks take random records. Format 0 is the first 61 ones of a dense format 7, so the state of every format 7 record must pack again in format 0.

.. list-table::
   :header-rows: 1

   * - mutant
     - change at the ports
     - caught by
   * - 1, entry 22's FIFO place read with bit 0 set
     - a held miss whose victim is the youngest write, at an even place, asks for its record at once and gets the old one
     - held misses, youngest at an even place (wrong credit in the fill response)
   * - 21, entry 17's place written into entry 25
     - entry 17 keeps a stale place and is released before its write
     - held misses in entries 3 to 18
   * - 23, entry 15 never marked held
     - the held miss never asks for its record and its grant is never answered
     - held misses in entries 3 to 18 (drain times out)
   * - 100, entry 18's place written on a merge instead of on allocation
     - as 21, for entry 18, which holds the youngest victim there
     - held misses in entries 3 to 18
   * - 24, entry 31's first pointer read from entry 30
     - the fill of entry 31 takes entry 30's first pointer as ``head``
     - enqueue merged into the last entry (final record)
   * - 11, a first-stage deposit switch always crossing for its upper output
     - payload bit 14 reaches a mask position past the payload's end, only with more than 64 ones in the mask and 15 in its low half; the record drops it unless the state packs under another format
     - random codec round (record written in format 7, expected in format 0)

Each was applied by hand to a copy of the RTL and failed its run with seed 1, and all but 23 also with seeds 2 to 5, at which both runs pass on the RTL as it is. Four survive, and we leave them:

- 6 turns off the compare of the slice's tag March engine. With fault-free macros every compare passes, so no port of the engine shows it. The March unit bench catches it with a planted mismatch (``FAIL last-read mismatch gives fail 00, expected 10``), but the sign-off bench has only fault-free macro models.
- 94 takes the core reset off the tag March engine's done flag. The slice's done is the AND of both engines' flags, and a core reset clears the state engine's flag, which only a new start sets again, while that start clears the tag flag too. So the slice's ``bist_done`` never differs. The March unit bench, which sees the engine's own flag, fails on it (``FAIL reset clears done and fail``).
- 103 forces the writeback-pending FIFO's empty flag. The top's writeback buffer, its address FIFOs and its acknowledgment register already cover every record from its first beat until the record memory accepts it, and the slice's record FIFO covers it before that, so only ``QUIESCED`` rises a few cycles sooner after the last write is accepted. Both are after every write was accepted, which is all the interface asks of it.
- 25 clears bit 4 of entry 2's offset into the FIFO. An entry whose write was acknowledged k writes ago then still counts as pending while the FIFO holds more than 16 - k writes. Right after its acknowledgment that needs a full FIFO, so a fill's victim must join a full FIFO on the edge of the acknowledgment. The read is then only late, and the interface sets no bound on it beyond the write's acceptance.

.. code-block:: text

   vqc_slice, --only bench,mutants, commit 6e1ab90
   PASS  bench        15 of 15 items passed, 551 s
   PASS  mutants      2 of 2 items passed, 885 s
   all      pass  93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   control  pass  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   figures: bench_updates_per_cycle=1.9863 bench_misses_per_slice_cycle=0.2461 bench_hit_latency_max_cycles=8

The twelve runs take 11.2 s of processor time together, against 9.3 s before. ``test=misses`` goes from 1.1 s to 2.1 s and ``test=codec`` from 0.3 s to 0.5 s.

The second whole run of the slice's mutants, on commit c3754cb, caught 26 of 30 in the general draw (86.7%) and 18 of 20 in control logic (90%), so it passed its bars with six survivors. The draw numbers have moved since the first run: 7, 29, 95 and 103 are the four left above (6, 25, 94 and 103 then), and 4 and 24 are new, both in the fill response store's last entry.

.. code-block:: text

   vqc_slice, --only mutants, commit c3754cb
   PASS  mutants      2 of 2 items passed, 506 s
   all      pass  86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   control  pass  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   survivor 4 (all): rtl/fill_response_store.sv:226: 'entry_wait[entry] == WAIT_W'(LATE - 1)' stuck at 0 ...
   survivor 7 (all): rtl/mbist_march.sv:132: u_slice_mbist.u_state_march.abort stuck at 1 in '!abort', in the logic of u_slice_mbist.u_tag_march.check_q
   survivor 24 (all): rtl/fill_response_store.sv:144: '!sent[entry]' inverted, in the logic of u_update.u_fill_response_store.merge_base
   survivor 29 (all): rtl/missq.sv:195: bit 4 of 'pointer - head' stuck at 0, in the logic of u_missq.pending_now
   survivor 95 (control): rtl/mbist_march.sv:158: '!rst_n' stuck at 0, in the logic of u_slice_mbist.u_tag_march.done_q
   survivor 103 (control): rtl/wb_pending.sv:75: u_missq.u_wb_pending.empty stuck at 1

Mutants 4 and 24 act on store entry 3 alone, and 29 on miss entry 2 alone. The store takes its lowest free entry, so the bench had never left a response alone in entry 3, nor merged a fill into one waiting there.

Commit 11ef743 adds three directed phases:

- ``test=misses``, late fill in the last entry. The port is held with one fill response of slice 1 shown and the next in the slice's register at the top, and four more fills of the slice take its four store entries in turn. Grants of those queues then lead a grant a cycle to cached queues of the slice, so every slot at X is a hit, and none of the other responses waits 48 cycles. The fourth response is left alone in entry 3 with the fill credit back, and can only leave through the empty credit cycle that it asks for at 48 cycles. It must leave within 258 cycles of the port's release. It left after 51.
- ``test=misses``, merged fill in the last entry. The same four responses take the store of slice 2, hits take over the first three, and four enqueue misses of the fourth queue's set evict it while the port stays held. Its next grant misses, so its second fill merges into its own response waiting in entry 3, which must then answer both grants.
- ``test=mbist``, a full BIST run with one read cell (word 37, bit 13, stuck at 1) in every tag macro, after the clean run. MBIST_STATUS must show done with exactly the 16 tag ways' fail bits. The fault sits in the tag macro model, in a package that the bench arms for this run alone.

.. list-table::
   :header-rows: 1

   * - mutant
     - change at the ports
     - caught by
   * - 4, store entry 3's late compare stuck at 0
     - a fill response alone in entry 3 never asks for an empty credit cycle, so it waits for as long as hits take every slot of its slice
     - late fill in the last entry (``the fill response of queue 168dc still waits 258 cycles after the port's release, with every credit slot of its slice taken by a hit``)
   * - 24, store entry 3's ``!sent`` inverted in the merge base
     - a fill merging into the response waiting in entry 3 drops the grants that it held, so the response answers one grant with the credit of two, and the other is never answered
     - merged fill in the last entry (``response for queue 172c5 (grants 1 fill 1): credit 00009a, expected 000052``, then the drain times out)
   * - 7, the tag March engine's compare held off
     - a faulty tag macro passes BIST
     - stuck cell run (``MBIST_STATUS 0000000009, expected 00f0f0f0f1, done with the tag ways failing``)

Each was applied by hand to a copy of the RTL outside the repository (for entry 3 or the tag engine alone, as the draw places it) and failed its run as shown, while the RTL as it is passes.

Three survive, and we leave them:

- 29 clears bit 4 of miss entry 2's offset into the writeback-pending FIFO. The cut only matters for an entry that is still held after its write was acknowledged, since a pending place lies fewer than 16 places past the head. A held entry is released in the first cycle after its acknowledgment unless a lower entry is released in the same cycle, and one acknowledgment a cycle frees one queue, so that never happens. In that cycle the cut offset reads 15, which is still pending only with 16 writes in the FIFO. The FIFO's room is reserved at L for every victim, so a FIFO of 16 has no victim in flight, and the acknowledgment leaves at most 15. The first analysis above missed the reservation. So the mutant's difference is unreachable. A probe on a scratch copy over the twelve runs found no counter-case, though it saw little: entry 2 was held in only 20 cycles, the cut offset never disagreed there, and the reserved count never fell below the FIFO's count.
- 95 takes the core reset off the tag March engine's done flag. The reasoning above still holds: the slice's ``bist_done`` is the AND with the state engine's flag, which the core reset clears and only a start sets again, and every start clears the tag flag too. No bench can see it at the slice's ports. The March unit bench catches it.
- 103 forces the writeback-pending FIFO's empty flag. A probe on the engine's quiesced signal over the twelve runs showed it rising 5 cycles after the last write's acceptance in 51 cases on the RTL and 4 cycles after it in 48 cases with the mutant, with the later rises unchanged. It always rises after every write was accepted, which is all the interface asks of ``QUIESCED``, so this is a freedom of the interface and no test should fix the cycle.

The rerun on commit 11ef743:

.. code-block:: text

   vqc_slice, --only bench,mutants, commit 11ef743
   PASS  bench        15 of 15 items passed, 461 s
   PASS  mutants      2 of 2 items passed, 729 s
   all      pass  96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   control  pass  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   survivor 29 (all): rtl/missq.sv:195: bit 4 of 'pointer - head' stuck at 0, in the logic of u_missq.pending_now
   survivor 95 (control): rtl/mbist_march.sv:158: '!rst_n' stuck at 0, in the logic of u_slice_mbist.u_tag_march.done_q
   survivor 103 (control): rtl/wb_pending.sv:75: u_missq.u_wb_pending.empty stuck at 1
   figures: bench_updates_per_cycle=1.9912 bench_misses_per_slice_cycle=0.2488 bench_hit_latency_max_cycles=8 bench_fill_wait_max_cycles=101

The twelve runs take 13.7 s of processor time together on commit 11ef743, against 12.5 s on c3754cb, measured side by side four at a time on a loaded machine. ``test=misses`` runs 956 cycles longer (4.1 s to 4.2 s) and ``test=mbist`` 6,832 cycles longer (1.7 s to 2.3 s), and the other runs are unchanged but for noise.

The top's mutants use the same bench, so we ran them before and after as well. The stuck cell run catches 2, the top's own draw of the tag engine's compare enable in slice 0. Five survive there, which this work did not take up: 1 in the hit response queue's bank select, 10 in the writeback buffer's write enable, 91 in a fill buffer's clear, 97 in the flush walk's drain condition and 106 in the fill age compare.

.. code-block:: text

   vqc_top, --only mutants, commit c3754cb
   all      pass  90 % (at least 85), 27 of 30 caught (4 others proved equivalent)
   control  pass  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

   vqc_top, --only mutants, commit 11ef743
   PASS  mutants      2 of 2 items passed, 985 s
   all      pass  93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent)
   control  pass  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

The top's mutants
-----------------

We took up the five survivors of the top's draw at commit befdb6a. Each was worked through the RTL, and a probe on a scratch copy of the RTL outside the repository watched the state that the mutant would need over the twelve runs. No port shows any of them, so the bench is unchanged and all five stay as survivors.

.. list-table::
   :header-rows: 1

   * - mutant
     - change at the ports
     - verdict
   * - 1, hit response queue bank 4's ``b >= write_bank_q`` stuck at 1
     - none. The queue has 5 banks of 2 rows, and the write bank steps by the arrivals modulo 5 from 0 at the core reset, so it is never above 4 and the compare is always true for bank 4
     - unreachable (the probe saw no write bank above 4)
   * - 10, the writeback buffer's write enable stuck at 1 at the macro
     - none. In functional use the extra write lands on the word at the write pointer of one slice's quarter, which is free, since a slice sends a record only with a place in its writeback-pending FIFO of 16 and a quarter has 32 words. A real write fills the word before it is read. In BIST the March engine writes the value it expects at the word that it reads, and the macro returns the old word, so every compare is unchanged, and the buffer pointers are cleared when BIST exits
     - unreachable (the highest fill of a quarter was 15 records)
   * - 91, the miss queue's request list not cleared while the slice's macros are on BIST
     - none. A start is accepted only when the engine is quiesced, so every miss queue is empty and a request belongs to an allocated entry. The list is then empty with its head equal to its tail, and with the update and record ports closed nothing is added until BIST exits. A ring left at another position behaves alike
     - unreachable (12,386 cycles of BIST per slice in ``test=mbist``, never with a request)
   * - 97, the flush walk's ``!flush_walk`` stuck at 0 in the drain start
     - none. The top sends one flush pulse per flush, and a flush ends only when the engine is quiesced, which needs every slice's walk to be over. A new pulse also waits for a new ``CONTROL.FLUSH`` write and the settle cycles, so no pulse reaches a slice during its walk
     - unreachable (36 flush pulses over the twelve runs, none during a walk)
   * - 106, the fill age compare stuck at 1 in ``fill_aged``
     - only timing. A ready fill now goes ahead of an aged enqueue in a slot that no credit takes. The enqueue issues later, and its pause request stays raised until it does, so the top may leave one more empty credit cycle
     - a freedom of the interface, see below

Mutant 106's case arose in 31 slots over the twelve runs, and with the mutant applied to every slice every run passes. The workload's figures do not move (1.9915 updates a cycle, 0.25 misses a slice cycle, worst hit 8 cycles, fill wait 116 cycles), and ``test=misses`` ends 52 cycles sooner. At the ports it only moves the cycle in which an enqueue is applied against the grants of its queue, and the order between the two streams is free, as the interface's Ordering section states, where ``pkt_count`` must only never fall and never exceed the enqueues accepted. The interface sets no bound on an enqueue's wait, and it does not say in which cycles the update ports close outside a flush, BIST start or late fill response. A fill only goes sooner, so the fill response bounds still hold. It would show on the slice's ``upd_crd_pause``, which stays raised after a fill took the empty cycle, but the sign-off bench sees the top's ports alone. A check at the top would fix a cycle that the interface leaves free, so we leave it.

The check reports all five as survivors and none as proved equivalent. The reasoning for 1, 10, 91 and 97 rests on the states reachable from the core reset, which its proof from a start of zeros did not settle. The twelve runs take 11.2 s of processor time together, as before, since the bench is unchanged.

.. code-block:: text

   vqc_top, --only bench,mutants, commit befdb6a
   PASS  bench        15 of 15 items passed, 243 s
   PASS  mutants      2 of 2 items passed, 1165 s
   all      pass  93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent)
   control  pass  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
   survivor 1 (all): rtl/egress_hit_queue.sv:73: 'BANK_W'(b) >= write_bank_q' stuck at 1, in the logic of u_egress.u_hit_queue.g_bank[4].row
   survivor 10 (all): rtl/sram_state_128x64.sv:32: u_recport.u_writeback_buffer.macro_wen stuck at 1 at pin wen_in of u_recport.u_writeback_buffer.u_macro
   survivor 91 (control): rtl/missq.sv:435: u_slice0.u_missq.u_fill_buffer.clear stuck at 0 in '!rst_n || clear', in the logic of u_slice2.u_missq.request_count
   survivor 97 (control): rtl/slice_in.sv:292: u_slice2.u_slice_in.flush_walk stuck at 0 in '!flush_walk', in the logic of u_slice2.u_slice_in.flush_drain
   survivor 106 (control): rtl/slice_in.sv:215: 'fill_age == AGE_W'(AGE_LIMIT)' stuck at 1, in the logic of u_slice3.u_slice_in.fill_aged
   figures: bench_updates_per_cycle=1.9912 bench_misses_per_slice_cycle=0.2488 bench_hit_latency_max_cycles=8 bench_fill_wait_max_cycles=101

The LRU age matrices
--------------------

With least recently used replacement, each set has an age matrix of its own, and the mutant draw at commit 0c65980 left four slice mutants (0, 23, 26 and 27) and one top mutant (9) alive in the hit touch of single sets: 28, 15, 30 and 60 in the slice's netlist, 13 of slice 1 in the top's. The directed replacement orders use a few sets, and one order that ran in every set of slice 0 never hit in the right way at those sets.

``test=misses`` now ends its replacement part with random orders in all 64 sets of all four slices (verification note, "Replacement orders"), which replace the one order in every set of slice 0. On the mutant netlists, run by hand with the new bench, each of the five fails ``test=misses`` with a victim that the set's order does not give (for mutant 0, "queue 1e293 of set 28 of slice 0 written back, not the least recently used"), and both netlists pass with no mutant selected. Top mutant 9 sits in one set of one slice, and a small model of the touch gives the phase about a 57% chance of reaching it in a run, so its catch rests on the bench's fixed seed. (It escaped at commit 4a98e94; see Directed replacement steps below.) ``test=misses`` takes 52,098 cycles instead of 48,380.

.. code-block:: text

   vqc_slice, --only bench,mutants,coverage, commit a6ad5d1
   all      pass  100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   control  pass  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   survivor 95 (control): rtl/mbist_march.sv:158: '!rst_n' stuck at 0, in the logic of u_slice_mbist.u_tag_march.done_q
   survivor 103 (control): rtl/wb_pending.sv:75: u_missq.u_wb_pending.empty stuck at 1
   vqc_top, --only bench,mutants,coverage, commit a6ad5d1
   all      pass  93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent)
   control  pass  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
   survivor 1 (all): rtl/egress_hit_queue.sv:73: 'BANK_W'(b) >= write_bank_q' stuck at 1, in the logic of u_egress.u_hit_queue.g_bank[4].row
   survivor 11 (all): rtl/sram_state_128x64.sv:32: u_recport.u_writeback_buffer.macro_wen stuck at 1 at pin wen_in of u_recport.u_writeback_buffer.u_macro
   survivor 91 (control): rtl/missq.sv:422: u_slice0.u_missq.u_fill_buffer.clear stuck at 0 in '!rst_n || clear', in the logic of u_slice2.u_missq.request_count
   survivor 96 (control): rtl/slice_in.sv:342: u_slice2.u_slice_in.flush_walk stuck at 0 in '!flush_walk', in the logic of u_slice2.u_slice_in.flush_drain
   survivor 106 (control): rtl/slice_in.sv:265: 'fill_age == AGE_W'(AGE_LIMIT)' stuck at 1, in the logic of u_slice3.u_slice_in.fill_aged

The top's five survivors are the five of the table above, under the draw's new numbers (11 was 10 and 96 was 97) and the RTL's new line numbers, and the reasoning there still holds for them.

Directed replacement steps
--------------------------

With the packet count case added to ``test=misses`` ahead of the replacement part, the random orders took a different course, and the full sign-off at commit 4a98e94 let top mutant 9 through:

.. code-block:: text

   vqc_top, make signoff, commit 4a98e94
   all      pass  90 % (at least 85), 27 of 30 caught (4 others proved equivalent)
   survivor 9 (all): rtl/tag.sv:101: u_slice1.u_tag.d_way[1] stuck at 1 in 'way == 2'(second)', in the logic of u_slice1.u_tag.lru (Yosys's $eq, pin A, bit 1 of 2)

Every set now first takes the same 35 directed steps (verification note, "Replacement orders"), whose victims change under any wrong comparator of a hit's or a fill's touch in one pair; ``scripts/lru_steps.py`` checks that on a model of the matrix, and fails with 112 unseen faults on the shorter order that only ends with a hit on each way in turn. On a scratch copy of the RTL with this mutant in each of the 64 sets of slice 1 in turn, ``test=misses`` failed in all 64, where the bench without the steps had passed in 12. The bench, coverage and mutant checks at commit d754fcf:

.. code-block:: text

   vqc_slice, --only bench,coverage,mutants, commit d754fcf
   all      pass  100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   control  pass  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   vqc_top, --only bench,coverage,mutants, commit d754fcf
   all      pass  93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent)
   control  pass  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

The survivors are those above: slice 95 and 103, top 1, 11, 91, 96 and 106. ``test=misses`` takes 64,052 cycles, and its watchdog is 72,000.
