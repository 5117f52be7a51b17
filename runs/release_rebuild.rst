Rebuild by one command
======================

Until now the signed-off state had come from the steps of ``make signoff`` run as two chains in one checkout, with the slice's sign-off repeated after a testbench change. We ran ``make signoff`` as one command, twice, each time on a fresh clone with an empty build folder and ``THREADS=6``:

- commit d55c9ee, the state of the last layout record, in a clone where sign-off found no locked limits to compare (``N/A lock``);
- commit c9e3244, with the random replacement orders in the bench and the new workload measurements, in a clone where sign-off compared the locked limits (``PASS lock``).

Both ran to ``failed steps: none`` without a stop, in about 70 minutes each: synthesis to GDS of both levels, the hand-off views, sign-off of the slice and then the top, the own checks, the gate-level simulations and the test hand-off. The RTL and the layout scripts are those of commit 0c65980 in both, and both layouts gave that record's figures to the last digit.

Sign-off, commit c9e3244
------------------------

.. code-block:: text

   SIGNOFF PASS vqc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=7912.8 ... power_mw=68.146 period_ns=1 setup_slack_ns=0.019616 hold_slack_ns=0.012394
   SIGNOFF PASS vqc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=1678.9 ... power_mw=294.29 period_ns=1 setup_slack_ns=0.017439 hold_slack_ns=0.011836

The new bench's replacement orders raise the mutant scores against the last record, with the same draws, and leave coverage as it was:

.. list-table::
   :header-rows: 1

   * - figure
     - commit 0c65980
     - commit c9e3244
   * - mutants, slice, general and control draws
     - 86.7% and 90%
     - 100% and 90%
   * - mutants, top
     - 90% and 85%
     - 93.3% and 85%
   * - coverage of lines and branches, slice and top
     - 100% and 100%, 100% and 99.7%
     - the same
   * - updates a cycle, misses a slice cycle, worst hit and fill wait in the sign-off bench
     - 1.9932, 0.2498, 8 and 113 cycles
     - the same

The survivors are slice 95 and 103 and top 1, 11, 91, 96 and 106, each argued in the function record.

Own checks and gate-level runs
------------------------------

Every own check passed with the figures of the last record, and the gate-level runs passed on the routed netlists:

.. code-block:: text

   PASS utilization: 56.8% of the partition, routed; target 56%, band 54 to 58%
   PASS channel u_slice0 to u_slice1: 9.960 um wide (north-south channel, 104.490 um long), limit 10 um
   PASS hold func slow: WNS 0.0 ps, TNS 0.0 ps, worst slack 4.0 ps
   PASS drop VSS: 1.25 x (slice 0.414% + top 1.38%) = 2.25%, limit 3%
   PASS SLVT engine (4 x slice + top): 3.1% of 217028 cells (RVT 192323, LVT 17981, SLVT 6724), limit 32%
   PASS instance total: 225882 placed instances with taps, macros apart (the estimate is not a bar)
   SCAN PASS: 134 chains of 312 to 322 flops, each output the chain's pattern after its length
   MBIST PASS: done, ports reopened 5138 cycles after the start, 34 macros read back, failing: u_slice2.u_tag.u_way1 as expected
   XCHECK PASS: every control output known in 2600 cycles after reset, idle and under traffic
   failed steps: none

Not run
-------

DRC beyond sign-off's sampled windows (36 of the slice's 176 and 146 of the top's 726), ``make clock-top`` and ``make arm-density`` on this layout, and the gate-level runs in the four-state simulator beyond those of ``make gate``.
