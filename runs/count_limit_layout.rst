Layout of the packet count limit
================================

``pkt_count`` now holds at its largest value instead of wrapping, so that enqueues merged into a miss entry give the head of the same enqueues applied one at a time. The change adds a saturating sum to the update ALU at X and to the fill merge, in the slice only. Both levels were rebuilt by ``make signoff`` on fresh clones at 6 threads.

Port room of the north arm
--------------------------

The first run (commit 8a555eb) signed off the slice, but the top's global route failed after its repairs:

::

   [WARNING GRT-1285] 315 nets must cross the edge of the area from (157.9, 208.1) to
   (169.3, 219.0) um, but at these settings the router counts 273 tracks across it
   [ERROR GRT-0232] Routing congestion too high.

The area is the port room, the 10 um of the north arm above the return buffer. The top's RTL had not changed; its placement moved with the slice's new views. We counted the nets that cross the room's lower edge from the placed cells: 261 after the clock tree, which the rm_* traffic, the return buffer's write pins and the writeback buffer's read data to ``rm_wr_data`` need, against 273 tracks. The repair on the global routes then added 431 hold buffers, 207 of them (185 in the room) on the return buffer's write data from ``rm_rdata``, and their chains crossed the edge again.

Those write pins need padding because ``rm_rdata`` has a minimum input delay of 0 against the registers' mean clock arrival, and the return buffer's clock, taken one level above the leaves, still reached its pins 30 ps after that arrival at the fast corner once routed, since its buffer drives both 25 fF clock pins:

::

   clkbuf_1_1_0_clock_registers/Y                       172.0
   clkbuf_macro_u_recport_u_return_buffer_u_macro/Y      62.3  234.2
   u_recport.u_return_buffer.u_macro/wclk                      240.4
   library hold time                                     50.0  298.4
   data arrival (rm_rdata_tag[3], three hold buffers)          306.9

Trials from the failed run's placed top, the clock tree and the global route at 6 threads, each a copy of that stage with one setting changed:

.. list-table::
   :header-rows: 1

   * - macro clock
     - hold buffers, tree and global route
     - nets across the edge
     - global route after its repairs
   * - return buffer one level up (as before)
     - 426 and 431
     - 315
     - fails, 1,270 over the adjusted capacity, 2 edges short
   * - the same with a BUFx24 clock buffer
     - 441 and 409
     - 316
     - passes, 1,082 over, all edges with free tracks
   * - return buffer two levels up
     - 324 and 380
     - 275
     - passes, 797 over
   * - both record buffers two levels up
     - 323 and 212
     - 273
     - passes, 472 over

The stronger buffer loads the tree more and left as many hold buffers, so we took the last row: both buffers take their clock from the input of the first branch below the register root (``CLOCK_EARLY_LEVELS``, commit f90ef58). The writeback buffer's write pins, fed from the slices' lanes, then need no hold buffers either. The return buffer's write pins keep 23 to 35 ps of setup and 1 to 4 ps of hold at global route. The window between the two is set by the port's 550 ps budget and the macro's 50 ps setup and hold, and it did not change.

Flat timing
-----------

``make signoff`` on a fresh clone of f90ef58 then gave SIGNOFF PASS at both levels, but the project's flat timing check failed at the slow corner in every mode:

::

   FAIL hold func slow: WNS -17.9 ps, TNS -58.9 ps, worst slack -17.9 ps
   u_ingress.u_crd_lane.data_q[0]$_DFFE_PP_/D   475.9  458.0  -17.9 (VIOLATED)
   u_ingress.u_enq_lane.data_q[8]$_DFFE_PP_/D   477.2  463.3  -13.8 (VIOLATED)
   u_ingress.u_crd_lane.data_q[8]$_DFFE_PP_/D   475.8  462.2  -13.6 (VIOLATED)
   u_ingress.u_crd_lane.data_q[16]$_DFFE_PP_/D  475.8  466.0   -9.8 (VIOLATED)
   u_ingress.u_enq_lane.data_q[16]$_DFFE_PP_/D  477.4  473.7   -3.7 (VIOLATED)
   u_ingress.u_crd_lane.data_q[1]$_DFFE_PP_/D   477.5  477.3   -0.1 (VIOLATED)
   PASS hold func fast: WNS 0.0 ps, TNS 0.0 ps, worst slack 5.3 ps

