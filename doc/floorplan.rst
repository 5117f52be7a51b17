Floorplan
=========

The engine is built at two levels. The slice is hardened once and placed four times at the
corners of the top, mirrored so that each copy's port edge faces the north-south arm. The top's
own logic and its two record buffers sit in the cross-shaped spine between the slices. The
scripts find every object by query. ``flow/vqc_slice`` and ``flow/vqc_top`` hold the pins,
macros and power grid of each level, ``flow/outline.py`` derives both outlines from the
synthesized slice, and ``scripts/check_floorplan.py`` holds a placed layout to what follows.

Figures marked as estimates rest on the record buffers' and state macros' typical-only timing,
or on placement without a clock tree.

Outlines
--------

The slice outline follows from its synthesized netlist at the partition utilization of the
specification, 56%, counted as standard cells with taps plus macros over the partition's area.

- Cell area is taken from the netlist and grown by the scan swap (0.073 um2 a flop, SDFHx1
  against DFFHQNx1) and by 10% for repair, hold buffers and the clock tree.
- Taps are added at one per 25 um of row, plus the row ends.
- The top must be a 3:2 rectangle of two slices and one arm each way. With slice width ``w``,
  height ``h`` and arm ``a``, ``2w + a = 1.5 (2h + a)``, so ``w = 1.5 h + a / 4``. The height
  comes from ``w h = A`` and is snapped up to whole rows (0.27 um), the width to whole sites
  (0.054 um).
- The arm is 37 rows and 185 sites, 9.99 um, the widest that stays within the 10 um limit.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - slice cells after synthesis
     - 6,425.9 um2, 9,596 flops
   * - grown by scan (699.5 um2) and 10%
     - 7,838.0 um2
   * - macros (four of each kind)
     - 1,474.7 um2
   * - taps
     - 95.3 um2
   * - slice area at 56%
     - 16,800 um2
   * - slice outline
     - 160.002 x 105.030 um (16,805.0 um2)
   * - top outline
     - 329.994 x 220.050 um, ratio 1.49963
   * - spine area
     - 5,395 um2 (east-west arm 3,297, north and south arms 2,098)
   * - spine rows less the record buffers
     - 4,833 um2

The core of the slice stops 1.08 um (20 sites, four rows) short of its east and south edges,
so that the power straps end before the pins and leave every M5 and M6 track there to the
ports.

Slice
-----

Pins
~~~~

A corner slice faces the spine along its two inner edges, south and east in R0, and has no
port on the die's own edges. Each edge is filled from the inner corner outward, on the layer
whose tracks cross it: M5 along the south edge and M6 along the east edge. The first eight
tracks at each end stay free. Distances run along the edge from the inner corner, so they hold
for every copy.

.. list-table::
   :header-rows: 1

   * - group
     - edge in R0
     - layer
     - pins
     - from (um)
     - to (um)
     - spacing
   * - responses
     - south
     - M5
     - 67
     - 0.42
     - 3.59
     - every track
   * - update lanes
     - south
     - M5
     - 96
     - 3.64
     - 8.20
     - every track
   * - clock and resets
     - east
     - M6
     - 3
     - 0.53
     - 0.66
     - every track
   * - record interface
     - east
     - M6
     - 193
     - 0.72
     - 13.01
     - every track
   * - configuration, status, BIST
     - east
     - M6
     - 41
     - 13.07
     - 15.63
     - every track
   * - scan
     - east
     - M6
     - 65
     - 15.70
     - 101.71
     - 21 tracks

- Responses lie nearest the corner on the south edge. They go to ``egress`` in the east arm, so
  the west copies' responses cross the centre and the east copies' enter the arm at its inner
  end. From the outer end the west copies' responses would run the length of the west arm.
- The update lanes follow. They are shared by all four slices and come from ``ingress`` in the
  west arm, so they pass the west copies' pins on their way to the centre in either order.
  ``u_slice0`` (R0) and ``u_slice2`` (MX) mirror each other across the east-west arm, so a lane
  bit lies at the same x on both, and likewise on ``u_slice1`` and ``u_slice3``.
