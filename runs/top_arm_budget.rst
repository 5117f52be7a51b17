Top arm budget before placement
===============================

We counted the nets across each centre cut and the cell area of each arm for the second top
floorplan before placing anything, with ``make arm-budget`` (``scripts/arm_cuts.py budget``). The
count reads the floorplan's DEF, which holds the top's pin map and the slices in place, the
synthesized top netlist, and the slice's LEF for its pin positions. The run is
``top_arm_budget``, in a scratch copy at 4 threads, on the top RTL of commit 8ef35a1 (the record
port slimmed, the buffers' BIST engine as ``u_buffer_bist``) and the pins of commit 28e1886. The
slice's abstract with the two-edge pin map of commit 146c2b2 did not exist yet, so we wrote a
stand-in from a placement of the slice's working RTL in the same copy (fill credit and late
flags at the ports).

How the count works
-------------------

- Every slice pin lies in the arm that its edge faces, and the clock pin at the inner corner.
  Every top port lies in the arm whose span it is in; one over a slice counts in the east-west
  arm, which is the only place that its M7 wire can reach.
- Registers and macros stand in their unit's arm, by the table in ``flow/vqc_top/arms.tcl``,
  which also makes the floorplan's regions. The logic between registers goes to the arm where
  most of its connections are, since the regions hold registers only.
- The spine is a cross, so a net with pins in an arm and anywhere else crosses that arm's cut to
  the centre, and a net between two arms crosses both cuts.
- The top's 13 chains are stitched after placement by horizontal strips, so each arm's scan
  flops are spread over its rows and walked as the stitch walks them. ``scan_en`` reaches every
  arm that holds scan flops. Tie cells are copied for each load and are left out.
- The limit is 60% of each cut's tracks after the router's 25% reduction: 289 nets across the
  north-south arm (642 tracks on M3, M5 and M7) and 280 across the east-west arm (623 on M2, M4
  and M6). Cell area is grown by the scan flops' extra area and 10% for repair and the clock
  tree, and held to 70% of each arm's rows and 60% of the spine's.

Counts with the planned units
-----------------------------

The table puts ``ingress`` west, ``egress`` east, the buffers, ``u_buffer_bist`` and the record
port's own registers north, and ``tap``, ``mbist_ctrl``, the reset synchronizers, the AXI clock
gate, ``cfg``, the slot table and the writeback path south.

.. list-table::
   :header-rows: 1

   * - cut
     - update
     - response
     - record
     - config
     - BIST
     - scan
     - ports
     - clock
     - other
     - total
     - limit
   * - west
     - 99
     - 131
     - 0
     - 7
     - 3
     - 7
     - 0
     - 1
     - 1
     - 249
     - 280
   * - east
     - 99
     - 139
     - 0
     - 5
     - 2
     - 13
     - 0
     - 1
     - 0
     - 259
     - 280
   * - north
     - 0
     - 0
     - 638
     - 48
     - 30
     - 8
     - 0
     - 1
     - 1
     - 726
     - 289
   * - south
     - 0
     - 0
     - 638
     - 52
     - 31
     - 18
     - 0
     - 1
     - 2
     - 742
     - 289

.. list-table::
   :header-rows: 1

   * - arm
     - cells (um2)
     - grown (um2)
     - rows (um2)
     - share
   * - west
     - 94.7
     - 108.1
     - 1,416.5
     - 7.6%
   * - east
     - 722.8
     - 799.7
     - 1,416.5
     - 56.5%
   * - north
     - 216.1
     - 245.6
     - 340.5
     - 72.1%
   * - south
     - 895.6
     - 1,007.7
     - 976.1
     - 103.2%
   * - spine
     - 1,929.2
     - 2,161.4
     - 4,248.7
     - 50.9%

The east-west cuts hold. The update lanes to the far pair (99) and the west pair's responses
(131) cross both of them whatever the placement, so about 230 of the 280 are spent by the data
flow itself. Synthesis builds the ingress's idle flag inside ``cfg`` from 37 of the ingress's
nets. Holding every ``cfg`` cell south put those 37 across the west cut (281 nets, counted on the
netlist before the record port was slimmed); with only the registers held, that logic stands by
the ingress and one net crosses.

The north-south cuts fail by 2.5 times. The record port is one unit for all four slices: its
core, slot table and writeback path pass 369 nets among themselves across the centre when they
are split between the arms, and every slice's record pins go to one place.

Other places for the record port
--------------------------------

.. list-table::
   :header-rows: 1

   * - record port logic
     - north cut
     - south cut
     - west cut
     - north arm
     - south arm
     - west arm
   * - core north, slot table and writeback south (plan)
     - 726
     - 742
     - 249
     - 72%
     - 103%
     - 8%
   * - all of it north
     - 322
     - 338
     - 249
     - 278%
     - 31%
     - 8%
   * - slot table north, writeback south
     - 629
     - 645
     - 249
     - 172%
     - 68%
     - 8%
   * - all of it west
     - 675
     - 339
     - 977
     - 24%
     - 31%
     - 69%

