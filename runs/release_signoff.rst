Release 1.0 sign-off run
========================

``make signoff`` ran on a fresh clone of commit befdb6a, with an empty build folder and the
default 8 threads, from 17:01 to 18:25 UTC. It rebuilt both levels from RTL to GDS and their
views, then ran sign-off on the slice and the top, the own checks, the gate-level simulations and
the test hand-off. Every step passed.

.. code-block:: text

   failed steps: none

Sign-off
--------

.. code-block:: text

   signoff 1.6d: vqc_slice (block, asap7)
   PASS  slack        72 of 72 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 36 of the die's 176 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   PASS  record       18 of 18 items passed
   figures: bench_updates_per_cycle=1.9912 bench_misses_per_slice_cycle=0.2488
     bench_hit_latency_max_cycles=8 bench_fill_wait_max_cycles=101 synth_cells=46239
     cell_area_um2=7837.1 wire_length_um=3.4669e+05 power_mw=68.067 setup_slack_ns=0.039222
     hold_slack_ns=0.01241
   SIGNOFF PASS vqc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff 1.6d: vqc_top (block, asap7)
   PASS  electrical   25 of 25 items passed
   PASS  slack        84 of 84 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD 1.0023 % (at most 1.8), 7.02 mV at u_recport.u_return_buffer.u_macro
         drop/VSS 1.3354 % (at most 1.8), 9.35 mV at u_recport.u_return_buffer.u_macro
   PASS  drc          3 of 3 items passed
         note: the deck ran on 146 of the die's 726 windows; --seed draws others
   PASS  levels       1 of 1 items passed
   PASS  record       19 of 19 items passed
   figures: synth_cells=9150 cell_area_um2=1697.8 wire_length_um=1.4271e+05 power_mw=293.89
     setup_slack_ns=0.008326 hold_slack_ns=0.005917
   SIGNOFF PASS vqc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's drop is 0.414% on both rails at the tag macros, against 0.268% on the grid of 9d74cf7,
since the tag straps are now 0.12 um at 0.8 um (the first release run record). The worst top
hold end is ``rm_rdata_tag[2]`` to the return buffer's write address at the fast corner in the
shift mode.

Own checks
----------

.. code-block:: text

   PASS chain length: longest 315 flops, limit 350; over: []
   PASS chain balance: shortest 312, longest 315 over both levels, 1.0% apart, limit 5%
   PASS lockup latches: 39 latches; every chain end and branch change has one
   PASS utilization: 56.4% of the partition, routed; target 56%, band 54 to 58%
   PASS channel u_slice0 to u_slice1: 9.960 um wide (north-south channel), limit 10 um
   PASS channel u_slice0 to u_slice2: 9.888 um wide (east-west channel), limit 10 um
   PASS SLVT engine (4 x slice + top): 6.7% of 219536 cells, limit 32%
   PASS hold buffers shift: 1118 of 1119 hold buffers on this mode's hold paths, 81.95 um2,
        1.05% of 7837.1 um2 of cells (slice), limit 10%
   PASS hold buffers capture: 1040 of 1055 hold buffers on this mode's hold paths, 88.12 um2,
        5.19% of 1697.8 um2 of cells (top), limit 10%
   PASS instance total: 228390 placed instances with taps, macros apart
   PASS drop VDD: 1.25 x (slice 0.414% + top 1%) = 1.77%, limit 3%
   PASS drop VSS: 1.25 x (slice 0.414% + top 1.34%) = 2.19%, limit 3%
   PASS setup func slow: WNS 0.0 ps, TNS 0.0 ps, worst slack 25.7 ps
   PASS hold shift slow: WNS 0.0 ps, TNS 0.0 ps, worst slack 2.5 ps
   PASS hold capture fast: WNS 0.0 ps, TNS 0.0 ps, worst slack 10.5 ps
   PASS flat timing
   PASS own checks

Gate-level simulations and hand-off
-----------------------------------

.. code-block:: text

   SCAN PASS: 32 chains of 314 to 315 flops, each output the chain's pattern after its length
   SCAN PASS: 134 chains of 312 to 315 flops, each output the chain's pattern after its length
   MBIST PASS: done, ports reopened 5138 cycles after the start, 34 macros read back, failing: none
   STUCK mbist_tb.dut.u_slice2.u_tag.u_way1.u_macro word 37 bit 13 at 1
   macro 17 u_slice2.u_tag.u_way1 FAIL
   MBIST PASS: done, ports reopened 5138 cycles after the start, 34 macros read back,
        failing: u_slice2.u_tag.u_way1 as expected
   XCHECK PASS: every control output known in 2600 cycles after reset, idle and under traffic
   PASS slice chain count: 32 chains of its own, 32 in the package
   PASS top chain count: 6 chains of its own, 6 in the package
   PASS slice chains at the top: 128 slice chains reached from top ports, 4 slices; unreached []
   PASS TAP description: 0 items failed

Workload at 40 seeds
--------------------

``make bench-figures`` on a clone of the same commit, outside the release run:

.. code-block:: text

   run              verdict      updates   misses   hit  fill fill X miss life store by slice
   seed=1           BENCH PASS    1.9920   0.2498     8   131     90  78.6/134 4 4 3 4
   seed=15          BENCH PASS    1.9823   0.2494     8   202     99  86.5/193 3 3 2 4
   seed=11          BENCH PASS    1.9952   0.2500     8   145    118  86.9/185 4 4 3 4
   grant_cold=250   BENCH PASS    1.6925   0.2436     8   236     82  91.1/198 4 4 4 4
   grant_cold=500   BENCH PASS    1.3185   0.2131    10   181     45  92.4/205 4 4 4 4

Over the 40 seeds: 1.9823 to 1.9952 updates a cycle, 0.2472 to 0.2500 misses a slice cycle, a
worst hit of 8 cycles at every seed, fill waits of 98 to 231 cycles from the return and 75 to
118 from the fill's X. These are the figures of commit c38953a, whose RTL is the release's.

Also run on the release's layout
--------------------------------

- ``make clock-top CLOCK_STAGE=6_final``: core_clk over both levels 71.1 ps of skew at the slow
  corner and 41.5 ps at the fast one, the four slice clock pins within 0.3 ps, the top's
  registers' mean 20.8 ps after the slices' middle at the slow corner.
- ``make arm-density``: north arm 69.9% of its rows, spine 36.9%.
- CI (``bash .ci/run`` with an empty HOME) on a fresh clone of befdb6a: 10 passed, 0 failed,
  in about 13 minutes.

What was not run
----------------

- ``signoff run --release``, and the DRC deck on windows other than the default draw.
