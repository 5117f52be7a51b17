Slice sign-off at the second floorplan
======================================

We ran the whole sign-off of ``vqc_slice`` with ``--record`` at 8 cores on commit 60d1ebb: the
fill response store, return pulls, the whole-record writeback lane, 32 scan chains, the
two-edge pin map with the scan ports at the outer end of the east edge, and the slew margin in
the flow and the ECO. The layout was built by ``make views-slice THREADS=6`` in a copy of that
commit. The run ended SIGNOFF FAIL with 26 checks passed, ``ir`` and ``rtl`` failed, and levels,
faults, frozen, rebuilt, antenna and record not applicable (the record was written, not compared).

.. code-block:: text

   figures: bench_updates_per_cycle=1.9912 bench_misses_per_slice_cycle=0.2488
   bench_hit_latency_max_cycles=8 bench_fill_wait_max_cycles=101 synth_cells=46239
   die_area_um2=16611 core_area_um2=16328 cell_area_um2=7797.7 power_mw=67.905
   setup_slack_ns=0.055223 hold_slack_ns=0.012782 timed_endpoints=82591
   SIGNOFF FAIL vqc_slice (not signed off): 26 passed; failed: rtl, ir

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   PASS  electrical   25 of 25 items passed
   PASS  slack        72 of 72 items passed
   PASS  routing      5 of 5 items passed
   PASS  bench        15 of 15 items passed
   PASS  drc          3 of 3 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        3 of 3 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 1.1176 % (at most 0.6), 7.82 mV at u_tag.u_way1.u_macro (7.321, 52.896)
           fail drop/VSS: 1.0834 % (at most 0.6), 7.58 mV at u_tag.u_way2.u_macro (7.321, 46.416)
   PASS  mutants      2 of 2 items passed
   FAIL  rtl          4 of 6 items passed
           fail registers: 349 of 10061 registers' next states differ from the RTL: sts_merge_sat,
                u_slice_in.upd_crd_pause, u_update.rsp_data[0] ... and 344 more
           error macros: 4 of 732 macro inputs are undecided, with differences elsewhere:
                u_tag.u_way3.u_macro/ce_in, u_tag.u_way2.u_macro/ce_in, ...
           note: 4 registers of the RTL have no partner: u_update.u_fill_response_store.ahead[2][0], ...
           note: 3 registers of the final netlist have no partner: u_update.u_fill_response_store.ahead[0][3], ...

The flow's own final report gave +48.1 ps setup and +34.7 ps hold at the slow corner and
+13.0 ps hold at the fast one, after an ECO of 564 new, resized or moved cells. An earlier whole
run on the same RTL with the scan ports spread along the east edge and no slew margin (commit
33a9d83) had failed ``electrical`` with two pins at 0.3286 and 0.3274 ns against 0.32 ns; the
margin in the flow and the ECO cleared them.

Static drop
-----------

The second floorplan stands the four tag macros in a column on the west edge. The drop peaks at
two of them, 7.3 um from the west edge, on both rails. The first floorplan's grid, with the tags
along the south edge, gave 0.45%. The grid's straps around the tag column need rebuilding; that
was not done in this pass.

RTL check
---------

Every register reported as different is the fill response store's or fed by it. The store's age
matrix is declared as an unpacked square array of which only the upper triangle is used, and the
check pairs its bits by name: four RTL bits and three netlist bits find no partner, so the store's
oldest-entry choice cannot be proved and everything after it differs. The tag macros' enables
were left undecided too; whether that follows from the same pairing was not traced. CI's equivalence proof of
the placed slice against the RTL passes on the same RTL, and the bench passes on the final
netlist from random and all-ones starts (``gatesim``). Declaring the matrix packed, or as one
flop a pair of entries in a generate block, should let the check pair it.

What was not run
----------------

- The top's sign-off, since the top does not route clean at this RTL.
- The gate-level BIST and unknown-output runs on this slice's netlist inside a routed top.