Only the update ports' data into the ingress port registers failed; every other endpoint kept +6.5 ps or more. Flat timing takes the port budgets from the mean clock arrival of every register, the slices' included (its reference pin was a flop of slice 3 at 379.8 ps), where the top's own analysis sees only its own registers. On the routed top the same paths had +2.8 to +32 ps at the slow corner and +4.7 to +20 ps at the fast one, so flat timing read crd_data[0] about 21 ps lower, and the repair on the global routes had left these paths under its 15 ps margin once routed. The previous layout had passed with +4.0 ps.

The flow's constraints now ask for these ports' hold as for an input 30 ps earlier than the budget, once the clock tree is built (commit 4a98e94). The sign-off constraints are unchanged. From the failed run's placed top, the clock tree and global route then added 24 and 22 hold buffers and the global route passed with 601 tracks over the adjusted capacity, every edge with free tracks.

Sign-off
--------

``make signoff`` on a fresh clone of 4a98e94 with an empty build folder and ``THREADS=6`` finished in 83 minutes with ``failed steps: none``:

.. code-block:: text

   SIGNOFF PASS vqc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=46050 ... cell_area_um2=7918.3 ... power_mw=68.247 period_ns=1 setup_slack_ns=0.02876 hold_slack_ns=0.012384
   SIGNOFF PASS vqc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... synth_cells=9158 ... cell_area_um2=1657.9 ... power_mw=294.63 period_ns=1 setup_slack_ns=0.019344 hold_slack_ns=0.01389
   PASS hold func slow: WNS 0.0 ps, TNS 0.0 ps, worst slack 13.3 ps
   PASS hold func fast: WNS 0.0 ps, TNS 0.0 ps, worst slack 12.8 ps
   PASS flat timing

The top's run caught 27 of the 30 general mutants. Its survivor 9, in the age matrix of one set of slice 1, had been caught before only because the random replacement orders happened to reach it at the bench's seed, and the new case in ``test=misses`` had moved that draw. The bench now runs directed replacement steps in all 256 sets (commit bbf195d), which ``scripts/lru_steps.py`` checks against every wrong comparator of a touch on a model of the matrix (commit d754fcf). Sign-off's bench, coverage and mutant checks then ran again at both levels on a fresh clone of d754fcf and passed; the layout does not depend on the testbench.

.. list-table::
   :header-rows: 1

   * - figure
     - c9e3244 (last record)
     - 4a98e94 and d754fcf
   * - slice sign-off
     - PASS, setup +19.6 ps, hold +12.4 ps, 68.15 mW
     - PASS, setup +28.8 ps, hold +12.4 ps, 68.25 mW
   * - top sign-off
     - PASS, setup +17.4 ps, hold +11.8 ps, 294.3 mW
     - PASS, setup +19.3 ps, hold +13.9 ps, 294.6 mW
   * - flat timing, worst hold, slow and fast
     - +4.0 ps, +12.5 ps
     - +13.3 ps, +12.8 ps
   * - slice cells (synthesis), cell area (routed), utilization (routed)
     - 46,172, 7,912.8 um2, 56.8%
     - 46,050, 7,918.3 um2, 56.9%
   * - top cell area, hold buffers
     - 1,678.9 um2, 4.70% of cell area
     - 1,657.9 um2, 2.78%
   * - static drop, top, VDD and VSS
     - 1.321%, 1.384%
     - 1.318%, 1.383%
   * - mutants, slice and top, general and control draws
     - 100% and 90%, 93.3% and 85%
     - 100% and 90%, 93.3% and 85% (at 4a98e94 the top's general draw gave 90%)
   * - coverage, slice and top
     - 100% and 100%, 100% and 99.7%
     - the same
   * - updates a cycle, misses a slice cycle, worst hit and fill wait in the sign-off bench
     - 1.9932, 0.2498, 8 and 113 cycles
     - the same

``make bench-figures`` on the new RTL gave the figures of 500a7e2 again (1.9795 to 1.9940 updates a cycle over 40 seeds, a worst hit of 8 cycles), since the count limit changes no cycle. ``make bench-conditions`` was not run again, for the same reason.

Not checked
-----------

The return buffer's write pins close with 1 to 4 ps of hold at global route, inside the flow's 15 ps margin, and passed sign-off's hold; the margin there is set by the port's budget and the macro's setup and hold, not by this change. The port room's crossing count is about equal to its tracks and will move with the netlist again.