- On the east edge the clock and resets sit at the corner, where the top's tree branches. The
  record interface, the busiest group, comes next, toward its pair's record front end in the
  arm that the edge faces.
- Configuration, status and BIST follow. They come from ``cfg`` in the south arm, so the north
  copies' cross the centre.
- The scan ports share the rest of the east edge, each chain's input and output side by side in
  chain order. The stitch walks the flops in strips from south to north, so each pair lies near
  its chain's strip, and the outer end faces the die edge that carries the chains' top ports.

Macros
~~~~~~

All macro pins are on the left edge on M4, so an MY copy has them on its right. The macros
stand on the die's own edges, north and west in R0, with their pins toward the logic, which
gathers toward the inner corner.

- The four state macros are two facing pairs flush with the north edge at the west end, from
  x = 0 to 45.44 um, with 6 um channels that open south into the update logic. The backs of the
  two inner macros touch. They stand upside down (R180 and MX), which brings their clock pins
  to the open end of the channels, with the origin half an M4 pitch past a whole pitch so that
  the pins lie on the M4 tracks.
- The four tag macros stand in one column against the west edge, from y = 37.58 to 61.87 um,
  turned (MY) so that their pins face east into the rows of the compare logic. The column keeps
  8 um of rows below the state macros' 1 um halo, where the west channel's wires leave south.
  Two M4 pitches separate neighbouring tag macros. Abutted, the wire into a macro's lowest pin
  came within 0.048 um of the obstruction below it and broke the M4 spacing at each joint.

Rows narrower than 14 um (the channels) are dropped by the tap step, so no cell stands where a
tap cannot reach it. With the tags at the north end of the west edge and the state macros east
of them, global routing left three or four more gcell edges over capacity and 4 to 10 ps less
setup slack at the slow corner, on the netlist of RTL freeze and on that with the fill response
store. The slice's second floorplan record in runs/ gives the figures.

Top
---

Slices and arms
~~~~~~~~~~~~~~~

``u_slice0`` is at the north-west corner in R0, ``u_slice1`` north-east in MY, ``u_slice2``
south-west in MX and ``u_slice3`` south-east in R180. The slice's pins lie on its own M5 and M6
tracks, so each copy moves by less than a pitch from its corner to where they meet the top's
tracks (flush, the router found no access point for 1,453 of the 1,860 pins). The north slices
stand at y = 114.432 um, 0.048 um below the north edge, the south slices at y = 0.054 um and the
east slices at x = 168.936 um. The north-south arm then runs from x = 158.976 to 168.936 um
(9.960 um) and the east-west arm from y = 104.544 to 114.432 um (9.888 um). Each slice's clock
pin and update lanes are at the centre end of its port edge.

Record buffers
~~~~~~~~~~~~~~

The return buffer and the writeback buffer are stacked lengthwise in the north arm against its
east side, with their pins facing the 1.6 um gap beside the north-west slice. The arm is
104.49 um long and the pair 67.2 um. We keep 10.0 um at the north end for the ``rm_*`` port
registers, so the return buffer (y = 175.34 to 208.94 um) ends there. A 7.2 um band of rows
separates it from the writeback buffer (y = 134.52 to 168.12 um), and the 20.1 um at the centre
end hold the north slices' record pins, the logic between them and the wires that pass the
centre on every layer up to M7.