Even with the whole record port beside the buffers, the south pair's own record pins cross the
south cut: the return data (69, shared with the north pair), writebacks (68), refetch requests
(48) and writeback heads (38), 246 nets with the 21 that the port passes, and with
configuration, BIST, scan and clock the cut carries 338. The north arm has 340.5 um2 of rows
beside the buffers and that placement needs 948.

So no placement of the present units meets the budget. What would:

- A record front end for each pair in its own arm, as the plan's unit list has it: the south
  pair's refetch requests arbitrated and its writebacks and heads merged there, so that one
  request (about 25 nets), one writeback (about 35) and one head (about 20) cross instead of 154.
  That takes the south cut to about 265.
- The slot table and the writeback path split by pair with the front ends. Their slot state and
  address FIFOs are per slice already (slot {slice, entry}, one region and FIFO a slice). Whole,
  they take 521 um2, which the north arm cannot hold beside the buffers; split, the north pair's
  half still needs more than the 340.5 um2 of rows there leave once the port registers and the
  BIST engine (about 130 um2 grown) are in. The north arm's share has to be planned from the
  front end's measured size, or part of the north pair's record state moved into the slices.

Both are changes to the record port's RTL and are not ours to make in the floorplan.

Recount on the amended interface
--------------------------------

Commit 5d848dd narrowed the update lanes to 54 and 37 bits and added each slice's credit pause.
We counted again on that top RTL, with a stand-in abstract from the slice's matching working RTL
(415 pins). The picture is the same.

.. list-table::
   :header-rows: 1

   * - record port logic
     - west cut
     - east cut
     - north cut
     - south cut
     - north arm
     - south arm
   * - core north, slot table and writeback south (plan)
     - 251
     - 262
     - 687
     - 704
     - 71.5%
     - 101.5%
   * - all of it north
     - 251
     - 262
     - 327
     - 340
     - 273.4%
     - 31.1%
   * - all of it south, buffers north
     - 249
     - 262
     - 660
     - 676
     - 23.9%
     - 118.1%

The update lanes (101 nets with their valids, credits and pauses) and the west pair's responses
(132) still take about 233 of each east-west cut's 280.

Bad inputs
----------

The check fails as it should on the old pin maps, with the same netlist.

- The top's earlier pin map, which spread the south and north ports over the slices, puts 121
  port and 119 scan nets across the west cut and 62 and 126 across the east cut: 482 and 434, where
  the new map gives 249 and 259.
- The slice's one-edge pin map (``--slice-edge update=east response=east``) sends the update lanes
  and responses along the north-south arm: the east cut then carries 285 and fails.

What was not checked
--------------------

- The slice's abstract is a stand-in from our own placement of the slice's uncommitted RTL; the
  pins' edges and order follow commit 146c2b2, which is all that the count reads.
- No placement was run, since the budget fails; the regions of ``flow/vqc_top/arms.tcl`` were
  built in the floorplan (registers: south 1,248, north 294, east 1,017, west 156) but have not
  been through global placement.

Count on the split record port
------------------------------

Commit c0dd69b split the record port into a front end per slice pair (``u_record_north`` for
slices 0 and 1, ``u_record_south`` for slices 2 and 3) and a core beside the buffers. The table in
``flow/vqc_top/arms.tcl`` now puts the buffers, ``u_buffer_bist``, the core (``u_recport``) and
``u_record_north`` north, and ``u_record_south``, ``tap``, ``mbist_ctrl``, ``cfg`` with the AXI
slave, the reset synchronizers and the AXI clock gate south. The run is
``top_arm_budget_split``, in a scratch copy at 6 threads, on the top RTL of commit c0dd69b
(8,901 cells, 2,003 registers, 1,807.3 um2 in synthesis). The slice abstract and views come from
a routed run of the slice flow on the slice RTL of commit 5738f52, which is the current one, with
the committed pin map (427 pins); no stand-in was needed.

.. list-table::
   :header-rows: 1

   * - cut
     - update
     - response
     - record
     - config
     - BIST
     - scan
     - clock
     - other
     - total
     - limit
   * - west
     - 101
     - 132
     - 1
     - 7
     - 3
     - 7
     - 1
     - 1
     - 253
     - 280
   * - east
     - 101
     - 140
     - 0
     - 7
     - 2
     - 17
     - 1
     - 0
     - 268
     - 280
   * - north
     - 0
     - 0
     - 326
     - 58
     - 30
     - 8
     - 1
     - 3
     - 426
     - 289
   * - south
     - 0
     - 0
     - 325
     - 62
     - 31
     - 22
     - 1
     - 2
     - 443
     - 289

