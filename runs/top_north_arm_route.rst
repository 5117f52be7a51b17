Top north arm and the first global route without congestion allowed
======================================================================

The top's chain plan left the north arm 85.1% full against the specification's 70% of its rows.
Since then the top has six chains of its own against 32 slice chains, the record port passes its
pass-through signals straight through ``vqc_top``, and one BIST comparator tests the two record
buffers one after the other. We counted the arms again on that RTL, put rows into the gap beside
the record buffers, and then took the congestion and open-net allowances out of the top's
routing. The runs are ``top_north_arm_rows`` and ``top_strict_route``, in a scratch copy at 6
threads, on the RTL of commit 6d4126e and the views of the slice laid out on that RTL (32 scan
chains, the 64-bit ``wb_data``).

North arm rows
--------------

The 1.6 um gap between the north-west slice and the two record buffers had no rows, since
``TAP_ROW_MIN_WIDTH`` dropped pieces under 5 um. At 0.5 um the gap holds rows of 18 sites with
the rows' 0.3 um macro halo, and of 22 sites at 0.2 um, the buffers' grid halo (we did not try
rows closer to a macro than that). Every rail in the gap runs its whole length under the VDD
and VSS straps on M5 there, and ``check_power_grid`` finds both nets in one piece.

.. list-table:: North arm, top synthesis of 6d4126e (9,156 cells, 1,813.0 um2)
   :header-rows: 1

   * - rows
     - rows (um2)
     - budget (grown with taps)
     - placed cells with taps
   * - none in the gap (5 um minimum, 0.3 um halo)
     - 340.5
     - 273.4 um2, 80.3%, FAIL
     - 281.8 um2, 82.8%, FAIL
   * - 18 sites in the gap (0.5 um minimum, 0.3 um halo)
     - 406.7
     - 288.1 um2, 70.8%, FAIL
     - 292.5 um2, 71.9%, FAIL
   * - 22 sites in the gap (0.5 um minimum, 0.2 um halo)
     - 429.2
     - 288.1 um2, 67.1%, PASS
     - 293.4 um2, 68.4%, PASS

The budget's cuts are the same in all three (west 243, east 251, north 271, south 275 against
280 and 289), and the spine is 36.6% full placed. The end caps cost 14.7 um2 in the gap. Placed
in the north arm with the 22-site rows are ``u_recport`` 101.0, ``u_record_north`` 76.8 and
``u_buffer_bist`` 40.0 um2, the buffer wrappers 26.2 um2 (with 128 tie cells on the buffers' write
masks, 5.6 um2) and 26.6 um2 of repair buffers. ``make arm-density`` now judges the placed arms against the 70% and 60%
shares and fails on the placement without gap rows.

Global route
------------

With the shares and the budget's cuts holding, the top routes with neither
``-allow_congestion`` nor the open-net allowance. The clock tree is the flow's own: trunk and
four equal slice branches, and the register subtree delayed in three steps to 431.8 ps against
the slices' 438.1 ps at the slow corner. Global routing stops after its 30 congestion
iterations:

::

   [WARNING GRT-1285] 404 nets must cross the edge of the area from (157.9, 183.0) to
   (169.3, 219.0) um, but at these settings the router counts 275 tracks across it
   [ERROR GRT-0116] Global routing finished with congestion.

.. list-table:: Overflow by place (tracks)
   :header-rows: 1

   * - rows
     - total
     - north arm beside the buffers
     - over the north slices next to the arm
     - east arm
     - centre cuts
   * - gap rows, 0.2 um halo
     - 3,455
     - 3,007
     - 384
     - 64
     - 0
   * - no gap rows
     - 6,023
     -
     -
     -
     -

By layer the overflow is 1,572 on M5, 827 on M7, 612 on M3, 309 on M6, 114 on M4 and 21 on M2.
Nothing overflows at the four centre cuts, so the cut budget holds in the router too. The
trouble is the flow along the north arm. Beside the buffers the arm has M3 only in the gap, M5
between eight strap columns and M7 between 1.6 um of straps, and the router counts 275 vertical
tracks there. Counted from pin positions, the nets that cross each line across the arm are:

.. list-table:: Nets across a line across the north arm (placed pins)
   :header-rows: 1

   * - y (um)
     - 150
     - 160
     - 170
     - 180
     - 190
     - 200
     - 209
   * - no gap rows
     - 343
     - 324
     - 362
     - 406
     - 486
     - 542
     - 598
   * - gap rows, 0.2 um halo
     - 293
     - 323
     - 373
     - 394
     - 366
     - 346
     - 364

At y = 180 um the largest groups are the return buffer's write data from its wrapper cells at
the port end (65), the writeback buffer's write data from the centre end (64), the writeback
buffer's read data to ``rm_wr_data`` and the BIST comparator (48), the return buffer's read data
to the comparator (27), the ``rm_*`` addresses and tags (45) and the north slices' scan ports on
the north edge (51 with their buffers). At y = 209 um, the edge of the port room, the nets of
all 311 north ports cross except those whose register stands there. So the arm needs about a quarter fewer
nets past the buffers, or more vertical tracks there, and the layer adjustments (0.10 on M5 and
M7) leave little to gain.

The three gcell columns over the gap (x = 159.0 to 160.7 um) hold 1,036 of the arm's 3,007
tracks of overflow, all on vertical layers. That is where the buffers' M4 pins must turn onto M3
or M5, so their reach is in doubt until the arm routes. The router's pin access step on the
placed top found access points for every standard cell pin, but it does not count macro pins.

We also tried the writeback buffer mirrored and the return buffer upright, so that each buffer's
read data face their destination. Global routing then overflowed by 5,232 tracks, with 515 nets
against 275 tracks into the port room, so the buffers stay as they were.

Timing
------

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup WNS / TNS (ps)
     - slow hold (ps)
     - fast setup / hold (ps)
   * - clock tree (placement wires)
     - +15.1 / 0
     - +31.3
     - +149.2 / +10.2
   * - global route as it stopped, before the flow's repair
     - -72.4 / -360.7
     - -4.5
     - +118.6 / -20.0 (TNS -231.0)

The worst setup ends are ``u_slice0/scan_in[8]`` and the return buffer's write data and address,
whose wires run the length of the arm. The hold misses are scan inputs in ``u_record_north`` and
``u_recport``.

What was not run
----------------

- No clock tree report at global route, detailed route, final stage, hand-off or grid analysis:
  they follow a global route without overflow.
- The cut counts after routing (``make arm-cuts``) need the router's guides, which a failed
  global route does not write; the overflow at the cuts was read from its congestion report.
