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
