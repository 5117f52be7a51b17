Whole sign-off of the routed slice
==================================

We ran ``signoff run signoff/vqc_slice.toml`` twice on the routed slice. The first run (RTL at
bd8511c, the slice routed at 23:43 from the flow of ff0a46d) failed five checks. The second run
(``--record``, RTL at freeze 95793ff with the bench of 355e065, the slice routed by ``make
views-slice THREADS=6`` with the power grid of dc521cd) passed every check that applies. It took
37.7 minutes.

First run
---------

.. code-block:: text

   FAIL  structure    6 of 7 items passed
           fail unread_input: 38 unread inputs not listed under [[allow]] what = "unread_input": test_mode, upd_crd_data[17], ...
   FAIL  gatesim      0 of 24 items passed
           fail synth/test=workload: fails from seed3, ones: %Error: space_counter.sv:63: Assertion failed in vqc_tb.dut.u_ingress.u_hit_room: response room above its size
   FAIL  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 1.2976 % (at most 0.6), 9.08 mV at u_tag.u_way1.u_macro (105.448, 3.12)
           fail drop/VSS: 0.89071 % (at most 0.6), 6.24 mV at u_tag.u_way3.u_macro (137.751, 2.736)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for vqc_slice: run once with --record, and commit it
   SIGNOFF FAIL vqc_slice (not signed off): 23 passed; failed: mutants, gatesim, structure, ir, record

Causes and fixes
----------------

- Structure: the slice never read ``test_mode``, so the port was removed (95793ff). The bits
  that the update formats leave unused are listed as unread inputs, with that reason.
- Gate-level runs: from an all-ones start the reset synchronizers pass the reset on only after
  two edges. The top's internal checks judged the counts before that and now wait for the first
  reset (411fd23); the flag has no load and synthesis drops it. With the checks quiet, the runs
  from all ones still failed 9 of 12 on queue 1ffff: in the first cycle the engine showed a write
  of all ones to that queue and a read of it, and the bench's record memory took both. The bench
  now holds its memory in reset with the engine at power-up (355e065). No RTL changed for that.
- Mutants: the bench gained held misses in the high miss entries, a merge into the last entry and
  random dense masks (6e1ab90), which catch six of the seven survivors (runs/signoff_function.rst).
- IR drop: the tag macros' rails were fed through narrow M5 straps and one M6 pair; the grid was
  rebuilt around the macros (runs/slice_power_grid.rst).

Second run
----------

.. code-block:: text

   PASS  slack        72 of 72 items passed, 437 s
   PASS  crossings    6 of 6 items passed, 520 s
   PASS  bench        15 of 15 items passed, 1268 s
   PASS  gatesim      24 of 24 items passed, 1485 s
   PASS  drc          3 of 3 items passed, 1487 s
           note: the deck ran on 36 of the die's 176 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1613 s
   PASS  ir           2 of 2 items passed, 1904 s
   SIGNOFF PASS vqc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup slack, worst mode and corner
     - +29.1 ps
     - +29.5 ps
   * - hold slack, worst mode and corner
     - +12.5 ps
     - +13.0 ps
   * - static drop
     - 1.30% VDD, 0.89% VSS
     - 0.45% on both rails (3.16 mV)
   * - mutants caught, general draw
     - 23 of 30
     - 28 of 30
   * - gate-level runs
     - 0 of 24
     - 24 of 24
   * - power at the workload
     - 67.1 mW
     - 67.2 mW
   * - cell area
     - 7,534.4 um2
     - 7,521.6 um2 (48,625 placed cells, 54.8% by sign-off's count)
   * - clock latency, skew, slew
     -
     - 250 ps, 12.5 ps, 25.7 ps

What was not checked
--------------------

- DRC ran on 36 of the die's 176 windows, as sign-off draws them; 24,165 markers lie in rules
  that stock blocks break too and are not judged.
- The macros' views are typical only, so paths through them and the macros' power are estimates.
- Sign-off times the slice alone. Flat timing with the top is an own check (``make checks``).
