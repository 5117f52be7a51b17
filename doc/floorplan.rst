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
     - 5,785.4 um2, 8,515 flops
   * - grown by scan (620.7 um2) and 10%
     - 7,046.7 um2
   * - macros (four of each kind)
     - 1,474.7 um2
   * - taps
     - 88.1 um2
   * - slice area at 56%
     - 15,374 um2
   * - slice outline
     - 153.144 x 100.440 um (15,381.8 um2)
   * - top outline
     - 316.278 x 210.870 um, ratio 1.49987
   * - spine area
     - 5,166 um2 (east-west arm 3,160, north and south arms 2,007)
   * - spine rows less the record buffers
     - 4,605 um2

The core of the slice stops 1.08 um (20 sites) short of its east edge, so that the power
straps end before the pin column and leave every M6 track there to the ports. The placed
slice comes to 53.5%, which leaves the 10% growth for the tree and repair.

Slice
-----

Pins
~~~~

Every port is on the east edge in R0, on M6. Along the edge from the end at the die centre
(south in R0) the groups are packed as follows.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - from (um)
     - to (um)
     - spacing
   * - clock and resets
     - 3
     - 0.53
     - 0.66
     - every track
   * - update lanes
     - 132
     - 0.72
     - 9.10
     - every track
   * - responses
     - 67
     - 9.17
     - 13.39
     - every track
   * - record interface
     - 149
     - 13.46
     - 22.93
     - every track
   * - configuration, status, BIST
     - 41
     - 22.99
     - 53.71
     - twelve tracks
   * - test and scan
     - 54
     - 54.48
     - 95.18
     - twelve tracks

The update lanes, responses and record interface are packed on every M6 track, so that they
lie within the first 23 um from the centre. In the north slices that is beside the free centre
end of the north arm, below the record buffers. The configuration, status, BIST and scan pins
carry little traffic and share the rest of the edge, with scan at the outer end.

Macros
~~~~~~

All macro pins are on the left edge on M4, so an MY copy has them on its right. Macros stand
in facing pairs, whose pins share one channel.

- The four state macros are two facing pairs flush with the north edge at the west end, from
  x = 0 to 45.44 um, with 6 um channels that open south into the update logic. The backs of the
  two inner macros touch.
- The four tag macros are two facing pairs flush with the south edge, from x = 74.63 to
  139.15 um, with 3 um channels, which leaves 14 um toward the east edge for the input queues
  and port registers.

Rows narrower than 14 um (the channels) are dropped by the tap step, so no cell stands where a
tap cannot reach it.

Top
---

Slices and arms
~~~~~~~~~~~~~~~

``u_slice0`` is at the north-west corner in R0, ``u_slice1`` north-east in MY, ``u_slice2``
south-west in MX and ``u_slice3`` south-east in R180. The north-south arm runs from x = 153.144
to 163.134 um and the east-west arm from y = 100.440 to 110.430 um. Each slice's clock pin and
update lanes are at the centre end of its port edge.

Record buffers
~~~~~~~~~~~~~~

The return buffer and the writeback buffer are stacked lengthwise in the north arm against its
east side, with their pins facing the 1.62 um gap beside the north-west slice. The arm is
100.44 um long and the pair 67.2 um, which leaves 33.2 um. We keep 10.1 um of it at the north
end for the ``rm_*`` port registers, so the writeback buffer (y = 167.13 to 200.73 um) ends
there, and the return buffer (from y = 133.53 um) sits below it. The other 23.1 um at the
centre end hold the north slices' record pins, the logic between them and the wires that pass
the centre on every layer up to M7.

With the buffers at the centre end instead, global routing of the same netlists overflowed by
52,657 tracks against 34,472 now (see the top's spine record).

Spine contents
~~~~~~~~~~~~~~

The plan puts ``ingress`` in the west arm, the lane fan-out and clock branch at the centre, the
buffers and the ``rm_*`` port registers in the north arm, the rest of ``recport`` at the inner
ends of the east and west arms, ``egress`` in the east arm, and ``cfg``, ``tap``,
``mbist_ctrl``, the AXI clock gate and the reset synchronizers in the south arm. Placement has
no fences, and the placed top puts the units as follows (tenth, median and ninetieth
percentile of the cell positions).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - x (um)
     - y (um)
   * - ``egress``
     - 7,964
     - 157 / 210 / 295
     - 48 / 103 / 108
   * - ``recport``
     - 5,419
     - 24 / 74 / 156
     - 102 / 106 / 118
   * - glue and repair at the top
     - 4,346
     - 58 / 158 / 243
     - 44 / 105 / 201
   * - ``cfg``
     - 1,216
     - 154 / 157 / 161
     - 4 / 15 / 26
   * - ``mbist_ctrl``
     - 471
     - 75 / 155 / 160
     - 31 / 105 / 206
   * - ``ingress``
     - 423
     - 2 / 8 / 12
     - 102 / 105 / 109
   * - ``tap``
     - 242
     - 133 / 158 / 162
     - 25 / 29 / 105

``ingress`` lies at the west end beside the update ports, ``egress`` fills the east arm and
reaches down the south arm, and ``recport`` spreads along the west arm instead of staying at
its inner end. The spine's rows hold 2,927 um2 of cells, 64% of the 4,605 um2 beside the
buffers.

Ports
~~~~~

- Update streams on the west edge and responses on the east edge, both inside the east-west
  arm on M4 and M6.
- The record memory port on the north edge and AXI, TAP, clock, resets and test on the south
  edge, on M7 at two tracks' pitch, centred on the north-south arm and clear of the M7 straps.
- Each slice's scan ports on the edge nearer to it, the top's own chains on the south edge.

Scan
----

Flops are swapped for scan flops after the floorplan and stitched after global placement by
walking horizontal strips in alternating direction. The chain counts come from the scan ports
of the RTL package, so a change of ``MISS_DEPTH`` needs only a new ``SLICE_CHAINS``.

.. list-table::
   :header-rows: 1

   * - level
     - scan flops
     - chains
     - flops a chain
     - lockup latches
   * - slice
     - 8,515
     - 26
     - 327 or 328
     - one at each chain end
   * - top
     - 3,371
     - 10
     - 337 or 338
     - one at each chain end, one where the chain with AXI flops changes branch

Every chain of both levels is within 3.3% of the longest (338) and under 350. The TAP's 62
flops on ``tck`` and the four reset synchronizer flops stay out of scan.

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
     - 278, 208, 156
     - 482
   * - across the east-west arm
     - M2, M4, M6
     - 259, 208, 156
     - 467

Power grid
----------

- In the slice, rails on M1 and M2 under every row (0.018 um), M5 straps (0.12 um) and M6 straps
  (0.288 um) at a 5.4 um pitch, and the block's supply pins on the M6 straps. A macro grid
  adds M5 straps at 2.7 um over the macros to join their M4 rails.
- At the top, the same rails and M5 and M6 straps in the arms, M7 straps of 0.544 um in pairs at a
  10.8 um pitch over the whole die that land on the slices' M6 pins, and M8 and M9 straps of
  1.6 um with a VDD and VSS pair every 25 um, half the bump pitch. The M7 straps take 1.29 um
  of each 10.8 um, 12% of the M7 tracks.
- Vias between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9 one of
  0.114 um, to keep the deck's spacing.

The clock tree is not built yet, and static IR drop is not measured yet.
