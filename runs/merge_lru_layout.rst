Layout of the merge limits, LRU replacement and the configuration fixes
=======================================================================

The RTL changed in four places after release 1.0: per-slice merge limits that hold credits and
enqueues at L instead of clamping merge counts at 255, least recently used replacement by a 6-bit
age matrix a set, a mask or base write carried whole across a configuration reset, and a
configuration engine that waits for the quiesced flag after a core reset. The bumps became one
50 um array shared by both rails. This record follows the layout of both levels from the first
attempt to the sign-off run. Every run is at 6 or 8 threads in a fresh clone with an empty build
folder.

North arm port room
-------------------

The first top route on the new RTL (commit df093b9) passed its first global route but failed
after the repairs on the global routes, and the next (commit b38dfa1, with the take-over sum
kept whole) failed in the first global route:

::

   [WARNING GRT-1285] 314 nets must cross the edge of the area from (157.9, 200.6) to
   (169.3, 219.0) um, but at these settings the router counts 273 tracks across it
   [ERROR GRT-0116] Global routing finished with congestion.

We rebuilt the top of release 1.0 beside it for comparison (commit 538e3ce, same machine and
threads). Both place the same cell area in the north arm (69.9% of its rows before growth, the
cut budget 269 against 271 nets at the north cut), and the slice's pins differ only by the
removed status pin. The overflow of the first global route by place:

.. list-table:: First global route, tracks over the adjusted capacity
   :header-rows: 1

   * - top
     - total
     - north arm, vertical, y = 190 to 210 um
     - north arm, vertical, below 190 um
     - centre, horizontal
   * - release 1.0 (538e3ce)
     - 935
     - 322
     - 409
     - 186
   * - merge limits (b38dfa1)
     - 1,484
     - 1,094
     - 159
     - 142

The excess stands in the port room, the 11 um of the arm between the north edge's ports and the
top of the return buffer. The nets there are the return buffer's write pins from ``rm_rdata``
and their hold buffers, which the repair after the clock tree puts in the room against the
macro's hold time (348 and 317 hold buffers in the room in the two tops). Counted from placed
cells, 313 nets cross the room's lower edge in the new top against 262 in the release's. Where
the cells fall in the room changes with the netlist, so the release's margin there was small.

Trials on the placed top of b38dfa1, each a global route with its repairs:

.. list-table::
   :header-rows: 1

   * - trial
     - first route
     - after the repairs
   * - M5 and M7 keep 0.05 instead of 0.10
     - passes, 1,187
     - fails (GRT-0232), 1,855; the repair sized 1,970 cells and added 252 hold buffers
   * - the same with a setup margin of 20 ps
     - passes, 1,187
     - fails, 1,972
   * - the same with repairs limited to a tenth of the failing ends
     - passes, 1,187
     - fails, 1,841
   * - the same with repairs held to cells of the same footprint
     - passes, 1,187
     - fails, 1,855; the repair's sizing step still sized 1,970 cells
   * - no timing-driven placement
     - fails, 1,475
     -
   * - no timing-driven placement, M5 and M7 at 0.05
     - fails, 1,145
     -
   * - return buffer clocked one tree level early
     - passes, 722
     - passes, 995 over the adjusted capacity with free tracks on every edge; 2 setup ends, 492 hold buffers

The last is the fix: ``clock_tree_repair.tcl`` hangs the clock buffer of each macro named in
``CLOCK_EARLY_MACROS`` on the input of the buffer that drives its nearest leaf, and the top names
the return buffer. Its write pins then need less hold padding from data launched at the mean
arrival, and the repair after the tree added 400 hold buffers where it had added 542. The
layer adjustments and margins stay as they were.

Slice utilization
-----------------

The CI floorplan check on commit 24e2195 failed: the placed slice took 56.6% of its frozen
outline, against the band of 50% to 56%. True LRU had added 1,600 cells to the tag unit, most
of them two 6-bit 64-to-1 read multiplexers that fed the touches of a hit at D and a fill at T.
A touch writes its way's bits with constants, so each set now updates its own matrix and only
the victim's read remains (commit d4a2a17). The slice synthesizes to 46,180 cells and
8,069.2 um2 from 47,432 and 8,213.1 um2, and the placed slice takes 55.8%.

Sign-off
--------

With both fixes the levels were rebuilt on a fresh clone of commit d4a2a17 at 6 threads. The
slice's first sign-off failed one check:

::

   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
           note: survivor 23 (all): rtl/tag.sv:101: 'way == 2'(second)' inverted, in the logic of u_tag.lru

Five of the draw's mutants sat in the LRU touch, which each set now has for itself, and the
directed orders use six sets. The bench now also runs one order in all 64 sets of a slice
(commit 0c65980), and a copy with one set's touch changed fails it. The slice's second sign-off
and the top's then ran on 0c65980, with the gate-level simulations and the test hand-off beside
them and the own checks after them. The layout is the same, since only the testbench changed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (befdb6a)
     - this run (0c65980)
   * - slice sign-off
     - PASS, setup +39.2 ps, hold +12.4 ps
     - PASS, setup +19.6 ps, hold +12.4 ps
   * - top sign-off
     - PASS, setup +8.3 ps, hold +5.9 ps
     - PASS, setup +17.4 ps, hold +11.8 ps
   * - slice cells (synthesis), cell area (routed)
     - 46,239, 7,837.1 um2
     - 46,172, 7,912.8 um2
   * - slice utilization, routed
     - 56.4%
     - 56.8% (55.8% placed)
   * - static drop, top
     - 1.002% VDD, 1.335% VSS (59 bumps)
     - 1.321% VDD, 1.384% VSS (35 bumps)
   * - both levels at 1.25 times the workload
     - 1.77% VDD, 2.19% VSS
     - 2.17% VDD, 2.25% VSS
   * - power, top with the slices
     - 293.9 mW
     - 294.3 mW
   * - mutants, slice and top
     - 96.7% and 90%, 93.3% and 85%
     - 86.7% and 90%, 90% and 85%

Four slice mutants still survive. Each sits in the hit touch of one set's age matrix (sets 28,
15, 30 and 60 of the mutant netlist), which none of the directed orders reaches.

Not run: ``make signoff`` as one command (its steps ran as listed, in one checkout); DRC beyond
sign-off's sampled windows; ``make clock-top`` and ``make arm-density`` on this layout.