The return buffer is upright, with its read pins at its south end and its write pins above
them, and the writeback buffer is mirrored, with its read pins at its north end. Each buffer's
own data then cross the arm through the macro, only the read data of each pass the other, and
both read buses end at the junction. Beside the buffers 128 data nets cross each line, against
192 with the writeback buffer upper (see the top's buffer order record). The band between the
buffers holds the buffers' BIST comparator, which reads both read buses, in a region of its own
through global placement, so that the return buffer's read data stop there instead of running
up to the port room.

The gap holds rows of 22 sites. Rows come to 0.2 um from every macro, no closer than the
buffers' grid halo, and pieces down to 0.5 um keep their rows, so that the north arm has
429.2 um2 of rows instead of 340.5. One VDD and one VSS strap on M5 run the length of the gap
and feed its rails.

With the buffers at the centre end instead, global routing of the earlier netlists overflowed
by 52,657 tracks against 34,472 (see the top's spine record). A 16 um port room with the port
registers held in a region there overflowed by 176,001 against 113,596 without (see the top's
centre record), so the room stays at 10 um and unfenced.

Spine contents
~~~~~~~~~~~~~~

The second version stands the units by arm as the specification lists them, by the table in
``flow/vqc_top/arm_units.tcl``. During global placement the floorplan holds every cell of a unit
inside its arm's rows by a region. The placer closes a region's rows to all other cells, so the
ports go unbuffered, and the regions are taken off once the cells are placed and the chains
stitched, before repair and the clock tree add buffers. Before placement, ``make arm-budget``
counts the nets across each centre cut by class and the area of each arm
(``scripts/arm_cuts.py``). The record port is split into a front end per slice pair and a core
beside the buffers, with ``u_record_north`` in the north arm and ``u_record_south`` in the south
arm, and synthesis keeps their borders. With the top's own chains walked arm by arm (see Scan),
the cuts carry 243, 251, 271 and 275 nets (west, east, north, south) against 280 and 289. With
rows in the gap beside the buffers the north arm is 67.1% full in the budget and 68.4% placed
with the writeback buffer upper, against 70%, and ``make arm-density`` judges each arm's placed
share. With the return buffer upper it is 71.8% placed, since repair buffers the return
buffer's read data up to the BIST comparator in the port room. The comparator now stands in
the band between the buffers, and ``u_record_north``, which talks to the north slices and the
record core, is held below the band by a region of its own. With the slices on tracks the arm
is then 69.9% placed (292.7 of 419.1 um2). Global routing finds no overflow at the four cuts.
With the slices' scan pins at the outer end of their edge, the global route finishes with free
tracks on every edge, and the port end carries 232 and 231 nets at y = 200 and 209 um against
the router's 275 tracks. The arm's M6 supply straps stop at their last M5 strap, a micron short
of the east slices' M6 pins, the writeback buffer's wrapper is held below the band, and the
return buffer's wrapper and the ``rm_*`` port registers above it. Every input and every output
that the top's own logic drives has a BUFx2 beside its pin. The arm is then 69.6% placed, and the
top routes with no violation and no open net. The top's arm budget, chain plan, north arm,
buffer order, BIST band, clean route and port buffer records give the counts.

In the first version the plan put ``ingress`` in the west arm, the lane fan-out and clock
branch at the centre, the buffers and the ``rm_*`` port registers in the north arm, the rest of ``recport`` at the inner
ends of the east and west arms, ``egress`` in the east arm, and ``cfg``, ``tap``,
``mbist_ctrl``, the AXI clock gate and the reset synchronizers in the south arm. Placement has
no fences, and the placed top puts the units as follows (tenth, median and ninetieth
percentile of the cell positions, at the 32-entry slice, with cells that have no module name
counted with the unit of most of their neighbours).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - x (um)
     - y (um)
   * - ``egress``
     - 15,724
     - 2,389.5
     - 132 / 170 / 300
     - 55 / 108 / 113
   * - ``recport``
     - 7,095
     - 1,000.6
     - 24 / 71 / 166
     - 107 / 112 / 140
   * - ``cfg``
     - 1,567
     - 218.9
     - 160 / 164 / 168
     - 2 / 13 / 59
   * - ``ingress``
     - 983
     - 126.7
     - 1 / 8 / 156
     - 106 / 110 / 113
   * - ``mbist_ctrl``
     - 578
     - 76.4
     - 84 / 162 / 167
     - 26 / 116 / 141
   * - ``tap``
     - 265
     - 37.4
     - 161 / 166 / 168
     - 22 / 26 / 119

``ingress`` lies at the west end beside the update ports and ``cfg`` and ``tap`` at the south
end. ``egress`` fills the east arm, straddles the centre and reaches down the south arm, and
``recport`` spreads along the west arm instead of staying at its inner end. The spine's rows
hold 3,881 um2 of cells, 80% of the 4,833 um2 beside the buffers, and ``egress`` alone is 62% of
them.

Centre cuts
~~~~~~~~~~~

The slices' update, response and record pins lie along the north-south arm just beyond the
centre square, so every wire between a south slice and a unit north, east or west of the centre
crosses the south cut, and likewise for the north slices. Counted from the slice pins, with
``egress`` east, ``recport`` west and north and ``cfg`` south, the south cut carries at least
565 nets.

.. list-table::
   :header-rows: 1

   * - interface
     - nets across the south cut
   * - update lanes (shared) and the two slices' valids and credits
     - 136
   * - responses of the two south slices
     - 134
   * - return broadcast (shared) and the two slices' valids and credits
     - 73
   * - refetch requests of the two south slices
     - 48
   * - writebacks of the two south slices
     - 108
   * - configuration, status and BIST of the two north slices
     - about 65

The cut has 481 usable tracks (see Layers), so the top overflows there whatever the placement.
With ``egress``'s queues replaced by a bare merge register, the spine 32% full, global routing
still carried 563 and 612 nets across the south and north cuts and overflowed by 16,630 tracks.
Getting under the cut needs interfaces split by slice pair (response queues, and a record port
front end that passes one chosen request and one assembled writeback), fewer spine cells, or
both. The top's centre record gives the figures.

Ports
~~~~~

- Update streams on the west edge and responses on the east edge, both inside the east-west
  arm on M4 and M6.
- The record memory port on the north edge and AXI, TAP, clock, resets and test on the south
  edge, all inside the north-south arm's span, spread over the free tracks of M3, M5 and M7.
  Pins clear the straps of their layer, and M3 pins also the via stacks under the M5 straps.
  The north edge holds 311 ports and the south edge 248, against the arm's 641 tracks on those
  layers.
- Each slice's scan ports on the edge nearer to it and on its own side of the arm, found by the
  slice that each port's net reaches.
- Each of the top's own chains with its ``scan_in`` on the edge of the arm that holds its first
  flop and its ``scan_out`` on that of its last: beside the TAP on the south edge, after
  ``rsp_*`` on the east, after the update streams on the west and after ``rm_*`` on the north.
- ``clk`` on the free M7 track nearest the arm's centre line.

Scan
----

Flops are swapped for scan flops after the floorplan and stitched after global placement. The
slice's walk takes horizontal strips in alternating direction. The top's walks the arms in turn
(south, west, east, north), the AXI branch first within its arm and then two strips along each
arm, out from the centre and back, so that only a chain holding the end of one arm and the start
of the next crosses a centre cut. Each walk is cut into chains of equal length. The chain counts
come from the scan ports of the RTL package, so a change of ``MISS_DEPTH`` needs only a new
``SLICE_CHAINS``.

.. list-table::
   :header-rows: 1

   * - level
     - scan flops
     - chains
     - flops a chain
     - lockup latches
   * - slice
     - 10,286
     - 32
     - 321 or 322
     - one at each chain end
   * - top
     - 1,877
     - 6
     - 312 or 313
     - one at each chain end, one where the chain with AXI flops changes branch

Every chain of both levels is within 3.2% of the longest. The TAP's 62 flops on ``tck`` and the
four reset synchronizer flops stay out of scan.

Layers
------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - slice
     - top
   * - M1 to M6
     - M1, M3, M5 vertical
     - signals; rails on M1 and M2, straps on M5 and M6
     - signals in the arms only
   * - M7
     - vertical
     - not used
     - signals and straps over the whole die
   * - M8, M9
     - horizontal, vertical
     - not used
     - power only

Over a slice the top has only M7, which runs north-south, so every east-west top wire stays in
the horizontal arm. The arm's track counts, with the router's 25% reduction, are the capacity
of each cut across it.

.. list-table::
   :header-rows: 1

   * - cut
     - layers
     - tracks
     - usable
   * - across the north-south arm
     - M3, M5, M7
     - 277, 208, 156
     - 481
   * - across the east-west arm
     - M2, M4, M6
     - 259, 208, 156
     - 467

Power grid
----------

- In the slice, rails on M1 and M2 under every row (0.018 um), M5 straps (0.12 um) at a 2.7 um
  pitch, M6 straps (0.288 um) at a 2.7 um pitch, and the block's supply pins on the M6 straps.
  Macro grids add M5 straps over the macros to join their M4 rails, at 1.8 um over the state
  macros and at 1.6 um over the tag macros. The tags' straps are 0.216 um wide, and each tag
  macro has two M6 pairs across it, since the drop analysis draws a macro's whole rail current
  at the rail's middle (the slice grid record in runs/).
- At the top, the same rails and M5 and M6 straps in the arms, M7 straps of 0.544 um in pairs at a
  5.4 um pitch over the whole die that land on the slices' M6 pins, and M8 and M9 straps of
  2.0 um with 1.0 um spacing, a VDD and VSS pair every 6.25 um. The M7 pairs are placed so that
  the north-south arm holds one whole pair and the edges of two more. Each 16 um bump lands on
  two or three M9 straps of its rail.
- The record buffers' grid halo is 0.2 um, inside the rows' 0.3 um, so that the arm's M5 straps
  reach the first rail beyond each buffer.
- Vias between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9 one of
  0.114 um, to keep the deck's spacing.

Bumps of 16 um stand in one 50 um array over the whole top, shared by the two rails in a
checkerboard (the integration note gives the sites). With each slice drawing its sign-off power
(68.15 mW) through its M6 pins, sign-off reads 9.25 mV (1.32%) on VDD at the return buffer and
9.68 mV (1.38%) on VSS at the writeback buffer, against the top's 1.8% share, on the layout of
commit 0c65980. The worst points are the north arm's record buffers.

Clock tree
----------

The top's tree is built by ``flow/vqc_top/clock_tree.tcl`` ahead of the tree builder and
balanced by ``flow/vqc_top/clock_balance.tcl`` after it, as follows. Its arrivals over both levels
are in the top's first route record in runs/: the top's registers sit 4.6 ps before the slices'
middle after the tree, with 55.2 ps of skew over both levels at the slow corner.

- ``clk`` enters on M7 at the south edge, on the north-south arm's centre line. The trunk runs up
  the south arm to the centre on M5 and M7 at double width and spacing, and the flow estimates
  clock wires with M5's resistance.
- At the centre, four equal branches drive the four slices' clock pins, which sit at the centre
  end of each port edge, within a micron of the centre square's corners. Each branch is one
  buffer stage of the same cell and length.
- The top's own registers, about 4,500 over the whole spine, hang on a subtree of their own from
  the centre. Its mean arrival is set to the slices' pin arrival plus the slice's insertion delay
  from its timing view at each corner, so that paths between the levels see no more skew than
  paths inside either.
- The record buffers' clock pins are taken off the net before the tree is built and joined to
  the register subtree after it, so that the builder does not clock them with the slices on a
  macro branch.
- The AXI clock gate stays in the south arm beside ``cfg``. Its output gets a branch of its own
  for the 105 AXI registers and the lockup latch, balanced against the core registers of
  ``cfg``, since paths between ``axi_clk`` and ``core_clk`` are timed.
- The balance is set from the routed slice's views, since the placed slice's views show no
  insertion delay.
- The record buffers' inputs need about 50 ps of hold at every corner, and ``scan_en`` gets a
  buffer tree of its own.
