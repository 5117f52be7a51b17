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