.. list-table::
   :header-rows: 1

   * - arm
     - cells (um2)
     - grown with taps (um2)
     - rows (um2)
     - share
     - limit
   * - west
     - 98.5
     - 112.4
     - 1,416.5
     - 7.9%
     - 70%
   * - east
     - 713.4
     - 789.3
     - 1,416.5
     - 55.7%
     - 70%
   * - north
     - 248.5
     - 281.3
     - 340.5
     - 82.6%
     - 70%
   * - south
     - 337.1
     - 393.4
     - 976.1
     - 40.3%
     - 70%
   * - spine
     - 1,397.6
     - 1,576.6
     - 4,248.7
     - 37.1%
     - 60%

The east-west cuts and the spine hold. The north and south cuts fail by 137 and 154 nets and
the north arm by 12.6 points, so no layout run was started.

The front ends do not reach the netlist as a border. Synthesis optimizes over module borders and
then gives each cell back to a module, so the request merge of each pair is folded into the
core's choice between the pairs, and the writeback address FIFOs are read by the core's own
gates. The north cut then carries, instead of the front end's 200 ports:

- the return data, entry and notification entry (74), which the core sends to all four slices;
- both south slices' 32-bit writeback beats straight into the writeback buffer's input logic (64),
  and the front end's low-half register (32);
- every bit of the south front end's four writeback addresses (68), where the write offer has 20;
- both south slices' refetch requests and pulls (58), where the merged request and pull have 35.

Kept as a border
----------------

We synthesized the same RTL again in the scratch copy with the front ends' module border kept, so
that nothing is optimized across it (9,089 cells and 1,818.0 um2, 188 cells and 10.7 um2 more,
with the same estimated timing), and counted on the same floorplan.

.. list-table::
   :header-rows: 1

   * - variant
     - west
     - east
     - north
     - south
     - north arm
   * - flat synthesis (committed flow)
     - 253
     - 268
     - 426
     - 443
     - 82.6%
   * - front ends kept as a border
     - 252
     - 267
     - 284
     - 302
     - 81.0%
   * - kept border, no top chain across a cut
     - 246
     - 251
     - 278
     - 282
     - 81.0%
   * - kept border, rows in the gaps beside the buffers
     - 252
     - 267
     - 284
     - 302
     - 71.4%

With the border kept, the north cut holds (284 against 289) and carries exactly the front end's
200 ports as record nets. The south cut still fails by 13: beyond the 199 record nets it carries
the north slices' configuration, status and BIST to ``cfg`` and ``mbist_ctrl`` (49 and 30) and
22 scan nets, 21 of them the top's own chains, which are stitched by horizontal strips over the
whole spine and start and end on the south edge.

The third row leaves the top's chain crossings out of the count. The 1,937 scan flops stand 991
east, 480 south, 305 north and 161 west, so 13 chains of about 149 can be cut by arm with three
chains that run on into the next arm, and the cuts would carry about 2 more each than the row
shows.

The north arm fails in every variant. It holds 243.5 um2 of cells with the border kept (core
85.3 with 31.1 of logic, north front end 67.6 with 47.0 of logic, ``u_buffer_bist`` 33.8, buffer
wrappers 26.3, the rest by neighbours), 275.7 um2 grown, against 238.4 um2 allowed. The 1.6 um
gaps between the north-west slice and the buffers have no rows, since ``TAP_ROW_MIN_WIDTH`` drops
pieces under 5 um. Allowed at 0.5 um, they add 66.2 um2 of rows but 14.7 um2 of end caps, one at
each end of every 18-site piece, and the arm comes to 71.4%, still 5.7 um2 over. That gap is also
where the router reaches the buffers' pins along M4. Moving ``u_buffer_bist`` south frees 36 um2
but puts 70 more nets across each cut (354 and 372).

What would make both limits hold:

- Synthesis keeping the record front ends' border (north 284, south 302).
- The top's own chains cut by arm, their ``scan_in`` and ``scan_out`` ports on the die edge of the
  arm whose flops they hold (east chains on the east edge inside the east-west arm, the north
  chains on the north edge beside ``rm_*``), stitched arm by arm (south about 284, north about
  280).
- About 37 um2 of cells out of the north arm (grown), or 6 um2 with the gaps beside the buffers
  in rows, which the record port's RTL decides. The core's and the north front end's logic
  (78 um2 together) are the largest parts.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- The free logic's arm is the script's estimate. In the flat netlist the merged request and
  address gates take inputs from both pairs, so a placer can halve some of those crossings, but
  not the 74 return nets, the 64 writeback data nets or the configuration, BIST and scan nets
  (96 on the north cut, 115 on the south).
- The kept border and the rows beside the buffers were tried only in the scratch copy; neither is
  committed, and no placement ran.
